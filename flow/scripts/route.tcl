# ----------------------------------------------------------------------------
# route.tcl: global routing, repair, fill and detailed routing
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl

set report_dir [file join $::env(BUILD_DIR) reports]
set route_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE)

# ============================================================================
# Global routing
# ============================================================================

set_routing_layers -signal $route_layers \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $route_layers $::env(ROUTE_ADJUSTMENT)

pin_access
global_route -congestion_report_file [file join $report_dir 8_congestion.rpt]
estimate_parasitics -global_routing

# ============================================================================
# Repair on global routes
# ============================================================================

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PCT)

# Shift hold with scan_en free, as after the tree
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(FLOW_SDC)

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file [file join $report_dir 8_congestion_repair.rpt]

# ============================================================================
# Fill
# ============================================================================

# Placed ahead of detailed routing so that no decap lands beside a wire it
# was not routed around
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ============================================================================
# Detailed routing
# ============================================================================

set route_args [list -output_drc [file join $report_dir 8_route_drc.rpt] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1]
detailed_route {*}$route_args

# The kit's technology LEF has no antenna rules today, so the loop runs
# only if a later LEF brings them
set antenna_round 0
while {[check_antennas] && $antenna_round < $::env(ANTENNA_ITERATIONS)} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas -report_file [file join $report_dir 8_antennas.txt]

# The router's patches are lost in extraction, so the database goes first
write_db $::env(STAGE_OUTPUT)

# ============================================================================
# Reports
# ============================================================================

set spef [file join $::env(BUILD_DIR) 8_route.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
source flow/scripts/reports.tcl

read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
puts [format "%-28s %.1f" "hold WNS fast, shift (ps)" [sta::worst_slack -corner fast -min]]
