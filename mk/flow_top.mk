# ----------------------------------------------------------------------------
# flow_top.mk: wsl_top physical design stages and partition views
# ----------------------------------------------------------------------------

include flow/wsl_top/common.mk
include flow/wsl_top/synth.mk
include flow/wsl_top/floorplan.mk
include flow/wsl_top/place.mk

# Each TOP_NAME setting reaches the scripts as NAME
top_names   = $(patsubst TOP_%,%,$(filter TOP_%,$(.VARIABLES)))
top_env     = $(foreach name,$(top_names),$(name)='$(TOP_$(name))')
top_dir    := $(TOP_BUILD_DIR)
top_log    := $(top_dir)/logs
# The stages up to placement read these; each later stage reads its own
# file as well, so that a routing setting does not rebuild synthesis
top_config := flow/wsl_top/common.mk flow/wsl_top/synth.mk flow/wsl_top/floorplan.mk \
              flow/wsl_top/place.mk
top_run     = env $(top_env)
top_openroad    = openroad -exit -no_init -threads $(TOP_FLOW_THREADS)
top_openroad_py = openroad -python -exit -threads $(TOP_FLOW_THREADS)

.PHONY: band-views top-synth top-floorplan top-pdn top-scan top-place

band-views:    $(TOP_BAND_LEF) $(TOP_BAND_LIB_SLOW) $(TOP_BAND_LIB_TYPICAL) $(TOP_BAND_LIB_FAST)
top-synth:     $(top_dir)/1_synth.v
top-floorplan: $(top_dir)/2_floorplan.odb
top-pdn:       $(top_dir)/3_pdn.odb
top-scan:      $(top_dir)/4_scan.odb
top-place:     $(top_dir)/5_place.odb

# ============================================================================
# Partition views
# ============================================================================

# One session for the abstract and one for each corner's timing model
$(TOP_BAND_LEF): $(TOP_BAND_ODB) $(TOP_BAND_SPEF) flow/scripts/abstract.tcl
	@mkdir -p $(TOP_BAND_VIEWS) $(top_log)
	@echo "$@"; $(top_run) VIEW=lef VIEW_OUTPUT=$@.tmp $(top_openroad) flow/scripts/abstract.tcl \
	  > $(top_log)/0_views_lef.log 2>&1 || { tail -20 $(top_log)/0_views_lef.log; exit 1; }
	@mv $@.tmp $@

$(TOP_BAND_VIEWS)/wsl_band_%.lib: $(TOP_BAND_ODB) $(TOP_BAND_SPEF) flow/scripts/abstract.tcl
	@mkdir -p $(TOP_BAND_VIEWS) $(top_log)
	@echo "$@"; $(top_run) VIEW=$* VIEW_OUTPUT=$@.tmp $(top_openroad) flow/scripts/abstract.tcl \
	  > $(top_log)/0_views_$*.log 2>&1 || { tail -20 $(top_log)/0_views_$*.log; exit 1; }
	@mv $@.tmp $@

# ============================================================================
# Synthesis
# ============================================================================

# The partition is a black box with the ports of its RTL, so the netlist
# can be built before the partition and does not depend on its views
$(top_dir)/1_synth.v: $(TOP_RTL_FILES) $(TOP_BAND_RTL_FILES) flow/scripts/top_synth.tcl \
                      flow/scripts/synth.tcl $(top_config)
	@mkdir -p $(top_log) $(top_dir)/reports
	@echo "$@"; $(top_run) yosys -c flow/scripts/top_synth.tcl > $(top_log)/1_synth.log 2>&1 \
	  || { tail -20 $(top_log)/1_synth.log; exit 1; }
	@grep -A1 "=== design hierarchy ===" -m1 $(top_dir)/reports/synth_stat.txt > /dev/null
	@mv $(top_dir)/1_synth.tmp.v $@

# ============================================================================
# Floorplan, partitions, pins, taps and region guides
# ============================================================================

$(top_dir)/2_floorplan.odb: $(top_dir)/1_synth.v $(TOP_BAND_LEF) flow/scripts/top_floorplan.py \
                            $(top_config)
	@echo "$@"; $(top_run) $(top_openroad_py) flow/scripts/top_floorplan.py $< $@.tmp \
	  $(top_dir)/reports/2_floorplan.txt > $(top_log)/2_floorplan.log 2>&1 \
	  || { tail -20 $(top_log)/2_floorplan.log; exit 1; }
	@cat $(top_dir)/reports/2_floorplan.txt
	@mv $@.tmp $@

# ============================================================================
# Power grid and bumps
# ============================================================================

$(top_dir)/3_pdn.odb: $(top_dir)/2_floorplan.odb flow/scripts/top_pdn.tcl flow/scripts/top_bumps.py \
                      flow/scripts/rail_vias.py \
                      $(top_config)
	@echo "$@"; $(top_run) STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp $(top_openroad) flow/scripts/top_pdn.tcl \
	  > $(top_log)/3_pdn.log 2>&1 || { tail -20 $(top_log)/3_pdn.log; exit 1; }
	@$(top_run) $(top_openroad_py) flow/scripts/top_bumps.py $@.tmp $(top_dir)/reports/3_bumps.toml \
	  > $(top_log)/3_bumps.log 2>&1 || { tail -20 $(top_log)/3_bumps.log; exit 1; }
	@tail -3 $(top_log)/3_bumps.log
	@$(top_run) $(top_openroad_py) flow/scripts/rail_vias.py $@.tmp $(top_dir)/reports/3_rail_vias.txt \
	  > $(top_log)/3_rail_vias.log 2>&1 || { tail -12 $(top_log)/3_rail_vias.log; exit 1; }
	@grep -E "^(VDD|VSS|result)" $(top_dir)/reports/3_rail_vias.txt
	@cmp -s $(top_dir)/reports/3_bumps.toml signoff/wsl_top.bumps.toml \
	  || { echo "signoff/wsl_top.bumps.toml differs from $(top_dir)/reports/3_bumps.toml: copy it and commit"; exit 1; }
	@mv $@.tmp $@

# ============================================================================
# Scan flops
# ============================================================================

$(top_dir)/4_scan.odb: $(top_dir)/3_pdn.odb flow/scripts/scan.py $(top_config)
	@echo "$@"; $(top_run) $(top_openroad_py) flow/scripts/scan.py $< $@.tmp \
	  $(top_dir)/reports/4_scan_chains.txt > $(top_log)/4_scan.log 2>&1 \
	  || { tail -20 $(top_log)/4_scan.log; exit 1; }
	@mv $@.tmp $@

# ============================================================================
# Placement
# ============================================================================

# Region guides join after the scan swap. The stage fails, and leaves no
# database, when a design check fails.
$(top_dir)/5_place.odb: $(top_dir)/4_scan.odb flow/scripts/top_regions.py flow/scripts/top_place.tcl \
                        flow/scripts/top_checks.tcl flow/scripts/layout_checks.tcl flow/scripts/top_scan_enable.tcl \
                        flow/scripts/reports.tcl flow/scripts/libraries.tcl \
                        $(TOP_BAND_LIB_SLOW) $(TOP_BAND_LIB_FAST) $(TOP_SDC_FILES) $(top_config)
	@echo "$@"; $(top_run) $(top_openroad_py) flow/scripts/top_regions.py $< $(top_dir)/4_regions.odb \
	  $(top_dir)/reports/4_regions.txt > $(top_log)/4_regions.log 2>&1 \
	  || { tail -20 $(top_log)/4_regions.log; exit 1; }
	@$(top_run) SLOW_LIBS='$(TOP_PLACE_SLOW_LIBS)' FAST_LIBS='$(TOP_PLACE_FAST_LIBS)' \
	  FLOW_THREADS=$(TOP_PLACE_THREADS) STAGE_NAME=5_place STAGE_INPUT=$(top_dir)/4_regions.odb STAGE_OUTPUT=$@.tmp \
	  openroad -exit -no_init -threads $(TOP_PLACE_THREADS) flow/scripts/top_place.tcl \
	  > $(top_log)/5_place.log 2>&1 || { grep -m 40 -E "CHECK FAIL|ERROR" $(top_log)/5_place.log; exit 1; }
	@cat $(top_dir)/reports/5_place_summary.txt
	@mv $@.tmp $@
