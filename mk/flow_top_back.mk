# ----------------------------------------------------------------------------
# flow_top_back.mk: wsl_top stages from scan stitching to GDS
# ----------------------------------------------------------------------------

include flow/wsl_top/stitch.mk
include flow/wsl_top/cts.mk
include flow/wsl_top/route.mk
include flow/wsl_top/eco.mk
include flow/wsl_top/trim.mk
include flow/wsl_top/final.mk

top_stitch_config = $(top_config) flow/wsl_top/stitch.mk
top_cts_config    = $(top_config) flow/wsl_top/cts.mk
top_route_config  = $(top_config) flow/wsl_top/route.mk
top_eco_config    = $(top_route_config) flow/wsl_top/cts.mk flow/wsl_top/eco.mk
top_trim_config   = $(top_config) flow/wsl_top/trim.mk
top_final_config  = $(top_config) flow/wsl_top/final.mk
top_libs        = SLOW_LIBS='$(TOP_PLACE_SLOW_LIBS)' FAST_LIBS='$(TOP_PLACE_FAST_LIBS)'
top_views       = $(TOP_VIEWS_DIR)

.PHONY: top-stitch top-cts top-route top-eco top-trim top-eco2 top-trim2 top-eco3 top-trim3 top-eco4 top-trim4 top-final

top-stitch: $(top_dir)/6_stitch.odb
top-cts:    $(top_dir)/7_cts.odb
top-route:  $(top_dir)/8_route.odb
top-eco:    $(top_dir)/8_eco.odb
top-trim:   $(top_dir)/8_trim.odb
top-eco2:   $(top_dir)/8_eco2.odb
top-trim2:  $(top_dir)/8_trim2.odb
top-eco3:   $(top_dir)/8_eco3.odb
top-trim3:  $(top_dir)/8_trim3.odb
top-eco4:   $(top_dir)/8_eco4.odb
top-trim4:  $(top_dir)/8_trim4.odb
top-final:  $(top_dir)/9_final.odb $(top_dir)/6_final.gds $(top_views)/wsl_top.lef \
            $(top_views)/wsl_top_ss.lib $(top_views)/wsl_top_tt.lib $(top_views)/wsl_top_ff.lib

# ============================================================================
# Scan stitching
# ============================================================================

$(top_dir)/6_stitch.odb: $(top_dir)/5_place.odb flow/scripts/top_stitch.py $(top_stitch_config)
	@echo "$@"; $(top_run) $(top_openroad_py) flow/scripts/top_stitch.py $< $@.tmp \
	  $(top_dir)/reports/scan_chains.csv $(top_dir)/reports/scan_summary.txt \
	  > $(top_log)/6_stitch.log 2>&1 || { grep -E "ERROR|Error" $(top_log)/6_stitch.log | head -40; exit 1; }
	@sed -n '2,7p' $(top_dir)/reports/scan_summary.txt
	@mv $@.tmp $@

# ============================================================================
# Partition clock insertion
# ============================================================================

$(top_dir)/reports/band_insertion.txt: $(TOP_BAND_CLOCK_ODB) flow/scripts/clock_report.tcl \
                                       $(top_cts_config)
	@echo "$@"; $(top_run) SLOW_LIBS='$(TOP_BAND_SLOW_LIBS)' FAST_LIBS='$(TOP_BAND_FAST_LIBS)' \
	  CLOCK_LEVEL=partition CLOCK_OUTPUT=$@.tmp $(top_openroad) flow/scripts/clock_report.tcl \
	  > $(top_log)/7_band_insertion.log 2>&1 || { tail -20 $(top_log)/7_band_insertion.log; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@

# ============================================================================
# Clock tree and repair
# ============================================================================

# Tree, balance and func repair in one session, shift hold in the next, and
# the func figures in a third, each mode with its own port budgets
$(top_dir)/7_1_tree.odb: $(top_dir)/6_stitch.odb $(top_dir)/reports/band_insertion.txt \
                         flow/scripts/top_cts.tcl flow/scripts/clock_report.tcl \
                         flow/scripts/reports.tcl flow/scripts/libraries.tcl \
                         $(TOP_PLACE_SLOW_LIBS) $(TOP_PLACE_FAST_LIBS) $(TOP_SDC_FILES) $(top_cts_config)
	@echo "$@"; $(top_run) $(top_libs) CTS_STEP=tree STAGE_NAME=7_1_tree STAGE_INPUT=$< \
	  STAGE_OUTPUT=$@.tmp BAND_INSERTION=$(top_dir)/reports/band_insertion.txt \
	  $(top_openroad) flow/scripts/top_cts.tcl \
	  > $(top_log)/7_1_tree.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/7_1_tree.log; exit 1; }
	@grep -E "^balance" $(top_log)/7_1_tree.log | tail -16
	@mv $@.tmp $@

$(top_dir)/7_cts.odb: $(top_dir)/7_1_tree.odb flow/scripts/top_cts.tcl flow/scripts/clock_report.tcl \
                      flow/scripts/reports.tcl flow/scripts/held_ports.tcl $(TOP_SDC_FILES) $(top_cts_config)
	@echo "$@"; $(top_run) $(top_libs) CTS_STEP=shift STAGE_NAME=7_cts_shift STAGE_INPUT=$< \
	  STAGE_OUTPUT=$@.tmp BAND_INSERTION=$(top_dir)/reports/band_insertion.txt \
	  $(top_openroad) flow/scripts/top_cts.tcl \
	  > $(top_log)/7_2_shift.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/7_2_shift.log; exit 1; }
	@$(top_run) $(top_libs) CTS_STEP=report STAGE_NAME=7_cts STAGE_INPUT=$@.tmp \
	  BAND_INSERTION=$(top_dir)/reports/band_insertion.txt \
	  $(top_openroad) flow/scripts/top_cts.tcl \
	  > $(top_log)/7_3_report.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/7_3_report.log; exit 1; }
	@cat $(top_dir)/reports/7_cts_summary.txt
	@grep -h "hold WNS fast, shift" $(top_log)/7_2_shift.log
	@mv $@.tmp $@

# ============================================================================
# Routing
# ============================================================================

# Routed in one session, then timed from its extraction in one session a mode
$(top_dir)/8_route.odb: $(top_dir)/7_cts.odb flow/scripts/top_route.tcl flow/scripts/clock_report.tcl \
                        flow/scripts/reports.tcl flow/scripts/libraries.tcl $(TOP_SDC_FILES) \
                        $(top_route_config)
	@echo "$@"; $(top_run) $(top_libs) ROUTE_STEP=route STAGE_NAME=8_route STAGE_INPUT=$< \
	  STAGE_OUTPUT=$@.tmp $(top_openroad) flow/scripts/top_route.tcl \
	  > $(top_log)/8_route.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/8_route.log; exit 1; }
	@for mode in func shift; do \
	  $(top_run) $(top_libs) ROUTE_STEP=$$mode STAGE_NAME=8_route STAGE_INPUT=$@.tmp \
	    BAND_INSERTION=$(top_dir)/reports/band_insertion.txt $(top_openroad) flow/scripts/top_route.tcl \
	    > $(top_log)/8_route_$$mode.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/8_route_$$mode.log; exit 1; }; \
	done
	@cat $(top_dir)/reports/8_route_summary.txt
	@grep -hE "overflow|violations|shift \(ps\)" $(top_log)/8_route.log $(top_log)/8_route_shift.log | tail -6
	@mv $@.tmp $@

# ============================================================================
# Repair on the routed database
# ============================================================================

# Func repair in one session, legalized but not routed; shift hold in the
# next, timed on the route stage's extraction (the func session's new nets
# read without wire, which is pessimistic for hold), and one detailed
# routing of both sessions' changes; then the reports
$(top_dir)/8_eco.odb: $(top_dir)/8_route.odb flow/scripts/top_eco.tcl flow/scripts/top_route.tcl \
                      flow/scripts/clock_report.tcl flow/scripts/reports.tcl flow/scripts/held_ports.tcl \
                      $(TOP_SDC_FILES) \
                      $(top_eco_config)
	@echo "$@"; $(top_run) $(top_libs) ECO_STEP=func ECO_ROUTE=none STAGE_NAME=8_eco STAGE_INPUT=$< \
	  SPEF_INPUT=$(top_dir)/8_route.spef STAGE_OUTPUT=$(top_dir)/8_eco_func.odb \
	  $(top_openroad) flow/scripts/top_eco.tcl \
	  > $(top_log)/8_eco_func.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/8_eco_func.log; exit 1; }
	@grep -E "^eco|WNS|TNS" $(top_log)/8_eco_func.log
	@$(top_run) $(top_libs) ECO_STEP=shift ECO_ROUTE=always STAGE_NAME=8_eco STAGE_INPUT=$(top_dir)/8_eco_func.odb \
	  SPEF_INPUT=$(top_dir)/8_route.spef STAGE_OUTPUT=$@.tmp \
	  SPEF_OUTPUT=$(top_dir)/8_eco.spef ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	  $(top_openroad) flow/scripts/top_eco.tcl \
	  > $(top_log)/8_eco_shift.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/8_eco_shift.log; exit 1; }
	@grep -E "^eco|WNS|TNS" $(top_log)/8_eco_shift.log
	@for mode in func shift; do \
	  $(top_run) $(top_libs) ROUTE_STEP=$$mode STAGE_NAME=8_eco STAGE_INPUT=$@.tmp \
	    BAND_INSERTION=$(top_dir)/reports/band_insertion.txt $(top_openroad) flow/scripts/top_route.tcl \
	    > $(top_log)/8_eco_report_$$mode.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/8_eco_report_$$mode.log; exit 1; }; \
	done
	@cat $(top_dir)/reports/8_eco_summary.txt
	@mv $@.tmp $@

# ============================================================================
# Threshold swaps on the routed database
# ============================================================================

# The ECO stage's figures come from nets that it timed without wire. This
# stage extracts the ECO's routing and swaps threshold flavours only, which
# leaves the wires and so the extraction unchanged; then the reports. A pin
# that the parasitics can't reach (STA-1650) fails the stage. One recipe
# for both rounds: $(1) the stage name, $(2) the ECO database it reads.
define top_trim_recipe
@echo "$@"; $(top_run) $(top_libs) TRIM_STEP=names STAGE_INPUT=$(2) SPEF_OUTPUT=$(top_dir)/$(1).spef \
	  STAGE_OUTPUT=$(top_dir)/$(1)_names.odb $(top_openroad) flow/scripts/top_trim.tcl \
	  > $(top_log)/$(1)_names.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/$(1)_names.log; exit 1; }
@$(top_run) $(top_libs) TRIM_STEP=swap STAGE_INPUT=$(top_dir)/$(1)_names.odb SPEF_OUTPUT=$(top_dir)/$(1).spef \
	  STAGE_OUTPUT=$@.tmp $(top_openroad) flow/scripts/top_trim.tcl \
	  > $(top_log)/$(1).log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/$(1).log; exit 1; }
@grep -E "^trim" $(top_log)/$(1)_names.log $(top_log)/$(1).log
@! grep -m 5 "STA-1650" $(top_log)/$(1).log
@for mode in func shift; do \
	  $(top_run) $(top_libs) ROUTE_STEP=$$mode STAGE_NAME=$(1) STAGE_INPUT=$@.tmp \
	    BAND_INSERTION=$(top_dir)/reports/band_insertion.txt $(top_openroad) flow/scripts/top_route.tcl \
	    > $(top_log)/$(1)_report_$$mode.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/$(1)_report_$$mode.log; exit 1; }; \
	done
@cat $(top_dir)/reports/$(1)_summary.txt
@mv $@.tmp $@
endef

$(top_dir)/8_trim.odb: $(top_dir)/8_eco.odb flow/scripts/top_trim.tcl flow/scripts/top_route.tcl \
                       flow/scripts/clock_report.tcl flow/scripts/reports.tcl \
                       $(TOP_SDC_FILES) $(top_trim_config)
	$(call top_trim_recipe,8_trim,$<)

# ============================================================================
# Second repair round
# ============================================================================

# Both ECO sessions again, on the first round's routing and threshold swaps,
# the func session timed on their extraction (eco.mk), then one detailed
# routing and the reports; then the threshold swaps again on its own
# extraction
$(top_dir)/8_eco2.odb: $(top_dir)/8_trim.odb flow/scripts/top_eco.tcl flow/scripts/top_route.tcl \
                       flow/scripts/clock_report.tcl flow/scripts/reports.tcl flow/scripts/held_ports.tcl \
                       $(TOP_SDC_FILES) $(top_eco_config)
	@echo "$@"; $(top_run) $(top_libs) ECO_STEP=func ECO_ROUTE=none STAGE_NAME=8_eco2 STAGE_INPUT=$< \
	  SPEF_INPUT=$(top_dir)/8_trim.spef STAGE_OUTPUT=$(top_dir)/8_eco2_func.odb \
	  ECO_FUNC_PARASITICS=$(TOP_ECO2_FUNC_PARASITICS) ECO_CLOCK_SPLIT_UM=$(TOP_ECO2_CLOCK_SPLIT_UM) \
	  ECO_CLOCK_SPLIT_REACH_UM=$(TOP_ECO2_CLOCK_SPLIT_REACH_UM) \
	  ECO_PORT_CLOCK_WINDOW_PS=$(TOP_ECO2_PORT_CLOCK_WINDOW_PS) ECO_PORT_CLOCK_AT_PINS=$(TOP_ECO2_PORT_CLOCK_AT_PINS) \
	  $(top_openroad) flow/scripts/top_eco.tcl \
	  > $(top_log)/8_eco2_func.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/8_eco2_func.log; exit 1; }
	@grep -E "^eco|WNS|TNS" $(top_log)/8_eco2_func.log
	@$(top_run) $(top_libs) ECO_STEP=shift ECO_ROUTE=always STAGE_NAME=8_eco2 STAGE_INPUT=$(top_dir)/8_eco2_func.odb \
	  SPEF_INPUT=$(top_dir)/8_trim.spef STAGE_OUTPUT=$@.tmp \
	  SPEF_OUTPUT=$(top_dir)/8_eco2.spef ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	  $(top_openroad) flow/scripts/top_eco.tcl \
	  > $(top_log)/8_eco2_shift.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/8_eco2_shift.log; exit 1; }
	@grep -E "^eco|WNS|TNS" $(top_log)/8_eco2_shift.log
	@for mode in func shift; do \
	  $(top_run) $(top_libs) ROUTE_STEP=$$mode STAGE_NAME=8_eco2 STAGE_INPUT=$@.tmp \
	    BAND_INSERTION=$(top_dir)/reports/band_insertion.txt $(top_openroad) flow/scripts/top_route.tcl \
	    > $(top_log)/8_eco2_report_$$mode.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/8_eco2_report_$$mode.log; exit 1; }; \
	done
	@cat $(top_dir)/reports/8_eco2_summary.txt
	@mv $@.tmp $@

$(top_dir)/8_trim2.odb: $(top_dir)/8_eco2.odb flow/scripts/top_trim.tcl flow/scripts/top_route.tcl \
                        flow/scripts/clock_report.tcl flow/scripts/reports.tcl \
                        $(TOP_SDC_FILES) $(top_trim_config)
	$(call top_trim_recipe,8_trim2,$<)

# ============================================================================
# Third repair round
# ============================================================================

# Both ECO sessions on the second round's routing and swaps, the func
# session timed on their extraction with the port budgets of each corner's
# own reference (corner_budgets.tcl), then one detailed routing, the
# reports and the threshold swaps again (eco.mk)
# One later repair round: $(1) the stage, $(2) the trim stage it starts
# from, $(3) the prefix of its settings in eco.mk
define top_eco_round
@echo "$@"; $(top_run) $(top_libs) ECO_STEP=func ECO_ROUTE=none STAGE_NAME=$(1) STAGE_INPUT=$(top_dir)/$(2).odb \
	  SPEF_INPUT=$(top_dir)/$(2).spef STAGE_OUTPUT=$(top_dir)/$(1)_func.odb \
	  ECO_FUNC_PARASITICS=$($(3)_FUNC_PARASITICS) ECO_PORT_CLOCKS=$($(3)_PORT_CLOCKS) \
	  ECO_CLOCK_SPLIT_UM=$($(3)_CLOCK_SPLIT_UM) ECO_CLOCK_SPLIT_REACH_UM=$($(3)_CLOCK_SPLIT_REACH_UM) \
	  ECO_CLOCK_NET_SLEW_PS=$($(3)_CLOCK_NET_SLEW_PS) \
	  ECO_PORT_CLOCK_WINDOW_PS=$($(3)_PORT_CLOCK_WINDOW_PS) ECO_PORT_CLOCK_AT_PINS=$($(3)_PORT_CLOCK_AT_PINS) \
	  ECO_SETUP_HOLD_BUFFERS=$($(3)_SETUP_HOLD_BUFFERS) ECO_INPUT_WINDOW_FLAVOUR=$($(3)_INPUT_WINDOW_FLAVOUR) \
	  ECO_INPUT_HOLD_BUFFER=$($(3)_INPUT_HOLD_BUFFER) ECO_INPUT_HOLD_SETUP_PS=$($(3)_INPUT_HOLD_SETUP_PS) \
	  ECO_INPUT_HOLD_BALANCE=$($(3)_INPUT_HOLD_BALANCE) \
	  $(top_openroad) flow/scripts/top_eco.tcl \
	  > $(top_log)/$(1)_func.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/$(1)_func.log; exit 1; }
@grep -E "^eco|^corner|WNS|TNS" $(top_log)/$(1)_func.log
@$(top_run) $(top_libs) ECO_STEP=shift ECO_ROUTE=always STAGE_NAME=$(1) STAGE_INPUT=$(top_dir)/$(1)_func.odb \
	  SPEF_INPUT=$(top_dir)/$(2).spef STAGE_OUTPUT=$@.tmp \
	  ECO_CLOCK_SPLIT_UM=$($(3)_CLOCK_SPLIT_UM) ECO_CLOCK_SPLIT_REACH_UM=$($(3)_CLOCK_SPLIT_REACH_UM) \
	  ECO_CLOCK_SPLIT_RELAY=$($(3)_CLOCK_SPLIT_RELAY) ECO_SHIFT_INPUT_HOLD=$($(3)_SHIFT_INPUT_HOLD) \
	  ECO_INPUT_HOLD_BUFFER=$($(3)_INPUT_HOLD_BUFFER) ECO_INPUT_HOLD_SETUP_PS=$($(3)_INPUT_HOLD_SETUP_PS) \
	  ECO_INPUT_HOLD_BALANCE=$($(3)_INPUT_HOLD_BALANCE) \
	  SPEF_OUTPUT=$(top_dir)/$(1).spef ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	  $(top_openroad) flow/scripts/top_eco.tcl \
	  > $(top_log)/$(1)_shift.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/$(1)_shift.log; exit 1; }
@grep -E "^eco|^corner|WNS|TNS" $(top_log)/$(1)_shift.log
@for mode in func shift; do \
	  $(top_run) $(top_libs) ROUTE_STEP=$$mode STAGE_NAME=$(1) STAGE_INPUT=$@.tmp \
	    BAND_INSERTION=$(top_dir)/reports/band_insertion.txt $(top_openroad) flow/scripts/top_route.tcl \
	    > $(top_log)/$(1)_report_$$mode.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/$(1)_report_$$mode.log; exit 1; }; \
	done
@cat $(top_dir)/reports/$(1)_summary.txt
@mv $@.tmp $@
endef

top_eco_round_deps = flow/scripts/top_eco.tcl flow/scripts/top_route.tcl flow/scripts/clock_report.tcl \
                     flow/scripts/reports.tcl flow/scripts/held_ports.tcl flow/scripts/corner_budgets.tcl \
                     $(TOP_SDC_FILES) $(top_eco_config)

$(top_dir)/8_eco3.odb: $(top_dir)/8_trim2.odb $(top_eco_round_deps)
	$(call top_eco_round,8_eco3,8_trim2,TOP_ECO3)

$(top_dir)/8_trim3.odb: $(top_dir)/8_eco3.odb flow/scripts/top_trim.tcl flow/scripts/top_route.tcl \
                        flow/scripts/clock_report.tcl flow/scripts/reports.tcl flow/scripts/corner_budgets.tcl \
                        $(TOP_SDC_FILES) $(top_trim_config)
	$(call top_trim_recipe,8_trim3,$<)

# ============================================================================
# Fourth repair round
# ============================================================================

# Data paths only, on the third round's routing and swaps (eco.mk)
$(top_dir)/8_eco4.odb: $(top_dir)/8_trim3.odb $(top_eco_round_deps)
	$(call top_eco_round,8_eco4,8_trim3,TOP_ECO4)

$(top_dir)/8_trim4.odb: $(top_dir)/8_eco4.odb flow/scripts/top_trim.tcl flow/scripts/top_route.tcl \
                        flow/scripts/clock_report.tcl flow/scripts/reports.tcl flow/scripts/corner_budgets.tcl \
                        $(TOP_SDC_FILES) $(top_trim_config)
	$(call top_trim_recipe,8_trim4,$<)

# ============================================================================
# Fill, final database, GDS and views
# ============================================================================

# The sign-off configuration reads the 6_final names
$(top_dir)/9_final.odb: $(top_dir)/8_trim4.odb flow/scripts/top_final.tcl flow/scripts/top_stream.py \
                        $(TOP_BAND_GDS) $(TOP_BAND_LEF) $(top_final_config)
	@mkdir -p $(top_views)
	@echo "$@"; $(top_run) FINAL_STEP=final STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp \
	  FINAL_PREFIX=$(top_dir)/6_final SPEF_INPUT=$(top_dir)/8_trim4.spef \
	  $(top_openroad) flow/scripts/top_final.tcl \
	  > $(top_log)/9_final.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/9_final.log; exit 1; }
	@grep -E "^\[(INFO|ERROR)\] top_stream|final:" $(top_log)/9_final.log
	@mv $@.tmp $@

$(top_dir)/6_final.odb $(top_dir)/6_final.gds: $(top_dir)/9_final.odb

$(top_views)/wsl_top.lef: $(top_dir)/9_final.odb flow/scripts/top_final.tcl
	@echo "$@"; $(top_run) FINAL_STEP=lef VIEW_OUTPUT=$@.tmp STAGE_INPUT=$(top_dir)/6_final.odb \
	  $(top_openroad) flow/scripts/top_final.tcl \
	  > $(top_log)/9_view_lef.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/9_view_lef.log; exit 1; }
	@mv $@.tmp $@

# One corner a session, so the fast view keeps its own clock to output
$(top_views)/wsl_top_%.lib: $(top_dir)/9_final.odb $(TOP_BAND_VIEWS)/wsl_band_%.lib flow/scripts/top_final.tcl
	@echo "$@"; $(top_run) FINAL_STEP=view VIEW=$* VIEW_OUTPUT=$@.tmp STAGE_INPUT=$(top_dir)/6_final.odb \
	  SPEF_INPUT=$(top_dir)/6_final.spef $(top_openroad) flow/scripts/top_final.tcl \
	  > $(top_log)/9_view_$*.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(top_log)/9_view_$*.log; exit 1; }
	@mv $@.tmp $@
