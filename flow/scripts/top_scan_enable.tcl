# ----------------------------------------------------------------------------
# top_scan_enable.tcl: scan enable buffer tree by location
# ----------------------------------------------------------------------------

# repair_design buffers a net for slew alone and strings scan_en's 18,000
# loads into a chain of 90 buffers, 4.7 ns long at SS. The tree below is
# built once the loads are placed: the loads are split in halves across
# their longer side until each group is small enough for one buffer, each
# group gets a buffer at its centre, and the buffers are grouped again.

# Split {pin x y} items into groups of at most size, by location
proc scan_enable_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [scan_enable_groups [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set source_net [$block findNet scan_en]
set items {}
foreach iterm [$source_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend items [list $iterm $x $y]
}

set level 0
set size $::env(SCAN_ENABLE_LEAF_LOADS)
set cell $::env(SCAN_ENABLE_LEAF_BUFFER)
while {[llength $items] > $::env(SCAN_ENABLE_ROOT_LOADS)} {
  set master [[ord::get_db] findMaster $cell]
  set half_width  [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set next {}
  set index 0
  foreach group [scan_enable_groups $items $size] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $source_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan enable tree: level $level, [llength $items] loads on $index buffers"
  set items $next
  set size $::env(SCAN_ENABLE_BRANCH_LOADS)
  set cell $::env(SCAN_ENABLE_BRANCH_BUFFER)
  incr level
}
global_connect
