# ----------------------------------------------------------------------------
# backend.mk: wsl_band scan stitching, clock tree, routing and final views
# ----------------------------------------------------------------------------

# ============================================================================
# Scan stitching
# ============================================================================

BAND_SCAN_CHAINS        := 4
BAND_SCAN_COLUMN_UM     := 2.16
BAND_SCAN_PORT_BUFFER   := BUFx2_ASAP7_75t_L

# ============================================================================
# Clock tree
# ============================================================================

# The platform's clock wire estimate (51 ohm/um) is far above the M5 the
# tree is routed on, so the tree is built and timed on M5
BAND_CTS_WIRE_LAYER     := M5
BAND_CTS_BUFFERS        := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
BAND_CTS_ROOT_BUFFER    := BUFx12_ASAP7_75t_L
BAND_MACRO_GATE_CELL    := ICGx4_ASAP7_75t_R

# ============================================================================
# Timing repair after the tree
# ============================================================================

# Setup is repaired in func with scan_en held low, hold in func and again in
# shift with scan_en free, so chain paths get their hold buffers too. The
# hold margin covers flat timing at the top, which reads a partition's hold
# a few ps worse than the partition alone.
BAND_SHIFT_SDC          := constraints/wsl_band_shift.sdc
BAND_SETUP_MARGIN_PS    := 10
BAND_HOLD_MARGIN_PS     := 10
BAND_HOLD_BUFFER_PCT    := 60

# ============================================================================
# Routing
# ============================================================================

# Signals and supplies stay on M1 to M6, the top owns M7 and above
BAND_MIN_ROUTING_LAYER  := M2
BAND_MAX_ROUTING_LAYER  := M6
BAND_MIN_CLOCK_LAYER    := M4
BAND_ROUTE_ADJUSTMENT   := 0.25
BAND_ROUTE_ITERATIONS   := 64
BAND_ANTENNA_ITERATIONS := 3
BAND_RCX_RULES          := $(BAND_PLATFORM_DIR)/rcx_patterns.rules

# ============================================================================
# Fill and final views
# ============================================================================

# The placer fills each Vt's stretch of a row with that Vt's cells
band_fill_names         := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
BAND_FILL_CELLS         := $(foreach vt,$(BAND_VT_LIST),$(addsuffix _ASAP7_75t_$(vt),$(band_fill_names)))
BAND_KLAYOUT_TECH       := $(BAND_PLATFORM_DIR)/KLayout/asap7.lyt
BAND_CELL_GDS           := $(foreach vt,$(BAND_VT_LIST),$(BAND_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
