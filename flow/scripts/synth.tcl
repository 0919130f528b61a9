# ----------------------------------------------------------------------------
# synth.tcl: hierarchical Yosys synthesis to kit cells
# ----------------------------------------------------------------------------

set top        $::env(DESIGN_NAME)
set build      $::env(BUILD_DIR)
set slow_libs  $::env(SLOW_LIBS)
set dont_use   {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# ============================================================================
# Read
# ============================================================================

foreach lib $slow_libs {
  yosys read_liberty -lib -overwrite $lib
}
yosys read_liberty -lib $::env(SRAM_LIB)

yosys read_slang -j $::env(FLOW_THREADS) --keep-hierarchy --top $top {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# ============================================================================
# Generic synthesis
# ============================================================================

yosys synth -top $top -run :fine
yosys synth -top $top -run fine:check -noabc
yosys opt_clean -purge

# ============================================================================
# Clock gates and flops
# ============================================================================

# The inferred gates get their test enable from scan_en at the scan stage
yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN)

yosys dfflegalize -cell {$_DFF_P_} 01
yosys opt -purge

# Flops keep their register names for the equivalence check
yosys splitnets
yosys rename -wire t:*DFF*

yosys dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
yosys opt

# ============================================================================
# Logic mapping
# ============================================================================

# Mapped for delay without ABC's buffering, which repair_design does better
# after placement

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
yosys abc -D $::env(SYNTH_PERIOD_PS) {*}$liberty_args {*}$dont_use

# ============================================================================
# Clean up and write
# ============================================================================

yosys setundef -zero
yosys hilomap -singleton -locell {*}$::env(TIE_LOW_CELL) -hicell {*}$::env(TIE_HIGH_CELL)
yosys opt_clean -purge

# Ports that share a net get a buffer each
yosys insbuf -buf {*}$::env(BUFFER_CELL)
yosys check

yosys tee -o [file join $build reports synth_stat.txt] stat {*}$liberty_args
yosys write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.tmp.v]
