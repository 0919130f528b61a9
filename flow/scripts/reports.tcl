# ----------------------------------------------------------------------------
# reports.tcl: slack, paths, area and cell mix of a stage
# ----------------------------------------------------------------------------

set report_dir [file join $::env(BUILD_DIR) reports]
set stage      $::env(STAGE_NAME)
file mkdir $report_dir

# Figures are for functional mode, so scan_en goes back to its case value
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Cell mix
# ============================================================================

set counts [dict create total 0 flops 0 gates 0 buffers 0 taps 0 macros 0 L 0 R 0 SL 0]
set cell_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts total
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[regexp {^(SDFH|DFF)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
}
set slvt_share [expr {double([dict get $counts SL]) / max(1, [dict get $counts total])}]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set utilization 0.0
if {$core_area > 0} {
  set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_slow [sta::worst_slack -corner slow -min]
set hold_fast [sta::worst_slack -corner fast -min]
set hold_tns  [sta::total_negative_slack -corner fast -min]

set summary [file join $report_dir ${stage}_summary.txt]
set handle [open $summary w]
puts $handle [format "%-28s %s" stage $stage]
puts $handle [format "%-28s %.1f" "core area (um2)" $core_area]
puts $handle [format "%-28s %.1f" "cell area (um2)" $cell_area]
puts $handle [format "%-28s %.1f" "macro area (um2)" $macro_area]
puts $handle [format "%-28s %.1f" "utilization (%)" [expr {100 * $utilization}]]
puts $handle [format "%-28s %d" "cells" [dict get $counts total]]
puts $handle [format "%-28s %d" "flops" [dict get $counts flops]]
puts $handle [format "%-28s %d" "clock gates" [dict get $counts gates]]
puts $handle [format "%-28s %d" "buffers and inverters" [dict get $counts buffers]]
puts $handle [format "%-28s %d" "taps and endcaps" [dict get $counts taps]]
puts $handle [format "%-28s %d" "macros" [dict get $counts macros]]
puts $handle [format "%-28s %d" "LVT cells" [dict get $counts L]]
puts $handle [format "%-28s %d" "RVT cells" [dict get $counts R]]
puts $handle [format "%-28s %d" "SLVT cells" [dict get $counts SL]]
puts $handle [format "%-28s %.1f" "SLVT share (%)" [expr {100 * $slvt_share}]]
puts $handle [format "%-28s %.1f" "setup WNS slow (ps)" $setup_wns]
puts $handle [format "%-28s %.1f" "setup TNS slow (ps)" $setup_tns]
puts $handle [format "%-28s %.1f" "hold WNS slow (ps)" $hold_slow]
puts $handle [format "%-28s %.1f" "hold WNS fast (ps)" $hold_fast]
puts $handle [format "%-28s %.1f" "hold TNS fast (ps)" $hold_tns]
close $handle
puts [read [set handle [open $summary]]]
close $handle

# ============================================================================
# Paths
# ============================================================================

report_checks -path_delay max -corner slow -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > [file join $report_dir ${stage}_setup_paths.txt]
report_checks -path_delay min -corner fast -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > [file join $report_dir ${stage}_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir ${stage}_electrical.txt]
report_design_area

unset_case_analysis [get_ports scan_en]
