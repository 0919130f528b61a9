# ----------------------------------------------------------------------------
# floorplan.mk: wsl_band outline, banks, pins and taps
# ----------------------------------------------------------------------------

BAND_SITE_NAME        := asap7sc7p5t
BAND_CORE_UTILIZATION := 0.54
BAND_ASPECT_RATIO     := 2.0
BAND_WIDTH_GRID_UM    := 0.432
BAND_MACRO_HALO_UM    := 2.0
BAND_PIN_SPACE_UM     := 6.0
BAND_PIN_LAYERS       := M4
BAND_TAP_CELL         := TAPCELL_ASAP7_75t_L
BAND_TAP_DISTANCE_UM  := 25

# Channel between the bank pairs: the outer pair's 267 pins escape on M4,
# and about five hold buffers a macro input stand beside them
BAND_BANK_CHANNEL_UM  := 8.0
