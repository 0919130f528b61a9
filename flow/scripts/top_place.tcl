# ----------------------------------------------------------------------------
# top_place.tcl: top global placement, repair and legalization
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl

# ============================================================================
# Constraints
# ============================================================================

utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# ============================================================================
# Global placement
# ============================================================================

# The scan enable gets its own tree below, so the placer's timing-driven
# repair leaves it alone
set_dont_touch [get_nets scan_en]
# Routability-driven placement is a setting (PLACE_ROUTABILITY); place.mk
# gives what it did here
set place_args [list -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_ROUTABILITY)} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args
unset_dont_touch [get_nets scan_en]

# The south anchors (region stage) held their place through global
# placement; legalization and repair may move them again
set anchors 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr anchors
  }
}
puts "place: $anchors south anchors freed"

# ============================================================================
# Port buffers
# ============================================================================

# Every switching input gets a buffer at its pin. buffer_ports leaves out
# clocks and dont_touch nets: scan_en gets its own tree below, and the
# scan inputs get their buffers when the chains are stitched.
if {$::env(PORT_BUFFER) ne ""} {
  set held_nets [get_nets {scan_en scan_in[*]}]
  set_dont_touch $held_nets
  buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
  unset_dont_touch $held_nets
}

# ============================================================================
# Scan enable tree
# ============================================================================

source flow/scripts/top_scan_enable.tcl

# ============================================================================
# Repair
# ============================================================================

# The clock multiplexers stay single. A clone splits a group's tree into
# roots that the tree stage balances apart: behind a cloned group 0
# multiplexer, the capture flop of dec_credit[0] was clocked 140 ps before
# its port registers' mean, and hold repair then filled its input path
# (top-route-5).
set clock_muxes [get_cells -quiet u_clock_reset/*/u_select_gate]
if {[llength $clock_muxes] != $::env(CLOCK_MUXES)} {
  error "[llength $clock_muxes] clock multiplexers found, $::env(CLOCK_MUXES) expected"
}
set_dont_touch $clock_muxes

estimate_parasitics -placement
repair_design

# Repair can drop a buffer of a long net over a partition, further from the
# nearest row than legalization's default search (DPL-0036 on one wire
# buffer with the clock multiplexers held), so the search reaches across
# half a partition
set displacement [list $::env(PLACE_MAX_DISPLACEMENT_UM) $::env(PLACE_MAX_DISPLACEMENT_UM)]
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)

detailed_placement -max_displacement $displacement
optimize_mirroring
global_connect
estimate_parasitics -placement

# ============================================================================
# Reports and checks
# ============================================================================

# Figures are for functional mode
set_case_analysis 0 [get_ports test_mode]
source flow/scripts/reports.tcl
report_checks -path_delay max -corner slow -group_path_count 20 -format end \
  > [file join $report_dir ${stage}_setup_endpoints.txt]
unset_case_analysis [get_ports test_mode]

source flow/scripts/top_checks.tcl

write_db $::env(STAGE_OUTPUT)
