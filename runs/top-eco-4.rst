===================================================================
Third repair round with each corner's own port reference, top-eco-4
===================================================================

1. What was run
===============

The third repair round (flow of 7301049) ran on top-eco-3's databases up
to its second trim, with ``make top-trim3
TOP_BAND_ODB=build/wsl_band/6_final.odb
TOP_BAND_SPEF=build/wsl_band/8_route.spef`` and ``-o`` on the tree,
route, both ECO and both trim databases, then ``make top-final`` with the
same options, sign-off whole and the post-checks. Fourteen threads. The
stage's files were committed before it started.

The cause it was built on came from reading sign-off's worst path of
top-eco-3 against the same path in a flow session. The mode SDCs count
every port budget from the register nearest the mean clock arrival
(``at_mean_arrival``). Sign-off times one corner a session and takes, at
SS, ``u_config_sync/commit_rounds[1]`` (the slow mean, 900.9 ps) and, at
FF, ``g_landing[5].u_landing/pending[9]`` (557.5 ps). Every flow session
after the tree loads both corners and gets one register nearest both
means at once, ``g_port[1].u_port/busy``, whose late arrival at the slow
corner lies 31.7 ps before that of sign-off's slow reference. A scratch
two-corner session on top-eco-3's final database with sign-off's own
extraction read:

======================================  ====================  ====================  ====================
endpoint (setup SS / hold FF, ps)       two-corner session    with corner budgets   sign-off
======================================  ====================  ====================  ====================
port 7 ``credit_return`` (dec_credit)   -4.27 / +1.14         -36.02 / -3.98        -36.0 / -4.0
port 5 ``credit_return`` (dec_credit)   +26.20 / -23.01       -5.55 / -28.12        -5.5 / -28.1
``ack_captured[4]`` (dec_ack)           +54.85 / -21.43       +23.10 / -26.55       +23.1 / -26.5
ingress ``beat_data[118]`` (syn_data)   +10.35 / +100.12      -21.39 / +95.00       -21.4 / +95.0
``syn_ready`` (output, setup SS)        not read              +241.46               +241.6
======================================  ====================  ====================  ====================

So every repair stage after the tree had worked against an input budget
32 ps easier at SS than sign-off's, which is the cause of the 30 to 40 ps
that top-eco-3's record found between the stage figures and sign-off on
the inputs. ``flow/scripts/corner_budgets.tcl`` (new) finds each
corner's own reference as sign-off does and moves every port delay with a
reference pin by the difference (OpenSTA keeps one reference pin for each
port and clock edge, so the values move, not the pin); the ECO, trim and
report sessions call it after reading the extraction.

The round repeats both ECO sessions on the second round's routing and
threshold swaps, the func session timed on that extraction with the
corrected budgets. Steps new in this round (eco.mk):

- Hold buffers on setup paths: each path under the setup margin at SS
  loses the flow's hold buffer on it whose removal keeps the most hold
  (its worst hold slack, less its own late delay, above the hold margin
  and 15 ps for shift). A scratch session on the second trim's
  extraction removed 185 and left 15 paths under the margin, all on the
  credit and acknowledge inputs.
- Input windows: the hold buffers on input paths still under the setup
  margin take the SLVT flavour, whose delay at FF costs less at SS
  (BUFx2: 1.66 against 1.89 for RVT in the library's tables), the input
  hold step adds SLVT buffers, and where the window is too narrow for
  both margins it adds while setup, less one buffer, stays above hold
  plus one buffer's delay at FF.
- Relays, in the shift session ahead of routing: clock pin groups beyond
  the split's 60 um reach get a buffer of their own at their centroid,
  fed from the split buffer's output. A scratch func session that placed
  them before the setup repair timed the changed long net without its
  wire, read port 7's ``credit_return`` clock 45 ps early and repaired
  setup against -81.3 ps; the shift session times no port path's clock in
  func.

2. Third round: func session
============================

On the second trim's extraction with the corrected budgets
(``8_eco3_func.log``, 4 minutes)::

    corner budgets: clk shifts input max +31.7, min -5.1, output max -31.6, min +7.0 ps
    corner budgets: aclk shifts input max +1.3, min +0.2, output max -1.4, min -0.3 ps
    setup WNS slow, routed (ps)           -36.0
    setup TNS slow, routed (ps)         -1283.3
    hold WNS fast, routed (ps)            -28.1
    hold WNS slow, routed (ps)            -26.0
    eco port clocks late: port_clock_8353217 removed before port_clock_8353217
    eco: 22 clock buffers over the limit, 13 split, 30 copies, 0 relays
    eco port clocks window: clk, floor 915.9 ps, 1 buffers, predicted mean 966.0 ps, worst 39.9 ps from it
    [INFO RSZ-0051] Resized 456 instances: 80 up, 0 up match, 0 down, 376 VT
    eco setup hold buffers round 1: 0 paths under the margin, 0 hold buffers removed
    eco: 0 hold buffers on input paths under the setup margin swapped to SL
    eco: 5 input hold buffers
    [INFO RSZ-0032] Inserted 340 hold buffers.
    setup WNS slow, repaired, estimated (ps)     -6.6
    hold WNS fast, repaired, estimated (ps)    -28.9
    hold WNS slow, repaired, estimated (ps)    -12.1

The session's routed figures equal sign-off's on top-eco-3 (-36.0 ps,
-28.1 ps): the corrected budgets hold in the flow. Two faults of this
round showed in the log and in the routed result below:

- The setup repair ran first and met the setup margin by 376 threshold
  swaps and 80 upsizes, so the two new steps found nothing to do. It
  started from -75.6 ps on ``ack_captured[5]``, not -36.0 ps: taking out
  ``port_clock_8353217`` joined the register's clock net to the one
  before it, which the session then timed without its wire, and the
  register's clock read early. The swaps sped up the acknowledge inputs'
  paths against that false setup miss, and cost their hold at FF once
  the wire was back.
- The relays, placed by the shift session, delayed port 7's
  ``credit_return`` and ``ack_captured[6]`` and ``[7]`` (they clock the
  south strip group at x = 265 um), and port 7's ``credit_return``
  launches into the landing entries' ``pending`` bits across the spine.

3. Third round: shift session, routing and trim
================================================

The shift session placed four relays (``clock_balance_15244154``,
``wire43990`` and two groups of ``wire43984``), repaired shift hold and
routed every net again::

    eco clock relay: 2 pins of clock_balance_15244154 at 265.2 2.6 um
    eco clock relay: 2 pins of wire43990 at 265.6 3.2 um
    eco: 9 clock buffers over the limit, 0 split, 0 copies, 4 relays
    violations by iteration: 62998 17778 16333 712 37 1 1 0
    [INFO DRT-0267] cpu time = 09:50:46, elapsed time = 00:48:38, memory = 25716.03 (MB), peak = 34213.82 (MB)

The routed extraction (``8_eco3_summary.txt``) read setup -50.0 ps at SS
(port 7's ``credit_return`` into ``g_landing[2]``'s ``pending[31]``),
hold -34.8 ps at SS and -42.1 ps at FF in func (``dec_ack[4]``,
``dec_ack[5]``, ``dec_credit[7]``) and -64.6 ps at FF in shift
(``dec_ack[4]``); 5 of 10,970 register clock pins over 60 ps at SS
(worst 96.9 ps, port 6's ``dec_valid``; top-eco-3's routing: 11, 145.6
ps) and 14 pins over the 0.32 ns slew at SS. The trim stage then took
setup to -3.7 ps (1,715 threshold swaps, SLVT 2.9%), hold unchanged. The
final stage wrote its database (``make top-final``, kept aside); it was
not signed off, since the fourth round below was built on it at once.

4. Fourth round
===============

The fourth round (flow of d208f04: 8d9ba81 with the shift session's input
hold) ran on the third round's trim with ``make top-trim4`` and ``-o`` on
every earlier database, then ``make top-final``. It repairs data paths
only (eco.mk): no port clock plan, late register step, split, relay or
clock net buffer, whose changed clock nets a session on the extraction
times without wire; clock buffers over the slew limit are still resized.
The hold buffer removal and the input windows now run ahead of the setup
repair, and the shift session adds delay buffers at the held credit and
acknowledge inputs that miss shift hold, each taking its cost from the
setup slack that the func session wrote for that input.

Func session on the third trim's extraction (``8_eco4_func.log``)::

    setup WNS slow, routed (ps)            -3.7
    hold WNS fast, routed (ps)            -42.1
    hold WNS slow, routed (ps)            -34.8
    eco clock slew round 1: 9 drivers over the limit, 3 resized
    eco setup hold buffers round 1: 14 paths under the margin, 1 hold buffers removed
    eco: 14 hold buffers on input paths under the setup margin swapped to SL
    setup WNS slow, input window flavour (ps)      7.4
    eco: 19 input hold buffers
    [INFO RSZ-0032] Inserted 75 hold buffers.
    setup WNS slow, repaired, estimated (ps)      3.4
    hold WNS fast, repaired, estimated (ps)    -23.5
    hold WNS slow, repaired, estimated (ps)     15.8

The held inputs' setup after it (``8_eco4_port_setup.txt``) lay between
+3.4 ps (``dec_credit[6]``) and +17.6 ps (``dec_ack[4]``), so the shift
session, which read shift hold at -33.9 ps at FF on the extraction with
the func session's new nets unwired, added 3 buffers::

    eco shift input hold round 1: 3 buffers
    hold WNS fast, repaired, estimated (ps)    -25.5
    violations by iteration: 63035 17403 16500 687 29 0
    [INFO DRT-0267] cpu time = 10:08:01, elapsed time = 00:49:50, memory = 26987.11 (MB), peak = 35206.93 (MB)

The routed extraction (``8_eco4_summary.txt``) read setup -13.6 ps at SS
(``dec_credit[6]``), hold +14.6 ps at SS and -20.6 ps at FF in func and
-31.1 ps at FF in shift, all on the credit and acknowledge inputs; 5
register clock pins over 60 ps at SS (worst 96.5 ps) and 3 pins over the
0.32 ns slew. The trim stage swapped 10 gates and left the figures as
they were (-13.6 ps); the final stage wrote the database, GDS and views
(``make top-final``, 6 minutes).

5. Stage figures
================

Each stage's own report, on its own extraction; from the third round on
with each corner's own port budget reference, so that these rows and
sign-off's can be compared (the earlier rows read the inputs' setup 30 to
40 ps better):

===================  =================  =================  ================  ================  ===============
stage                setup WNS SS (ps)  setup TNS SS (ns)  hold WNS SS (ps)  hold WNS FF (ps)  cell area (um2)
===================  =================  =================  ================  ================  ===============
trim 2 (8_trim2)     -4.3               -0.006             -20.9             -23.0             12,499.4
sign-off, top-eco-3  -36.0              -1.28              -18.0             -28.1             12,499.4
ECO 3 (8_eco3)       -50.0              -0.27              -34.8             -42.1             12,537.8
trim 3 (8_trim3)     -3.7               -0.005             -34.8             -42.1             12,537.8
ECO 4 (8_eco4)       -13.6              -0.025             +14.6             -20.6             12,545.6
trim 4 (8_trim4)     -13.6              -0.021             +14.6             -20.6             12,545.6
sign-off             -13.6              -0.021             passes            -20.6             12,545.6
===================  =================  =================  ================  ================  ===============

6. Sign-off
===========

``signoff run signoff/wsl_top.toml -j 10 --record`` in a clean worktree of
d208f04, on the fourth round's final database; 36 minutes::

    SIGNOFF OPEN wsl_top (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

====================================  ==========================  ==========================
item                                  top-eco-3                   top-eco-4
====================================  ==========================  ==========================
setup func SS                         -36.0 ps, 150 endpoints     -13.6 ps, 2 endpoints
hold func SS                          -18.0 ps, 6 endpoints       passes
hold func TT                          -16.1 ps, 5 endpoints       -4.6 ps, 6 endpoints
hold func FF                          -28.1 ps, 17 endpoints      -20.6 ps, 9 endpoints
hold shift SS                         passes                      passes
hold shift TT                         -20.2 ps, 5 endpoints       -3.5 ps, 8 endpoints
hold shift FF                         -37.7 ps, 16 endpoints      -24.4 ps, 12 endpoints
port register skew SS                 60.5 ps, 2 of 1,604         56.8 ps, 6 of 1,604
port register skew TT                 46.5 ps, passes             54.6 ps, 2 of 1,604
port register skew FF                 44.7 ps, passes             53.1 ps, 2 of 1,604
clock pin slew TT                     142.8 ps, 9 pins            93.6 ps, 4 pins
slew SS (0.32 ns)                     37 pins, worst 0.402 ns     3 pins, worst 0.341 ns
ir VDD, VSS                           1.087%, 1.467%              1.091%, 1.467%
power (workload, TT)                  106.3 mW                    106.5 mW
routing, drc, lvs, parasitics         pass                        pass
levels, goals                         pass                        pass
====================================  ==========================  ==========================

Every setup and hold miss left is on the credit and acknowledge inputs
(sign-off's endpoint slacks, ps):

==================  ==========  =========  =========  ==========  ==========
input               setup SS    hold FF    hold TT    shift FF    shift TT
==================  ==========  =========  =========  ==========  ==========
dec_credit[7]       -7.7        -12.9      +5.3       -24.4       -3.1
dec_credit[6]       -13.6       -12.7      +6.7       -24.1       -1.7
dec_credit[5]       +11.8       -20.6      -4.6       -10.6       -3.3
dec_credit[1]       +5.3        -19.2      -2.5       -9.2        -1.2
dec_credit[4]       +13.4       -17.1      -2.3       -7.0        -1.0
dec_credit[0]       +16.0       -13.2      +2.4       -16.7       +9.6
dec_ack[6]          +13.9       -8.4       -1.6       -17.4       -3.5
dec_ack[7]          +11.4       -7.8       -0.4       -16.8       -2.3
dec_ack[5]          +18.7       -4.5       -0.9       -13.5       -2.8
dec_ack[4]          +2.6        +0.5       +7.3       -8.5        +5.4
dec_ack[0]          +12.0       +7.1       +14.9      -1.9        +13.0
dec_ack[1]          +12.6       +7.3       +13.1      -1.7        +11.2
==================  ==========  =========  =========  ==========  ==========

The ingress beat registers' setup (-21.4 ps in top-eco-3) passes, and no
other endpoint misses. Port 6's ``credit_return`` is the register over
the port skew limit at every corner (56.8 ps after the mean at SS), and
port 6's ``dec_valid`` has the worst clock pin slew (93.6 ps at TT). The
record check wrote this run's 20 figures to ``runs/signoff.csv``.

7. Post-checks
==============

``make -k post-checks`` on the same databases, beside sign-off (it exits
with an error on the top's flat timing alone):

==================================  ================================================================
check                               result
==================================  ================================================================
chain order file and its self-test  PASS (48 chains, 42,034 flops); the cut link and the swapped report fail as they must
scan shift, top                     48 of 48 chains, 2,022 shift cycles; the cut link, swapped order and flipped parity fail as they must
scan capture, top                   PASS: 39,986 flops matched, 2,048 bank data bits unknown; a capture with scan_en high fails as it must
partition flat timing               PASS in func and shift at SS and FF
top flat timing, func SS            FAIL: setup -34.8 ps (2 endpoints, into u_band3's history write data), hold -36.0 ps (16)
top flat timing, func FF            FAIL: hold -50.4 ps (16 endpoints, the credit and acknowledge inputs)
top flat timing, shift              FAIL: hold -37.1 ps SS (70 endpoints), -58.8 ps FF (16); setup is the script's (scan_en free)
four-state simulation               PASS
hand-off views (make handoff)       written for both levels
==================================  ================================================================

The flat netlist's budget reference is the register nearest the mean of
every register, the partitions' included, and its early arrival at FF
(493.1 ps in the worst hold path) lies 37 ps before that of sign-off's FF
reference (0.95 times 558.2 ps), so the flat hold of the inputs reads
worse than sign-off's by about that much.

8. Diagnosis and next flow
==========================

Against top-eco-3, the two rounds took setup from -36.0 ps on 150
endpoints to -13.6 ps on 2, hold at SS to passing in both modes, hold at
FF from -28.1 to -20.6 ps in func and from -37.7 to -24.4 ps in shift,
pins over the 0.32 ns slew from 37 to 3 and register clock pins over 60 ps
from 9 to 4; port register skew now misses at every corner on port 6's
credit return register, by 3 to 7 ps. What decided the result, read from
the logs and the paths:

- The corrected budgets (section 1): with them the fourth round's func
  figures equal sign-off's (setup -13.6 ps, hold -20.6 ps at FF, on the
  same endpoints); its shift report, with scan_en free, read -31.1 ps at
  FF against sign-off's -24.4 ps.
- The credit and acknowledge inputs are all that miss, and on each the
  misses in the three checks (setup at SS, hold at FF in func and in
  shift) cannot all be met by data path delay: adding an SLVT buffer
  costs about 22 ps of setup for about 12 ps of hold. The budget leaves
  650 ps of the 1,000; sign-off's 5% derates on the reference register's
  and the capture flop's clock paths, each about 900 ps at SS and 560 ps
  at FF, with no common-path credit between them (the reference is not a
  launching register), take about 90 ps of the setup window and 55 ps of
  hold, and the rest of the setup window (about 210 ps of data delay) is
  less than the SS delay of the cells that give the 100 ps of hold needed
  at FF. Lower clock latency at the top would narrow both derate shares;
  the tree reaches the partition clock pins at 620 to 673 ps at SS.
- The fourth round's balance rule stops while setup, less one buffer,
  would fall below hold plus one buffer's delay at FF; it should stop
  only when a buffer no longer raises the worse of the two (dec_credit[5]
  at +11.8 ps of setup and -20.6 ps of hold would take one more), and it
  sees only func hold in the func session and only func setup in the
  shift session.
- The third round's clock edits (the late register step's merged net, the
  relays) moved port registers' clocks without their wire in the session
  that judged them; port 6's credit return register, 56.8 ps after the
  mean at SS, was not touched by the fourth round, which made no clock
  edit.

9. Drop maps
============

``make ir-maps IR_RUN=top-eco-4`` on the final databases (on d208f04,
after the post-checks, about 23 minutes; the activity harness built for
top-route-9 was reused, the testbench and RTL being unchanged). The make
target exits with an error, since one drop misses its limit
(``ir_drop.txt``)::

    workload           rail  level       drop mV   drop %  limit %  result where
    func               VDD   wsl_top       15.04    2.148    2.375  pass   whole grid
    func               VDD   sum            8.34    1.192    3.000  pass   u_band7: top 6.11 mV at its pins
    shift              VDD   sum            7.40    1.057    3.000  pass   u_band3 in the window of phase 3
    shift, no stagger  VDD   wsl_top       12.42    1.774    2.375  pass   whole grid
    func               VSS   wsl_top       16.86    2.408    2.375  FAIL   whole grid
    func               VSS   sum           10.09    1.441    3.000  pass   u_band3: top 7.97 mV at its pins
    shift              VSS   wsl_top        7.70    1.100    2.375  pass   window of phase 3
    shift              VSS   sum            8.84    1.263    3.000  pass   u_band3 in the window of phase 3
    shift, no stagger  VSS   wsl_top       12.63    1.805    2.375  pass   whole grid
    ir_table: 1 drops miss their limit

Against top-eco-3 the top's own functional VSS drop rose from 2.403% to
2.408% with the two rounds' buffers; every sum of the levels stays within
the 3% of the statement of work. The maps in ``doc/images`` are this
run's.
