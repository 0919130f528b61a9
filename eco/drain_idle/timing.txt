# ----------------------------------------------------------------------------
# timing.txt: timing edits that the drain idle ECO makes beside its gate
# ----------------------------------------------------------------------------
#
# Read by eco.py, which stops on a line it cannot read. One edit a line;
# names are the database's, brackets escaped as the database writes them.
# The choices and the figures behind them are in the run record
# drain-idle-4: the frozen top's sign-off figures of each input, and the
# change in clock arrival that each edit makes on placement parasitics.
#
# chain NET CELL X Y [CELL X Y ...] -- REGISTER...
#   new clock buffers in a row from NET, placed near (X, Y) um; the
#   registers' clock pins leave their nets for the last buffer's, and a
#   buffer left driving nothing goes
# clock REGISTER NET
#   the register's clock pin leaves its net for NET, and a buffer left
#   driving nothing goes (the first trial's edit; none here)
# input PORT +N [CELL] | -N
#   +N: N delay buffers (CELL, else ECO_INPUT_BUFFER) at the input pin,
#   ahead of the existing ones; -N: the N buffers nearest the pin taken out
# split NET X Y CELL SINK...
#   a buffer of CELL near (X, Y) um drives the named sink pins (INST/PIN)
#   of NET, which then drives the new buffer in their place
# resize INST CELL
#
# ============================================================================
# Credit inputs
# ============================================================================
#
# The credit_return registers of ports 0, 1, 4, 5, 6 and 7 sit under their
# pins on the south edge, at the end of 70 to 110 um clock wires from their
# tree (relays and long leaves): late at FF against each corner's budget
# reference and early at SS, so that no data path delay met setup at SS
# and hold at FF and TT together. Each gets a buffer chain of its own from
# a tree net of the same group clock (so the same shift phase), with
# 40 to 60 um between buffers, and its input the hold buffers that the new
# clock leaves room for. RVT buffers where setup needs the later SS edge.
# Where a whole buffer is too much, an SLVT hold buffer becomes the slower
# LVT one (3.5 ps more setup at SS for 2.1 ps of hold at TT, 1.2 ps at FF).
# Port 5's credit_return, clocked earlier, shifts into its dec_valid
# register, which stays on its leaf: a hold buffer on that scan net.
chain clknet_3_0_1_group_clock\[2\]_regs BUFx12f_ASAP7_75t_R 140 85 BUFx12f_ASAP7_75t_R 155 50 BUFx12f_ASAP7_75t_R 175 18 BUFx12f_ASAP7_75t_R 200 4 -- u_crossbar/g_port\[5\].u_port/credit_return$_SDFF_PN0_ u_crossbar/g_port\[4\].u_port/credit_return$_SDFF_PN0_
input dec_credit[5] +1
chain clknet_3_0_1_group_clock\[2\]_regs BUFx12f_ASAP7_75t_L 115 80 BUFx12f_ASAP7_75t_L 95 42 -- u_crossbar/g_port\[1\].u_port/credit_return$_SDFF_PN0_
input dec_credit[1] -3
resize input_hold_754069 BUFx2_ASAP7_75t_L
chain clknet_0_clonenet_1_group_clock\[3\]_regs BUFx12f_ASAP7_75t_L 100 5 BUFx12f_ASAP7_75t_L 50 5 -- u_crossbar/g_port\[0\].u_port/credit_return$_SDFF_PN0_
input dec_credit[0] -1
chain clknet_0_clonenet_1_group_clock\[3\]_regs BUFx12f_ASAP7_75t_R 190 5 BUFx12f_ASAP7_75t_R 240 5 -- u_crossbar/g_port\[6\].u_port/credit_return$_SDFF_PN0_ u_crossbar/g_port\[7\].u_port/credit_return$_SDFF_PN0_
input dec_credit[6] -1
resize input_hold_1254553 BUFx2_ASAP7_75t_L
input dec_credit[7] -1
resize input_hold_1354554 BUFx2_ASAP7_75t_L
resize input_hold_2354085 BUFx2_ASAP7_75t_L
resize input_hold_1254074 BUFx2_ASAP7_75t_L
resize input_hold_1252480 BUFx2_ASAP7_75t_L
split net45292 180.0 2.5 BUFx2_ASAP7_75t_L u_crossbar/g_port\[5\].u_port/dec_valid$_SDFF_PN0_/SI
#
# ============================================================================
# Other credit and acknowledge inputs
# ============================================================================
#
# Shift hold at FF and TT misses with setup to spare: one more buffer
# each, a BUFx6f where setup has less room (2.5 ps less at SS, 1.2 ps
# less hold at FF than the default's)
input dec_ack[0] +1
input dec_ack[1] +1
input dec_ack[2] +1 BUFx6f_ASAP7_75t_SL
input dec_ack[4] +1
input dec_ack[5] +1 BUFx6f_ASAP7_75t_SL
input dec_ack[6] +1
input dec_credit[2] +1 BUFx6f_ASAP7_75t_SL
input dec_credit[3] +1
#
# ============================================================================
# Slew
# ============================================================================
#
# The scan-in chains 42 and 46 cross 179 um of M3 past u_band4 (their
# buffers land in the spine, west of it), the scan-in net of wire45114
# runs 164 um from the spine round the partition's north-west corner, and
# a port 1 and a port 6 placement net reach sinks up to 70 um from their
# drivers: a buffer at the far group, or half way
split net45225 258.5 668.6 BUFx12f_ASAP7_75t_R wire45225/A
split net45253 258.1 668.6 BUFx12f_ASAP7_75t_R wire45253/A
split net52441 193.0 745.0 BUFx6f_ASAP7_75t_L wire45114/A
split net39853 193.0 648.8 BUFx4_ASAP7_75t_L place39853/A
split u_crossbar/g_port\[1\].u_port/net37594 118.0 60.0 BUFx4_ASAP7_75t_L u_crossbar/g_port\[1\].u_port/place37594/A u_crossbar/g_port\[1\].u_port/place37593/A u_crossbar/g_port\[1\].u_port/place37591/A u_crossbar/g_port\[1\].u_port/_5450_/B2 u_crossbar/g_port\[1\].u_port/_5622_/B2
split u_crossbar/g_port\[6\].u_port/_1197_ 116.0 155.0 BUFx4_ASAP7_75t_L u_crossbar/g_port\[6\].u_port/place34829/A u_crossbar/g_port\[6\].u_port/place34828/A u_crossbar/g_port\[6\].u_port/_4080_/A1
resize place33937 BUFx4_ASAP7_75t_L
#
# Clock pin slew: port 0's granted_band registers hang at the far end of a
# 100 um leaf net; a leaf buffer beside them
split clknet_1_0_0_clonenet_1_group_clock\[3\]_regs 7.0 4.3 BUFx4_ASAP7_75t_L u_crossbar/g_port\[0\].u_port/granted_band\[1\]$_SDFF_PP0_/CLK u_crossbar/g_port\[0\].u_port/granted_band\[2\]$_SDFF_PP0_/CLK
