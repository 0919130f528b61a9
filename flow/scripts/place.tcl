# ----------------------------------------------------------------------------
# place.tcl: timing-driven global placement, repair and legalization
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl

# ============================================================================
# Constraints
# ============================================================================

tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]

# The flow times shift paths too, so scan_en is released here. Sign-off
# holds it per mode.
unset_case_analysis [get_ports scan_en]

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair buffers join the supply nets here
global_connect

# ============================================================================
# Reports and checks
# ============================================================================

source flow/scripts/reports.tcl
source flow/scripts/design_checks.tcl

write_db $::env(STAGE_OUTPUT)
