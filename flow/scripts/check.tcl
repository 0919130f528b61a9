# ----------------------------------------------------------------------------
# check.tcl: design checks of a placed database in one mode
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl

tee -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
source $::env(SET_RC_TCL)
estimate_parasitics -placement

source flow/scripts/design_checks.tcl
