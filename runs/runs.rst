====================
Implementation runs
====================

Each run that decided something is listed in the following table, failed
ones too. Setup figures are at SS in functional mode with 5% OCV and 30 ps
setup uncertainty, on estimated parasitics after placement. Hold is at FF
with ideal clocks. Overflow and DRC counts are given for the one run that was routed.
For band-route-1 the figures are sign-off's, on extracted parasitics.

===================  ========  ==============  ==========  ==========  =========  ========  ======  ============  ========
run                  level     stage reached   WNS (ps)    TNS (ns)    hold (ps)  overflow  DRC     cell area     commit
===================  ========  ==============  ==========  ==========  =========  ========  ======  ============  ========
band-place-1         wsl_band  placement       +269.7      0           -9.8       n/a       n/a     1,547 um2     none
band-place-2         wsl_band  placement       +292.4      0           -9.8       n/a       n/a     2,176 um2     c61f091
top-place-1          wsl_top   repair_timing   -5,591      -114,819    n/a        n/a       n/a     n/a           bda66e3
top-place-2          wsl_top   placement       -373        -16.0       -9.8       n/a       n/a     9,541 um2     none
top-place-3          wsl_top   placement       -383        -7.2        -9.8       n/a       n/a     9,541 um2     ef851ac
band-route-1         wsl_band  sign-off        +59.8       0           +4.5       0         0       2,608 um2     none
top-place-4          wsl_top   placement       -9.8        -0.010      -9.8       n/a       n/a     9,545 um2     89af108
band-route-2         wsl_band  sign-off        +190.7      0           +1.7       0         0       2,617 um2     2a4388d
top-place-5          wsl_top   placement       -115.1      -18.8       -39.8      n/a       n/a     9,587 um2     89af108
top-route-1          wsl_top   clock tree      -425.8      -128.5      -188.6     running   n/a     10,118 um2    da9c9e2
top-route-2          wsl_top   clock tree      -184.7      -81.0       -6.6       0         n/a     10,996 um2    72273d3
top-route-3          wsl_top   routed, GDS     -238.0      -86.1       -67.5      0         0       10,496 um2    779009e
top-route-4          wsl_top   routed, GDS     -270.0      -164.5      -41.6      0         0       10,352 um2    6d48311
top-eco-1            wsl_top   sign-off        -272.0      -133.0      -12.2      0         0       10,501 um2    ad44207
band-route-3         wsl_band  sign-off        +193.6      0           +0.6       0         0       2,612 um2     30ad29d
top-place-6          wsl_top   placement       +3.7        0           -32.1      n/a       n/a     11,155 um2    81c4562
top-route-5          wsl_top   clock tree      -252.9      -7.7        +1.7       n/a       n/a     12,410 um2    f912b03
top-route-6          wsl_top   detail route    -67.5       -14.8       -94.5      0         90      n/a           3507af0
top-route-7          wsl_top   sign-off        -51.9       -3.6        -61.0      0         0       12,600 um2    4d9280c
top-route-8          wsl_top   sign-off        -372.6      -28.6       -102.0     0         0       12,536 um2    897a4ce
top-eco-2            wsl_top   sign-off        -208.4      -19.8       -107.8     0         26,457  12,526 um2    3daf5e3
top-route-9          wsl_top   sign-off        -19.2       -0.31       -59.4      0         0       12,226 um2    918da01
top-eco-3            wsl_top   sign-off        -36.0       -1.28       -28.1      0         0       12,499 um2    2e039e9
top-eco-4            wsl_top   sign-off        -13.6       -0.021      -24.4      0         0       12,546 um2    d208f04
drain-idle-1         wsl_top   bench           n/a         n/a         n/a        n/a       n/a     n/a           fc69ac1
top-route-10         wsl_top   sign-off        -19.0       -0.063      -36.5      0         0       12,331 um2    31db30b
drain-idle-2         wsl_top   ECO route       n/a         n/a         n/a        n/a       n/a     n/a           14c3d86
drain-idle-3         wsl_top   sign-off        -19.0       -0.063      -36.5      0         0       12,331 um2    de0b91b
drain-idle-4 trial1  wsl_top   ECO route       -23.8       n/a         -44.1      0         0       n/a           none
drain-idle-4 trial2  wsl_top   ECO route       -25.9       n/a         -31.5      0         0       n/a           none
drain-idle-4         wsl_top   sign-off        -15.2       -0.129      -23.5      0         0       12,335 um2    e4ad0f2
===================  ========  ==============  ==========  ==========  =========  ========  ======  ============  ========

band-place-1 used SLAB_FIFO_DEPTH 8 (8,525 placed cells) and band-place-2
depth 16 (10,861 placed cells). band-place-1 ran on RTL of d6c76f8 with the
flow scripts before they were committed, so it has no commit. Their records are in ``band-place.rst``.
top-place-1 is recorded in ``top-place-1.rst``, top-place-2 and -3 in
``top-place-2.rst``. top-place-2 ran the flow of ef851ac before it was
committed, on the RTL before the ingress change, so it has no commit. The mutant run of the
testbench is recorded in ``mutants-1.rst``. band-route-1, the first routed
partition and its first whole sign-off run, is recorded in
``band-route-1.rst``; its back-end scripts were not yet committed.
top-place-4, with the syndrome capture at the pins, is recorded in
``top-place-4.rst``. band-route-2, the partition's first passing sign-off
run, is recorded in ``band-route-2.rst``. top-place-5 placed the same top
on the routed partition's views, whose outputs carry the partition's clock
insertion against the top's ideal clock, hence its -115 ps. top-route-1 is
recorded in ``top-route-1.rst``. top-route-2, the tree built with the
partitions' insertion counted, and the detailed routing that ran out of
memory in its first iteration, is recorded in ``top-route-2.rst``. Its
overflow figure is global routing's.
top-route-3 found the cause of that: the crossbar's vertical wiring filled
81% of the vertical tracks of the 70 um spine. It is recorded in
``top-route-3.rst``, with the placement trials and the 105 um spine; its row
gives the routed top on the 105 um spine (top_w0), from the route stage's
own extraction; its DRC figure is the router's.
top-route-4 rebuilt both levels on a new machine, held the AXI registers
under their pins and the configuration synchronizer in the spine through
global placement, routed the top again and ran sign-off whole on its
routed database before any repair; it also ran the first ECO stage. It is
recorded in ``top-route-4.rst``; its row gives the route stage's own
extraction, its cell area is that after the tree.
top-eco-1 fixed flat timing (one SPEF stitched at the partition pins), ran
the ECO stage on top-route-4's routed top, and ran sign-off whole on the
result; it is recorded in ``top-eco-1.rst``. Its row gives sign-off's
figures (setup at SS, hold at FF in func) on database B, the result of both
of the ECO stage's sessions (SIGNOFF OPEN); database A, the func session
alone, is recorded there too.
band-route-3 rebuilt the partition for LINK_CREDITS of 5 (RTL 30ad29d); its
second whole sign-off run passed (its first failed only on the testbench's
uncommitted activity dump), as ``band-route-3.rst`` records. top-place-6 placed the top on the registered
row link and its routed views, and is recorded in ``top-place-6.rst``.
top-route-5 built the clock tree on top-place-6 and found the ingress's move
to shift group 2 and the cloned clock multiplexers behind 6,703 hold buffers
and the credit inputs' setup miss; it is recorded in ``top-route-5.rst``.
top-route-6 placed the top again with the ingress back in the distributor's
shift group, built the tree with the scan flops' D pins out of shift, and
stopped in detailed routing when the machine was shut down; it is recorded
in ``top-route-6.rst``. Its row gives global routing's figures and the
router's violations after its fifth iteration.
top-route-7 rebuilt both levels on a new machine, added the ECO stage's
input hold buffers and ran sign-off whole at both levels; the partition
passed, and the top's ECO routing left 4,536 nets open, as
``top-route-7.rst`` records. Its row gives sign-off's figures on that
database, which read the open nets without wire.

top-route-8, recorded in ``top-route-8.rst``, rebuilt the top from its
floorplan with the first row above each partition cut, the shift
constraints that keep every port's hold check, and the ECO stage routing
every net; its figures are sign-off's on the final database.

top-eco-2, recorded in ``top-eco-2.rst``, ran the ECO stage again on
top-route-8's routed database with setup repair by sizing and swaps only,
then the new trim stage and the final stage; its figures are sign-off's on
the final database, whose DRC column counts sign-off's routing markers,
the router's patches having been dropped by the trim stage's extraction.

top-route-9, recorded in ``top-route-9.rst``, rebuilt the top from
synthesis on the one-hot row select, with the tree stage sizing up the
clock gate that had set the tree builder's latency target; its figures are
sign-off's on the final database (SIGNOFF OPEN), hold being the worst in
func (SS).

top-eco-3, recorded in ``top-eco-3.rst``, ran a second repair round on
top-route-9's routed and trimmed top, its func session timed on that
extraction, with the clock leaf split, the late port registers and the
port clock window, then the threshold swaps again; its first run was
stopped in detailed routing. Its figures are sign-off's on the final
database (SIGNOFF OPEN), hold being the worst in func (FF).

top-eco-4, recorded in ``top-eco-4.rst``, ran a third and a fourth repair
round on top-eco-3's databases, with the flow's port budgets moved to each
corner's own reference register as sign-off takes it; the third round's
final database was not signed off, the fourth round repaired data paths
only. Its figures are sign-off's on the fourth round's final database
(SIGNOFF OPEN), hold being the worst in shift (FF).

drain-idle-1, recorded in ``drain-idle-1.rst``, ran the drain idle ECO's
testbench and its fault check (sign-off's bench and faults on the ECO's
patched copy): the drain race fails on the frozen RTL and passes on the
copy. Its layout was not run.

top-route-10, recorded in ``top-route-10.rst``, rebuilt the frozen design
from an empty build folder with the release recipe's steps; the partition
signed off again with its old figures, and the top's figures are those of
its fourth repair round's trim stage, on its own extraction (its stages
differ from top-route-9's). Its final stage wrote the final database that
the drain idle ECO starts from, and the frozen top's own sign-off on it
gives SIGNOFF OPEN with the same figures as the ECO's.

drain-idle-2, recorded in ``drain-idle-2.rst``, tried the drain idle ECO's
script on two of top-route-10's routed databases: the gate change and
legalization ran, pin access now runs on the set thread count, and
routing was stopped in its second iteration with 0 violations so far. No
ECO layout was completed.

drain-idle-3, recorded in ``drain-idle-3.rst``, laid out the drain idle
ECO on top-route-10's final database (the gate change and 5 nets routed
again, 0 violations) and ran its whole sign-off: SIGNOFF OPEN, with the
credit and acknowledge inputs' slack, port register skew, clock pin slew
and 12 slew pins open. Its figures are sign-off's, hold being the worst at
FF in func. The hand-off views of both levels were written from its final
database.

drain-idle-4, recorded in ``drain-idle-4.rst``, found why the rebuilt
frozen top missed more than top-eco-4 (top synthesis read the partition's
view where it existed, so the rebuild's netlist differed; the rebuild's
credit capture registers hang at the end of 70 to 110 um clock wires) and
laid out the drain idle ECO again with timing edits of its own: two
trials, routed and read back with the hand-off SDC files (their figures in
the table are those read-backs, not sign-off's), and the third set, whose
figures are sign-off's, hold being the worst at FF in shift.
