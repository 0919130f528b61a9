# ----------------------------------------------------------------------------
# top_eco.tcl: timing and clock repair on the routed top
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl
source flow/scripts/clock_report.tcl

set step $::env(ECO_STEP)
set stage $::env(STAGE_NAME)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_dir [file join $::env(BUILD_DIR) reports]
set route_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1

# Sign-off's mode constraints, so that the repair sees its port budgets
if {$step eq "func"} {
  read_sdc [lindex $::env(MODE_SDCS) 0]
} else {
  read_sdc [lindex $::env(MODE_SDCS) 1]

  # OpenSTA passes no clock edge through a clock gate whose test enable is
  # held at 1, which would leave the gated registers out of the repair. The
  # shift value is held on the scan flops' SE pins instead.
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $scan_enables
}
# The func session's buffers and resized drivers change nets that the route
# stage's extraction no longer describes, and OpenSTA times such nets
# without wire. On top-route-8's routed database (run top-eco-2) the session
# read -15.1 ps on that basis and the routed result was -281.4 ps, mostly
# one slew buffer's 490 ps wire. With ECO_FUNC_PARASITICS global_routing,
# the func session times every net on global routes instead, and routes
# each change incrementally as it is made. The placer is set up first:
# insert_buffer legalizes its buffer under these parasitics and stopped in
# Opendp::pointOffMacro without it. The shift session keeps the extraction
# for the nets it did not change.
set parasitics spef
if {$step eq "func"} {
  set parasitics $::env(ECO_FUNC_PARASITICS)
}
if {$parasitics eq "global_routing" && $::env(ECO_ROUTE) ne "none"} {
  error "top_eco: global routing's parasitics serve a session that leaves its routing to the next (ECO_ROUTE none)"
}
if {$parasitics eq "global_routing"} {
  set_routing_layers -signal $route_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  detailed_placement
  global_route -start_incremental
} elseif {$parasitics eq "spef"} {
  read_spef -corner slow $::env(SPEF_INPUT)
  read_spef -corner fast $::env(SPEF_INPUT)
} else {
  error "top_eco: ECO_FUNC_PARASITICS $parasitics is not global_routing or spef"
}

# Port budgets from each corner's own reference register, as sign-off
# times them one corner at a time (corner_budgets.tcl)
source flow/scripts/corner_budgets.tcl
corner_budgets

proc report_slack {label} {
  puts [format "%-34s %8.1f" "setup WNS slow, $label (ps)" [sta::worst_slack -corner slow -max]]
  puts [format "%-34s %8.1f" "setup TNS slow, $label (ps)" [sta::total_negative_slack -corner slow -max]]
  puts [format "%-34s %8.1f" "hold WNS fast, $label (ps)" [sta::worst_slack -corner fast -min]]
  puts [format "%-34s %8.1f" "hold WNS slow, $label (ps)" [sta::worst_slack -corner slow -min]]
}
report_slack "routed"

# ============================================================================
# Instance record
# ============================================================================

# Master, place and the net on every pin of each instance. Whatever differs
# after the repair marks the nets whose wires are routed again.
proc instance_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set record [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $record
}

set before [instance_record]

# ============================================================================
# Incremental global routing
# ============================================================================

# A session that leaves its routing to the next one (ECO_ROUTE none) only
# legalizes its changes. Incremental global routing routes only the nets
# changed inside its own session, so the session that routes everything
# (ECO_ROUTE always) runs global routing afresh on every net. Incremental
# routing there left the func session's 4,536 changed nets without guides
# and open after detailed routing (sign-off lvs, top-route-7).
set route_mode $::env(ECO_ROUTE)
if {$route_mode ni {none changed always}} {
  error "top_eco: ECO_ROUTE $route_mode is not none, changed or always"
}
set_routing_layers -signal $route_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$route_mode eq "changed"} {
  global_route -start_incremental
}

# ============================================================================
# Port buffers
# ============================================================================

# Every switching input drives one buffer at its pin. Clocks and the scan
# enable, whose tree starts at the pin, are left out.
if {$step eq "func" && $::env(ECO_PORT_BUFFER) ne ""} {
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|s_axi_aclk|scan_clk_p\d|scan_en)$} $name]} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $units, 1.0), [[$block getDieArea] yMax] / double($units) - 1.0)}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_PORT_BUFFER) \
      -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
    incr buffered
  }
  puts "eco: $buffered input ports buffered"
}

# ============================================================================
# Port registers
# ============================================================================

# Sign-off holds the registers on port paths within 50 ps of their mean
# arrival at every corner. The decoder output flops sit on short branches
# of the group trees, so each clock net's early port registers get a chain
# of delay buffers on their own, up to the mean.
proc port_registers {} {
  set skip [get_ports {clk s_axi_aclk scan_clk_p* scan_en scan_in* test_mode}]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skip $port] < 0} {
      lappend inputs $port
    }
  }
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
  set pins [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || ![dict exists $clock_pins [$inst getName]]} continue
    dict set pins [$inst getName] [dict get $clock_pins [$inst getName]]
  }
  return [dict values $pins]
}

# Late registers. A register more than the window after its clock's mean
# would hold the whole window plan late: on top-route-9's extraction, six
# of 1,604 lay 56 to 70 ps after the mean of 942 ps at SS, four of them
# behind the first round's chains. Where such a register's driver ends a
# chain of delay buffers (the tree's clock_balance_ or the ECO's
# port_clock_), chain buffers that drive only the next one are taken out,
# from the tree's end, one for each delay step over the mean plus half the
# window; the driver itself goes too where it is the first round's
# port_clock_ buffer. Their input and output nets become one. This runs
# before the leaf split, which then serves the merged nets.
proc port_clock_late {port_pins} {
  set block [ord::get_db_block]
  set step $::env(CLOCK_DELAY_STEP_PS)
  set window $::env(ECO_PORT_CLOCK_WINDOW_PS)
  sta::worst_slack -max
  set arrival [dict create]
  set clock_of [dict create]
  set sums [dict create]
  foreach pin $port_pins {
    dict for {key ps} [clock_pin_arrivals $pin] {
      lassign $key clock corner side
      if {$corner eq "slow" && $side eq "max"} {
        dict set arrival [get_full_name $pin] $ps
        dict set clock_of [get_full_name $pin] $clock
        dict lappend sums $clock $ps
      }
    }
  }
  set late [dict create]
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if {![dict exists $arrival $name]} continue
    lassign [clock_statistics [dict get $sums [dict get $clock_of $name]]] count low mean high
    set over [expr {[dict get $arrival $name] - $mean - $window / 2.0}]
    if {[dict get $arrival $name] - $mean <= $window} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getInst] getName]
    set count [expr {int(ceil($over / double($step)))}]
    if {![dict exists $late $driver_name] || [dict get $late $driver_name] < $count} {
      dict set late $driver_name $count
    }
  }
  set removed 0
  dict for {driver_name count} $late {
    # The chain from the driver back towards the tree
    set chain {}
    set inst [$block findInst $driver_name]
    while {$inst ne "NULL" && [regexp {^(clock_balance_|port_clock_)} [$inst getName]]} {
      lappend chain $inst
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set source [[$input getNet] getFirstOutput]
      if {$source eq "NULL"} break
      set inst [$source getInst]
    }
    # Removable: every chain buffer whose output drives only the next one,
    # taken from the tree's end, and the driver where it is an ECO buffer
    set taken 0
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0 && $taken < $count} {incr index -1} {
      set buffer [lindex $chain $index]
      if {$index == 0} {
        if {![string match port_clock_* [$buffer getName]] || [[[$buffer findITerm A] getNet] getFirstOutput] eq "NULL"} continue
      }
      set output [[$buffer findITerm Y] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$index > 0 && $loads != 1} continue
      set input [[$buffer findITerm A] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      puts [format "eco port clocks late: %s removed before %s" [$buffer getName] $driver_name]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr taken
      incr removed
    }
  }
  puts "eco port clocks late: [dict size $late] drivers of late registers, $removed chain buffers removed"
}

if {$step eq "func" && $::env(ECO_PORT_CLOCKS) && $::env(ECO_PORT_CLOCK_WINDOW_PS) ne ""} {
  port_clock_late [port_registers]
}

# ============================================================================
# Clock leaf split
# ============================================================================

# On top-route-9's extraction, 90 clock buffers drove register clock pins
# over 55 ps of slew at SS: leaves of the landing entries, BUFx16f and
# BUFx24 with 10 to 18 flops over 40 to 50 um (up to 104 ps), and the
# tree's and the ECO's buffers on port registers spread along the south
# strip (up to 138 ps over 140 um). A larger buffer does not help where the
# wire sets the slew. Each such buffer whose loads are all register clock
# pins or buffers has them split by halves along the longer side until each group
# spans at most ECO_CLOCK_SPLIT_UM (width plus height); the buffer keeps
# the group nearest it and moves to its centroid, and each other group gets
# a copy of the buffer, fed from the same net, at its own centroid. The
# long wire moves to the buffers' input net, whose limit is the 320 ps of
# the library and not the 60 ps of a clock pin. Only groups within
# ECO_CLOCK_SPLIT_REACH_UM of the buffer get a copy: in the first run of
# this step (top-eco-3, without the reach), copies of three buffers in the
# spine went to port registers in the south strip under partition 7, and
# their input nets, sent over the partition by global routing, left 38 to
# 54 shorts with its obstructions and the M6 straps from the 20th
# iteration of detailed routing on.
proc split_sinks {iterms span} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || $width + $height <= $span * $units} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
            [split_sinks [lrange $sorted $half end] $span]]
}

proc iterm_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

# Relays are placed in the shift session, which times no register clock
# of a port path in func: a session on the extraction times the changed
# long net without its wire, and a scratch func session that placed them
# read credit_return[7]'s clock 45 ps early and repaired setup against it
# (-81.3 ps where the routed database read -36.0 ps).
set split_copies [expr {$step eq "func" && $::env(ECO_CLOCK_SPLIT_UM) ne ""}]
set split_relays [expr {$step eq "shift" && $::env(ECO_CLOCK_SPLIT_RELAY) eq "1"}]
if {$split_relays && $::env(ECO_CLOCK_SPLIT_UM) eq ""} {
  error "top_eco: ECO_CLOCK_SPLIT_RELAY needs ECO_CLOCK_SPLIT_UM"
}
if {$split_copies || $split_relays} {
  sta::worst_slack -max
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  set split 0
  set copies 0
  set relays 0
  foreach name [lsort [dict keys $drivers]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set input [$inst findITerm A]
    if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks {}
    set other 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [get_property $pin is_register_clock]} {
        lappend sinks $iterm
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set other 1
      }
    }
    if {$other} continue
    set groups [split_sinks $sinks $::env(ECO_CLOCK_SPLIT_UM)]
    if {[llength $groups] < 2} continue
    set box [$inst getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 0
    set nearest_distance -1
    foreach group $groups index [lsearch -all [lrepeat [llength $groups] x] x] {
      lassign [iterm_centroid $group] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    # Groups beyond the reach stay on the buffer, which then stays put.
    # With ECO_CLOCK_SPLIT_RELAY each of them gets a buffer of its own at
    # its centroid, fed from this buffer's output: the long wire then ends
    # on one buffer input, under the library's limit, and not on clock
    # pins. On top-eco-3's final database the 9 pins over 60 ps at TT were
    # all such a group, port registers in the south strip 60 to 145 um
    # from one spine buffer (clock_balance_15244154).
    set reach [expr {$::env(ECO_CLOCK_SPLIT_REACH_UM) * $units}]
    set copied {}
    set relayed {}
    set kept [lindex $groups $nearest]
    set far 0
    foreach group $groups index [lsearch -all [lrepeat [llength $groups] x] x] {
      if {$index == $nearest} continue
      lassign [iterm_centroid $group] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        if {$split_relays} {
          lappend relayed $group
        } else {
          set kept [concat $kept $group]
        }
        set far 1
      } elseif {$split_copies} {
        lappend copied $group
      }
    }
    foreach group $relayed {
      lassign [iterm_centroid $group] x y
      set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      incr relays
      insert_buffer -buffer_cell [$master getName] -load_pins $pins \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_relay_$relays -net_name clock_relay_net_$relays
      puts [format "eco clock relay: %d pins of %s at %.1f %.1f um" [llength $pins] $name \
              [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    if {![llength $copied]} continue
    lassign [iterm_centroid [lindex $groups $nearest]] x y
    if {!$far && abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      $inst setLocation $x $y
    }
    foreach group $copied {
      lassign [iterm_centroid $group] x y
      incr copies
      set copy_name clock_split_$copies
      while {[$block findInst $copy_name] ne "NULL"} {
        set copy_name clock_split_${copies}_[incr suffix]
      }
      set copy [odb::dbInst_create $block $master $copy_name]
      set net [odb::dbNet_create $block ${copy_name}_net]
      $net setSigType CLOCK
      [$copy findITerm A] connect [$input getNet]
      [$copy findITerm Y] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    incr split
  }
  puts "eco: [dict size $drivers] clock buffers over the limit, $split split, $copies copies, $relays relays"
}

# ============================================================================
# Port register clocks
# ============================================================================

proc clock_location {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Centroid of register clock pins in um, or the fallback where it falls on
# a macro, which the legalizer cannot move a cell off
proc pin_centroid {pins fallback} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $fallback
    }
  }
  return [list [expr {$x / $units}] [expr {$y / $units}]]
}

# Window plan. The mean moves as early pins are delayed, so a target only
# at the mean leaves the latest registers over the limit (top-route-9's
# extraction: 844 to 1,012 ps about a mean of 942 ps at SS, 191 of 1,604
# over 50 ps). For each clock, every floor F from the latest arrival minus
# four windows up to the latest is tried: each clock net's pins under F
# get the fewest delay buffers that bring its earliest to F, less one where
# its latest would pass the clock's latest arrival. Of the floors whose
# predicted arrivals lie within the window of their own mean, the one with
# the fewest buffers is taken, since each delayed input register costs
# input hold and each output register output setup; with none, the
# closest. (A scratch func session that took the closest floor on
# top-route-9's trim extraction delayed 304 registers' clocks by about 50
# ps, to 19 ps about the mean, and then needed 229 input hold buffers in
# its first round.) Returns {groups counts}: the pins of each net, and its
# buffer count.
proc port_clock_window {port_pins arrival clock_of} {
  set step $::env(CLOCK_DELAY_STEP_PS)
  set window $::env(ECO_PORT_CLOCK_WINDOW_PS)
  set by_clock [dict create]
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if {![dict exists $arrival $name]} continue
    set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict lappend by_clock [dict get $clock_of $name] [list $pin [dict get $arrival $name] $net_name]
  }
  set groups [dict create]
  set counts [dict create]
  dict for {clock rows} $by_clock {
    set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
    set plans {}
    for {set floor [expr {$latest - 4.0 * $window}]} {$floor <= $latest} {set floor [expr {$floor + 2.0}]} {
      set low [dict create]
      set high [dict create]
      foreach row $rows {
        lassign $row pin ps net_name
        if {$ps >= $floor} continue
        if {![dict exists $low $net_name] || $ps < [dict get $low $net_name]} { dict set low $net_name $ps }
        if {![dict exists $high $net_name] || $ps > [dict get $high $net_name]} { dict set high $net_name $ps }
      }
      set shift [dict create]
      set buffers 0
      dict for {net_name ps} $low {
        set count [expr {int(ceil(($floor - $ps) / double($step)))}]
        while {$count > 0 && [dict get $high $net_name] + $count * $step > $latest} {
          incr count -1
        }
        dict set shift $net_name $count
        incr buffers $count
      }
      set predicted {}
      foreach row $rows {
        lassign $row pin ps net_name
        if {$ps < $floor && [dict exists $shift $net_name]} {
          set ps [expr {$ps + [dict get $shift $net_name] * $step}]
        }
        lappend predicted $ps
      }
      lassign [clock_statistics $predicted] count first mean last
      lappend plans [list [expr {max($last - $mean, $mean - $first)}] $buffers $floor $mean $shift]
    }
    set closest [tcl::mathfunc::min {*}[lmap plan $plans {lindex $plan 0}]]
    set bound [expr {max($window, $closest + 1.0)}]
    set best {}
    foreach plan $plans {
      if {[lindex $plan 0] <= $bound && (![llength $best] || [lindex $plan 1] < [lindex $best 1])} {
        set best $plan
      }
    }
    lassign $best worst buffers floor mean shift
    puts [format "eco port clocks window: %s, floor %.1f ps, %d buffers, predicted mean %.1f ps, worst %.1f ps from it" \
            $clock $floor $buffers $mean $worst]
    foreach row $rows {
      lassign $row pin ps net_name
      if {$ps < $floor && [dict exists $shift $net_name] && [dict get $shift $net_name] > 0} {
        dict lappend groups $net_name $pin
        dict set counts $net_name [dict get $shift $net_name]
      }
    }
  }
  return [list $groups $counts]
}

if {$step eq "func" && $::env(ECO_PORT_CLOCKS)} {
  set port_pins [port_registers]
  puts "eco: [llength $port_pins] port register clock pins"
  set added 0
  for {set round 1} {$round <= $::env(ECO_PORT_CLOCK_ROUNDS)} {incr round} {
    sta::worst_slack -max
    set arrival [dict create]
    set clock_of [dict create]
    set sums [dict create]
    foreach pin $port_pins {
      dict for {key ps} [clock_pin_arrivals $pin] {
        lassign $key clock corner side
        if {$corner eq "slow" && $side eq "max"} {
          dict set arrival [get_full_name $pin] $ps
          dict set clock_of [get_full_name $pin] $clock
          dict lappend sums $clock $ps
        }
      }
    }
    set means [dict create]
    dict for {clock values} $sums {
      lassign [clock_statistics $values] count low mean high
      dict set means $clock $mean
      puts [format "eco port clocks round %d: %s, %d pins, mean %.1f ps, %.1f to %.1f ps" \
              $round $clock $count $mean $low $high]
    }

    # Early pins grouped by their clock net, each group with its buffer
    # count
    set groups [dict create]
    set counts [dict create]
    if {$::env(ECO_PORT_CLOCK_WINDOW_PS) eq ""} {
      foreach pin $port_pins {
        set name [get_full_name $pin]
        if {![dict exists $arrival $name]} continue
        set mean [dict get $means [dict get $clock_of $name]]
        if {$mean - [dict get $arrival $name] > $::env(ECO_PORT_CLOCK_PS)} {
          dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        }
      }
      dict for {net_name pins} $groups {
        set latest -1.0
        foreach pin $pins {
          set latest [expr {max($latest, [dict get $arrival [get_full_name $pin]])}]
          set mean [dict get $means [dict get $clock_of [get_full_name $pin]]]
        }
        dict set counts $net_name [expr {int(round(($mean - $latest) / $::env(CLOCK_DELAY_STEP_PS)))}]
      }
    } else {
      lassign [port_clock_window $port_pins $arrival $clock_of] groups counts
    }
    set inserted 0
    dict for {net_name pins} $groups {
      set count [dict get $counts $net_name]
      set driver [[$block findNet $net_name] getFirstOutput]
      if {$count < 1 || $driver eq "NULL"} continue
      # Each buffer goes between the last one and the pins. The last, which
      # drives the pins, stands at their centroid, since at the leaf buffer
      # one drove three credit capture flops at 114 ps of slew at FF
      # (top-eco-2). With ECO_PORT_CLOCK_AT_PINS, the whole chain stands
      # there: a session on the extraction times its new nets without
      # wire, and a chain that starts at the driver leaves its long wire,
      # untimed, between its own buffers.
      for {set index 0} {$index < $count} {incr index} {
        incr added
        set location [clock_location [$driver getInst]]
        if {$index == $count - 1 || $::env(ECO_PORT_CLOCK_AT_PINS)} {
          set location [pin_centroid $pins $location]
        }
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pins \
          -location $location \
          -buffer_name port_clock_$added -net_name port_clock_net_$added
      }
      incr inserted $count
    }
    puts "eco port clocks round $round: $inserted buffers on [dict size $groups] nets"
    if {$inserted == 0} break
  }
  puts "eco: $added port clock buffers"
}

# ============================================================================
# Clock slew
# ============================================================================

# Sign-off holds register clock pins to 60 ps of slew at TT. The leaves of
# the port output clocks and the delay chains' last buffers drive flops
# spread along the south strip, where the wire sets most of the slew, so
# SS and TT read nearly alike and the slow corner stands in for TT. Each
# buffer that drives a pin over the limit moves one size up.
if {$step eq "func" && $::env(ECO_CLOCK_SLEW_PS) ne ""} {
  set ladder $::env(ECO_CLOCK_BUFFERS)

  # The tree stage's and the port step's delay chains end on a buffer at
  # the leaf they hang from, which drove ack_captured[7] over 144 um at 162
  # ps of slew at SS (top-route-9's tree). Each chain buffer that drives
  # register clock pins alone, one of them over the limit, moves to their
  # centroid first: on that tree, 52 pins over 60 ps at SS became 33.
  set moved 0
  set chain_buffers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {[string match clock_balance_* $name] || [string match port_clock_* $name]} {
      dict set chain_buffers $name 1
    }
  }
  foreach name [dict keys $chain_buffers] {
    set inst [$block findInst $name]
    set pins {}
    set other 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [get_property $pin is_register_clock]} {
        lappend pins $pin
      } else {
        set other 1
      }
    }
    if {$other || ![llength $pins]} continue
    set units [$block getDbUnitsPerMicron]
    set here [clock_location $inst]
    lassign [pin_centroid $pins $here] x y
    if {[list $x $y] eq $here} continue
    $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
    incr moved
  }
  puts "eco: $moved chain buffers moved to their registers"
  set resized 0
  for {set round 1} {$round <= [llength $ladder]} {incr round} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
    set count 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set index [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $ladder] - 1} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
      incr count
    }
    puts "eco clock slew round $round: [dict size $drivers] drivers over the limit, $count resized"
    incr resized $count
    if {$count == 0} break
  }
  puts "eco: $resized clock buffers resized"
}

# ============================================================================
# Clock net slew
# ============================================================================

# The tree builder's clones of the group multiplexers and some clock gates
# drive their subtree's first buffer over a long wire: 536 ps of slew at
# SS on the distributor gate's output, against the 320 ps limit
# (top-route-6). Neither repair_design nor the resize above reaches them.
# Each clock net whose loads see more than the limit gets a strong buffer
# at its driver, or its driver moves one size up when it is a ladder
# buffer.
if {$step eq "func" && $::env(ECO_CLOCK_NET_SLEW_PS) ne ""} {
  set ladder $::env(ECO_CLOCK_BUFFERS)

  # Clock nets, from the clock ports to the register and partition pins
  set clock_nets {}
  set queue {}
  foreach name {clk s_axi_aclk scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3} {
    lappend queue [[$block findBTerm $name] getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        continue
      }
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }

  set buffered 0
  set resized 0
  foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set worst [expr {max($worst, [get_property $pin slew_max] * [sta::unit_scale time] / 1e-12)}]
    }
    if {$worst <= $::env(ECO_CLOCK_NET_SLEW_PS)} continue
    set inst [$driver getInst]
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder end]]
      incr resized
    } else {
      set box [$inst getBBox]
      insert_buffer -buffer_cell $::env(ECO_CLOCK_NET_BUFFER) -net [get_nets [$net getName]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
        -buffer_name eco_clock_[incr buffered]
    }
    puts [format "eco clock net %s: %.1f ps, driver %s" [$net getName] $worst [$inst getName]]
  }
  puts "eco: [llength $clock_nets] clock nets, $buffered buffered, $resized drivers resized"
}

# ============================================================================
# Hold buffers on setup paths
# ============================================================================

# Earlier repairs left hold buffers on paths whose hold has since gained
# room: on top-eco-3's final database 130 ingress beat registers missed
# setup at SS by up to 21.4 ps behind 12 hold buffers each, with 95 ps of
# hold at FF. Each path under the setup margin at the slow corner loses
# the hold buffer on it (the flow's hold* and input_hold_* buffers that
# drive one load) whose removal keeps the most hold: the worst hold slack
# through its output, less its own late delay at the slow corner (more
# than it takes from hold at either corner), must stay above the hold
# margin and ECO_SETUP_HOLD_SHIFT_PS, the room left for shift, whose hold
# this session does not time. One buffer a path a round, until no path
# has one to give. This and the next step run ahead of the setup repair:
# in the third round (top-eco-4, flow of 7301049) they ran after it and
# found nothing to do, since the repair's threshold swaps had met the
# setup margin first, on the inputs at the cost of their hold.
proc hold_buffer_candidate {pin_list keep} {
  set best ""
  set best_room 0.0
  foreach pin $pin_list {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {![regexp {(^|/)(hold\d+|input_hold_\d+)$} $name]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {![string match BUF* [[$db_inst getMaster] getName]]} continue
    set output [[$db_inst findITerm Y] getNet]
    set input [[$db_inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1 || [llength [$output getBTerms]]} continue
    set y_pin [get_pins "$name/Y"]
    set a_pin [get_pins "$name/A"]
    set late [expr {max([get_property $y_pin arrival_max_rise], [get_property $y_pin arrival_max_fall]) \
                    - max([get_property $a_pin arrival_max_rise], [get_property $a_pin arrival_max_fall])}]
    set room [expr {[get_property $y_pin slack_min] - $late}]
    if {$room >= $keep && ($best eq "" || $room > $best_room)} {
      set best $db_inst
      set best_room $room
    }
  }
  return $best
}

proc remove_hold_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

if {$step eq "func" && $::env(ECO_SETUP_HOLD_BUFFERS) eq "1"} {
  set keep [expr {$::env(HOLD_MARGIN_PS) + $::env(ECO_SETUP_HOLD_SHIFT_PS)}]
  set removed 0
  for {set round 1} {$round <= $::env(ECO_SETUP_HOLD_ROUNDS)} {incr round} {
    set count 0
    # The paths' pins are read out first: a later timing query rebuilds the
    # search and leaves the path objects dangling
    sta::worst_slack -min
    set ends [lmap path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max [expr {$::env(SETUP_MARGIN_PS) * 1e-12 / [sta::unit_scale time]}]] {
      [$path_end path] pins
    }]
    set chosen [dict create]
    foreach path_pins $ends {
      set inst [hold_buffer_candidate $path_pins $keep]
      if {$inst eq "" || [dict exists $chosen [$inst getName]]} continue
      dict set chosen [$inst getName] $inst
    }
    # Removed one at a time, each checked again on the updated timing
    dict for {name inst} $chosen {
      set pin_list [list [get_pins "$name/Y"]]
      if {[hold_buffer_candidate $pin_list $keep] eq ""} continue
      remove_hold_buffer $inst
      incr count
    }
    incr removed $count
    puts "eco setup hold buffers round $round: [llength $ends] paths under the margin, $count hold buffers removed"
    if {$count == 0} break
  }
  puts "eco: $removed hold buffers removed from setup paths"
  report_slack "hold buffers removed"
}

# ============================================================================
# Input windows
# ============================================================================

# The credit and acknowledge inputs miss setup at SS and hold at FF on the
# same paths (top-eco-3: dec_credit[7] -36.0 ps and -4.0 ps). Sign-off's
# 5% derates on about 900 ps of clock latency, with no common-path credit
# between a port's reference register and its capture flop, leave about
# 210 ps of data delay at SS for some 100 ps at FF. A delay buffer of the
# SLVT flavour gives its delay at FF for less at SS than RVT or LVT
# (BUFx2: 1.66 against 1.89 and 1.76 in the library's tables), so the
# hold buffers on input paths under the setup margin take that flavour,
# and the input hold step below adds it (ECO_INPUT_HOLD_BUFFER).
if {$step eq "func" && $::env(ECO_INPUT_WINDOW_FLAVOUR) ne ""} {
  set suffix $::env(ECO_INPUT_WINDOW_FLAVOUR)
  set swapped 0
  set ends [lmap path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max [expr {$::env(SETUP_MARGIN_PS) * 1e-12 / [sta::unit_scale time]}]] {
    [$path_end path] pins
  }]
  foreach path_pins $ends {
    if {![get_property [lindex $path_pins end] is_port]} continue
    foreach pin $path_pins {
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      if {![regexp {(^|/)(hold\d+|input_hold_\d+)$} $name]} continue
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$db_inst getMaster] getName]
      if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L)$} $master -> base]} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_$suffix]
      if {$faster eq "NULL" || [$faster getWidth] != [[$db_inst getMaster] getWidth]} continue
      $db_inst swapMaster $faster
      incr swapped
    }
  }
  puts "eco: $swapped hold buffers on input paths under the setup margin swapped to $suffix"
  report_slack "input window flavour"
}

# ============================================================================
# Repair
# ============================================================================

# Setup repair keeps every net it times on the route stage's extraction:
# sizing, threshold swaps and pin swaps only. A buffer, a clone or a removed
# buffer makes nets that this session can time only without wire, and in
# top-route-8 the 62 clones and 39 load-splitting buffers that the repair
# read at -1.1 ps came out at -402.7 ps once routed (-225.5 ps before).
if {$step eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal
}

# ============================================================================
# Input hold
# ============================================================================

# Hold repair gave up on the inputs after 524 buffers in the tree stage
# (RSZ-0064), with the ingress at -71.8 ps at FF and the decoder credit and
# acknowledge inputs at -87.4 ps, although their setup at SS had 296 and
# 104 ps to spare. Each input whose paths miss hold gets delay buffers at
# its pin, one a round, while its setup slack keeps room for one more.
if {$step eq "func" && $::env(ECO_INPUT_HOLD_BUFFER) ne ""} {
  set hold_target $::env(HOLD_MARGIN_PS)
  set setup_room [expr {$::env(SETUP_MARGIN_PS) + $::env(ECO_INPUT_HOLD_SETUP_PS)}]
  set candidates {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|s_axi_aclk|scan_clk_p\d|scan_en|scan_in\d*|test_mode)$} $name]} {
      continue
    }
    lappend candidates $bterm
  }
  set added 0
  for {set round 1} {$round <= $::env(ECO_INPUT_HOLD_ROUNDS)} {incr round} {
    set count 0
    set held 0
    foreach bterm $candidates {
      set port [get_ports [$bterm getName]]
      set hold_slack [get_property $port slack_min]
      set setup_slack [get_property $port slack_max]
      if {$hold_slack >= $hold_target} continue
      # With ECO_INPUT_HOLD_BALANCE a window too narrow for both margins
      # keeps adding while setup, less one buffer, stays above hold plus
      # one buffer's delay at FF (ECO_INPUT_HOLD_FAST_PS): the two misses
      # end about equal, not all of it on hold
      if {$setup_slack < $setup_room && !($::env(ECO_INPUT_HOLD_BALANCE) eq "1" &&
            $setup_slack - $::env(ECO_INPUT_HOLD_SETUP_PS) >= $hold_slack + $::env(ECO_INPUT_HOLD_FAST_PS))} {
        incr held
        continue
      }
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $units, 1.0), [[$block getDieArea] yMax] / double($units) - 1.0)}]
      insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $::env(ECO_INPUT_HOLD_BUFFER) \
        -location [list $x $y] -buffer_name input_hold_[incr added] -net_name input_hold_net_$added
      incr count
    }
    puts "eco input hold round $round: $count buffers, $held inputs held by setup"
    if {$count == 0} break
  }
  puts "eco: $added input hold buffers"
}

# Remaining hold. In shift, the credit and acknowledge inputs' paths are
# held from the repair (held_ports.tcl).
set held_nets {}
if {$step eq "shift"} {
  source flow/scripts/held_ports.tcl
  set held_nets [hold_port_nets $::env(SHIFT_HOLD_HELD_PORTS)]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
if {[llength $held_nets]} { release_port_nets $held_nets }

# The held ports' shift hold. The func session writes each held input's
# setup slack after its repair; with ECO_SHIFT_INPUT_HOLD the shift session
# reads it and puts delay buffers at the pins of held inputs that miss hold
# in shift, each taking ECO_INPUT_HOLD_SETUP_PS from that setup, under the
# input hold step's rule (with its balance). In top-eco-4's third round the
# acknowledge inputs read hold 22 ps worse in shift than in func at FF
# (-64.6 against -42.1 ps), and only the func session added buffers.
set port_setup_file [file join $report_dir ${stage}_port_setup.txt]
if {$step eq "func"} {
  set handle [open $port_setup_file w]
  puts $handle "# held input, setup slack in func after the func session's repair (ps)"
  foreach pattern $::env(SHIFT_HOLD_HELD_PORTS) {
    foreach port [get_ports $pattern] {
      puts $handle [format "%s %.2f" [get_full_name $port] [get_property $port slack_max]]
    }
  }
  close $handle
} elseif {$::env(ECO_SHIFT_INPUT_HOLD) eq "1"} {
  if {![file exists $port_setup_file]} {
    error "top_eco: $port_setup_file missing; the func session writes it"
  }
  set room [dict create]
  set handle [open $port_setup_file]
  foreach line [split [read $handle] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "top_eco: unparsed line in $port_setup_file: $line"
    }
    dict set room [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set hold_target $::env(HOLD_MARGIN_PS)
  set setup_room [expr {$::env(SETUP_MARGIN_PS) + $::env(ECO_INPUT_HOLD_SETUP_PS)}]
  set added 0
  for {set round 1} {$round <= $::env(ECO_INPUT_HOLD_ROUNDS)} {incr round} {
    set count 0
    dict for {name setup_slack} $room {
      set port [get_ports $name]
      set bterm [$block findBTerm $name]
      set hold_slack [get_property $port slack_min]
      if {$hold_slack >= $hold_target} continue
      if {$setup_slack < $setup_room && !($::env(ECO_INPUT_HOLD_BALANCE) eq "1" &&
            $setup_slack - $::env(ECO_INPUT_HOLD_SETUP_PS) >= $hold_slack + $::env(ECO_INPUT_HOLD_FAST_PS))} {
        continue
      }
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $units, 1.0), [[$block getDieArea] yMax] / double($units) - 1.0)}]
      insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $::env(ECO_INPUT_HOLD_BUFFER) \
        -location [list $x $y] -buffer_name shift_input_hold_[incr added] -net_name shift_input_hold_net_$added
      dict set room $name [expr {$setup_slack - $::env(ECO_INPUT_HOLD_SETUP_PS)}]
      incr count
    }
    puts "eco shift input hold round $round: $count buffers"
    if {$count == 0} break
  }
  puts "eco: $added shift input hold buffers"
}
report_slack "repaired, estimated"

# New and changed cells are legalized around the others, which stay put
set after [instance_record]
set changed {}
dict for {name row} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $row 0 2]} {
    lappend changed $name
  }
}
set changed [lsort $changed]
puts "eco: [llength $changed] instances new or changed"

# A session that changed nothing keeps the routed database as it is: each
# detailed routing run goes over the whole die, however small the change
if {![llength $changed] && $route_mode ne "always"} {
  if {$route_mode eq "none"} {
    puts "eco: nothing changed"
    write_db $::env(STAGE_OUTPUT)
    exit
  }
  global_route -end_incremental
  puts "eco: nothing changed, routing kept"
  write_db $::env(STAGE_OUTPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_OUTPUT)
  exit
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$parasitics eq "global_routing"} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_slack "legalized, global routes"
}

if {$route_mode eq "none"} {
  puts "eco: changes legalized, routed by the next session"
  write_db $::env(STAGE_OUTPUT)
  exit
}
set congestion_file [file join $report_dir ${stage}_${step}_congestion.rpt]
if {$route_mode eq "always"} {
  global_route -congestion_report_file $congestion_file
} else {
  global_route -end_incremental -congestion_report_file $congestion_file
}

# ============================================================================
# Wires of the changed nets
# ============================================================================

set after [instance_record]
set nets [dict create]
foreach record [list $before $after] other [list $after $before] {
  dict for {name row} $record {
    if {[dict exists $other $name] && [dict get $other $name] eq $row} continue
    foreach {pin net_name} [lindex $row 3] {
      dict set nets $net_name 1
    }
  }
}

# Every signal wire is removed, and the detailed router works from the
# global routes. Removing only the changed nets' wires left the router
# (top-route-4's first ECO run) rerouting the whole die anyway, and then
# stopping in its third iteration on a pin of an untouched register with no
# access point left (DRT-1231).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $nets] nets changed, $destroyed wires removed"

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc [file join $report_dir ${stage}_${step}_drc.rpt] \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
check_antennas -report_file [file join $report_dir ${stage}_${step}_antennas.txt]
write_db $::env(STAGE_OUTPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUTPUT)
