# ----------------------------------------------------------------------------
# flow.mk: wsl_band physical design stages and checks
# ----------------------------------------------------------------------------

include flow/wsl_band/common.mk
include flow/wsl_band/synth.mk
include flow/wsl_band/floorplan.mk
include flow/wsl_band/place.mk

# Each BAND_NAME setting reaches the scripts as NAME
band_names  = $(patsubst BAND_%,%,$(filter BAND_%,$(.VARIABLES)))
band_env    = $(foreach name,$(band_names),$(name)='$(BAND_$(name))')
band_dir   := $(BAND_BUILD_DIR)
band_log   := $(band_dir)/logs
band_config = flow/wsl_band/common.mk
openroad    = env $(band_env) openroad -exit -no_init -threads $(BAND_FLOW_THREADS)
openroad_py = env $(band_env) openroad -python -exit -threads $(BAND_FLOW_THREADS)

.PHONY: band-synth band-floorplan band-pdn band-scan band-place band-check

band-synth:     $(band_dir)/1_synth.v
band-floorplan: $(band_dir)/2_floorplan.odb
band-pdn:       $(band_dir)/3_pdn.odb
band-scan:      $(band_dir)/4_scan.odb
band-place:     $(band_dir)/5_place.odb

# ============================================================================
# Synthesis
# ============================================================================

$(band_dir)/1_synth.v: $(BAND_RTL_FILES) flow/scripts/synth.tcl flow/scripts/synth_report.tcl \
                       flow/scripts/reports.tcl flow/scripts/libraries.tcl \
                       $(BAND_SDC_FILES) $(band_config) flow/wsl_band/synth.mk
	@mkdir -p $(band_log) $(band_dir)/reports
	@echo "$@"; env $(band_env) yosys -c flow/scripts/synth.tcl > $(band_log)/1_synth.log 2>&1 \
	  || { tail -20 $(band_log)/1_synth.log; exit 1; }
	@env STAGE_NAME=1_synth STAGE_INPUT=$(band_dir)/1_synth.tmp.v \
	  $(openroad) flow/scripts/synth_report.tcl > $(band_log)/1_synth_report.log 2>&1 \
	  || { tail -20 $(band_log)/1_synth_report.log; exit 1; }
	@cat $(band_dir)/reports/1_synth_summary.txt
	@mv $(band_dir)/1_synth.tmp.v $@

# ============================================================================
# Floorplan, pins and taps
# ============================================================================

$(band_dir)/2_floorplan.odb: $(band_dir)/1_synth.v flow/scripts/floorplan.py flow/scripts/pins.py \
                             $(band_config) flow/wsl_band/floorplan.mk
	@echo "$@"; $(openroad_py) flow/scripts/floorplan.py $< $(band_dir)/2_1_macros.odb \
	  > $(band_log)/2_1_macros.log 2>&1 || { tail -20 $(band_log)/2_1_macros.log; exit 1; }
	@$(openroad_py) flow/scripts/pins.py $(band_dir)/2_1_macros.odb $@.tmp \
	  > $(band_log)/2_2_pins.log 2>&1 || { tail -20 $(band_log)/2_2_pins.log; exit 1; }
	@mv $@.tmp $@

# ============================================================================
# Power grid
# ============================================================================

$(band_dir)/3_pdn.odb: $(band_dir)/2_floorplan.odb flow/scripts/pdn.tcl $(band_config)
	@echo "$@"; env STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp $(openroad) flow/scripts/pdn.tcl \
	  > $(band_log)/3_pdn.log 2>&1 || { tail -20 $(band_log)/3_pdn.log; exit 1; }
	@mv $@.tmp $@

# ============================================================================
# Scan flops
# ============================================================================

$(band_dir)/4_scan.odb: $(band_dir)/3_pdn.odb flow/scripts/scan.py $(band_config)
	@echo "$@"; $(openroad_py) flow/scripts/scan.py $< $@.tmp $(band_dir)/reports/4_scan_chains.txt \
	  > $(band_log)/4_scan.log 2>&1 || { tail -20 $(band_log)/4_scan.log; exit 1; }
	@mv $@.tmp $@

# ============================================================================
# Placement
# ============================================================================

# The stage fails, and leaves no database, when a design check fails
$(band_dir)/5_place.odb: $(band_dir)/4_scan.odb flow/scripts/place.tcl flow/scripts/reports.tcl \
                         flow/scripts/design_checks.tcl flow/scripts/layout_checks.tcl flow/scripts/libraries.tcl \
                         $(BAND_SDC_FILES) $(band_config) flow/wsl_band/place.mk
	@echo "$@"; env STAGE_NAME=5_place STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp $(openroad) flow/scripts/place.tcl \
	  > $(band_log)/5_place.log 2>&1 || { grep -m 40 -E "CHECK FAIL|ERROR" $(band_log)/5_place.log; exit 1; }
	@cat $(band_dir)/reports/5_place_summary.txt
	@mv $@.tmp $@

# ============================================================================
# Checks
# ============================================================================

# The placed database against each mode's SDC, with scan_en held as sign-off
# holds it
band-check: $(band_dir)/5_place.odb
	@for sdc in $(BAND_MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  env STAGE_INPUT=$< CHECK_SDC=$$sdc $(openroad) flow/scripts/check.tcl \
	    > $(band_log)/check_$$mode.log 2>&1 \
	    || { grep -m 40 -E "CHECK FAIL|ERROR" $(band_log)/check_$$mode.log; exit 1; }; \
	  grep "CHECK PASS" $(band_log)/check_$$mode.log | sed "s/^/$$mode: /"; \
	done
