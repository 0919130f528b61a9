=========================================
Top back end, top-route-2
=========================================

1. What was run
===============

From the stitched top of top-route-1 (the RTL of 89af108 placed on the
routed partition's views), ``make top-cts`` on three threads with hold repair
on, on the flow of commit 72273d3. Detailed routing was then tried on the
tree of top-route-1 (flow da9c9e2 with the routing settings of 72273d3), four
and eight threads, one iteration, to find why it did not finish.

2. Clock tree
=============

top-route-1 built the tree with ``-no_insertion_delay``, so the tree builder
balanced each clock multiplexer's tree alone and took no account of the
partitions' view insertion or of the clock gates' subtrees. Three builds of
the same stitched database, stopped after the tree, gave the following
figures at SS.

=======================================  ==============  ==============
flags                                    branch means    top register
                                         (ps)            skew (ps)
=======================================  ==============  ==============
-balance_levels -no_insertion_delay      717 to 1,080    580
-balance_levels                          955 to 1,056    225
(neither)                                955 to 1,056    225
=======================================  ==============  ==============

Without ``-no_insertion_delay`` the builder delays the partitions' branches
by their view insertion (partition pins at 746 to 797 ps instead of 457 to
555 ps), so the later subtree balance has little left to do. It added 475
BUFx4 cells in four rounds, where top-route-1 had needed 961, and shift
balance another 126. The func figures after repair are given in the
following table (``build/wsl_top/reports/7_cts_clocks.txt``).

==================================  ===================  ===================
figure                              top-route-1          top-route-2
==================================  ===================  ===================
partition clock pins                881 to 908 ps        796 to 821 ps
partition registers (mean)          1,141 to 1,168 ps    1,055 to 1,081 ps
top register branches (mean)        1,118 to 1,169 ps    1,052 to 1,074 ps
top registers, earliest to latest   880 to 1,184 ps      954 to 1,108 ps
top register skew                   305 ps               154 ps
aclk registers                      1,077 to 1,179 ps    1,028 to 1,087 ps
==================================  ===================  ===================

The balance had not converged after its four rounds: round 4 still added
162 buffers, and the early registers of the group 0 and group 3 trees
(ingress and crossbar credit counters near y = 312 um) stay 100 ps ahead.

3. Timing after the tree
========================

Hold repair now finishes: 11,525 buffers in func over 5,697 endpoints, and
437 more in shift. The figures below are the tree stage's, on estimated
parasitics.

==================================  ==============  ==============
figure                              top-route-1     top-route-2
==================================  ==============  ==============
setup WNS, TNS at SS                -425.8, -128.5  -184.7 ps,
                                    ns              -81.0 ns
hold WNS at SS, func                -268.2 ps       +4.4 ps
hold WNS at FF, func                -188.6 ps       -6.6 ps
hold WNS at FF and SS, shift        -177.7 ps       +5.0, +5.3 ps
cells                               68,578          80,374
==================================  ==============  ==============

Every one of the worst setup paths starts at a partition's row tag and ends
in a landing buffer's registered free flags::

    u_band4/row_tag[8] (clock pin 804 ps, output 349 ps) -> 4 buffers, 233 ps
      -> landing 4 -> port 1 grant (OR5, OR5, AO222) -> landing 0
      -> freed_registered[0] (clock 928 ps)                        -184.7 ps

The data path from the partition's pin is 929 ps, of which 300 ps is wire
and buffers across the spine. The path is the one that met timing within
10 ps in top-place-4 on the placed views, and that lost 115 ps in
top-place-5 on the routed views. It needs a register stage or a shorter
route, not a tree change.

The scan shift simulation ran on this tree's netlist (``make scan-shift-top``
with ``POST_TOP_NETLIST`` set to the tree database's netlist and the routed
partitions): 48 of 48 chains pass, 2,022 shift cycles. ``signoff run
--early`` on the tree database passes lock, placement (taps), exceptions,
constrained and sdc.

4. Detailed routing
===================

Global routing at a layer adjustment of 0.10, with the clock nets at the
default rule, finished without overflow in 2 minutes (1.83 m of wire, M3 at
40%). Detailed routing then failed in its first iteration::

    Completing 10% with 81 violations.     elapsed 00:00:48, memory 13,125 MB
    Completing 20% with 25288 violations.  elapsed 00:04:38, memory 39,166 MB
    Completing 60% with 48866 violations.  elapsed 00:24:18, memory 40,590 MB
    Out of memory: Killed process (openroad.bin) anon-rss:46269148kB

The counts repeat exactly on four and eight threads and with the fill placed
after routing instead of before, so neither is the cause. The router works
through four checkerboard classes, each in columns from west to east, so the
jump between 10% and 20% falls on workers between x = 100 and 200 um, the
east half of the spine and the east partitions' pin edge. Cells cover only
17.7% of the spine's area (9,213 of 51,939 um2), so cell density is not the
cause either.

A copy of the tree database with the 2,800 signal connections to the
partitions removed gave 70 violations at 10% and 24,214 at 20% (33,992 MB),
so the partitions' pins and the nets to them are not the cause either.

A second copy kept only the 13,268 nets that lie wholly between y = 250 and
450 um (19% of the nets). Its first iteration showed the same jump between
10% and 20% (14 to 856 violations, 5,291 to 10,786 MB) and then finished,
with the following counts.

=========  ==========  ============
iteration  violations  peak memory
=========  ==========  ============
0          3,597       12.7 GB
1          534         12.7 GB
=========  ==========  ============

The 534 left after the second iteration lie in the spine (x = 90 to 160
um), mostly on M2 and M3 (332 and 135), as end-of-line keep-out (247),
metal spacing (88) and shorts (66). That part of the spine converges like
any other block, so the whole top appears to fail on memory rather than on
routability. Scaled from the slice by its share of nets, the whole top's
first iteration would need more than the 47 GB of this machine, which is an
estimate, not a measurement. Two faults were found while
looking for the cause. Neither is shown to be it.

- The partition abstract blocks M1 to M6 over x 0 to 87.696 um and y 1.057
  to 175.253 um of its 88.56 by 176.31 um outline. The 351 M4 pins on the
  spine edge lie inside that blockage, and a strip 0.864 um wide along the
  outer edge and 1.06 um along the north and south edges is left open to the
  top's router, over the partition's own shapes.
- The top's port pins lay half a width off their tracks (all 1,834). The
  route stage now centres them on their tracks. Without that, a routing
  session stopped in its first iteration on a south port::

      [ERROR DRT-0255] Maze Route cannot find path of net dec_data[393] in
      worker of routeBox ( 79800 0 ) ( 83790 3990 ).

A routing session that loaded no Liberty or constraints started its first
iteration at 6,967 MB instead of 8,244 MB and still reached 33,467 MB at 20%
(25,496 violations), so the timing data is not what takes the memory. The
same session with glibc limited to two allocation arenas (to rule out
per-thread heap growth) spent 19 minutes in pin access instead of 1.5, and
was stopped before its first iteration, so that question is still open.

Not run: detailed routing to the end, fill, GDS, the top's views, its whole
sign-off run, flat timing and drop at the top. The next step is to route the top in
parts that fit in memory, one band of the spine's nets after another with
the earlier bands' wires kept, or on a machine with more memory, and to
find which workers between x = 100 and 200 um take the memory.
