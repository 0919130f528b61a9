# ----------------------------------------------------------------------------
# flat_timing.tcl: flat timing across the partition boundary
# ----------------------------------------------------------------------------

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set design    $::env(FLAT_DESIGN)
set out       $::env(FLAT_OUT)
set name      flat_${mode}_${corner}
set summary   [file join $out $name.txt]
set paths     [file join $out ${name}_paths.txt]
set incomplete {}

file mkdir $out
file delete -force $summary

proc stop {message} {
  puts "flat timing: FAIL: $message"
  exit 1
}

proc must_exist {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "input file '$path' missing"
  }
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "$command: $message"
  }
  return $text
}

# ============================================================================
# Libraries of one corner
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
  must_exist $lib
  if {[catch {read_liberty $lib} message]} {
    stop "read_liberty $lib: $message"
  }
}

# ============================================================================
# Netlists, linked hierarchically
# ============================================================================

set netlists $::env(FLAT_NETLISTS)
foreach netlist $netlists {
  must_exist $netlist
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {![link_design $design]} {
  stop "link_design $design failed"
}

# Partition copies, found by their module
set partition   $::env(FLAT_PARTITION)
set instances   {}
if {$partition ne ""} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
      lappend instances [get_full_name $cell]
    }
  }
  if {$instances eq ""} {
    stop "no instance of $partition in $design"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

proc read_parasitics {args} {
  must_exist [lindex $args end]
  if {[catch {read_spef {*}$args} result] || !$result} {
    stop "read_spef $args: $result"
  }
}

# With partitions, the design's SPEF must be the stitched one that
# flow/scripts/flat_spef.py writes: OpenSTA keeps one parasitic network for
# each flat net, so a partition's SPEF read under its instance path beside
# the top's would leave every net across a partition pin with only one of
# its two halves.
set design_spef $::env(FLAT_SPEF)
if {$design_spef eq ""} {
  lappend incomplete "no parasitics for the $design level (FLAT_SPEF empty), so its own wires are timed as ideal"
} else {
  must_exist $design_spef
  if {$instances ne ""} {
    set handle [open $design_spef r]
    set header [read $handle 2000]
    close $handle
    if {![string match {*PROGRAM "flat_spef.py"*} $header]} {
      stop "$design_spef is not stitched at the partition pins (flat_spef.py)"
    }
  }
  read_parasitics $design_spef
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no counts"
}

# A driver without parasitics counts only where its net has a load. Any
# partly annotated driver is a miss: a net that crosses a partition pin is
# one net in the stitched SPEF.
set section none
set partition_misses 0
set design_misses    0
set partition_partial 0
set design_partial    0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> driver]} {
    continue
  }
  set inside [expr {[lsearch -exact $instances [lindex [split $driver /] 0]] >= 0}]
  if {$section eq "none" || (!$inside && $design_spef eq "")} {
    continue
  }
  if {$section eq "partial"} {
    if {$inside} {
      incr partition_partial
    } else {
      incr design_partial
    }
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -of_objects $pin]
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
  } else {
    set net [get_nets -quiet $driver]
    set loads [llength [get_pins -quiet -of_objects $net]]
  }
  if {$loads > 0} {
    if {$inside} {
      incr partition_misses
    } else {
      incr design_misses
    }
  }
}
if {$partition_misses > 0 || $partition_partial > 0} {
  stop "$partition_misses partition drivers with loads have no parasitics and $partition_partial are partly annotated"
}
if {$design_spef ne "" && ($design_misses > 0 || $design_partial > 0)} {
  stop "$design_misses $design drivers with loads have no parasitics and $design_partial are partly annotated"
}

# ============================================================================
# Constraints of the mode
# ============================================================================

# The SDC places port budgets against the propagated tree
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  must_exist $sdc
  if {[catch {read_sdc $sdc} message]} {
    stop "read_sdc $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# The banks have only a typical view. The partition's constraints give
# them twice the kit cells' derate, and that holds when they are timed here.
if {[llength [get_lib_cells -quiet */fakeram_256x128]] > 0} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, which would leave every gated register untimed in shift. The shift
# value is therefore held on the scan flops' SE pins instead of the port.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations  [sta::endpoint_violation_count min]

# Its warnings go to the log, not to the summary
check_setup -verbose -unconstrained_endpoints -no_clock -loops

# ============================================================================
# Paths across the partition boundary
# ============================================================================

set into_pins {}
set out_pins  {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![string match */clk [get_full_name $pin]]} {
      lappend into_pins $pin
    } elseif {$direction eq "output"} {
      lappend out_pins $pin
    }
  }
}

set report [open $paths w]

# Worst path of one group, written out in full, as one summary line
proc worst_path {label check side selection} {
  global report
  set text [captured {report_checks -path_delay $side {*}$selection -format end \
                        -group_path_count 10 -endpoint_path_count 1 -digits 1}]
  puts $report "==== $label, $check\n$text"
  set text [captured {report_checks -path_delay $side {*}$selection \
                        -fields {slew cap input_pins fanout} -digits 1}]
  puts $report $text
  set slack "-"
  set start "-"
  set end   "-"
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack
  return [format "%-11s %-6s %10s  %s -> %s" $label $check $slack $start $end]
}

set crossing {}
foreach {label pins} [list into $into_pins out_of $out_pins] {
  if {$pins eq ""} {
    continue
  }
  foreach {check side} {setup max hold min} {
    lappend crossing [worst_path $label $check $side [list -through $pins]]
  }
}

# The kit's scan flops keep a setup check on D that no SE value turns off,
# so functional paths between shift phases are timed in shift as well. The
# chain paths proper are reported apart.
set chain_paths {}
if {$mode eq "shift"} {
  set chain_ends [concat [get_pins -hierarchical */SI] [get_ports -quiet scan_out*]]
  foreach {check side} {setup max hold min} {
    lappend chain_paths [worst_path chain $check $side [list -to $chain_ends]]
  }
}

puts $report "==== worst setup\n[captured {report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1}]"
puts $report "==== worst hold\n[captured {report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1}]"
puts $report "==== parasitic annotation\n$annotation"
close $report

# ============================================================================
# Summary
# ============================================================================

if {$partition ne "" && [llength $crossing] != 4} {
  stop "boundary paths missing, [llength $crossing] of 4 reported"
}

set status PASS
if {$setup_wns < 0 || $hold_wns < 0} {
  set status FAIL
}
if {$incomplete ne ""} {
  set status "$status INCOMPLETE"
}

set handle [open $summary w]
puts $handle "flat timing  $design  mode $mode  corner $corner"
puts $handle "netlists     $netlists"
puts $handle "partitions   [llength $instances] copies of $partition"
puts $handle "SPEF         [expr {$design_spef eq "" ? "none" : $design_spef}]"
puts $handle "unannotated  $unannotated drivers ($design_misses with loads at $design level, $partition_misses in partitions), $partial partly"
puts $handle ""
puts $handle [format "%-7s %12s %14s %12s" check "WNS (ps)" "TNS (ps)" violations]
puts $handle [format "%-7s %12.1f %14.1f %12d" setup $setup_wns $setup_tns $setup_violations]
puts $handle [format "%-7s %12.1f %14.1f %12d" hold  $hold_wns  $hold_tns  $hold_violations]
puts $handle ""
puts $handle "worst paths across the partition boundary (slack in ps)"
foreach line $crossing {
  puts $handle $line
}
if {$crossing eq ""} {
  puts $handle "none, $design has no partition"
}
if {$chain_paths ne ""} {
  puts $handle ""
  puts $handle "worst chain paths, to SI pins and scan_out ports (slack in ps)"
  foreach line $chain_paths {
    puts $handle $line
  }
}
puts $handle ""
foreach note $incomplete {
  puts $handle "incomplete: $note"
}
puts $handle "status       $status"
close $handle

puts [exec cat $summary]
if {$status ne "PASS"} {
  puts "flat timing: $status"
  exit 1
}
puts "flat timing: PASS"
