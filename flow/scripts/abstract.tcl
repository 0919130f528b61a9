# ----------------------------------------------------------------------------
# abstract.tcl: partition abstract or one corner's timing model
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(BAND_ODB)

set view $::env(VIEW)
set output $::env(VIEW_OUTPUT)

# ============================================================================
# Abstract
# ============================================================================

# Every layer the partition uses is blocked whole, so the top routes over
# it on M7 alone
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# ============================================================================
# Timing model of one corner
# ============================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output delay
set libraries [dict create ss KIT_SLOW_LIBS tt KIT_TYPICAL_LIBS ff KIT_FAST_LIBS]
if {![dict exists $libraries $view]} {
  error "abstract: unknown view $view"
}
foreach lib $::env([dict get $libraries $view]) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

# The partition's functional clock and mode, with no driving cell on the
# ports: write_timing_model would count its delay into every arc
create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# The bank macro has only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Extracted parasitics once the partition is routed
if {[info exists ::env(BAND_SPEF)] && $::env(BAND_SPEF) ne ""} {
  read_spef $::env(BAND_SPEF)
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(BAND_NAME)_$view -cell_name $::env(BAND_NAME) $output
