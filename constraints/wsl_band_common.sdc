# ----------------------------------------------------------------------------
# wsl_band_common.sdc: wsl_band clock margins, derates and port budgets
# ----------------------------------------------------------------------------

# Time in ps, capacitance in fF. The mode's file creates clk before this one.

set period     [get_property [get_clocks clk] period]
set port_share [expr {0.5 * $period}]

# ============================================================================
# Clock margins
# ============================================================================

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macro has only a typical view, so its arcs carry twice the
# derate of the kit's cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every link to the top is registered at both ends, so each side owns half
# the period.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Write bus
set write_bus [get_ports {wr_valid wr_bank[*] wr_slot[*] wr_data[*]}]

# Window and configuration
set control [get_ports {win_valid cfg_valid cfg_addr[*] cfg_data[*]}]

# Rows and credit
set row_in  [get_ports {row_credit}]
set row_out [get_ports {row_valid row_data[*] row_tag[*]}]

# Reset and test
set test_in  [get_ports {rst_n scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

set inputs  [concat $write_bus $control $row_in $test_in]
set outputs [concat $row_out $test_out]

set_input_delay  {*}$outside -max $port_share $inputs
set_input_delay  {*}$outside -min 0           $inputs
set_output_delay {*}$outside -max $port_share $outputs
set_output_delay {*}$outside -min 0           $outputs
