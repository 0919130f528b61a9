# ----------------------------------------------------------------------------
# backend.mk: wsl_top scan stitching, clock tree, routing and views
# ----------------------------------------------------------------------------

# ============================================================================
# Scan stitching
# ============================================================================

# Chains 32 to 47, four for each top shift group, group g on scan_clk_p<g>
TOP_SCAN_FIRST_CHAIN      := 32
TOP_SCAN_GROUP_CHAINS     := 4
TOP_SCAN_CLOCKS           := scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3
TOP_SCAN_TEST_PORT        := test_mode
TOP_SCAN_GATE_CELL        := AND2x2_ASAP7_75t_L
TOP_SCAN_COLUMN_UM        := 2.16

# ============================================================================
# Partition clock insertion
# ============================================================================

# Measured on the routed partition with its own parasitics, because a view
# written before the partition's tree carries no usable clock tree path
TOP_BAND_CLOCK_ODB        ?= build/wsl_band/6_final.odb
TOP_BAND_CLOCK_SPEF       ?= build/wsl_band/8_route.spef
TOP_BAND_SLOW_LIBS         = $(TOP_KIT_SLOW_LIBS)
TOP_BAND_FAST_LIBS         = $(TOP_KIT_FAST_LIBS)
TOP_BAND_FUNC_SDC         := constraints/wsl_band_func.sdc

# ============================================================================
# Clock tree
# ============================================================================

# Built and timed on M5 as in the partition
TOP_CTS_WIRE_LAYER        := M5
TOP_CTS_BUFFERS           := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER       := BUFx12_ASAP7_75t_L

# The tree builder balances each multiplexer's tree alone and leaves
# gated registers later than ungated ones, so every early subtree, and each
# partition with its own insertion, is delayed at its root up to a common
# target. The first round counts a slow buffer so that nothing overshoots.
TOP_CLOCK_DELAY_BUFFER    := BUFx4_ASAP7_75t_L
TOP_CLOCK_DELAY_STEP_PS   := 30
TOP_CLOCK_DELAY_FINE_PS   := 25
TOP_CLOCK_TARGET_PCT      := 95
TOP_CLOCK_BALANCE_PS      := 10
TOP_CLOCK_BALANCE_ROUNDS  := 4

# ============================================================================
# Timing repair after the tree
# ============================================================================

# Setup and hold in func with the test pins free, hold again in shift in a
# session of its own: the port budgets of the two modes refer to different
# clocks, and a port's referenced input delay can't be replaced in a session
TOP_SHIFT_SDC             := constraints/wsl_top_shift.sdc
TOP_SETUP_MARGIN_PS       := 10
TOP_HOLD_MARGIN_PS        := 5
# Hold repair can be left out of a first pass (TOP_HOLD_REPAIR=0 on make's
# command line) while the tree's skew is being worked on
TOP_HOLD_REPAIR           ?= 1
TOP_HOLD_BUFFER_PCT       := 60

# ============================================================================
# Routing
# ============================================================================

# Signals on M2 to M7. The partition abstracts block M1 to M6, so over a
# partition only M7 is left.
TOP_MIN_CLOCK_LAYER       := M4
TOP_ROUTE_ADJUSTMENT      := 0.25
TOP_ROUTE_ITERATIONS      := 64
TOP_ANTENNA_ITERATIONS    := 3
TOP_RCX_RULES             := $(TOP_PLATFORM_DIR)/rcx_patterns.rules

# ============================================================================
# Fill and final views
# ============================================================================

top_fill_names            := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
TOP_FILL_CELLS            := $(foreach vt,$(TOP_VT_LIST),$(addsuffix _ASAP7_75t_$(vt),$(top_fill_names)))
TOP_KLAYOUT_TECH          := $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CELL_GDS              := $(foreach vt,$(TOP_VT_LIST),$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BAND_GDS              ?= build/wsl_band/6_final.gds

# Views of the top for integration, written one corner a session
TOP_VIEWS_DIR              = $(TOP_BUILD_DIR)/views
