# ----------------------------------------------------------------------------
# wsl_band_shift.sdc: wsl_band scan shift at 100 MHz
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

# In shift the top drives clk from this partition's phase of the shift clock
create_clock -name clk -period 10000 [get_ports clk]

# ============================================================================
# Mode
# ============================================================================

# Scan enable is high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source constraints/wsl_band_common.sdc
