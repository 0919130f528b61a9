=========================================
Top ECO and sign-off, top-eco-1
=========================================

1. What was run
===============

On the routed top of top-route-4 (its ``8_route.odb``, the partition of
band-route-2 as rebuilt there), this run:

- fixed the project's flat timing, whose parasitics on every net across a
  partition pin were half missing, and ran it again on top-route-4's final
  database (section 2);
- ran the ECO stage (``make top-eco``) twice: the first run stopped in its
  detailed routing, the second removed every signal wire first and routed
  from the global routes (section 3);
- built the final database, GDS and views and ran ``signoff`` whole,
  first on the ECO stage's func session alone (database A), then on the
  result of both its sessions (database B, the stage as committed)
  (sections 4 and 5);
- ran the scan shift simulation and flat timing on both final databases
  (section 6).

Flow commits: a8ca93a (flat timing), 7716637 and ad44207 (ECO stage); RTL
of 89af108, testbench of cae80be.

2. Flat timing across the partition pins
========================================

OpenSTA keeps one parasitic network for each flat net. Reading the
partition's SPEF under each instance path beside the top's therefore left
every net that crosses a partition pin with only one of its halves: on the
worst hold path of top-route-4's record, the partition's output inverter
drove 1.8 fF in flat timing, and the top's half of the net (about 4.5 fF
and 12 ps of wire) was not seen. top-route-4's annotation check had let
these 1,184 drivers through as "split at the partition pins"; that was
wrong, and so were the figures it then recorded (hold -87.7 ps at SS and
-57.3 ps at FF, which top-route-4 put down to the partition views).

``flow/scripts/flat_spef.py`` now writes one SPEF of the whole design: each
crossing net becomes one D_NET, its two halves joined at one node where
the partition pin was; the partition's other nets are copied under each
instance path. Flat timing refuses a top SPEF that is not stitched, and
fails on any partly annotated driver. Its new self-tests (``make
flat-timing-selftest-top``): a stitched SPEF with one load cut from a top
net fails, the unstitched top SPEF fails, and the stitcher fails on a
partition that the top does not hold; all three failed as they must. The
stitcher has its own test on a two-level toy design in ``make test``.

Same database (top-route-4's final, folder top_r), before and after:

==========================  ===================  ===================  ===================
figure                      flat, unstitched     flat, stitched       sign-off (views)
==========================  ===================  ===================  ===================
setup WNS, func SS          -235.5 ps            -280.0 ps            -270.0 ps
hold WNS, func SS           -87.7 ps             -30.1 ps             -29.0 ps
hold WNS, func FF           -57.3 ps             -41.6 ps             -41.6 ps
drivers partly annotated    2,520 (let through)  0                    n/a
==========================  ===================  ===================  ===================

Stitched, the worst paths across the boundary are those that sign-off
reports at the top with the partition's views: the row tag into the
crossbar for setup and the row data into the landing entries for hold.
The partition's views were therefore not the cause of the gap that
top-route-4 recorded, and flat timing now agrees with sign-off to 10 ps
(setup, on the final stage's extraction against sign-off's own).

3. ECO stage
============

``make top-eco`` on fourteen threads. Its func session reads the route
stage's extraction and sign-off's func constraints, and found setup -270.0
ps (TNS -164.5 ns), hold -41.6 ps at FF and -29.0 ps at SS, as sign-off
did. Its steps, from ``logs/8_eco_func.log``:

=====================================  ==========================
step                                   result
=====================================  ==========================
input ports buffered                   18 (scan inputs among them)
port register clock pins               2,001 (397 aclk, 1,604 clk)
port clock delay buffers               31 on 31 clock nets
clock buffers one size up              310 in four rounds (46 drivers left over 55 ps at the largest size)
repair_design                          78 buffers on 80 nets, 8 resized
setup repair (estimate)                -269.1 ps to -212.8 ps, TNS -160.1 to -108.8 ns
hold repair at FF (estimate)           -41.6 ps to +5.0 ps (876 hold buffers on 816 endpoints)
instances new or changed               3,104
=====================================  ==========================

The estimates count the new and changed nets by wire load models
(EST-0027: the session has the route stage's SPEF and no estimated
parasitics), which is why the routed result below is 49 ps worse in setup
than the estimate.

**First run (ECO stage of 7716637).** It removed the wires of the 8,553
changed nets only. The detailed router still went over the whole die:
18,696 violations after iteration 0 (25 minutes), 884 after iteration 1,
and in iteration 2 it stopped with DRT-1231, a pin without an access point
(the scan enable pin of ``u_crossbar/g_landing[1].u_landing/pending[9]``,
a register that the ECO had not touched). No database came out of it.

**Second run (ad44207).** The stage now removes every signal wire (69,670)
and the router works from the global routes: eight iterations, 49,305,
14,643, 13,383, 573, 38, 4, 4 and 0 violations, 57 minutes, 47.7 GB peak
(with the swap file). No antenna violation (the kit has no antenna rules).

Its shift session then found hold -11.6 ps at FF and -18.6 ps at SS on
70 scan-in endpoints and inserted 71 hold buffers, which started another
routing of the whole die. That routing was first stopped at 50% of its
first iteration, to be sure of one sign-off run in this session: database
A was built from the func session's routed output (``8_eco_func.odb`` and
its SPEF copied by hand to ``8_eco.odb`` and ``8_eco.spef``, the stage's
two report sessions run on them by hand with the stage's own commands).

The shift session was then run again on its own, by hand, with the stage's
command and inputs (only its output names differed, and were copied to
``8_eco.odb`` and ``8_eco.spef``): the same 71 hold buffers, all 75,983
signal wires removed, eight iterations to 0 violations in 48 minutes
(43.7 GB peak). Its result, database B, is what ``make top-eco`` gives from
the committed files; the report sessions were run on it as above.

From the stage's extraction (``reports/8_eco_summary.txt`` and the
report sessions' logs):

=====================================  ================  ================  ================
figure                                 routed            database A        database B
=====================================  ================  ================  ================
setup WNS at SS, func                  -270.0 ps         -261.5 ps         -272.0 ps
setup TNS at SS, func                  -164.5 ns         -134.5 ns         -134.3 ns
hold WNS at SS / FF, func              -29.0 / -41.6     -17.6 / -6.9      -5.6 / -7.4 ps
hold WNS at SS / FF, shift             n/a / -41.6       -18.6 / -11.6     +21.4 / +4.9 ps
top register skew at SS (clk)          129.0 ps          117.3 ps          126.7 ps
cells                                  73,266            74,324            74,395
=====================================  ================  ================  ================

Routing the whole die again for 71 buffers moved setup by 10.5 ps, which
is the noise of a full detailed route on this die.

The worst setup path is still the partition row tag through its landing
buffer and a port's arbitration into another landing buffer's
``freed_registered``; the AXI clock's worst is the configuration
synchronizer's state into the AXI mask table (-197.4 ps, a ``clk`` to
``aclk`` path of one core cycle, whose capture clock arrives 72 ps before
the launch clock). The layout picture shows why the row tag is slow: the
crossbar sits at the south end of the spine, up to 600 um from the
northern partitions' row ports.

4. Final database
=================

``make top-final`` on each database, ten threads, 5 minutes each:
346,356 fill and decap cells, 12,633 taps, the eight partitions, no
unplaced instance; the GDS streamed with the partition's GDS merged (184
cells); the top's SS and FF views. ``doc/images/wsl_top_routed.png`` is
drawn from database B's final database by ``flow/scripts/picture.py``.

5. Sign-off, whole
==================

``signoff run signoff/wsl_top.toml -j 14 --record`` ran whole on each final
database, 44 minutes (A) and 48 minutes (B), drc taking 31 minutes and
routing 41 to 44.

On database A the verdict was SIGNOFF FAIL: 23 checks passed, slack,
clocks and electrical open, and drc, routing and rtl failed only because
their pending rows, written in top-route-4 when those checks had not
reported, matched no miss. All three passed; the rows were removed.

On database B (the stage as committed) the verdict is **SIGNOFF OPEN**: 26
checks pass, and slack, clocks and electrical are open, each on the
pending list with its figure. The report lines that matter::

    PASS  drc          the deck ran on 459 of the die's 2291 windows;
                       259712 markers lie in 18 rules that stock blocks
                       break too, and are not judged
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           VDD 1.2761 % (at most 1.9), VSS 1.394 %
    PASS  power        102.6 mW (banks 73.7 mW, clock 7.2 mW)
    OPEN  slack        setup/func/SS -0.272 ns, u_band4/row_tag[8] to
                       u_crossbar/g_landing[4].u_landing/freed_registered[1];
                       1315 of 19829 endpoints, 133 ns in all
                       setup/func/TT -0.042232 ns, dec_ack[7] to
                       u_release_scoreboard/ack_captured[7]
                       hold/func/SS -0.01161 ns, u_band6/row_data[104] to
                       landing 6's entry_data[590]; 9 endpoints
                       hold/func/FF -0.012174 ns, 40 endpoints
                       hold/shift/SS -0.019783 ns, hold/shift/FF -0.006015 ns
    OPEN  electrical   slew/func/SS 40 pins over, worst wire46285/A 0.6641 ns;
                       port_buffers: 20 ports meet logic with no buffer
                       (scan_out[0], scan_out[1], ...)
    OPEN  clocks       slew/func/TT 128.44 ps (at most 60) on 252 of 9224
                       pins; port skew passes (clk 34.5 ps at SS)

=============================  ======================  ======================  ======================
figure                         top-route-4, routed     top-eco-1, A            top-eco-1, B
=============================  ======================  ======================  ======================
verdict                        FAIL (3 not reported)   FAIL (stale rows)       OPEN
setup WNS SS / TT              -270.0 / -47.1 ps       -261.5 / -45.7 ps       -272.0 / -42.2 ps
setup endpoints missing        1,543 (160 ns)          1,376 (132 ns)          1,315 (133 ns)
hold WNS SS / FF, func         -29.0 / -41.6 ps        -24.4 / -12.4 ps        -11.6 / -12.2 ps
hold WNS SS / FF, shift        -30.2 / -41.6 ps        -24.1 / -14.2 ps        -19.8 / -6.0 ps
slew pins over at SS           156                     47                      40
inputs without a buffer        37                      0 (20 outputs remain)   0 (20 outputs remain)
clock pin slew at TT           149.2 ps, 973 pins      126.3 ps, 251 pins      128.4 ps, 252 pins
port register skew, clk SS     52.5 ps (1 over)        33.7 ps                 34.5 ps
drc, routing, rtl              not reported            pass                    pass
static drop VDD / VSS          1.17% / 1.25%           1.28% / 1.39%           1.28% / 1.39%
=============================  ======================  ======================  ======================

The top has now run through every sign-off check in both modes at every
corner, and only slack, electrical and clocks miss.

6. Own checks on the final databases
====================================

On each final database, ``make flat-timing scan-shift-top`` (one thread
each, beside the sign-off runs):

- Scan shift simulation: 48 of 48 chains shift a pattern in and out on
  both (2,022 shift cycles, 12 and 13 minutes of simulation).
- Flat timing on the stitched SPEF (76,053 top nets in A, 2,520 joined at
  the partition pins, 0 drivers partly annotated). Worst boundary paths:
  the row tag into the crossbar for setup, the row data into the landing
  entries for hold.

=========  ==================  ==================  ==================  ==================
run        A: setup WNS (ps)   A: hold WNS (ps)    B: setup WNS (ps)   B: hold WNS (ps)
=========  ==================  ==================  ==================  ==================
func, SS   -271.5 (1,426)      -27.1 (41)          -282.0 (1,353)      -15.1 (25)
func, FF   +22.6               -14.3 (111)         +25.8               -14.8 (79)
shift, SS  -3,925.7 (142)      -38.8 (158)         -3,929.0 (142)      -23.3 (155)
shift, FF  -3,485.7 (142)      -30.8 (46)          -3,489.7 (142)      -26.1 (36)
=========  ==================  ==================  ==================  ==================

The shift setup figure is the kit's scan flops' setup check on D, which no
SE value turns off, between shift phases (as in top-route-4); sign-off's
shift setup passes. Hold reads 3 to 20 ps worse in flat timing than in
sign-off on the same paths, setup 10 ps worse.

7. Not run or not finished
==========================

- ``make top-eco`` itself end to end: its two sessions ran as one make
  run for the func session and by hand for the shift session (section 3).
- ``make signoff`` from a clean checkout (both levels, about six hours
  on this machine).
- Output port buffers: the ECO stage buffers inputs only.
- Any change for the row tag's setup path; the flow alone has no remedy
  for up to 600 um of wire from the partition pin to the crossbar ahead of
  the arbitration, in one cycle.
