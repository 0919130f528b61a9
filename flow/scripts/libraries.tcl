# ----------------------------------------------------------------------------
# libraries.tcl: slow and fast timing views for a stage
# ----------------------------------------------------------------------------

# The bank macro has one typical view, so both corners read it and the
# SDC derates it.

define_corners slow fast

foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(SRAM_LIB)

foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(SRAM_LIB)
