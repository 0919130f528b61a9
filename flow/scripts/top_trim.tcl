# ----------------------------------------------------------------------------
# top_trim.tcl: threshold swaps on the routed and extracted top
# ----------------------------------------------------------------------------

# The ECO stage repairs on the route stage's extraction and then routes its
# changes, so its own figures come from nets it timed without wire. This
# stage extracts the ECO's routing and only swaps the threshold flavour of
# gates on failing setup paths (RVT to LVT, LVT to SLVT). The flavours of a
# cell share one layout but for the implant, so the wires and the
# extraction stay as they are and the timing read here is that of the
# routed database.

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/scripts/libraries.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1

# ============================================================================
# Names that the parasitics can't reach
# ============================================================================

# The tree builder names its clones of the group clock multiplexers
# clone_N_ followed by the hierarchical name, such as
# clone_1_u_clock_reset/g_group_clock[3].u_group_clock_mux/u_select_gate.
# Their leading scope is no instance of the netlist, so the SPEF reader
# finds none of their pins (STA-1650), and the clock nets they drive were
# timed without their wire in every session after the tree (top-route-8:
# eight clones, each driving a group's subtree). They get flat names, and the
# ECO's routing is extracted again under them.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clone_*/* $name]} {
    set new [string map {\\ "" / _ [ _ ] _ . _} $name]
    if {[$block findInst $new] ne "NULL"} {
      error "trim: $new exists already"
    }
    $inst rename $new
    incr renamed
  }
}

# The builder's clone of the distributor's beat gate, sized up in the tree
# stage, drives a net named clonenet_1_u_distributor/beat_clock, which the
# SPEF reader misses in the same way (top-route-9's first trim: 22
# STA-1650 lines on its 368 registers' clock)
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clonenet_*/* $name]} {
    set new [string map {\\ "" / _ [ _ ] _ . _} $name]
    if {[$block findNet $new] ne "NULL"} {
      error "trim: net $new exists already"
    }
    $net rename $new
    incr renamed
  }
}
puts "trim: $renamed tree clones and clone nets renamed"

# The extraction orders each wire again and drops the router's patches
# (top-eco-2's trim wrote its database after extracting, and lost all
# 225,530 of them: sign-off's drc then found V1 end caps and M2 and M3
# corner spacing missing). So the renamed database is written first, and
# the swaps run in a session of their own on it.
if {$::env(TRIM_STEP) eq "names"} {
  write_db $::env(STAGE_OUTPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_OUTPUT)
  exit
} elseif {$::env(TRIM_STEP) ne "swap"} {
  error "trim: TRIM_STEP $::env(TRIM_STEP) is not names or swap"
} elseif {$renamed} {
  error "trim: $renamed tree clones still to rename in the swap step"
}

read_sdc [lindex $::env(MODE_SDCS) 0]
read_spef -corner slow $::env(SPEF_OUTPUT)
read_spef -corner fast $::env(SPEF_OUTPUT)

# Port budgets from each corner's own reference register, as sign-off
# times them one corner at a time
source flow/scripts/corner_budgets.tcl
corner_budgets

set setup_target [expr {double($::env(TRIM_SETUP_TARGET_PS))}]
set hold_floor [expr {double($::env(TRIM_HOLD_FLOOR_PS))}]
set slvt_max [expr {double($::env(SLVT_SHARE_MAX))}]
set dont_use_patterns $::env(DONT_USE)

proc report_slack {label} {
  puts [format "trim %-26s setup WNS slow %8.1f TNS %10.1f, hold WNS fast %7.1f slow %7.1f (ps)" $label \
          [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
          [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]
}

# The next faster flavour of a master, or "" when there is none that the
# flow may use or whose outline differs
set faster_suffix [dict create _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL]
proc faster_master {master} {
  upvar #0 faster_suffix faster_suffix dont_use_patterns dont_use_patterns db db
  set name [$master getName]
  foreach {suffix next} $faster_suffix {
    if {[string match *$suffix $name]} {
      set candidate [string range $name 0 end-[string length $suffix]]$next
      foreach pattern $dont_use_patterns {
        if {[string match $pattern $candidate]} { return "" }
      }
      set other [$db findMaster $candidate]
      if {$other eq "NULL" || [$other getWidth] != [$master getWidth] \
            || [$other getHeight] != [$master getHeight]} {
        return ""
      }
      return $other
    }
  }
  return ""
}

proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    incr all
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [expr {$all ? double($slvt) / $all : 0.0}]
}

# Hold at both corners on every pin of the instance, in ps
proc hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

report_slack "extracted"
set start_share [slvt_share]
puts [format "trim SLVT share %.4f, limit %.2f" $start_share $slvt_max]

set swapped 0
set reverted 0
# Gates whose swap was taken back for hold are not tried again
set held_back [dict create]
for {set round 1} {$round <= $::env(TRIM_ROUNDS)} {incr round} {
  set round_start_wns [sta::worst_slack -corner slow -max]
  if {$round_start_wns >= $setup_target} break

  # Gates on the failing paths, each once: the data part of each path, from
  # the launching register's output to the endpoint
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow \
                  -group_path_count $::env(TRIM_PATHS) -endpoint_path_count 1 \
                  -slack_max $setup_target] {
    set first 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$first} { set first 0; continue }
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
      dict set candidates [$inst getName] $inst
    }
  }

  # Swap, and take back each swap that leaves hold under the floor or
  # worse than it was
  set count 0
  set undone 0
  set before_hold [dict create]
  set changed {}
  dict for {name inst} $candidates {
    if {[dict exists $held_back $name]} continue
    set master [$inst getMaster]
    set next [faster_master $master]
    if {$next eq ""} continue
    dict set before_hold $name [list $master [hold_slack $inst]]
    $inst swapMaster $next
    lappend changed $inst
    incr count
  }
  # Delays are computed again after the swaps: read incrementally, one
  # round of top-eco-2 gave -1,699.7 ps, which taking back its swaps left
  # as it was
  sta::delays_invalid
  foreach inst $changed {
    lassign [dict get $before_hold [$inst getName]] master old_hold
    set new_hold [hold_slack $inst]
    if {$new_hold < $hold_floor && $new_hold < $old_hold} {
      $inst swapMaster $master
      dict set held_back [$inst getName] 1
      incr undone
    }
  }
  # A round that leaves the worst setup slack worse is taken back whole
  sta::delays_invalid
  set wns [sta::worst_slack -corner slow -max]
  if {$wns < $round_start_wns} {
    foreach inst $changed {
      lassign [dict get $before_hold [$inst getName]] master old_hold
      $inst swapMaster $master
    }
    sta::delays_invalid
    report_slack "round $round taken back"
    puts [format "trim round %d: worst setup slack %.1f ps against %.1f ps before, the round's %d swaps taken back" \
            $round $wns $round_start_wns [llength $changed]]
    break
  }
  incr swapped [expr {$count - $undone}]
  incr reverted $undone
  report_slack "round $round"
  puts "trim round $round: [dict size $candidates] gates on failing paths, $count swapped, $undone taken back"
  if {$count - $undone == 0} break
  if {[slvt_share] > $slvt_max} {
    puts "trim: SLVT share over its limit, stopped"
    break
  }
}

puts [format "trim: %d gates swapped, %d taken back, SLVT share %.4f to %.4f" \
        $swapped $reverted $start_share [slvt_share]]
report_slack "final"
write_db $::env(STAGE_OUTPUT)
