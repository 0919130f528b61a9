# ----------------------------------------------------------------------------
# wsl_top_flow.sdc: implementation constraints with the test pins free
# ----------------------------------------------------------------------------

source constraints/wsl_top_func.sdc

# ============================================================================
# Test pins released
# ============================================================================

# Both legs of every scan flop and clock mux are then timed, so placement
# and repair see the functional paths and the shift paths together, and
# hold is repaired on the chains. Sign-off holds the two pins by case
# analysis in each mode instead.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# test_mode and scan_en change only while every clock is stopped, and the
# tester waits one shift period before the next edge. Timed at the core
# clock, scan_en would need its 18,000 loads within half a period of the
# north edge, so their paths are bound by the shift period instead and
# keep their hold check on the launching edge.
set_max_delay 10000 -from [get_ports {test_mode scan_en}]

# ============================================================================
# Chain ports
# ============================================================================

# The chain ports move only in shift, whose period is ten core periods and
# whose port budget is half of it. Hold stays on the launching edge. Both
# multicycles count capture cycles, because chains reach aclk registers,
# whose period is twice the core's.
set chain_inputs  [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set_input_delay  {*}$core -max 5000 $chain_inputs
set_output_delay {*}$core -max 5000 $chain_outputs
set_multicycle_path -setup 10 -from $chain_inputs
set_multicycle_path -hold  9  -end -from $chain_inputs
set_multicycle_path -setup 10 -to   $chain_outputs
set_multicycle_path -hold  9  -end -to   $chain_outputs
