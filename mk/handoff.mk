# ----------------------------------------------------------------------------
# handoff.mk: hand-off views of each level
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs and outputs
# ============================================================================

# Each level's final database and the files its final stage wrote beside it
HANDOFF_DIR      ?= build/handoff
HANDOFF_BAND_DIR ?= build/wsl_band
HANDOFF_TOP_DIR  ?= build/wsl_top
HANDOFF_THREADS  ?= 2

BAND_HANDOFF     := $(HANDOFF_DIR)/wsl_band
TOP_HANDOFF      := $(HANDOFF_DIR)/wsl_top
handoff_log       = $(HANDOFF_DIR)/logs

handoff_corners  := ss tt ff
handoff_modes    := func shift
handoff_views     = $(addprefix $(1)/$(2),.gds .v .spef .lef $(handoff_corners:%=_%.lib) \
                      $(foreach mode,$(handoff_modes),$(handoff_corners:%=_$(mode)_%.sdc)))

# The flow's settings reach the scripts as in flow_top.mk, with the
# hand-off's own thread count
handoff_run       = env $(top_env) FLOW_THREADS=$(HANDOFF_THREADS)
handoff_openroad  = openroad -exit -no_init -threads $(HANDOFF_THREADS)
handoff_fail      = { tail -20 $(handoff_log)/$(1).log; exit 1; }

.PHONY: handoff handoff-band handoff-top

handoff: handoff-band handoff-top chain-order
	ls -l $(BAND_HANDOFF) $(TOP_HANDOFF) $(POST_CHAIN_ORDER)

handoff-band: $(call handoff_views,$(BAND_HANDOFF),wsl_band)
handoff-top:  $(call handoff_views,$(TOP_HANDOFF),wsl_top)

# ============================================================================
# Layout, netlist and parasitics
# ============================================================================

# Copied as each level's final stage wrote them. The partition's final
# stage writes no SPEF, and its route stage's extraction matches the final
# netlist, which adds only fill.
$(BAND_HANDOFF)/wsl_band.gds:  $(HANDOFF_BAND_DIR)/6_final.gds
$(BAND_HANDOFF)/wsl_band.v:    $(HANDOFF_BAND_DIR)/6_final.v
$(BAND_HANDOFF)/wsl_band.spef: $(HANDOFF_BAND_DIR)/8_route.spef
$(TOP_HANDOFF)/wsl_top.gds:    $(HANDOFF_TOP_DIR)/6_final.gds
$(TOP_HANDOFF)/wsl_top.v:      $(HANDOFF_TOP_DIR)/6_final.v
$(TOP_HANDOFF)/wsl_top.spef:   $(HANDOFF_TOP_DIR)/6_final.spef

$(addprefix $(BAND_HANDOFF)/wsl_band,.gds .v .spef) $(addprefix $(TOP_HANDOFF)/wsl_top,.gds .v .spef):
	@mkdir -p $(@D)
	@echo "$@"; cp $< $@.tmp
	@mv $@.tmp $@

# ============================================================================
# Partition abstract and timing models
# ============================================================================

# Written from the final database and its extraction by the script that
# writes the views the top is built on, one session each
$(BAND_HANDOFF)/wsl_band.lef: $(HANDOFF_BAND_DIR)/6_final.odb flow/scripts/abstract.tcl
	@mkdir -p $(@D) $(handoff_log)
	@echo "$@"; $(handoff_run) BAND_ODB=$< VIEW=lef VIEW_OUTPUT=$@.tmp $(handoff_openroad) flow/scripts/abstract.tcl \
	  > $(handoff_log)/wsl_band_lef.log 2>&1 || $(call handoff_fail,wsl_band_lef)
	@mv $@.tmp $@

$(BAND_HANDOFF)/wsl_band_%.lib: $(HANDOFF_BAND_DIR)/6_final.odb $(HANDOFF_BAND_DIR)/8_route.spef \
                                flow/scripts/abstract.tcl
	@mkdir -p $(@D) $(handoff_log)
	@echo "$@"; $(handoff_run) BAND_ODB=$< BAND_SPEF=$(word 2,$^) VIEW=$* VIEW_OUTPUT=$@.tmp \
	  $(handoff_openroad) flow/scripts/abstract.tcl \
	  > $(handoff_log)/wsl_band_$*.log 2>&1 || $(call handoff_fail,wsl_band_$*)
	@mv $@.tmp $@

# ============================================================================
# Top abstract and timing models
# ============================================================================

# The final stage's own steps, on the final database. Each corner's model
# holds the partition's model of the same corner.
$(TOP_HANDOFF)/wsl_top.lef: $(HANDOFF_TOP_DIR)/6_final.odb flow/scripts/top_final.tcl
	@mkdir -p $(@D) $(handoff_log)
	@echo "$@"; $(handoff_run) FINAL_STEP=lef STAGE_INPUT=$< VIEW_OUTPUT=$@.tmp \
	  $(handoff_openroad) flow/scripts/top_final.tcl \
	  > $(handoff_log)/wsl_top_lef.log 2>&1 || $(call handoff_fail,wsl_top_lef)
	@mv $@.tmp $@

$(TOP_HANDOFF)/wsl_top_%.lib: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef \
                              $(BAND_HANDOFF)/wsl_band_%.lib flow/scripts/top_final.tcl
	@mkdir -p $(@D) $(handoff_log)
	@echo "$@"; $(handoff_run) FINAL_STEP=view VIEW=$* STAGE_INPUT=$< SPEF_INPUT=$(word 2,$^) \
	  BAND_LIB_SLOW=$(word 3,$^) BAND_LIB_TYPICAL=$(word 3,$^) BAND_LIB_FAST=$(word 3,$^) \
	  VIEW_OUTPUT=$@.tmp $(handoff_openroad) flow/scripts/top_final.tcl \
	  > $(handoff_log)/wsl_top_$*.log 2>&1 || $(call handoff_fail,wsl_top_$*)
	@mv $@.tmp $@

# ============================================================================
# Constraints by mode and corner
# ============================================================================

# Sign-off times each mode one corner a session, and the register nearest
# the mean clock arrival moves between corners. Each file is written in a
# session of its own corner, so that its reference pins and budgets are the
# ones sign-off checked there. The stem is MODE_CORNER.
handoff_mode      = $(word 1,$(subst _, ,$(1)))
handoff_corner    = $(word 2,$(subst _, ,$(1)))

# The kit's clock gates put a condition, (ENA) + (!ENA * SE), on their
# CLK to GCLK fall arc. With scan_en set by case analysis in shift, the
# timer then finds no phase clock at the registers behind a clock gate
# (the landing buffers' entries and the slab FIFO among them), so the mean
# arrival and the register nearest it differ from sign-off's, which times
# that arc without the condition. The SDC sessions read the sequential
# libraries with that one condition taken out; those on power and pulse
# width stay.
HANDOFF_LIB_DIR  := $(HANDOFF_DIR)/libs
handoff_libs      = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))
handoff_kit_ss   := $(call handoff_libs,$(TOP_KIT_SLOW_LIBS))
handoff_kit_tt   := $(call handoff_libs,$(TOP_KIT_TYPICAL_LIBS))
handoff_kit_ff   := $(call handoff_libs,$(TOP_KIT_FAST_LIBS))
handoff_made_ss  := $(filter $(HANDOFF_LIB_DIR)/%,$(handoff_kit_ss))
handoff_made_tt  := $(filter $(HANDOFF_LIB_DIR)/%,$(handoff_kit_tt))
handoff_made_ff  := $(filter $(HANDOFF_LIB_DIR)/%,$(handoff_kit_ff))

$(HANDOFF_LIB_DIR)/%.lib: $(TOP_LIB_DIR)/%.lib flow/scripts/gate_arcs.awk
	@mkdir -p $(@D)
	@echo "$@"; awk -f flow/scripts/gate_arcs.awk $< > $@.tmp
	@mv $@.tmp $@

# Second expansion takes the mode's SDC, the corner's partition model and
# its libraries from the stem. It holds for every rule read after this
# line, and none of those has a $ left in its prerequisites.
.SECONDEXPANSION:

$(BAND_HANDOFF)/wsl_band_%.sdc: $(HANDOFF_BAND_DIR)/6_final.odb $(HANDOFF_BAND_DIR)/8_route.spef \
                                constraints/wsl_band_$$(call handoff_mode,$$*).sdc \
                                constraints/wsl_band_common.sdc flow/scripts/handoff_sdc.tcl \
                                $$(handoff_made_$$(call handoff_corner,$$*))
	@mkdir -p $(@D) $(handoff_log)
	@echo "$@"; env HANDOFF_ODB=$< HANDOFF_SPEF=$(word 2,$^) \
	  HANDOFF_LIBS='$(handoff_kit_$(call handoff_corner,$*)) $(TOP_SRAM_LIB)' \
	  HANDOFF_SDC=$(word 3,$^) HANDOFF_OUTPUT=$@.tmp $(handoff_openroad) flow/scripts/handoff_sdc.tcl \
	  > $(handoff_log)/wsl_band_$*_sdc.log 2>&1 || $(call handoff_fail,wsl_band_$*_sdc)
	@mv $@.tmp $@

$(TOP_HANDOFF)/wsl_top_%.sdc: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef \
                              constraints/wsl_top_$$(call handoff_mode,$$*).sdc \
                              constraints/wsl_top_common.sdc \
                              $(BAND_HANDOFF)/wsl_band_$$(call handoff_corner,$$*).lib \
                              flow/scripts/handoff_sdc.tcl \
                              $$(handoff_made_$$(call handoff_corner,$$*))
	@mkdir -p $(@D) $(handoff_log)
	@echo "$@"; env HANDOFF_ODB=$< HANDOFF_SPEF=$(word 2,$^) \
	  HANDOFF_LIBS='$(handoff_kit_$(call handoff_corner,$*)) $(TOP_SRAM_LIB) $(word 5,$^)' \
	  HANDOFF_SDC=$(word 3,$^) HANDOFF_OUTPUT=$@.tmp $(handoff_openroad) flow/scripts/handoff_sdc.tcl \
	  > $(handoff_log)/wsl_top_$*_sdc.log 2>&1 || $(call handoff_fail,wsl_top_$*_sdc)
	@mv $@.tmp $@
