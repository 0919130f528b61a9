# ----------------------------------------------------------------------------
# place.mk: wsl_top placement and repair
# ----------------------------------------------------------------------------

# Global placement's result follows the thread count
TOP_PLACE_THREADS     := 7

# Placement and repair time the partitions by their views
TOP_PLACE_SLOW_LIBS   := $(TOP_KIT_SLOW_LIBS) $(TOP_BAND_LIB_SLOW)
TOP_PLACE_FAST_LIBS   := $(TOP_KIT_FAST_LIBS) $(TOP_BAND_LIB_FAST)

TOP_PLACE_DENSITY     := 0.55
# Routability-driven global placement (1) or not (0). On the 70 um spine
# its estimate showed 48.6% of the tiles overflowed, it inflated the cells
# by 8.25% only, and legalization then failed on one buffer (DPL-0036)
# (top-route-3). Off.
TOP_PLACE_ROUTABILITY := 0

# Scan enable tree: loads a buffer drives at the leaves and above
TOP_SCAN_ENABLE_LEAF_LOADS    := 24
TOP_SCAN_ENABLE_BRANCH_LOADS  := 8
TOP_SCAN_ENABLE_ROOT_LOADS    := 4
TOP_SCAN_ENABLE_LEAF_BUFFER   := BUFx4f_ASAP7_75t_L
TOP_SCAN_ENABLE_BRANCH_BUFFER := BUFx12f_ASAP7_75t_L

# Input port buffers at placement (empty: none, the ECO stage adds them)
TOP_PORT_BUFFER       :=

# Clock multiplexers (eight partitions, four shift groups, AXI), held from
# repair so that none is cloned
TOP_CLOCK_MUXES       := 13

# Legalization's search after repair, in um each way: half a partition's
# height, so that a buffer dropped over a partition finds a row
TOP_PLACE_MAX_DISPLACEMENT_UM := 90

TOP_SETUP_MARGIN_NS   := 0.0
TOP_WNS_TARGET_NS     := -0.050
TOP_SLVT_SHARE_MAX    := 0.32

# Signals up to M7, and only M7 over the partitions, whose abstracts block
# M1 to M6
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
