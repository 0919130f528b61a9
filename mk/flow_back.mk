# ----------------------------------------------------------------------------
# flow_back.mk: wsl_band stages from scan stitching to GDS
# ----------------------------------------------------------------------------

include flow/wsl_band/backend.mk

band_back_config = $(band_config) flow/wsl_band/backend.mk

.PHONY: band-stitch band-cts band-route band-final

band-stitch: $(band_dir)/6_stitch.odb
band-cts:    $(band_dir)/7_cts.odb
band-route:  $(band_dir)/8_route.odb
band-final:  $(band_dir)/9_final.odb $(band_dir)/6_final.odb $(band_dir)/6_final.gds

# ============================================================================
# Scan stitching
# ============================================================================

$(band_dir)/6_stitch.odb: $(band_dir)/5_place.odb flow/scripts/stitch.py $(band_back_config)
	@echo "$@"; $(openroad_py) flow/scripts/stitch.py $< $@.tmp $(band_dir)/reports/scan_chains.csv \
	  > $(band_log)/6_stitch.log 2>&1 || { tail -20 $(band_log)/6_stitch.log; exit 1; }
	@grep -E "^chain|swept" $(band_log)/6_stitch.log
	@mv $@.tmp $@

# ============================================================================
# Clock tree and repair
# ============================================================================

$(band_dir)/7_cts.odb: $(band_dir)/6_stitch.odb flow/scripts/cts.tcl flow/scripts/reports.tcl \
                       flow/scripts/libraries.tcl $(BAND_SDC_FILES) $(band_back_config)
	@echo "$@"; env STAGE_NAME=7_cts STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp $(openroad) flow/scripts/cts.tcl \
	  > $(band_log)/7_cts.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(band_log)/7_cts.log; exit 1; }
	@cat $(band_dir)/reports/7_cts_summary.txt
	@grep "shift (ps)" $(band_log)/7_cts.log
	@mv $@.tmp $@

# ============================================================================
# Routing
# ============================================================================

$(band_dir)/8_route.odb: $(band_dir)/7_cts.odb flow/scripts/route.tcl flow/scripts/reports.tcl \
                         flow/scripts/libraries.tcl $(BAND_SDC_FILES) $(band_back_config)
	@echo "$@"; env STAGE_NAME=8_route STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp $(openroad) flow/scripts/route.tcl \
	  > $(band_log)/8_route.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(band_log)/8_route.log; exit 1; }
	@cat $(band_dir)/reports/8_route_summary.txt
	@grep -E "shift \(ps\)|violations" $(band_log)/8_route.log | tail -3
	@mv $@.tmp $@

# ============================================================================
# Fill and final views
# ============================================================================

# The sign-off configuration reads the 6_final names
$(band_dir)/9_final.odb: $(band_dir)/8_route.odb flow/scripts/final.tcl flow/scripts/stream.py \
                         $(band_back_config)
	@echo "$@"; env STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp FINAL_PREFIX=$(band_dir)/6_final \
	  $(openroad) flow/scripts/final.tcl \
	  > $(band_log)/9_final.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(band_log)/9_final.log; exit 1; }
	@grep -E "^\[(INFO|ERROR)\]|final:" $(band_log)/9_final.log
	@mv $@.tmp $@

$(band_dir)/6_final.odb $(band_dir)/6_final.gds: $(band_dir)/9_final.odb
