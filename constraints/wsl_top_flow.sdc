# ----------------------------------------------------------------------------
# wsl_top_flow.sdc: implementation constraints with the test pins free
# ----------------------------------------------------------------------------

source constraints/wsl_top_func.sdc

# ============================================================================
# Test pins released
# ============================================================================

# Placement and repair then time the scan paths and the chain ports against
# clk, which passes the same trees as the phase clocks and is tighter.
# Sign-off holds the two pins by case analysis in each mode instead.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
