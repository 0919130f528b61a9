# ----------------------------------------------------------------------------
# top_route.tcl: top global and detailed routing, extraction and reports
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl

set step $::env(ROUTE_STEP)
set report_dir [file join $::env(BUILD_DIR) reports]
set spef [file join $::env(BUILD_DIR) 8_route.spef]
set route_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1

if {$step eq "route"} {
  read_sdc $::env(FLOW_SDC)

  # ==========================================================================
  # Global routing
  # ==========================================================================

  # The partition abstracts block M1 to M6 over each partition, so signals
  # cross a partition on M7 alone
  set_routing_layers -signal $route_layers \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $route_layers $::env(ROUTE_ADJUSTMENT)

  pin_access
  global_route -congestion_report_file [file join $report_dir 8_congestion.rpt] -verbose
  estimate_parasitics -global_routing

  # ==========================================================================
  # Repair on global routes
  # ==========================================================================

  # Func only: shift hold was repaired after the tree, and the shift port
  # budgets can't be read into this session
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
  if {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
      -max_buffer_percent $::env(HOLD_BUFFER_PCT)
  }

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file [file join $report_dir 8_congestion_repair.rpt]
  puts [format "%-28s %.1f" "setup WNS slow, global (ps)" [sta::worst_slack -corner slow -max]]
  puts [format "%-28s %.1f" "hold WNS fast, global (ps)" [sta::worst_slack -corner fast -min]]

  # ==========================================================================
  # Fill
  # ==========================================================================

  # Placed ahead of detailed routing so that no decap lands beside a wire
  # it was not routed around
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  # ==========================================================================
  # Detailed routing
  # ==========================================================================

  set route_args [list -output_drc [file join $report_dir 8_route_drc.rpt] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1]
  detailed_route {*}$route_args

  # The kit's technology LEF has no antenna rules, so the loop runs only if
  # a later LEF brings them
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $::env(ANTENNA_ITERATIONS)} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    incr antenna_round
  }
  check_antennas -report_file [file join $report_dir 8_antennas.txt]

  # The router's patches are lost in extraction, so the database goes first
  write_db $::env(STAGE_OUTPUT)

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# ============================================================================
# Reports from the extraction, one mode a session
# ============================================================================

if {$step in {func shift}} {
  source flow/scripts/clock_report.tcl
  set clock_file [file join $report_dir 8_route_clocks.txt]
  set insertion [band_insertion $::env(BAND_INSERTION)]

  if {$step eq "func"} {
    read_sdc [lindex $::env(MODE_SDCS) 0]
  } else {
    read_sdc $::env(SHIFT_SDC)
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  if {$step eq "func"} {
    file delete $clock_file
    clock_report "func" $clock_file $insertion
    source flow/scripts/reports.tcl
  } else {
    # Sign-off's shift mode first, with scan_en held high
    puts [format "%-34s %.1f" "setup WNS slow, shift (ps)" [sta::worst_slack -corner slow -max]]
    puts [format "%-34s %.1f" "hold WNS fast, shift (ps)" [sta::worst_slack -corner fast -min]]
    puts [format "%-34s %.1f" "hold WNS slow, shift (ps)" [sta::worst_slack -corner slow -min]]

    # Then scan_en free, so that the clock gates pass the shift clocks
    unset_case_analysis [get_ports scan_en]
    clock_report "shift, scan_en free" $clock_file $insertion
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 \
      > [file join $report_dir 8_route_shift_hold_paths.txt]
    puts [format "%-34s %.1f" "hold WNS fast, shift, scan_en free (ps)" [sta::worst_slack -corner fast -min]]
  }
}
