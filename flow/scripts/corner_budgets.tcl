# ----------------------------------------------------------------------------
# corner_budgets.tcl: port budgets at each corner's own reference register
# ----------------------------------------------------------------------------

# The mode SDCs count every port budget from the register nearest the mean
# clock arrival (at_mean_arrival). Sign-off times one corner a session, so
# it takes the register nearest that corner's mean. A flow session loads
# the slow and the fast corner together and gets one register, the one
# nearest both means at once. On top-eco-3's final database with
# sign-off's extraction that was u_crossbar/g_port[1].u_port/busy, whose
# late arrival at the slow corner lay 31.7 ps before that of sign-off's
# slow reference: a two-corner session read dec_credit[7] into its credit
# capture flop at -4.3 ps of setup where sign-off read -36.0 ps, and the
# repair stages worked against a budget 32 ps easier than sign-off's.
#
# OpenSTA keeps one reference pin for each port and clock edge, so the
# values move instead. For each clock whose port delays have a reference
# pin, the register nearest the mean at each corner is found as sign-off
# finds it (mean_clock_arrival names the corner's mean; the register whose
# rising arrival, midway between early and late, lies nearest it). Each
# input's maximum delay then moves by the slow reference's late arrival
# less the session reference's, and its minimum by the fast reference's
# early arrival less the session reference's; each output's maximum by the
# slow early arrivals and its minimum by the fast late arrivals, with the
# sign that keeps the required time. Setup at the slow corner and hold at
# the fast corner then start from sign-off's reference. Setup at the fast
# corner and hold at the slow corner take the same shift, which is not
# sign-off's there.

if {[info commands clock_pin_arrivals] eq ""} {
  source flow/scripts/clock_report.tcl
}

proc corner_budgets {} {
  set block [ord::get_db_block]
  set scratch [file join $::env(BUILD_DIR) reports corner_budgets_[pid].sdc]
  write_sdc $scratch
  set handle [open $scratch]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $scratch

  # Port delays with a reference pin, and the clocks that each port has
  set delays {}
  set port_clocks [dict create]
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![string match "*-reference_pin*" $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
            $line -> direction value clock side reference port]} {
      error "corner_budgets: unparsed port delay: $line"
    }
    lappend delays [list $direction $value $clock $side $reference $port]
    dict set port_clocks $direction,$port $clock 1
  }
  if {![llength $delays]} {
    error "corner_budgets: no port delay with a reference pin in the session"
  }
  dict for {key clocks} $port_clocks {
    if {[dict size $clocks] != 1} {
      error "corner_budgets: $key has delays of [dict keys $clocks]; one clock a port is handled"
    }
  }

  # Rising arrivals of every register clock pin outside the partitions and
  # macros, by clock and corner: {early late}
  sta::worst_slack -max
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set found [clock_pin_arrivals $pin]
    dict for {key ps} $found {
      lassign $key clock corner side
      dict set arrivals $clock [get_full_name $pin] $corner $side $ps
    }
  }

  # Session reference and each corner's own, by clock
  set shifts [dict create]
  foreach row $delays {
    lassign $row direction value clock side reference port
    if {[dict exists $shifts $clock]} continue
    if {![dict exists $arrivals $clock $reference]} {
      error "corner_budgets: reference $reference of $clock has no rising arrival"
    }
    set own [dict create]
    foreach corner {slow fast} {
      set mean [expr {[mean_clock_arrival $clock $corner] * [sta::unit_scale time] / 1e-12}]
      set best ""
      set best_off 0.0
      dict for {name corners} [dict get $arrivals $clock] {
        if {![dict exists $corners $corner min] || ![dict exists $corners $corner max]} continue
        set mid [expr {([dict get $corners $corner min] + [dict get $corners $corner max]) / 2.0}]
        set off [expr {abs($mid - $mean)}]
        if {$best eq "" || $off < $best_off || ($off == $best_off && $name < $best)} {
          set best $name
          set best_off $off
        }
      }
      if {$best eq ""} {
        error "corner_budgets: no register of $clock at the $corner corner"
      }
      dict set own $corner $best
      puts [format "corner budgets: %s %s mean %.1f ps, reference %s (%.1f ps off), session's %s" \
              $clock $corner $mean $best $best_off $reference]
    }
    set session [dict get $arrivals $clock $reference]
    set slow [dict get $arrivals $clock [dict get $own slow]]
    set fast [dict get $arrivals $clock [dict get $own fast]]
    dict set shifts $clock input,max [expr {[dict get $slow slow max] - [dict get $session slow max]}]
    dict set shifts $clock input,min [expr {[dict get $fast fast min] - [dict get $session fast min]}]
    dict set shifts $clock output,max [expr {[dict get $session slow min] - [dict get $slow slow min]}]
    dict set shifts $clock output,min [expr {[dict get $session fast max] - [dict get $fast fast max]}]
    puts [format "corner budgets: %s shifts input max %+.1f, min %+.1f, output max %+.1f, min %+.1f ps" $clock \
            [dict get $shifts $clock input,max] [dict get $shifts $clock input,min] \
            [dict get $shifts $clock output,max] [dict get $shifts $clock output,min]]
  }

  # The same budgets again, moved, on the session's reference. Without
  # -add_delay OpenSTA replaces the value of the one delay of this clock
  # edge, since each port has one clock.
  set scale [expr {1e-12 / [sta::unit_scale time]}]
  foreach row $delays {
    lassign $row direction value clock side reference port
    set moved [expr {$value + [dict get $shifts $clock $direction,$side] * $scale}]
    set_${direction}_delay $moved -clock [get_clocks $clock] -$side \
      -reference_pin [get_pins $reference] [get_ports $port]
  }
  puts "corner budgets: [llength $delays] port delays moved"
}
