========================================================================
Rails above the partitions, shift port hold and ECO routing, top-route-8
========================================================================

1. What was run
===============

The top was rebuilt from its floorplan on the partition of top-route-7
(unchanged, RTL 6a3670e), with ``make top-final
TOP_BAND_ODB=build/wsl_band/6_final.odb
TOP_BAND_SPEF=build/wsl_band/8_route.spef`` on fourteen threads: the flow
of 81fe440 to the tree's first step, then of 897a4ce (the tree's shift step
on one thread, section 4). The synthesized netlist was kept, since no input
of synthesis changed. Three changes were judged in this run:

- The first row above each partition is cut over the partition's width
  (``top_floorplan.py``), and a rail check after the power grid
  (``rail_vias.py``) fails the stage on any M2 rail with more than two M5
  strap pitches (10.8 um) between two via stacks.
- The shift constraints drop the hold check of register paths into the
  scan flops' D pins only; every input port keeps its hold check there.
- The ECO stage's routing session routes every net globally (506f15f, not
  run before).

2. Rails above the partitions
=============================

Sign-off's drop analysis of top-route-7 put VDD at 7.518% at one clock
buffer in the first row above u_band0, with the whole row segment over the
partition at 0.6474 V and the voltage rising linearly along the row to the
spine, 93 um away: the rail had no via stack to the straps over the
partition's width. pdngen ends the M5 straps 0.05 um above the partition's
halo, and that row's lower rail lies at 757.881 to 757.899 um, so a V4 cut
centred on the rail (0.072 um tall) would stand out of the strap's end by
0.019 um; pdngen drops such a stack without a message. cut_rows takes the
partitions' own halo and ignores a taller one given on its command line
(tried first in this run: the row stayed), so the floorplan script splits
that row around each partition.

The rail check, run on top-route-7's power grid, fails as it must::

    VDD: 1456 rails, longest stretch 93.23 um, 2 over the limit
      VDD rail y 757.890 um: 93.23 um without a cut from x 190.164 um (19 cuts on the rail)
      VDD rail y 383.670 um: 93.23 um without a cut from x 190.164 um (19 cuts on the rail)
    VSS: 1456 rails, longest stretch 93.04 um, 2 over the limit
      VSS rail y 570.780 um: 93.04 um without a cut from x 190.356 um (19 cuts on the rail)
      VSS rail y 196.560 um: 93.04 um without a cut from x 190.356 um (19 cuts on the rail)
    result: FAIL, VDD rail y 757.890; VDD rail y 383.670; VSS rail y 570.780; VSS rail y 196.560

Every partition's top edge had the fault, on VDD above the partitions of
rows 0 and 2 and on VSS above rows 1 and 3; only the row above u_band0
carried enough current to show in the drop. On this run's grid::

    VDD: 1456 rails, longest stretch 5.40 um, 0 over the limit
    VSS: 1456 rails, longest stretch 5.40 um, 0 over the limit
    result: PASS

3. Shift constraints
====================

With the D-pin hold cut limited to paths from registers
(``set_false_path -hold -from [all_registers -clock_pins] -to`` the scan
flops' D pins), ``signoff run signoff/wsl_top.toml --only
constrained,exceptions,sdc`` on top-route-7's layout passed every item of
the three checks: crossings are bounded in both modes, port_hold finds no
port with its hold cut, and the five exceptions have reasons and match
paths. Its one failure was the pending row of constrained, which was then
removed.

Each input port now keeps its hold check into the D pins in shift. The
shift sessions' hold repair leaves the nets from the credit and
acknowledge inputs to their capture flops alone (59 nets,
``held_ports.tcl``), since a hold buffer there costs the 650 ps func
budget of those inputs.

4. Clock tree
=============

The tree step ran as in top-route-7 (balance: 330 buffers in four rounds to
a target of 1,171.7 ps at SS). Its shift step crashed on fourteen threads
in the timer's parallel arrival search (``Signal 11`` in
``sta::ArrivalVisitor::pruneCrprArrivals``) during the shift balance; it
ran through on one thread (``CTS_SHIFT_THREADS``), with the tree step's
database kept, since that step's inputs were unchanged. The stage's
figures, with sign-off's functional constraints and estimated
parasitics::

    setup WNS slow (ps)          -41.7
    setup TNS slow (ps)          -556.7
    hold WNS slow (ps)           -131.4
    hold WNS fast (ps)           -105.1
    hold WNS fast, shift (ps)    -140.1

Hold repair in the tree step added 7,450 buffers before it stopped
(``RSZ-0064``), against 524 in top-route-7 on the same files; setup after
the tree is 40.6 ps worse. Skew among the top registers is 80.4 ps at SS
and 74.7 ps at FF, with 29 of 10,674 clock pins over 60 ps (worst 145.5 ps,
the reset synchronizer's first flop).

The shift hold miss lies on the held inputs. On ``dec_ack[0]`` at FF
(report_checks in a scratch session on the stage's database) the capture
flop is clocked 149 ps after the reference register of its phase clock,
and hold misses by 132.5 ps. The scan clock reaches the multiplexer of the
capture flop's branch through four BUFx16f repeaters of about 100 ps each
(the repair's buffering of a long net), and the reference register's branch
through twenty BUFx4 balance buffers. The shift balance matches the
branches at SS, where the buffers dominate both; at FF the wire-dominated
branch is about 150 ps later.

The latency that narrows the credit inputs' window was traced on the same
database. The clock enters at the north edge and runs 400 um down to the
tree's root at the die's centre, whose first-level buffers climb back up
the spine. Below each multiplexer the tree builder strings delay buffers of
its own (BUFx12): 18 between group 0's multiplexer and its register tree,
15 on that multiplexer's other branch ahead of the ingress clock gate, and
14 on the path to u_band0's clock pin, while the register tree below them is
six levels deep. The tree builder's log names them: ``Balancing latency
for clock clk``, ``inserted 148 delay buffers`` (CTS-0033, CTS-0036), its
balancer of every subtree behind the clock's gates and multiplexers. Two
scratch runs of the tree step on this run's placement, to the end of the
project's balance, tried the builder's options that could bear on it:
without ``-balance_levels``, and with ``-delay_buffer_derate 0`` as well.
Both gave the same 148 delay buffers, the same balance (330 buffers to a
target of 1,171.7 ps) and the same clock report, so neither option reaches
the balancer. Which subtree sets the latest arrival that the balancer
matches was not found in this run.

5. Routing
==========

Global routing left no overflow (M3 at 49.7% of its resource, the busiest
layer; setup -163.9 ps on its parasitics). Detailed routing ended with 0
violations, and no antenna violation. The route stage's figures on its own
extraction::

    setup WNS slow (ps)          -225.5
    setup TNS slow (ps)          -70585.3
    hold WNS slow (ps)           -131.1
    hold WNS fast (ps)           -103.9
    hold WNS fast, shift (ps)    -85.5

6. ECO stage
============

The ECO stage ran whole in ``make top-final``. Its func session buffered
17 inputs at their pins, moved 30 port register clock pins onto new
buffers, resized 234 clock buffers for slew, repaired setup (62 gates
cloned) and then hold: 85 input hold buffers in six rounds, with all 16
credit and acknowledge inputs held back by setup, and 1,373 further hold
buffers. It read its own figures on the route stage's extraction, with
the session's new nets timed without wire::

    setup WNS slow, repaired, estimated (ps)     -1.1
    hold WNS fast, repaired, estimated (ps)    -53.9
    hold WNS slow, repaired, estimated (ps)    -29.0

The shift session held the credit and acknowledge inputs' 112 nets from
its hold repair. It then routed every net afresh: global routing, and
detailed routing of all 88,121 signal nets, 0 violations after its
iterations (peak 35.8 GB). The stage's figures on its own extraction::

    setup WNS slow (ps)          -402.7
    setup TNS slow (ps)          -39243.7
    hold WNS slow (ps)           -81.3
    hold WNS fast (ps)           -73.8
    hold WNS fast, shift (ps)    -45.4

Routing every net closed the fault of top-route-7: no net is left without
wire (sign-off's routing, lvs and parasitics, section 7). But setup after
the ECO is 177 ps worse than after routing. The func session's repair
judged each net that it made without wire, and once routed those nets
are long: on the worst path, from port 0's grant register into
``dec_data[51]``, a buffer that setup repair cloned (``clone62779``, 12
loads, 96.9 fF) drives the next clone through 513 ps of wire, and 8 of the
20 worst paths run through cloned gates. The 12 others, at about -200 ps,
are the row multiplexer's select tree of top-route-7, now with a slew
buffer of the session (``load_slew62710``) ahead of a 250 ps wire. The
func session must time its new nets on globally routed wires, and its
gate cloning can be turned off; neither was changed in this run. 169 register clock pins exceed 60 ps
of slew (worst 228.7 ps, the reset synchronizer's first flop), and 287
pins exceed 0.32 ns (worst 855 ps at ``clone62735/A``).

7. Sign-off
===========

``signoff run signoff/wsl_top.toml -j 10`` ran whole on the final
database, with the partition's passing run (``signoff run
signoff/wsl_band.toml -j 3`` on 002bdc3, SIGNOFF PASS, 29 checks) in its
default folder::

    SIGNOFF FAIL wsl_top (not signed off): 21 passed; failed: routing, ir, lvs, parasitics, levels; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Each of the five failed checks passed all of its own items and failed only
on its pending row from top-route-7, which had nothing left to cover:
routing (0 of 90,696 signal nets open, 0 violations), lvs (0 of 90,698
nets open, 0 shorts), parasitics (every loaded net annotated at SS, TT and
FF), ir (VDD 1.311%, 9.18 mV at a clock buffer of port 4 in the south
strip; VSS 1.481%, 10.4 mV; limit 1.9% at the workload's 106.6 mW) and
levels (the partition's report says PASS). Those rows were removed
(c471630), and the run on that commit gives SIGNOFF OPEN (section 10).
drc passed on 459 of the die's 2,291 windows, and constrained, exceptions
and sdc pass with the new shift constraints.

The open checks:

=====================  ===============================================================
check                  figure
=====================  ===============================================================
setup, func            -372.6 ps SS (618 endpoints, 28.6 ns), -93.5 ps TT, +71.5 ps FF
hold, func             -102.0 ps SS, -97.9 ps TT, -96.2 ps FF (dec_credit[0])
hold, shift            -57.8 ps SS, -65.4 ps TT, -67.9 ps FF (dec_credit[0])
clock pin slew, TT     213.5 ps on 108 of 10,666 pins (u_clock_reset/pin_reset_n)
port register skew     58.7 ps SS, 53.4 ps TT, 50.5 ps FF on 2 to 3 of 1,604 (port 6 dec_valid)
slew                   287 pins over 0.32 ns at SS (worst clone62735/A, 0.855 ns)
capacitance, shift     one pin, 101 fF against 92.16 fF (_71_/Y)
record                 11 of 22 figures differ from top-eco-1's
=====================  ===============================================================

The figures were not recorded again, since the ECO stage left this layout
worse on setup than the route stage.

8. Drop maps
============

``make ir-maps IR_THREADS=4 IR_RUN=top-route-8`` ran on both final
databases (about half an hour). The worst drop by rail, level and workload at
1.25 times each workload's power (``build/ir/ir_drop.txt``):

=================  ====  ==========  ===========  =============================
workload           rail  wsl_band    wsl_top      sum (top at pins + own)
=================  ====  ==========  ===========  =============================
func               VDD   0.319%      3.195%       1.272% (u_band3)
func               VSS   0.303%      3.832%       1.562% (u_band3)
shift, stagger     VDD   0.342%      0.986%       1.063% (u_band3, phase 3)
shift, stagger     VSS   0.335%      1.187%       1.271% (u_band3, phase 3)
shift, no stagger  VDD   0.342%      1.858%       1.167% (u_band3)
shift, no stagger  VSS   0.335%      2.226%       1.412% (u_band3)
=================  ====  ==========  ===========  =============================

Every sum passes the 3% of the statement of work, on both rails and in
both workloads. The stagger halves the top's shift drop (VSS 15.58 mV
without it, 8.31 mV with it). The top's own worst drop in the functional
peak misses its share (2.375% at 1.25 times) on both rails: it lies under
the crossbar and in the south strip below it (``doc/images/ir_func_top.png``),
where the decoder output flops and their clock buffers stand, as in
ir-maps-1; the target fails ``make ir-maps``, as it must. The applied
power was 179.1 mW for the functional peak (partitions 12.8 mW each) and
66.8 to 72.7 mW for the shift windows, 154.4 mW without the stagger.

9. The project's own checks
===========================

``make -k post-checks`` on the final netlists: the chain order file was
traced and its self-test fails a cut link and a swapped report; the scan
shift simulation passed every chain (``48 of 48 chains pass, 2022 shift
cycles``) and the capture step (``CAPTURE PASS``); the partition's flat
timing passes in both modes at SS and FF (hold +0.6 ps at FF). The top's
flat timing now reads every net (its annotation check passes) and fails:

============  ==========  =========
mode, corner  setup (ps)  hold (ps)
============  ==========  =========
func SS       -372.6      -131.1
func FF       +71.5       -119.7
shift SS      -3,962.8    -80.2
shift FF      -3,506.2    -96.8
============  ==========  =========

Across the partition boundary, hold out of the partitions reads -10.8 ps
at FF in func (u_band3's row_data[102] into its landing entry), the
partition's +0.6 ps margin not being enough, as expected. The shift setup
figure is the flat timing script's own: it frees scan_en at the port and
holds only the scan flops' SE pins at 1, so scan_en is timed at its 5 ns
input budget into the partitions' clock gate enables on another phase;
sign-off holds scan_en at 1 and reads +1,351.9 ps. That is a weakness of
the script, not a figure of the design.

The placed density map of the partition (``make band-density``) is in
``doc/images/wsl_band_density.png``.

10. What was not checked
========================

A scratch run of the ECO's func session on the route stage's database,
with every net on global routing's parasitics (``global_route`` and
``estimate_parasitics -global_routing`` in place of the route stage's
extraction) and gate cloning off, read setup at -163.9 ps and hold at
-111.4 ps at FF before any change, 61.6 ps more optimistic on setup than
the extraction, and then crashed in its first port buffer (``Signal 8`` in
``dpl::Opendp::pointOffMacro`` under ``insert_buffer``); it gave no repair
figure.

The whole sign-off run on c471630, started after the pending rows were
changed, gave::

    SIGNOFF OPEN wsl_top (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

with the figures of section 7. The ECO stage's new nets were not estimated before
routing (section 6). The latest subtree that the tree builder's balancer
matches was not found. The self-tests of the chain order, scan shift, capture and
flat timing ran with post-checks and fail their bad inputs as they must;
the four-state simulation and the target checks pass, and ``make
handoff`` wrote both levels' views. Of post-checks, only flat timing
failed.
