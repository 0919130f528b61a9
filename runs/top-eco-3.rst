===================================================================
Second repair round on the extraction of the first, top-eco-3
===================================================================

1. What was run
===============

The second repair round (flow of 4fa780c) ran on top-route-9's databases
up to its trim stage, with ``make top-trim2
TOP_BAND_ODB=build/wsl_band/6_final.odb
TOP_BAND_SPEF=build/wsl_band/8_route.spef`` and ``-o`` on the tree, route,
ECO and trim databases, so that the tree stage change of aca12c9 (the tree
stage renaming the builder's clone nets, which the trim stage had renamed
in top-route-9 already) did not rebuild them; then ``make top-final`` with
the same options, sign-off whole and the post-checks. Fourteen threads.
The stage's files were committed before it started.

The round repeats the ECO stage's two sessions on the first round's
routing and threshold swaps. Its func session times on their extraction
(``8_trim.spef``), not on global routes, which in top-route-9 read setup
90 ps better than the extraction. Three steps are new and run in this
round only (eco.mk):

- Late port registers: a register more than the window after its clock's
  mean loses the delay chain buffers in front of it, where its driver ends
  such a chain.
- Clock leaf split: a clock buffer that drives a register clock pin over
  55 ps at SS, and only register clock pins and buffers, has its loads
  split by halves along the longer side until each group spans at most
  40 um; each further group gets a copy of the buffer, fed from the same
  net, at its centroid.
- Port register clocks by window: the floor that brings every port
  register within 40 ps of the predicted mean with the fewest delay
  buffers, each chain standing at its registers.

The first run of the round (flow of 4fa780c) was stopped in detailed
routing. The split had copied three clock buffers of the spine (at x = 177
to 186 um) to port registers in the south strip under partition 7 (x =
215 to 266 um, y = 4 um); their input nets, which global routing sent
across the partition, left shorts with the partition's obstructions and
the M6 straps that the router could not clear::

    violations by iteration: 64651 17689 16509 800 158 123 120 117 ... 48 54 45 43 40 42
    iteration 38: 38 violations, 30 on clknet_3_2_0_clonenet_2_group_clock[3]_regs,
                  21 with inst u_band7, 14 with VDD or VSS, 8 on the two other input nets

Every violation lay on those three nets. The split now copies a buffer
only for groups within 60 um of it (Manhattan), and leaves farther groups,
and the buffer, where they are (2e039e9). The second run, on 2e039e9, is
the one recorded below.

2. Func session
===============

On the trim extraction of top-route-9 (``8_eco2_func.log``)::

    setup WNS slow, routed (ps)           -19.2
    hold WNS fast, routed (ps)            -69.2
    hold WNS slow, routed (ps)           -126.9
    eco port clocks late: clock_balance_34144343 removed before port_clock_151522
    eco port clocks late: port_clock_151522 removed before port_clock_151522
    eco port clocks late: port_clock_251523 removed before port_clock_251523
    eco port clocks late: 7 drivers of late registers, 3 chain buffers removed
    eco: 90 clock buffers over the limit, 79 split, 149 copies
    eco port clocks round 1: clk, 1604 pins, mean 942.3 ps, 844.4 to 1007.7 ps
    eco port clocks window: clk, floor 945.7 ps, 154 buffers, predicted mean 967.9 ps, worst 39.8 ps from it
    eco clock slew round 3: 20 drivers over the limit, 0 resized
    [INFO RSZ-0038] Inserted 51 buffers in 52 nets.
    eco: 185 input hold buffers
    [INFO RSZ-0032] Inserted 1787 hold buffers.
    setup WNS slow, repaired, estimated (ps)      5.6
    hold WNS fast, repaired, estimated (ps)    -35.8
    hold WNS slow, repaired, estimated (ps)    -10.3
    eco: 2413 instances new or changed

The two registers behind the tree leaf ``clkbuf_leaf_69`` (port 7's
``dec_valid`` and port 6's ``credit_return``, 1,007.7 ps) are the latest
port registers left: their leaf hangs from ``wire43990``, a buffer in the
spine 62 um from its groups, which the split leaves alone since the reach
was added. They set the window's floor, so 154 port clock buffers
delayed 101 clock nets by about 25 ps (the scratch session before the
reach, with those two registers served by a copy, needed 54 buffers, and
its input hold step 46 buffers against 185 here), and port 6's
``credit_return`` is the worst hold endpoint left (-35.8 ps at FF
estimated): its input ``dec_credit[6]`` has no setup room for another
delay buffer.

3. Shift session and routing
============================

The shift session repaired hold in shift on the same extraction, with the
func session's new nets timed without wire, and routed every net again::

    hold WNS fast, routed (ps)            -36.8
    hold WNS slow, routed (ps)            -15.6
    hold WNS fast, repaired, estimated (ps)    -36.8
    hold WNS slow, repaired, estimated (ps)     20.7
    eco: 880 instances new or changed
    eco: 2042 nets changed, 87476 wires removed
    violations by iteration: 62117 17740 16761 615 31 3 3 0
    [INFO DRT-0267] cpu time = 10:07:48, elapsed time = 00:50:09, memory = 26222.21 (MB), peak = 34201.05 (MB)

The func session took 6 minutes, the shift session with detailed routing
57 minutes, and the two report sessions on the new extraction 11 minutes.
The ECO's extraction (stage report ``8_eco2_summary.txt``) reads setup
-46.5 ps at SS (TNS -0.47 ns), hold -20.9 ps at SS and -23.0 ps at FF in
func (round 1 on its own extraction: -89.9 ps, -126.9 ps, -69.2 ps), and
11 of 10,970 register clock pins over 60 ps at SS (worst 145.6 ps,
``ack_captured[7]``, behind a buffer that the reach kept from a copy).

4. Trim stage
=============

On the second round's extraction::

    trim extracted      setup WNS slow    -46.5 TNS     -470.8, hold WNS fast   -23.0 slow   -20.9 (ps)
    trim round 1: 392 gates on failing paths, 354 swapped, 20 taken back
    trim round 2: 82 gates on failing paths, 41 swapped, 21 taken back
    trim round 3: 19 gates on failing paths, 0 swapped, 0 taken back
    trim: 354 gates swapped, 41 taken back, SLVT share 0.0228 to 0.0246
    trim final          setup WNS slow     -4.3 TNS       -5.7, hold WNS fast   -23.0 slow   -20.9 (ps)

Setup at SS went from -46.5 to -4.3 ps on the flow's constraints; 21
swaps that would have left a gate's hold pins under 15 ps, and worse,
were taken back. The final stage then wrote the database, GDS and views
(``make top-final``, 6 minutes).

5. Stage figures
================

Figures at each stage, from the stage's own report (the stage's
extraction); the first four rows are top-route-9's:

===================  =================  =================  ================  ================  ===============
stage                setup WNS SS (ps)  setup TNS SS (ns)  hold WNS SS (ps)  hold WNS FF (ps)  cell area (um2)
===================  =================  =================  ================  ================  ===============
route (8_route)      -121.7             -9.0               -101.1            -79.9             12,092.8
ECO (8_eco)          -89.9              -8.1               -126.9            -69.2             12,225.6
trim (8_trim)        -19.2              -0.31              -126.9            -69.2             12,225.6
sign-off, top-rt-9   -19.2              -0.31              -59.4             -53.1             12,225.6
ECO 2 (8_eco2)       -46.5              -0.47              -20.9             -23.0             12,499.4
trim 2 (8_trim2)     -4.3               -0.006             -20.9             -23.0             12,499.4
sign-off             -36.0              -1.28              -18.0             -28.1             12,499.4
===================  =================  =================  ================  ================  ===============

The stages time on the flow's constraints, sign-off on the mode
constraints; the two differ most on the input ports, whose setup the
flow's constraints read 30 to 40 ps better here (section 7).

6. Sign-off
===========

``signoff run signoff/wsl_top.toml -j 10 --record`` in a clean worktree of
2e039e9 (with the README commit cd51505), on the final database; 31
minutes::

    SIGNOFF OPEN wsl_top (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

====================================  ==========================  ==========================
item                                  top-route-9                 top-eco-3
====================================  ==========================  ==========================
setup func SS                         -19.2 ps, 26 endpoints      -36.0 ps, 150 endpoints
hold func SS                          -59.4 ps, 588 endpoints     -18.0 ps, 6 endpoints
hold func TT                          -45.2 ps                    -16.1 ps, 5 endpoints
hold func FF                          -53.1 ps                    -28.1 ps, 17 endpoints
hold shift SS                         -46.0 ps                    passes
hold shift TT                         -46.8 ps                    -20.2 ps, 5 endpoints
hold shift FF                         -62.8 ps                    -37.7 ps, 16 endpoints
port register skew SS                 101.6 ps, 264 of 1,604      60.5 ps, 2 of 1,604
port register skew TT                 79.6 ps, 177 of 1,604       46.5 ps, passes
port register skew FF                 66.9 ps, 161 of 1,604       44.7 ps, passes
clock pin slew TT                     135.8 ps, 135 pins          142.8 ps, 9 pins
slew SS (0.32 ns)                     136 pins, worst 0.443 ns    37 pins, worst 0.402 ns
ir VDD, VSS                           1.066%, 1.430%              1.087%, 1.467%
power (workload, TT)                  105.5 mW                    106.3 mW
routing, drc, lvs, parasitics         pass                        pass
levels, goals, record                 pass                        pass (record: written)
====================================  ==========================  ==========================

The worst setup paths are all on inputs: ``dec_credit[7]`` into port 7's
``credit_return`` (-36.0 ps) through five input hold buffers of the first
round and four hold buffers of the second, ``dec_credit[4]`` (-33.1 ps),
``syn_data`` into the ingress beat registers (-21.4 ps) and ``dec_ack[6]``
(-20.0 ps). The release scoreboard's paths of top-route-9 now pass (the
worst into the AXI mask table reads +23.3 ps). The worst hold paths are
the inputs ``dec_ack`` and ``dec_credit`` and partition 6's row data into
its landing entries (-18.0 ps at SS). The record check wrote this run's
20 figures to ``runs/signoff.csv``.

7. Post-checks
==============

``make -k post-checks`` on the same databases, beside sign-off (it
exits with an error on flat timing alone):

==================================  ================================================================
check                               result
==================================  ================================================================
chain order file and its self-test  PASS; the cut link and the swapped report fail as they must
scan shift, partition               4 of 4 chains
scan shift, top                     48 of 48 chains, 2,022 shift cycles
scan capture, top                   PASS: 39,986 flops matched, 2,048 bank data bits unknown
partition flat timing               PASS in func and shift at SS and FF
top flat timing, func SS            FAIL: setup -39.3 ps (2 endpoints, into u_band3's history write data), hold -39.8 ps (18)
top flat timing, func FF            FAIL: hold -57.9 ps (28 endpoints, partition row data into the landing entries)
top flat timing, shift              FAIL: hold -43.2 ps SS (60 endpoints), -69.5 ps FF (23); setup is the script's (scan_en free)
four-state simulation               PASS
hand-off views (make handoff)       written for both levels
==================================  ================================================================

8. Diagnosis and next flow
==========================

The second round took the hold misses at SS from 588 endpoints to 6, the
port register skew from 264 registers over the limit at SS to 2 (and
within the limit at TT and FF), the register clock pins over 60 ps of
slew from 135 to 9 and the pins over the 0.32 ns slew from 136 to 37. It
lost setup on the inputs: -36.0 ps at SS on 150 endpoints against -19.2
ps on 26 (the release scoreboard's, which now pass). Three causes, read
from the paths and the logs:

- The input hold step and the hold repair read the setup of the input
  paths with their new nets timed without wire. ``dec_credit[7]`` now
  passes five input hold buffers and four hold buffers before port 7's
  ``credit_return``; the session's estimate was +5.6 ps of setup, the
  extraction -46.5 ps before the trim and sign-off -36.0 ps after it.
- The stages and the trim time on the flow's constraints, which read
  these input paths 30 to 40 ps better than sign-off's mode constraints
  (the trim stage ended at -4.3 ps).
- The port clock plan's floor was set by the two registers behind
  ``clkbuf_leaf_69`` (1,007.7 ps), which the split with its reach left
  alone; the plan then delayed 101 clock nets, and the input hold step
  needed 185 buffers (46 in the scratch session without the reach, where
  a copy served them).

The registers that still miss port skew and clock pin slew
(``ack_captured[4]`` and ``[7]``, port 5 and 7's ``credit_return``) hang
from one spine buffer (``clock_balance_15244154``) whose loads lie 60 to
145 um away in the south strip under partition 7. A copy of it there needs
a route for its input that does not cross the partition, which the first
run showed global routing not to find. The next flow should give those
port registers a branch of the tree built in the south strip, and time
the ECO's new nets with wire before it judges setup room on the inputs.

9. Drop maps
============

``make ir-maps IR_RUN=top-eco-3`` on the final databases (on 6b9b706, four
threads, about 20 minutes; the activity harness of top-route-9 was reused,
the testbench and RTL being unchanged). The make target exits with an
error, since one drop misses its limit (``ir_drop.txt``)::

    workload           rail  level       drop mV   drop %  limit %  result where
    func               VDD   wsl_top       15.01    2.145    2.375  pass   whole grid
    func               VDD   sum            8.34    1.191    3.000  pass   u_band7: top 6.10 mV at its pins
    shift              VDD   sum            7.40    1.057    3.000  pass   u_band3 in the window of phase 3
    shift, no stagger  VDD   wsl_top       12.34    1.763    2.375  pass   whole grid
    func               VSS   wsl_top       16.82    2.403    2.375  FAIL   whole grid
    func               VSS   sum           10.09    1.441    3.000  pass   u_band3: top 7.97 mV at its pins
    shift              VSS   wsl_top        7.69    1.099    2.375  pass   window of phase 3
    shift              VSS   sum            8.84    1.262    3.000  pass   u_band3 in the window of phase 3
    shift, no stagger  VSS   wsl_top       12.55    1.793    2.375  pass   whole grid
    ir_table: 1 drops miss their limit

The top's own functional VSS drop rose from 2.37% (top-route-9) to 2.40%,
0.03 points over the top's share, with the round's 149 clock buffer
copies (BUFx12 to BUFx24) and 2,000 more buffers; every sum of the levels
stays within the 3% of the statement of work. The partition's rows are
unchanged. The maps in ``doc/images`` are this run's.
