# ----------------------------------------------------------------------------
# held_ports.tcl: nets that the shift sessions' hold repair leaves alone
# ----------------------------------------------------------------------------
#
# In shift, each input port keeps its hold check into the scan flops' D
# pins, although SE selects SI there. The credit and acknowledge inputs
# meet their 650 ps func budget with little room, so a hold buffer that the
# shift repair put on their paths would cost func setup. Their nets, from
# the port up to the first register, are held dont_touch while the shift
# sessions repair hold, and released before the database is written; their
# shift hold is reported as it is.

# Nets from each named input port through combinational cells to the first
# registers or partition pins
proc held_port_nets {patterns} {
  set nets {}
  set seen [dict create]
  set queue {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Held on the database's nets: a name with brackets would be read as a
# pattern by get_nets
proc hold_port_nets {patterns} {
  set nets [held_port_nets $patterns]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "held ports: [llength $nets] nets from {$patterns} held from hold repair"
  return $nets
}

proc release_port_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
