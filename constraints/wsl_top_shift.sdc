# ----------------------------------------------------------------------------
# wsl_top_shift.sdc: scan shift mode of the top level
# ----------------------------------------------------------------------------

# ============================================================================
# Shift clocks
# ============================================================================

create_clock -name shift_p0 -period 10000 -waveform {0 5000}     [get_ports scan_clk_p0]
create_clock -name shift_p1 -period 10000 -waveform {2500 7500}  [get_ports scan_clk_p1]
create_clock -name shift_p2 -period 10000 -waveform {5000 10000} [get_ports scan_clk_p2]
create_clock -name shift_p3 -period 10000 -waveform {7500 12500} [get_ports scan_clk_p3]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: clock muxes select the phase clocks, chain ports open
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

# Functional data pins of the scan flops. With scan_en at 1 every scan
# flop's SE pin is 1, since the scan enable reaches it through buffers
# only, and the flop then takes SI: its D pin is not selected. The kit's
# scan flop keeps one setup and one hold check on D with no condition, so
# register paths into D would get shift hold buffers on logic that is
# critical in func. Only the hold check of paths from registers is
# dropped: a full false path removed the bound on the paths between the
# shift phases (sign-off's crossings, top-route-7), and each input port
# keeps its hold check into D (sign-off's port_hold). The clock tree stage
# fails if any scan flop's SE pin is not 1 under these constraints.
set scan_data_pins {}
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  lappend scan_data_pins [get_pins [get_full_name $cell]/D]
}
if {[llength $scan_data_pins]} {
  set_false_path -hold -from [all_registers -clock_pins] -to $scan_data_pins
}

source constraints/wsl_top_common.sdc

# ============================================================================
# Port budgets, half the period of each port's phase
# ============================================================================

source /opt/signoff/sdc.tcl
set phase0 [at_mean_arrival shift_p0]
set phase1 [at_mean_arrival shift_p1]
set phase2 [at_mean_arrival shift_p2]
set phase3 [at_mean_arrival shift_p3]

# Chains of band b are numbered 4b to 4b+3, and each band shifts on its own
# phase (bands 0 to 7 on phases 0 1 2 3 2 3 0 1)
set phase0_chains {0 1 2 3 24 25 26 27 32 33 34 35}
set phase1_chains {4 5 6 7 28 29 30 31 36 37 38 39}
set phase2_chains {8 9 10 11 16 17 18 19 40 41 42 43}
set phase3_chains {12 13 14 15 20 21 22 23 44 45 46 47}

# Decoder ports shift with the top group that port_group in wsl_pkg gives
set phase0_decoders {}
set phase1_decoders {2 3}
set phase2_decoders {1 4 5}
set phase3_decoders {0 6 7}

foreach phase {0 1 2 3} {
  set clock   [set phase$phase]
  set inputs  {}
  set outputs {}

  foreach chain [set phase${phase}_chains] {
    lappend inputs  [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
  }

  foreach decoder [set phase${phase}_decoders] {
    lappend inputs  [get_ports "dec_credit\[$decoder\]"]
    lappend outputs [get_ports "dec_valid\[$decoder\]"]
    for {set bit [expr {152 * $decoder}]} {$bit < 152 * ($decoder + 1)} {incr bit} {
      lappend outputs [get_ports "dec_data\[$bit\]"]
    }
    for {set bit [expr {13 * $decoder}]} {$bit < 13 * ($decoder + 1)} {incr bit} {
      lappend outputs [get_ports "dec_tag\[$bit\]"]
    }
  }

  set_input_delay  {*}$clock -max 5000 $inputs
  set_input_delay  {*}$clock -min 0    $inputs
  set_output_delay {*}$clock -max 5000 $outputs
  set_output_delay {*}$clock -min 0    $outputs
}

# Ingress, reset and test pins on phase 0, with the ingress group. The
# functional clock pins reach only the blocked side of the clock muxes.
set phase0_inputs [get_ports {syn_data* syn_valid syn_first clk rst_n test_mode scan_en}]
set_input_delay  {*}$phase0 -max 5000 $phase0_inputs
set_input_delay  {*}$phase0 -min 0    $phase0_inputs
set_output_delay {*}$phase0 -max 5000 [get_ports syn_ready]
set_output_delay {*}$phase0 -min 0    [get_ports syn_ready]

# AXI4-Lite and commit acknowledge on phase 1, with the AXI registers and
# the scoreboard
set phase1_inputs [get_ports {s_axi_aclk s_axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata*
                              s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr*
                              s_axi_arvalid s_axi_rready dec_ack*}]
set phase1_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                               s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$phase1 -max 5000 $phase1_inputs
set_input_delay  {*}$phase1 -min 0    $phase1_inputs
set_output_delay {*}$phase1 -max 5000 $phase1_outputs
set_output_delay {*}$phase1 -min 0    $phase1_outputs
