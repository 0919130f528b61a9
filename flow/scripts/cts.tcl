# ----------------------------------------------------------------------------
# cts.tcl: clock tree, then setup and hold repair
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl

# ============================================================================
# Constraints
# ============================================================================

# Setup is timed in func with scan_en held low. Released, it would time the
# scan enable tree at 1 GHz.
read_sdc $::env(FLOW_SDC)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE)

# ============================================================================
# Bank clock gates
# ============================================================================

# The outer banks' gates stand about 30 um from their macro clock pins,
# beyond what ICGx1 drives within the slew limit, so each gate that clocks
# a macro is sized up before the tree is built
set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $gate_master
      break
    }
  }
}
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder looks for its dummy loads among cells it cannot place,
# so levels are balanced without them
repair_clock_inverters

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets follow the mean clock arrival, known once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

# ============================================================================
# Setup and hold in func
# ============================================================================

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PCT)

# ============================================================================
# Hold in shift
# ============================================================================

# scan_en is released here so that the clock gates pass the shift clock and
# every chain path gets its hold check
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PCT)
set shift_hold [sta::worst_slack -corner fast -min]

detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source flow/scripts/reports.tcl
puts [format "%-28s %.1f" "hold WNS fast, shift (ps)" $shift_hold]

write_db $::env(STAGE_OUTPUT)
