# ----------------------------------------------------------------------------
# floorplan.mk: wsl_top outline, strips, pins and taps
# ----------------------------------------------------------------------------

TOP_SITE_NAME         := asap7sc7p5t
TOP_WIDTH_GRID_UM     := 0.432
# Spine width. At 70 um, global routing asked for 90% of the M3 tracks,
# 70% of M5 and 64% of M7 across the spine beside the crossbar, 81% of all
# vertical tracks, and detailed routing ran out of memory there; at 105 um
# the same demand is about 54% of them (top-route-3)
TOP_SPINE_WIDTH_UM    := 105.0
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

# Power grid: M1 to M2 rail via pitch, and the offset of the second M8 pair
# that lies midway between the mesh pairs (and over the south strip)
TOP_PDN_RAIL_CUT_PITCH_UM := 0.432
TOP_PDN_M8_MID_OFFSET_UM  := 9.300
# Longest M2 rail stretch without a via stack to the straps that the rail
# check after the grid accepts: two M5 strap pitches
TOP_RAIL_VIA_GAP_UM       := 10.800

# Units held in the east half of the north strip, under the syndrome pins
TOP_NORTH_UNITS       := u_ingress

# Region guides set: south (decoder output, credit and acknowledge flops
# in the south strip), spine and north (the units above). Each diverges
# in global placement (GPL-0302, GPL-0304): the placer counts the fixed
# partitions into every region's area, so a region's target density falls
# below zero.
TOP_REGION_GUIDES     :=

# Partition rows, from the south, beside which global placement leaves the
# spine free (a soft blockage). With one row on the 70 um spine, the
# crossbar moved from y = 0-280 um to 200-480 um, but the vertical demand
# beside it rose to 98% of M3, and placed setup fell from -115 to -191 ps
# (a credit input then crossed 300 um); on the 105 um spine it gave -189 ps
# against -83 ps without it (top-route-3). Off.
TOP_SPINE_KEEPOUT_ROWS := 0

# Decoder port flops set under their pins before global placement: output
# flops, and the flops behind each credit or acknowledge input through at
# most this many gates (0: none). With 2 (1,344 flops), placed setup fell
# from -190.7 to -311.7 ps: the ports' grant logic followed the credit
# flops south, away from the landing buffers (top-route-3). Unanchored, the
# capture flops stood up to 330 um from their pins, and dec_ack[7] missed
# its 350 ps (top-eco-1). The grant no longer needs the arriving row in the
# same cycle, so the port logic can stand away from the landing buffers,
# and each capture flop is held one gate from its pin.
TOP_SOUTH_ANCHOR_DEPTH := 1

# Units whose flops are set in the north strip under the named pins before
# global placement. Unguided, the AXI registers followed the configuration
# they feed 500 um south, and the AXI reset missed its input budget by
# 237 ps after placement (top-route-4).
TOP_NORTH_ANCHOR_UNITS := u_axi_regs
TOP_NORTH_ANCHOR_PINS  := s_axi_
# Top-level flops held with them: the core state stage that the AXI
# registers read
TOP_NORTH_ANCHOR_FLOPS := status_

# Units whose flops are set in the spine at the given height before global
# placement. With the AXI registers alone held north, the configuration
# synchronizer followed them and drew half of each landing buffer's cells
# north after it: -499 ps on the ports' grant registers (top-route-4).
TOP_SPINE_ANCHOR_UNITS := u_config_sync
TOP_SPINE_ANCHOR_Y_UM  := 200
