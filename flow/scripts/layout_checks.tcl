# ----------------------------------------------------------------------------
# layout_checks.tcl: placement, supply and Vt checks with the verdict
# ----------------------------------------------------------------------------

# Sourced last by the level's own checks, which set block, failures and
# checked
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend failures "grid: $supply $message"
  }
}

# ============================================================================
# Vt mix
# ============================================================================

set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr standard
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$slvt > $::env(SLVT_SHARE_MAX) * $standard} {
  lappend failures "vt: $slvt SLVT cells of $standard exceed the share of $::env(SLVT_SHARE_MAX)"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL $failure"
  }
  error "[llength $failures] design checks failed"
}
puts "CHECK PASS $checked"
