# ----------------------------------------------------------------------------
# handoff.mk: hand-off views of each level
# ----------------------------------------------------------------------------

HANDOFF_DIR  ?= build/handoff
BAND_HANDOFF := $(HANDOFF_DIR)/wsl_band

.PHONY: handoff handoff-band

handoff: handoff-band

# ============================================================================
# Partition
# ============================================================================

band_handoff_views := $(TOP_BAND_VIEWS)/wsl_band.lef $(TOP_BAND_VIEWS)/wsl_band_ss.lib \
                      $(TOP_BAND_VIEWS)/wsl_band_tt.lib $(TOP_BAND_VIEWS)/wsl_band_ff.lib

handoff-band: $(BAND_HANDOFF)/wsl_band_func.sdc $(BAND_HANDOFF)/wsl_band_shift.sdc
	cp build/wsl_band/6_final.gds $(BAND_HANDOFF)/wsl_band.gds
	cp build/wsl_band/6_final.v $(BAND_HANDOFF)/wsl_band.v
	cp build/wsl_band/8_route.spef $(BAND_HANDOFF)/wsl_band.spef
	cp $(band_handoff_views) $(BAND_HANDOFF)/
	ls -l $(BAND_HANDOFF)

$(BAND_HANDOFF)/wsl_band_%.sdc: build/wsl_band/6_final.odb build/wsl_band/8_route.spef \
                                constraints/wsl_band_%.sdc flow/scripts/handoff_sdc.tcl
	@mkdir -p $(BAND_HANDOFF)
	env HANDOFF_ODB=build/wsl_band/6_final.odb HANDOFF_SPEF=build/wsl_band/8_route.spef \
	  HANDOFF_LIBS='$(TOP_KIT_SLOW_LIBS) $(TOP_SRAM_LIB)' HANDOFF_SDC=constraints/wsl_band_$*.sdc \
	  HANDOFF_OUTPUT=$@ openroad -exit -no_init -threads 2 flow/scripts/handoff_sdc.tcl \
	  > $(BAND_HANDOFF)/sdc_$*.log 2>&1 || { tail -20 $(BAND_HANDOFF)/sdc_$*.log; exit 1; }
