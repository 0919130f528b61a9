# ----------------------------------------------------------------------------
# wsl_top_common.sdc: margins, derates and port electricals of every mode
# ----------------------------------------------------------------------------

# ============================================================================
# Uncertainty
# ============================================================================

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks are seen only inside the partitions, whose views carry their
# own derate, so no typical-only cell is timed at this level.

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
