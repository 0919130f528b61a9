# ----------------------------------------------------------------------------
# top_synth.tcl: top synthesis with the partition as black box
# ----------------------------------------------------------------------------

# ============================================================================
# Partition cell
# ============================================================================

# The Liberty view gives the cell once the partition is placed. Before that,
# its ports come from its RTL, elaborated aside and emptied.
set band $::env(BAND_NAME)

if {[file exists $::env(BAND_LIB_SLOW)]} {
  yosys read_liberty -lib $::env(BAND_LIB_SLOW)
} else {
  yosys design -push
  foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIB)] {
    yosys read_liberty -lib -overwrite $lib
  }
  yosys read_slang --top $band {*}$::env(BAND_RTL_FILES)
  yosys blackbox =$band
  yosys design -stash band_ports
  yosys design -pop
  yosys design -copy-from band_ports =$band
  yosys design -delete band_ports
}

# ============================================================================
# Top level
# ============================================================================

source flow/scripts/synth.tcl
