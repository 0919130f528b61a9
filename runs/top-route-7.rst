=======================================================
Both levels rebuilt on a new machine, top-route-7
=======================================================

1. What was run
===============

The machine was replaced before top-route-6 finished routing, and every
build result was lost with it. Both levels were rebuilt from committed
files on the RTL of 6a3670e: ``make band-final`` on four threads (49
minutes), then ``make top-place`` and ``make top-route`` with
``TOP_BAND_ODB=build/wsl_band/6_final.odb
TOP_BAND_SPEF=build/wsl_band/8_route.spef`` on the flow of 17b7f5b (seven
threads for placement, fourteen for the later stages). The ECO stage ran
on the flow of 4d9280c, which adds the input hold step of section 5.

2. Partition
============

``signoff run signoff/wsl_band.toml -j 4`` ran whole on the rebuilt
partition, from a checkout of 17b7f5b::

    SIGNOFF PASS wsl_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run on 506f15f, with the testbench that judges link credits,
passed again (29 checks). Its figures equal band-route-3's: setup +193.6 ps at SS, hold +0.6 ps at
FF, 9.18 mW for the workload at TT, 15,614 um2. The project's flat timing
of the partition alone (``make flat-timing-band``) passes in both modes at
SS and FF, with the same +0.6 ps of hold at FF.

3. Placement
============

The placement summary (``reports/5_place_summary.txt``, ideal clocks)::

    cells                        75816
    utilization (%)              61.4
    setup WNS slow (ps)          8.2
    setup TNS slow (ps)          0.0
    hold WNS fast (ps)           -29.7

Placement took ten minutes, and its setup differs from top-route-6's
(-27.7 ps) on the same files, so the placer's result is not repeatable
across machines. The four shift groups hold 2,617, 2,682, 2,717 and 2,650
flops, as in top-route-6.

4. Clock tree
=============

The tree stage's balance delayed every early subtree to a target of 1,163
ps at SS (344 buffers in four rounds). The clock report after the tree
(``reports/7_cts_clocks.txt``) gives 80.1 ps of skew among the top
registers at SS and 79.3 ps at FF, branch means from 1,123.7 to 1,189.7
ps, and 21 of 10,674 register clock pins over 60 ps of slew (worst 136.8 ps
on the reset synchronizer's first flop). The stage's figures, with
sign-off's functional constraints and estimated parasitics::

    setup WNS slow (ps)          -1.1
    setup TNS slow (ps)          -5.3
    hold WNS slow (ps)           -106.7
    hold WNS fast (ps)           -87.4
    hold TNS fast (ps)           -19325.0
    hold WNS fast, shift (ps)    15.0

Hold repair stopped after 524 buffers (``RSZ-0064``). The 324 endpoints
still missing hold at FF all lie behind inputs: 256 ingress capture flops
(worst -71.8 ps), 46 AXI write registers (-46.9 ps), and the 16 decoder
credit and acknowledge capture flops (-87.4 ps).

Every register on a port path lies within 25 ps of the port registers'
mean at both corners (1,604 registers of clk, mean 1,061.2 ps at SS and
670.2 ps at FF, measured on the tree's database), so the port registers
are balanced. The hold miss on the credit inputs comes from the clock
latency itself. The input budgets count from a reference register at the
mean arrival, and the timer gives such a launch no reconvergence credit,
so the 5% derates apply to both full latencies. On ``dec_credit[0]`` at FF
the reference launches at 621.6 ps (early) and the capture flop is clocked
at 723.5 ps (late), 102 ps apart where the nominal arrivals differ by 28
ps. At SS the same input has 104.5 ps of setup slack and -102.6 ps of hold
slack, so no delay on its path meets both.

Of the 1,061 ps at SS, 215 ps are a chain of nine BUFx12 delay buffers
that the tree builder put near the root of the clk tree, on the paths to
both the reference register and the credit capture flop, and the tree to
the partition pins takes 872 to 899 ps before the partitions' own 261.5
ps. Each 100 ps of latency removed widens every
input window by about 10 ps at SS, which makes the tree's latency the lever
for the credit inputs. That was not attempted in this run.

5. Input hold in the ECO stage
==============================

The ECO stage now buffers, at their pins, inputs whose paths still miss
hold after setup repair, one delay buffer a round, while the input's
setup slack keeps the 10 ps margin and one more buffer (4d9280c). On the
tree's database with estimated parasitics, the step added 2,213 BUFx2 in
eight rounds, held back 16 inputs (the credit and acknowledge inputs) by
setup, and gave:

====================  ===========  ===========
figure                before       after
====================  ===========  ===========
setup WNS at SS       -1.1 ps      -1.1 ps
hold WNS at FF        -87.4 ps     -53.4 ps
hold WNS at SS        -106.7 ps    -30.6 ps
syn_data[0] hold      -88.4 ps     +22.0 ps
dec_credit[0] hold    -102.6 ps    -53.4 ps
====================  ===========  ===========

The two inputs' figures are the worst of both corners.

The credit inputs end with +30.7 ps of setup and -53.4 ps of hold, the
window's shortfall split between the two.

6. Routing
==========

Global routing needed nine extra iterations and then left no overflow
(2.37 m of wire, M3 at 49.6% of its resource, the busiest layer). Detailed
routing took 71,052, 25,324, 24,003 and then fewer violations, and 0 after
seven iterations. The route stage's figures on its own extraction::

    setup WNS slow (ps)          -161.9
    setup TNS slow (ps)          -59818.1
    hold WNS slow (ps)           -104.6
    hold WNS fast (ps)           -78.9
    hold WNS fast, shift (ps)    -17.4

Setup had read -1.1 ps after the tree and -152.8 ps on global routing's
parasitics. The worst paths run from a port's grant register through the
row multiplexer into the decoder output flops, which are held under their
pins in the south strip: on ``dec_tag[9]`` of port 3 the select fans out
through two buffers and an AND tree (about 450 ps) before the OR trees,
and the last wire to the flop takes 199 ps. The capture flop is clocked
118 ps before the grant register.

7. ECO stage
============

``make top-final`` ran the ECO stage of 4d9280c. Its func session buffered
17 inputs at their pins, gave 21 early port registers delay buffers on
their clocks, resized 169 clock buffers for slew, buffered the
distributor's gated clock (430 ps of slew), repaired setup, added 2,036
input hold buffers in eight rounds and 2,293 hold buffers by repair::

    setup WNS slow, repaired, estimated (ps)      8.4
    hold WNS fast, repaired, estimated (ps)    -42.7
    hold WNS slow, repaired, estimated (ps)    -14.6

The shift session added 1,051 hold buffers, removed every signal wire and
routed the die again (0 violations after nine iterations). The stage's
reports on its own extraction::

    setup WNS slow (ps)          -77.2
    setup TNS slow (ps)          -6601.6
    hold WNS slow (ps)           -16.5
    hold WNS fast (ps)           -43.1
    hold WNS fast, shift (ps)    -0.2

These figures are not those of a finished layout. The shift session's
incremental global routing routed only the nets changed in its own
session, so the func session's 4,536 new nets got no guides, and the
detailed router left them without a wire. Counted on the stage's
database::

    nets without wire: 4536
      holdN 2289
      input_hold_N 1705
      port 348

Since 506f15f the routing session runs global routing on every net. That
change has not run.

The shift session's setup figure (-3,354.7 ps) comes from scan_en, which
the session frees for hold repair, into the clock gates' SE pins across
phases. Sign-off holds scan_en at 1 in shift, and the route stage's shift
setup was +1,513.8 ps.

8. Sign-off and the project's checks
====================================

``signoff run signoff/wsl_top.toml -j 10`` ran whole on the final database
of this run, with the files of cea507f, in 36 minutes::

    SIGNOFF FAIL wsl_top (not signed off): 20 passed; failed: routing, ir, lvs, parasitics, constrained, levels, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

drc, equiv, gatesim, bench, coverage, mutants (29 of 30 and 19 of 20),
crossings, rtl, corners, power, sdc and goals passed among the 20.
Besides the open nets, these items have causes of their own:

- ``constrained``: the full false path to the scan flops' D pins in shift
  (3507af0) removed the bound on the paths between the shift phases
  (``shift_p0 to shift_p1: no bound on the paths to u_axi_regs/bresp[1]...``).
  The shift constraints now drop only the hold check there (51cfd29).
  ``signoff run --only constrained,exceptions,sdc`` on the same database
  then failed on another item: ``port_hold: 337 ports are timed against a
  clock for setup, with hold cut``. The exception must leave the paths
  from the input ports alone; that is not yet written.
- ``levels``: the partition's passing run of this layout wrote its report
  to a folder of its own, so the top's run found none for the partition.
- ``record``: the figures differ from those recorded for top-eco-1 and
  were not recorded again, since this run is no finished layout.
- ``clocks``: clock pin slew at TT 148.5 ps on 72 of 10,666 register pins
  (worst ``u_spine_pipe/band_wr_valid[0]``), against 60 ps.

The checks that failed, in sign-off's words::

    FAIL  lvs          6 of 7 items passed, 581 s
            fail opens: 4536 of 91504 nets open: scan_in[0] (port_buffer59022/A on M1 at 69.642 786.978 um does not reach port scan_in[0]), ...
    FAIL  parasitics   0 of 3 items passed, 799 s
    OPEN  slack        23 of 30 items passed, 801 s
            fail setup/func/SS: -0.051899 ns (at least 0), u_crossbar/g_port[5].u_port/granted_band[2]$_SDFF_PP0_/QN to u_crossbar/g_port[5].u_port/dec_data[42]$_DFF_P_/D; 199 of 22720 endpoints miss
            fail hold/func/FF: -0.061018 ns (at least 0), dec_credit[0] to u_crossbar/g_port[0].u_port/credit_return$_SDFF_PN0_/D; 249 of 22720 endpoints miss
            fail hold/shift/FF: -0.007797 ns (at least 0), u_crossbar/g_landing[7].u_landing/entry_data[540]$_DFF_P_/QN to u_crossbar/g_port[3].u_port/dec_data[140]$_DFF_P_/SI
    OPEN  electrical   7 of 13 items passed, 800 s
            fail slew/func/SS: 124 pins over; worst u_crossbar/g_port[4].u_port/dec_data[43]$_DFF_P_/D 0.4975 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 1102 s
            fail drop/VDD: 7.518 % (at most 1.9), 52.6 mV at clock_balance_252299 (34.749, 757.89)

Sign-off's setup report at SS in func lists three groups of misses: the
decoder output flops (-51.9 ps), the configuration synchronizer's state
into the release scoreboard's ``windows_released`` (-51.2 ps), and
``u_ingress/rounds_accepted[7]`` into the AXI mask table across the clocks
(-1.3 ps, against -197 ps in top-eco-1).

Slack, electrical and parasitics read the 4,536 open nets without wire,
so their figures are optimistic on those nets and describe no finished
layout. The VDD drop peaks on a clock balance buffer in the first row
above partition u_band0, at the lower edge of the north strip; the grid
around it (M1 to M8 and their vias, read from the database) is present on
both nets, and VSS passes. Its cause was not found in this run. The grid
has changed since the last passing ir run (top-eco-1), by the rail via
pitch and the second M8 pair.

The project's own checks on the same netlists: the chain order file was
traced (``CHAIN ORDER PASS``), the scan shift simulation passed every
chain (``48 of 48 chains pass, 2022 shift cycles``) and the capture step
passed (``CAPTURE PASS``). Flat timing stopped at its own annotation check,
as it must on open nets, and gave no slack figure::

    flat timing: FAIL: 4536 wsl_top drivers with loads have no parasitics and 0 are partly annotated

9. Not run
==========

The fixed ECO stage, a sign-off run on a fully routed top, the static drop
maps of both workloads on this RTL, the hand-off views of this run and
``make signoff`` from a clean checkout did not run.
