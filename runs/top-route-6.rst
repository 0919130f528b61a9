=============================================================
Top placement, clock tree and routing on 6a3670e, top-route-6
=============================================================

1. What was run
===============

The top was rebuilt from synthesis on the RTL of 6a3670e (the ingress in
shift group 0 with the distributor) with the partition views of
band-route-3 (``TOP_BAND_ODB=build/wsl_band/6_final.odb
TOP_BAND_SPEF=build/wsl_band/8_route.spef``): ``make top-place`` on seven
threads, then ``make top-cts top-route`` on fourteen. Each stage below
names the commit whose flow it ran. The partition's own files were not
rebuilt: its netlist reads nothing that changed.

2. Power grid
=============

The grid of 408ea9f differs from top-eco-1's in two places, each with its
cause.

- The M1 to M2 rail vias stand at a pitch of 0.432 um. At pdngen's minimum
  pitch the rails carried 9.7 million V1 cuts, the largest shape set that
  the detailed router loaded (V1 9,874,359 shapes against 1,798,522 on M1,
  ``DRT-0033`` in top-route-4). The router now loads 971,747 V1 shapes.
- A second M8 pair lies midway between the mesh pairs, so that one pair
  (VDD at y = 9.3 um, VSS at 14.1 um) crosses the south strip. Before, the
  south strip's cells drew their current up 20 um of M7 to the first pair
  at y = 21.8 um, and the top's own drop there was 3.40% on VSS at the
  functional peak (ir-maps-1). M8 carries no signal. The bump pattern and
  its feed points are unchanged (96 bumps, 432 VDD and 432 VSS points).

The power grid stage reports every shape of both nets connected
(``PSM-0040``).

3. Placement
============

The first placement run stopped in legalization after repair, on one long
wire buffer that repair had dropped over a partition::

    [INFO DPL-0035]  wire51968
    [ERROR DPL-0036] Detailed placement failed.

Legalization's search after repair now reaches 90 um each way, half a
partition's height (``TOP_PLACE_MAX_DISPLACEMENT_UM``). The second run's
summary (``reports/5_place_summary.txt``, ideal clocks, SS in func)::

    cells                        76129
    utilization (%)              61.4
    setup WNS slow (ps)          -27.7
    setup TNS slow (ps)          -35.9
    hold WNS fast (ps)           -35.2

Two endpoints miss, both decoder output flops of port 7 behind the row
multiplexer (-32.0 and -10.1 ps); the tree stage's repair at a 10 ps margin
met them. The stitch stage's groups::

    group   clock           flops  chains  shortest  longest
    0       scan_clk_p0      2617       4       654      655
    1       scan_clk_p1      2682       4       670      671
    2       scan_clk_p2      2717       4       679      680
    3       scan_clk_p3      2650       4       662      663

The four groups lie within 1.9% of their mean (2,667 flops).

4. Clock tree
=============

The tree stage ran three times before it finished, each stop at a cause
that the next run removed:

- ``ODB-0370`` in ``clock_tree_synthesis``: the builder clones a group's
  clock multiplexer when the group has clock gates and registers, and the
  multiplexers were still held from placement. They are released for the
  tree stage (3507af0).
- ``RSZ-3006`` in the repair after the tree, on a multiplexer's select
  input, when the multiplexers were held again after the balance. They stay
  released; repair leaves clock nets alone.

The builder counts each clock gate and partition as a macro sink. With its
default clusters (four sinks within up to 357 um), the ingress clock gate
at the north edge hung on a leaf 340 um away in top-route-5, and the
repair's wire buffers made its registers 126 ps later than the port
registers' mean at FF while balanced at SS. Clock gates are now clustered
within 20 um (``TOP_CTS_MACRO_CLUSTER_UM``). On top-route-5's stitched
database, a trial of the builder with that setting put the syn_data
capture flops at 1,148.0 ps (SS) and 628.7 ps (FF) before balance, beside
the decoder output flops at 1,150.5 and 624.1 ps.

The clock report after the balance (``reports/7_cts_clocks.txt``) gives
branch means at SS from 1,129.2 to 1,174.3 ps, 86.2 ps of skew among the top
registers at SS and 83.5 ps at FF, and 48 of 10,674 register clock pins
over 60 ps of slew (worst 165.4 ps on ``u_spine_pipe/band_wr_valid[0]``).
Two clock nets exceed the 320 ps slew limit: the distributor's gated
clock (536 ps, its gate driving the subtree's first buffer over a long
wire) and the register tree of one cloned group multiplexer (535 ps). The
ECO stage buffers such nets at their driver (f418462); on the tree's
database, with estimated parasitics, that removed both.

Hold repair at a 15 ps margin inserted 5,666 buffers in func and 161 in
shift (502 before the shift constraints left the scan flops' D pins out,
see below). The func buffers, counted by the unit of their sink on the
stage's database: ingress 3,027, distributor 2,048, landing buffers 693,
AXI registers 663, spine pipe 459, decoder ports 453, others 235.

The stage's func figures, with sign-off's functional constraints and
estimated parasitics (``reports/7_cts_summary.txt``)::

    setup WNS slow (ps)          -19.4
    setup TNS slow (ps)          -92.9
    hold WNS slow (ps)           -123.3
    hold WNS fast (ps)           -94.4
    hold WNS fast, shift (ps)    15.0

5. Shift constraints
====================

After the first complete tree run, setup at SS in func read -224.3 ps on
``dec_credit[7]`` into its capture flop: the shift session's hold repair
had put 14 buffers on each credit input. The kit's scan flop keeps one
setup and one hold check on D with no condition, so the shift constraints
timed the functional inputs against the shift clocks, although each scan
flop's D pin is not selected while SE is 1. The shift constraints now leave
the scan flops' D pins out (3507af0). The clock tree stage checks the
ground for it under the shift constraints, before it releases scan_en::

    shift: SE is 1 on all 10666 scan flops

The same check, run on the tree's database with one SE pin held at 0 as a
bad input, fails::

    Error: secheck.tcl, 19 top_cts: u_axi_regs/mask_table[163]$_SDFFE_PN0P_/SE is not 1 in shift

With only the shift session run again on the same tree, shift hold repair
inserted 161 buffers instead of 502, and func setup at SS went from
-224.3 to -19.4 ps.

6. The input port window
========================

The decoder credit and acknowledge inputs keep a hold miss that repair
could not close (``RSZ-0064``): -94.4 ps at FF on ``dec_credit[7]`` into
``credit_return``, and the 16 inputs lead the stage's hold path report.
The stage's worst hold at SS, -123.3 ps, is not broken down by endpoint in
its reports. Port budgets count from the mean
clock arrival through a reference pin, and the 5% early and late derates
then apply to the whole clock latency of both the reference register and
the capture flop, since the two share no clock path that pessimism
removal credits (``clock reconvergence pessimism 0.0``). Estimated from
the path reports, with about
1,120 ps of latency at SS and 700 ps at FF, that takes 112 ps at SS and
about 70 ps at FF from each input's window. For a 650 ps credit budget,
the data path must then lie between about 130 ps (hold at SS) and 205 ps
(setup at SS), and the hold at FF asks for about 125 ps there, which is
more than 205 ps at SS once scaled. The window closes only with less clock
latency, or a capture flop whose clock is no later at FF than at SS
relative to the mean: this one's tree runs from a cloned multiplexer over
a long wire and arrives about 60 ps after the mean at FF while on it at
SS. The ingress hold buffers (about 12 on each syn_data bit) have the
same cause at a wider budget.

7. Routing
==========

``make top-route`` ran on fourteen threads from the tree of 3507af0.
Global routing left no overflow and 2.37 m of wire. On global routing's
parasitics, setup read -67.5 ps at SS (TNS -14.8 ns) and hold -94.5 ps at
FF, the latter on the same decoder credit inputs as after the tree.

Detailed routing's first iteration took 17.9 minutes and left 67,821
violations, at a peak of 34.4 GB. Before the rail via pitch, the same
iteration had taken 31 minutes and 46.2 GB (top-route-5), so the router now
fits the machine's 48 GB without a swap file. Iteration 1 left 22,774
violations and iteration 4 left 90. The machine was shut down during
iteration 5, and the run has no routed database, no ECO and no sign-off.
The rebuild of both levels on the next machine from 6a3670e's RTL and
f418462's flow is recorded as top-route-7.

8. Not run
==========

No ECO stage, final stage, sign-off run, flat timing, scan shift
simulation or static drop analysis ran on this placement.
