# ----------------------------------------------------------------------------
# top_synth.tcl: top synthesis with the partition as black box
# ----------------------------------------------------------------------------

# ============================================================================
# Partition cell
# ============================================================================

# The partition's ports come from its RTL, elaborated aside and emptied,
# whether or not its Liberty view exists: make does not list the view as an
# input of this stage, and with the view the same RTL gives another netlist
# (60,903 cells against 60,661)
set band $::env(BAND_NAME)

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

# ============================================================================
# Top level
# ============================================================================

source flow/scripts/synth.tcl
