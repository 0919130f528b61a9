# ----------------------------------------------------------------------------
# eco.mk: wsl_top repair on the routed database
# ----------------------------------------------------------------------------

# ============================================================================
# Port buffers
# ============================================================================

# Inputs that drive anything but one buffer get one at the pin
TOP_ECO_PORT_BUFFER       := BUFx4_ASAP7_75t_L

# ============================================================================
# Port register clocks
# ============================================================================

# Early port registers get delay buffers on their clock pins, up to the
# mean arrival of their clock's port registers. One round, because the new
# clock nets have no extracted parasitics until they are routed.
TOP_ECO_PORT_CLOCKS       := 1
TOP_ECO_PORT_CLOCK_PS     := 20
TOP_ECO_PORT_CLOCK_ROUNDS := 1
# Round 1 delays early registers up to their clock's mean, its chains
# from the driver to the pins' centroid
TOP_ECO_PORT_CLOCK_WINDOW_PS :=
TOP_ECO_PORT_CLOCK_AT_PINS :=  0

# ============================================================================
# Clock slew
# ============================================================================

# Clock buffers that drive a register clock pin over this slew at SS move
# one size up the ladder
TOP_ECO_CLOCK_SLEW_PS     := 55
# Round 1 splits no clock buffer's loads
TOP_ECO_CLOCK_SPLIT_UM    :=
TOP_ECO_CLOCK_SPLIT_REACH_UM :=
TOP_ECO_CLOCK_SPLIT_RELAY :=  0
TOP_ECO_CLOCK_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                             BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Clock nets whose loads see more than this slew at SS (the limit is 320
# ps) get a buffer of this size at their driver, or the driver the
# ladder's largest size
TOP_ECO_CLOCK_NET_SLEW_PS := 280
TOP_ECO_CLOCK_NET_BUFFER  := BUFx12_ASAP7_75t_L

# ============================================================================
# Input hold
# ============================================================================

# Delay buffers at the pins of inputs that miss hold, one a round, while
# setup keeps the margin and one more buffer (about 25 ps at SS)
TOP_ECO_INPUT_HOLD_BUFFER := BUFx2_ASAP7_75t_R
TOP_ECO_INPUT_HOLD_SETUP_PS := 25
TOP_ECO_INPUT_HOLD_ROUNDS := 12
# Rounds 1 and 2 add no buffer where setup lacks that room
TOP_ECO_INPUT_HOLD_BALANCE := 0
TOP_ECO_INPUT_HOLD_FAST_PS := 12
TOP_ECO_INPUT_WINDOW_FLAVOUR :=
# The shift session adds no input hold buffer
TOP_ECO_SHIFT_INPUT_HOLD := 0

# ============================================================================
# Hold buffers on setup paths
# ============================================================================

# Rounds 1 and 2 remove none; the room kept for shift hold above the hold
# margin (the ingress paths' hold read 2 ps less in shift than in func on
# top-eco-3)
TOP_ECO_SETUP_HOLD_BUFFERS := 0
TOP_ECO_SETUP_HOLD_SHIFT_PS := 15
TOP_ECO_SETUP_HOLD_ROUNDS := 8

# ============================================================================
# Timing repair
# ============================================================================

# The func session times its changes on global routes (spef: on the route
# stage's extraction, which leaves every changed net without wire)
TOP_ECO_FUNC_PARASITICS   := global_routing

# Margins and the hold buffer share as after the tree
TOP_ECO_ROUTE_ITERATIONS  := 64

# ============================================================================
# Second round
# ============================================================================

# The second round repeats both sessions on the first round's routing and
# threshold swaps, and its func session times on that extraction: its
# global routes read setup 90 ps better than the extraction and the hold of
# the landing entries optimistically (top-route-9). A scratch func session
# on top-route-9's trim extraction put 82 delay buffers on the port
# register clocks, 68 on the inputs and 1,435 on other hold paths.
TOP_ECO2_FUNC_PARASITICS  := spef
# Clock buffers over the slew limit split their loads into groups of at
# most this span (width plus height)
TOP_ECO2_CLOCK_SPLIT_UM   := 40
# and copy only the groups within this distance of the buffer (Manhattan)
TOP_ECO2_CLOCK_SPLIT_REACH_UM := 60
# Port register clocks planned about their predicted mean, sign-off's 50
# ps less 10 ps for the new nets' wire, each chain at its pins
TOP_ECO2_PORT_CLOCK_WINDOW_PS := 40
TOP_ECO2_PORT_CLOCK_AT_PINS := 1

# ============================================================================
# Third round
# ============================================================================

# The third round repeats both sessions on the second round's routing and
# swaps, timed on that extraction with each corner's own port budget
# reference (corner_budgets.tcl), which read top-eco-3's final database as
# sign-off did (dec_credit[7] -36.0 ps, where the session's single
# reference read -4.3 ps)
TOP_ECO3_FUNC_PARASITICS  := spef
TOP_ECO3_PORT_CLOCKS      := 1
TOP_ECO3_CLOCK_NET_SLEW_PS := $(TOP_ECO_CLOCK_NET_SLEW_PS)
TOP_ECO3_CLOCK_SPLIT_UM   := 40
TOP_ECO3_CLOCK_SPLIT_REACH_UM := 60
# Groups beyond the reach get a buffer of their own, fed from the split
# buffer's output, placed by the shift session ahead of routing
TOP_ECO3_CLOCK_SPLIT_RELAY := 1
TOP_ECO3_PORT_CLOCK_WINDOW_PS := 40
TOP_ECO3_PORT_CLOCK_AT_PINS := 1
# Hold buffers leave setup paths whose hold has room
TOP_ECO3_SETUP_HOLD_BUFFERS := 1
# Input paths under the setup margin take SLVT hold buffers, the input hold
# step adds that flavour (about 22 ps at SS with the derate) and balances
# the two misses where the window is too narrow for both
TOP_ECO3_INPUT_WINDOW_FLAVOUR := SL
TOP_ECO3_INPUT_HOLD_BUFFER := BUFx2_ASAP7_75t_SL
TOP_ECO3_INPUT_HOLD_SETUP_PS := 22
TOP_ECO3_INPUT_HOLD_BALANCE := 1
TOP_ECO3_SHIFT_INPUT_HOLD := 0

# ============================================================================
# Fourth round
# ============================================================================

# The fourth round repairs data paths only, on the third round's routing
# and swaps. The third round's clock edits in its func session (a late
# port register's chain buffer taken out, leaf copies) changed clock nets
# that the session then timed without their wire: it read
# ack_captured[5]'s clock early, met setup at -75.6 ps by threshold swaps
# on the acknowledge inputs, and their hold at FF went from -26.5 to -42.1
# ps once routed. No port clock plan, split, relay or clock net buffer
# here; clock buffers over the slew limit are still resized, which keeps
# their nets' wire.
TOP_ECO4_FUNC_PARASITICS  := spef
TOP_ECO4_PORT_CLOCKS      := 0
TOP_ECO4_CLOCK_NET_SLEW_PS :=
TOP_ECO4_CLOCK_SPLIT_UM   :=
TOP_ECO4_CLOCK_SPLIT_REACH_UM :=
TOP_ECO4_CLOCK_SPLIT_RELAY := 0
TOP_ECO4_PORT_CLOCK_WINDOW_PS :=
TOP_ECO4_PORT_CLOCK_AT_PINS := 0
TOP_ECO4_SETUP_HOLD_BUFFERS := 1
TOP_ECO4_INPUT_WINDOW_FLAVOUR := SL
TOP_ECO4_INPUT_HOLD_BUFFER := BUFx2_ASAP7_75t_SL
TOP_ECO4_INPUT_HOLD_SETUP_PS := 22
TOP_ECO4_INPUT_HOLD_BALANCE := 1
# The held credit and acknowledge inputs' shift hold, from the func
# session's setup slack
TOP_ECO4_SHIFT_INPUT_HOLD := 1
