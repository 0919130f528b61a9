# ----------------------------------------------------------------------------
# wsl_top_func.sdc: functional mode of the top level
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]

# ============================================================================
# AXI clock
# ============================================================================

# The core clock divided by two outside the block, rising with every
# second rising edge of clk at the pins
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 \
  [get_ports s_axi_aclk]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: clock muxes select clk and s_axi_aclk, chains closed
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates in their functional state
set_case_analysis 0 [get_ports scan_en]

source constraints/wsl_top_common.sdc

# ============================================================================
# Skew between clk and s_axi_aclk
# ============================================================================

# The integration limit bounds the skew between the clk and s_axi_aclk pins
# to 40 ps either way, so it is added to the margins of paths between the
# two domains only. A source latency range on aclk would also set its early
# launch against its late capture on paths inside the AXI domain, 80 ps of
# pessimism that no reconvergence credit removes.
set_clock_uncertainty -setup 70 -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -setup 70 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  48 -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -hold  48 -from [get_clocks aclk] -to [get_clocks clk]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival aclk]

# Syndrome ingress
set ingress_inputs [get_ports {syn_data* syn_valid syn_first}]
set_input_delay  {*}$core -max 450 $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max 450 [get_ports syn_ready]
set_output_delay {*}$core -min 0   [get_ports syn_ready]

# Decoder data
set decoder_outputs [get_ports {dec_valid* dec_data* dec_tag*}]
set_output_delay {*}$core -max 400 $decoder_outputs
set_output_delay {*}$core -min 0   $decoder_outputs

# Credit return and commit acknowledge
set return_inputs [get_ports {dec_credit* dec_ack*}]
set_input_delay {*}$core -max 650 $return_inputs
set_input_delay {*}$core -min 0   $return_inputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata*
                           s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr*
                           s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$axi -max 900 $axi_inputs
set_input_delay  {*}$axi -min 0   $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0   $axi_outputs

# Reset and test, half the period
set control_inputs [get_ports {rst_n test_mode scan_en scan_clk_p* scan_in*}]
set_input_delay  {*}$core -max 500 $control_inputs
set_input_delay  {*}$core -min 0   $control_inputs
set_output_delay {*}$core -max 500 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0   [get_ports {scan_out*}]
