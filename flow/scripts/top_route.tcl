# ----------------------------------------------------------------------------
# top_route.tcl: top global and detailed routing, extraction and reports
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl

set step $::env(ROUTE_STEP)
set report_dir [file join $::env(BUILD_DIR) reports]
set stage $::env(STAGE_NAME)
set spef [file join $::env(BUILD_DIR) $stage.spef]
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
  # One adjustment for every layer, or layer and adjustment pairs
  if {[llength $::env(ROUTE_ADJUSTMENT)] == 1} {
    set_global_routing_layer_adjustment $route_layers $::env(ROUTE_ADJUSTMENT)
  } else {
    foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }

  # The tree builder gives its nets double spacing. In the lower half of
  # the spine, which carries the southern row links and every decoder
  # output, that alone left global routing in a loop that freed one clock
  # net a pass, so the clock nets are routed at the default rule.
  if {!$::env(CLOCK_NDR)} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
  }

  # Port pins
  # The floorplan puts each port pin's edge on a routing track, so its
  # centre lies half a width off the track, and the detailed router then
  # finds no path to the south pins (DRT-0255). Each pin is moved by at
  # most half its width so that its centre is on the track.
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set shift [expr {$first + round(double($centre - $first) / $pitch) * $pitch - $centre}]
        lappend boxes [list $layer [expr {[$box xMin] + ($vertical ? $shift : 0)}] \
                         [expr {[$box yMin] + ($vertical ? 0 : $shift)}] \
                         [expr {[$box xMax] + ($vertical ? $shift : 0)}] \
                         [expr {[$box yMax] + ($vertical ? 0 : $shift)}] $shift]
      }
      if {![llength [lsearch -all -inline -not -index 5 $boxes 0]]} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}[lrange $box 0 4]
      }
      $bpin setPlacementStatus $status
      incr moved
    }
  }
  puts "route: $moved port pins centred on their tracks"

  pin_access
  global_route -congestion_report_file [file join $report_dir 8_congestion.rpt] -verbose
  estimate_parasitics -global_routing

  # ==========================================================================
  # Repair on global routes
  # ==========================================================================

  puts [format "%-28s %.1f" "setup WNS slow, global (ps)" [sta::worst_slack -corner slow -max]]
  puts [format "%-28s %.1f" "setup TNS slow, global (ps)" [sta::total_negative_slack -corner slow -max]]
  puts [format "%-28s %.1f" "hold WNS fast, global (ps)" [sta::worst_slack -corner fast -min]]

  # Func only: shift hold was repaired after the tree, and the shift port
  # budgets can't be read into this session. Off by default at the top,
  # where each repair pass on global routes legalizes and reroutes the whole
  # block: repair_design alone ran 45 minutes there without finishing.
  if {$::env(ROUTE_REPAIR)} {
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
    puts [format "%-28s %.1f" "setup WNS slow, repaired (ps)" [sta::worst_slack -corner slow -max]]
    puts [format "%-28s %.1f" "hold WNS fast, repaired (ps)" [sta::worst_slack -corner fast -min]]
  }

  # ==========================================================================
  # Fill
  # ==========================================================================

  # Rows are filled in the final stage unless asked for here
  if {$::env(FILL_BEFORE_ROUTE)} {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
  }

  # ==========================================================================
  # Detailed routing
  # ==========================================================================

  set route_args [list -output_drc [file join $report_dir 8_route_drc.rpt] \
    -drc_report_iter_step 1 \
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
  set clock_file [file join $report_dir ${stage}_clocks.txt]
  set insertion [band_insertion $::env(BAND_INSERTION)]

  if {$step eq "func"} {
    read_sdc [lindex $::env(MODE_SDCS) 0]
  } else {
    read_sdc $::env(SHIFT_SDC)
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  # Port budgets from each corner's own reference register, as sign-off
  # times them one corner at a time
  source flow/scripts/corner_budgets.tcl
  corner_budgets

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
      > [file join $report_dir ${stage}_shift_hold_paths.txt]
    puts [format "%-34s %.1f" "hold WNS fast, shift, scan_en free (ps)" [sta::worst_slack -corner fast -min]]
  }
}
