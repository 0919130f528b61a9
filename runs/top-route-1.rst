=========================================
Top back end, top-route-1
=========================================

1. What was run
===============

From the placed top of top-place-5 (the RTL of 89af108 placed on the
routed partition's views), ``make top-cts`` and then ``make top-route`` on six
threads, both with ``TOP_HOLD_REPAIR=0`` and the views of band-route-2, on
the flow of commit da9c9e2. Hold repair was left out because, with the
tree's skew below, its first pass over 7,654 failing endpoints had not
finished one iteration after 25 minutes.

2. Scan chains
==============

The stitcher built four chains in each shift group, 16 in all (chains 32 to
47), each in one group and none crossing into a partition. The chain order
with phase and parity is in ``build/wsl_top/reports/scan_chains.csv``. The
groups carry the following flops.

=====  ============  =====  ===============
group  clock         flops  chain lengths
=====  ============  =====  ===============
0      scan_clk_p0   2,647  661 to 662
1      scan_clk_p1   2,322  580 to 581
2      scan_clk_p2   2,162  540 to 541
3      scan_clk_p3   2,093  523 to 524
=====  ============  =====  ===============

Group 0 holds the ingress and the distributor besides its two landing
buffers and ports, so it carries 26% more flops than group 3. The
assignment is the RTL's (Specification, section 4.3).

3. Clock tree
=============

The partitions' own insertion, read from the routed partition by
``clock_report.tcl``, is 259 ps at SS (late) and 130 ps at FF (early). The
tree builder gives each clock multiplexer its own tree, and four balance
rounds then added 961 BUFx4 cells at the roots of early subtrees and at the
partitions' clock pins, towards the latest partition. The func figures of
the final clock report at SS are given in the following table.

==================================  ==================
figure                              top-route-1, tree
==================================  ==================
partition clock pins                881 to 908 ps
partition registers (mean)          1,141 to 1,168 ps
top register branches (mean)        1,118 to 1,169 ps
top registers, earliest to latest   880 to 1,184 ps
aclk registers                      1,077 to 1,179 ps
==================================  ==================

The branch means agree within 51 ps, but registers inside the group 0 and
group 3 trees, which hold the landing buffers' gated entries and ungated
control side by side, still spread over 300 ps. After setup repair the tree
stage reports the following, all from that spread::

    u_band4 (clock pin 898 ps) -> row link -> grant -> freed entries
      -> landing 3 freed_registered (clock 776 ps)                    setup -425.8 ps
    config_sync commit_rounds (801 ps) -> spine config stage (1,158 ps) hold -268.2 ps
    ingress framing_stretch (885 ps) -> AXI framing_seen (1,146 ps)     hold -200.1 ps

The same row-link path met timing within 10 ps with ideal clocks
(top-place-4), so its miss is the tree's, not the RTL's.

==================================  ===========
figure                              after tree
==================================  ===========
setup WNS, TNS at SS                -425.8 ps, -128.5 ns
hold WNS at SS and FF, func         -268.2, -188.6 ps
hold WNS at FF, shift               -177.7 ps
cells                               68,578
utilization                         69.5%
==================================  ===========

4. Scan shift simulation after the tree
=======================================

The routed top does not exist yet, so the scan shift simulation ran on the
netlist written from the tree stage's database, with the routed partition's
netlist in each of the eight partitions (``make scan-shift-top
POST_TOP_NETLIST=...``, one thread, 12 minutes, 11 of them simulation).
All four scan clocks ran at their phases through the top's clock
multiplexers::

    32     group 0   661       661   inverted  inverted     0 wrong  PASS
    ...
    48 of 48 chains pass, 2022 shift cycles, build 28 s, simulation 676 s

Every partition chain (971 flops) and every top chain (523 to 662 flops)
shifted its pattern in and out with the length, parity and order of the
chain files. Routing adds no cell to a chain, but the run on the routed
netlist is still to be made.

``signoff run signoff/wsl_top.toml --early build/wsl_top/7_cts.odb -j 4``
then passed its lock, placement (taps), sdc (25 items), constrained (19)
and exceptions (3) checks on the tree stage's database, with ideal clocks
and no parasitics, in both modes.

5. Routing
==========

Global routing on M2 to M7 ran into overflow and was still in its extra
iterations (17 of 50 after 35 minutes) when these figures were committed.
The spine holds 68,578 cells at 69.5% utilization between partitions whose
abstracts block M1 to M6, and over the partitions only M7 is free. No
detailed routing, GDS or sign-off run of the top exists yet.

A probe on a copy of top-place-4's database, run with the same flow while
this run routed, gave the global router's overflow at two layer
adjustments. At 0.25, as here, 10,300 overflows remained over the lower
spine after 5 passes. At 0.10, 305 remained after one pass. The probe was
stopped before detailed routing, so the lower adjustment has not been
through a full route, and it is not in the committed flow.
