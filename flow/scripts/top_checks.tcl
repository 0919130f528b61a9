# ----------------------------------------------------------------------------
# top_checks.tcl: top constraint, partition and supply checks
# ----------------------------------------------------------------------------

# Needs the database, the libraries and sdc_log, the text printed while the
# SDC was read. Every failure is listed before the stage stops.

set failures {}
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# A name that matches nothing is only a warning in OpenSTA
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend failures "sdc: $line"
  }
}

tee -variable setup_text -quiet {
  check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops
}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# ============================================================================
# Partitions
# ============================================================================

# Four rows of two, mirrored in the west column and unmirrored in the east
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "partition: $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "partition: $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "partition: $name is off the manufacturing grid"
  }
  set expected [expr {[$box xMax] <= $middle ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend failures "partition: $name is [$inst getOrient], not $expected"
  }
  foreach other $partitions {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "partition: $name overlaps [$other getName]"
    }
  }
  lappend partitions $inst
}
if {[llength $partitions] != 8} {
  lappend failures "partition: [llength $partitions] placed, not 8"
}

set checked "constraints, partitions, placement, supplies and Vt mix"
source flow/scripts/layout_checks.tcl
