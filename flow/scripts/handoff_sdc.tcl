# ----------------------------------------------------------------------------
# handoff_sdc.tcl: one mode's constraints as a plain SDC
# ----------------------------------------------------------------------------

# The project's SDC computes port budgets against the clock's mean arrival
# at the port registers. The written copy holds those budgets as numbers,
# so it reads without the sign-off helpers.
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# Each clock is propagated as it is created, so that the budgets find the
# built tree and name the register nearest its mean arrival
rename create_clock project_create_clock
proc create_clock {args} {
  project_create_clock {*}$args
  set_propagated_clock [get_clocks [lindex $args [expr {[lsearch -exact $args -name] + 1}]]]
}

read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 3 $::env(HANDOFF_OUTPUT)
