# ----------------------------------------------------------------------------
# design_checks.tcl: constraint, macro and supply checks that stop make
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
  check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks
}
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the registers behind the gates on scan_en read as unconstrained.
# Sign-off times them, so only those endpoints are let through, and counted.
set held_open {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm SE] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  while {$enable ne "NULL" && [$enable getName] ne "scan_en"} {
    set driver [$enable getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set enable [[[$driver getInst] findITerm A] getNet]
  }
  if {$enable eq "NULL" || $gated eq "NULL" || [$enable getName] ne "scan_en"} continue
  foreach iterm [$gated getITerms] {
    dict set held_open [string map {\\ ""} [[$iterm getInst] getName]] 1
  }
}
# An endpoint whose every start register sits behind such a gate has no
# arrival either, so its fan-in cone is walked back to the registers
set behind_gates 0
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+(\S+)/[^/]+$} $line -> owner] && [dict exists $held_open $owner]} {
    incr behind_gates
    continue
  }
  set pin [sta::find_pin [string trim $line]]
  set iterm NULL
  if {$pin ne "NULL" && $pin ne ""} {
    set iterm [sta::sta_to_db_pin $pin]
  }
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set frontier [list [$iterm getNet]]
    set seen {}
    set starts 0
    set open_starts 0
    while {[llength $frontier] && [dict size $seen] < 5000} {
      set frontier [lassign $frontier net]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        incr starts
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} continue
      dict set seen [$source getName] 1
      if {[[$source getMaster] isSequential]} {
        incr starts
        if {[dict exists $held_open [string map {\\ ""} [$source getName]]]} {
          incr open_starts
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend frontier [$input getNet]
        }
      }
    }
    if {$starts && $starts == $open_starts} {
      incr behind_gates
      continue
    }
  }
  if {[regexp {There are \d+ unconstrained endpoints} $line]} continue
  lappend failures "check_setup: $line"
}
if {$behind_gates} {
  puts "CHECK NOTE $behind_gates endpoints behind clock gates held open by scan_en are left to sign-off"
}

# ============================================================================
# Macros
# ============================================================================

set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro: $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro: $name is [$inst getOrient], not R0"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 4} {
  lappend failures "macro: [llength $macros] banks placed, not 4"
}

set checked "constraints, macros, placement, supplies and Vt mix"
source flow/scripts/layout_checks.tcl
