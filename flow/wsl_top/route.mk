# ----------------------------------------------------------------------------
# route.mk: wsl_top routing
# ----------------------------------------------------------------------------

# ============================================================================
# Routing
# ============================================================================

# Signals on M2 to M7. The partition abstracts block M1 to M6, so over a
# partition only M7 is left.
# An adjustment of 0.25, as in the partition, left 10,300 overflows over
# the lower spine after 5 passes; 0.10 left 305 after one
TOP_MIN_CLOCK_LAYER       := M4
TOP_CLOCK_NDR             := 0
TOP_ROUTE_ADJUSTMENT      := 0.10
TOP_ROUTE_REPAIR          := 0
TOP_ROUTE_ITERATIONS      := 64
TOP_FILL_BEFORE_ROUTE     ?= 0
TOP_ANTENNA_ITERATIONS    := 3
TOP_RCX_RULES             := $(TOP_PLATFORM_DIR)/rcx_patterns.rules
