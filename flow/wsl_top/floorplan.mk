# ----------------------------------------------------------------------------
# floorplan.mk: wsl_top outline, strips, pins and taps
# ----------------------------------------------------------------------------

TOP_SITE_NAME         := asap7sc7p5t
TOP_WIDTH_GRID_UM     := 0.432
TOP_SPINE_WIDTH_UM    := 70.0
TOP_CHANNEL_UM        := 10.8
TOP_NORTH_STRIP_UM    := 30.0
TOP_SOUTH_STRIP_UM    := 18.0
TOP_MACRO_HALO_UM     := 1.0
TOP_TAP_CELL          := TAPCELL_ASAP7_75t_L
TOP_TAP_DISTANCE_UM   := 25
TOP_PIN_LAYERS        := M5 M7
TOP_PIN_LENGTH_UM     := 0.5

# Units held in the spine by a region guide
TOP_SPINE_UNITS       := u_crossbar u_spine_pipe u_window_seq u_release_scoreboard

# Bumps: 50 um pitch, VDD and VSS alternating, 16 um pads on M9
TOP_BUMP_PITCH_UM     := 50.0
TOP_BUMP_PAD_UM       := 16.0

# Units held in the east half of the north strip, under the syndrome pins
TOP_NORTH_UNITS       := u_ingress

# Region guides set: south (decoder output, credit and acknowledge flops
# in the south strip), spine and north (the units above). Each diverges
# in global placement (GPL-0302, GPL-0304): the placer counts the fixed
# partitions into every region's area, so a region's target density falls
# below zero.
TOP_REGION_GUIDES     :=
