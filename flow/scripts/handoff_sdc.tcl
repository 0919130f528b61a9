# ----------------------------------------------------------------------------
# handoff_sdc.tcl: one mode's constraints at one corner as a plain SDC
# ----------------------------------------------------------------------------

# The project's SDC computes port budgets against the clock's mean arrival
# at the port registers. The written copy holds those budgets as numbers
# and reference pins, so it reads without the sign-off helpers. The
# session loads one corner's libraries alone. With several corners the
# helpers pick the register that is nearest the mean over all of them,
# which is not the one sign-off picks at this corner.
read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# Every clock, the generated AXI clock too, is propagated before the
# budgets are measured, so that they find the built tree and name the
# register nearest its mean arrival
set clock_tree_built 1

read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 3 $::env(HANDOFF_OUTPUT)
