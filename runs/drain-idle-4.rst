=====================================================================
Drain idle ECO with the credit inputs' clocks mended, drain-idle-4
=====================================================================

1. What was run
===============

The drain idle ECO (design review D13) again on the frozen top's final
database of top-route-10, its script now making timing edits beside the
gate (``eco/drain_idle/timing.txt``), at the pinned thread counts:

==================================================  ==========  ==============================================
step                                                commit      result
==================================================  ==========  ==============================================
top synthesis, three scratch folders (section 2.1)  bbafbf7,    60,903 and 60,661 cells from the same RTL;
                                                    c52f0a0     the changed script's netlist equals the frozen one
``make eco-synth`` (reference netlist of equiv)     c52f0a0     60,664 cells (60,906 with the view, drain-idle-3)
first trial, ``make eco-final`` (section 3.1)       working     routed to 0 violations, read back, not signed off
                                                    tree
second trial, ``make eco-final`` (section 3.2)      working     routed to 0 violations, read back, not signed off
                                                    tree
third set, ``make eco-final`` (section 4)           e4ad0f2     ``build/eco/drain_idle/6_final.odb``, GDS,
                                                                netlist and SPEF; 42 minutes
``signoff run signoff/wsl_top_drain_idle.toml``     e4ad0f2,    section 5: SIGNOFF OPEN, 28 passed
in a clean worktree, twice                          d178c6b
``make eco-post-checks``                            e4ad0f2     hand-off views, scan and flat timing, section 6
``make ir-maps`` on the ECO's final database        e4ad0f2     drop maps of both workloads, section 7
==================================================  ==========  ==============================================

The trials' timing files were not committed; section 3 gives their
edits. The ECO script of the two trials differs from e4ad0f2's only in the
edit kinds it could read (the second added ``chain`` and the input cell),
in how it rejects a malformed count, and, in the first, in a log line
that gave the gate's distance from its old place from the wrong
coordinates (the gate had not moved).

2. Why the rebuilt top missed more than top-eco-4
=================================================

2.1 Synthesis
-------------

The frozen RTL gave two netlists. ``top_synth.tcl`` took the partition's
cell from its Liberty view where that file existed and from its RTL
otherwise, and make does not list the view as an input of the stage. In
an empty build folder the top is synthesized before the views are
written, so top-route-10 took the RTL path; top-route-9, whose tree and
rounds top-eco-4 kept, ran after the views. Both were synthesized again
here from the same RTL into scratch folders::

    with the view (as top-route-9)       60,903 cells
    from the RTL (as top-route-10)       60,661 cells, byte for byte the frozen 1_synth.v

Every stage after synthesis therefore started from another netlist; the
placement, the tree's balance target (1,031.4 against 994.2 ps) and the
four rounds differ from there on, and which of the differences comes from
the netlist and which from the rounds' own course was not separated. The
stage now always takes the RTL's ports (c52f0a0). The changed script, run
with the view present, writes the frozen netlist byte for byte, so the
frozen database is still what make rebuilds, and no stage of the frozen
top was run again.

2.2 The credit inputs' capture clocks
-------------------------------------

Sign-off times each input from a budget reference register near each
corner's mean clock arrival (port 1's ``dec_tag[12]`` at SS, port 2's
``dec_data[66]`` at FF, in func). Scratch sessions of each mode and
corner, with the hand-off SDC files, the hand-off netlist and the
database's own SPEF, 5% early and late derates, reproduce sign-off's
slack of each of the sixteen credit and acknowledge inputs on
drain-idle-3's database to 0.1 ps, and its five register clock pins over
60 ps at TT. They read the capture registers' clock arrivals (ps, early
at SS for setup, late at FF for hold):

==========================  =======  =======  ============================================
capture register            SS min   FF max   clock driver
==========================  =======  =======  ============================================
port 0 credit_return        822.4    608.4    leaf BUFx24 70 um east of it
port 1 credit_return        870.2    643.4    relay after a 110 um wire
port 2 credit_return        854.6    610.2    port clock buffer
port 3 credit_return        829.4    594.6    group 1 leaf
port 4 credit_return        885.5    666.7    leaf fed back 18 um from port 5's relay
port 5 credit_return        860.8    649.8    relay after 106 um along the south edge
port 6, 7 credit_return     857.9    622.6    port clock buffer, 2 and 33 um away
acknowledge registers       825-864  592-613  group 1 leaves and port clock buffers
references (SS, FF)         968.5    528.6    port output clock trees behind clock gates
==========================  =======  =======  ============================================

Port 5's clock runs from its group's tree at (129.7, 118.0) um through
62, 92 and 106 um of wire to a relay at (196.8, 3.5) um, which the third
round placed at the centroid of its loads; port 4's leaf hangs 18 um back
from that relay. The last three stages take 148.4 ps at SS and 132.8 ps
at FF: wire, which does not speed up at FF as cells do. Such registers
arrive about as early as the others at SS and 40 to 60 ps later at FF,
so that setup at SS allows less data delay than hold at FF and TT needs.

A data path buffer (the rounds' BUFx2 SLVT) costs 17.7 ps of setup at SS
for 8.8 ps of hold at FF and 11.2 to 11.6 ps at TT. With sign-off's
figures of each input and those steps, the best number of buffers for
each input against the figures stated before the ECO (setup -13.6 ps;
hold -4.6 ps TT and -20.6 ps FF in func, -3.5 ps TT and -24.4 ps FF in
shift) leaves every acknowledge input and credit inputs 2 and 3 within
them with one buffer more, and credit inputs 0, 1, 4, 5, 6 and 7 short
by 2.7 to 15.9 ps: those need another clock.

3. Trials
=========

3.1 First trial: the registers on the nets before their relays
--------------------------------------------------------------

The first file moved ports 1, 4, 5, 6 and 7's credit_return clock pins to
the nets that feed their relay or port clock buffer, took 2 or 3 hold
buffers off those inputs, added one on the other eight inputs, split the
slew nets and port 0's granted_band leaf. Routed (37 minutes, 0
violations) and read back: setup -23.8 ps at SS (credit 0, whose leaf
lost the granted_band load and arrived 12 ps earlier), hold -20.5 ps at
TT and -44.1 ps at FF in func (credit 5), -5.5 and -26.0 ps in shift, one
slew pin (a scan-in net beside the new buffers, 0.375 ns), and three
moved registers between 83 and 103 ps of clock pin slew at TT. Port 5's
new clock was 12.8 ps earlier at SS but only 3.5 ps earlier at FF: the
wire before the relay is as slow as the relay's own stage.

A session on placement parasitics (the frozen database, each corner's
libraries and SDC, ``estimate_parasitics -placement`` before and after
the edit) had predicted those changes to within 1.5 to 3 ps (port 4:
-41.7 ps at SS and +26.2 ps of hold at FF, against -40.3 and +24.5 ps
routed; port 5: -14.0 and +5.2, against -12.8 and +3.5), and was used to
compare buffer chains of each register's own from earlier tree nets.

3.2 Second trial: buffer chains
-------------------------------

The second file gave ports 4 and 5 a chain of four BUFx12f RVT buffers
from their group's tree net at (129.7, 118.0) um, port 1 three LVT ones
from the same net, port 0 two LVT ones from its group's root net on the
south edge, ports 6 and 7 two RVT ones from that net, with the input
buffers that the estimates asked for, and split one more scan-in net.
Routed (37 minutes, 0 violations) and read back: no slew pin, no clock
pin over 69 ps, but the chains of group 2 (ports 1, 4, 5) arrived 9 to 12
ps later and those of group 3 (ports 0, 6, 7) 10 to 15 ps earlier than
the estimates at every corner alike: setup -25.9 ps (credit 0), hold
-13.7 ps TT and -31.5 ps FF in func (credits 4 and 1), shift within the
stated figures; a new hold miss of -5.3 ps at FF on the scan path from
port 5's credit_return to its dec_valid register.

3.3 Third set
-------------

The third file (e4ad0f2) keeps the second trial's chains, with port 1's
chain one stage shorter, takes each input's buffers from the second
trial's routed figures and the step sizes above (an LVT hold buffer in
place of an SLVT one where a whole buffer was too much: 3.5 ps more setup
at SS for 2.1 ps of hold at TT), and puts an LVT buffer on the scan net
into port 5's dec_valid. Its edits, as the script reported them::

    eco chain: port 5 and port 4 credit_return to eco_chain_net_4, 4 buffers from clknet_3_0_1_group_clock[2]_regs
    eco chain: port 1 credit_return to eco_chain_net_7, 2 buffers from clknet_3_0_1_group_clock[2]_regs
    eco chain: port 0 credit_return to eco_chain_net_9, 2 buffers from clknet_0_clonenet_1_group_clock[3]_regs
    eco chain: port 6 and port 7 credit_return to eco_chain_net_11, 2 buffers from clknet_0_clonenet_1_group_clock[3]_regs
    eco input: dec_credit[5] +1, dec_credit[1] -3, dec_credit[0] -1, dec_credit[6] -1, dec_credit[7] -1
    eco input: dec_ack[0, 1, 2, 4, 5, 6] +1, dec_credit[2, 3] +1 (BUFx6f SLVT on dec_ack[2], dec_ack[5], dec_credit[2])
    eco resize: six SLVT hold buffers of credits 1, 6 and 7 to LVT; place33937 BUFx2 to BUFx4
    eco split: net45225, net45253, net52441 (scan-in), net39853, port 1's net37594, port 6's _1197_,
               net45292 (scan hold), the granted_band leaf
    eco timing: 34 new or resized cells, 7 removed, 904 fill cells taken out
    eco: 67 nets rerouted

4. Layout
=========

The router worked over the whole die from the existing wires: 6
iterations, 31 minutes at 8 threads, peak 33.8 GB, 0 violations; 0
antenna violations. The final stage placed 349,485 fill and decap cells
(349,463 in drain-idle-3) and merged the partitions' GDS. The frozen
check's exceptions (``signoff/wsl_top_drain_idle.toml``) list the
replaced gate, the six buffers and the relay taken out, the eight
registers whose clock pins moved and the eleven new clock buffers; cells
resized in place count as no change there. Its run on this database alone
(``--only frozen``) passed: 20 clock tree and 8 placement changes, each
listed.

Read back as in section 2.2, ps (frozen top, drain-idle-3, against this
database):

==============  ====================================  ====================================
input           drain-idle-3                          drain-idle-4
                setup SS / hold fTT fFF sTT sFF       setup SS / hold fTT fFF sTT sFF
==============  ====================================  ====================================
dec_credit[0]   -11.5 / 5.8 -13.7 -7.6 -29.6          -8.4 / 17.8 -0.4 4.4 -16.3
dec_credit[1]   -6.7 / -10.3 -33.6 7.0 -9.6           -11.8 / 3.9 -18.5 21.1 5.5
dec_credit[2]   6.7 / 0.9 -11.5 -8.4 -29.8            -9.9 / 11.3 -3.2 2.0 -21.5
dec_credit[3]   14.3 / -0.1 -13.5 -9.4 -31.8          -1.8 / 11.0 -4.8 1.7 -23.1
dec_credit[4]   -14.8 / -9.3 -36.5 8.0 -12.5          -10.2 / -2.8 -15.8 14.3 8.1
dec_credit[5]   -19.0 / -3.2 -30.1 14.1 -6.1          -9.9 / -2.1 -15.4 15.0 8.6
dec_credit[6]   -2.8 / 3.2 -11.6 -10.2 -27.4          -8.1 / 12.7 -2.6 -0.8 -18.4
dec_credit[7]   1.2 / -0.4 -15.0 -13.8 -30.9          -15.2 / 11.8 -4.0 -1.6 -19.9
dec_ack[0]      6.8 / 5.1 -8.6 -4.2 -26.9             -9.0 / 16.0 -0.0 6.7 -18.3
dec_ack[1]      10.4 / 0.9 -13.5 -8.4 -31.8           -5.4 / 11.5 -5.2 2.2 -23.5
dec_ack[2]      6.0 / 0.8 -11.6 -8.5 -29.9            -10.4 / 11.1 -3.4 1.7 -21.7
dec_ack[3]      -3.7 / 10.0 -2.1 0.7 -20.4            -3.8 / 10.1 -2.0 0.8 -20.4
dec_ack[4]      12.5 / -1.2 -11.4 -10.5 -29.7         -5.1 / 9.8 -2.8 0.5 -21.1
dec_ack[5]      7.0 / 1.6 -10.1 -7.8 -28.4            -9.7 / 12.1 -1.7 2.7 -20.0
dec_ack[6]      9.0 / 4.2 -9.4 -5.1 -27.7             -6.5 / 15.0 -0.9 5.6 -19.2
dec_ack[7]      -4.7 / 15.6 2.2 6.3 -16.1             -4.8 / 15.7 2.3 6.4 -16.0
==============  ====================================  ====================================

Port 7's credit misses the stated setup figure by 1.6 ps. Its shift hold
at TT (-1.6 ps) leaves 1.9 ps, and every step left (an SLVT buffer, an
LVT or RVT one in its place) costs more shift hold at TT than that for
1.6 ps of setup, so a fourth layout with this structure was not made.

5. Sign-off
===========

The first whole run, ``signoff run signoff/wsl_top_drain_idle.toml -j 10
--record`` in a clean worktree of e4ad0f2 (43 minutes), gave::

    SIGNOFF FAIL wsl_top-drain_idle (not signed off): 27 passed; failed: electrical; open: slack, clocks;
    not applicable: lock, antenna, rebuilt, record

electrical failed only on its row in ``signoff/pending`` (``nothing fails
under the pending row wsl_top-drain_idle:electrical: remove the row``):
every slew and capacitance item passed. The row was removed and the rows
of slack and clocks given this run's figures (d178c6b), and the whole run
was repeated in a clean worktree of d178c6b::

    SIGNOFF OPEN wsl_top-drain_idle (not signed off): 28 passed; open: slack, clocks;
    not applicable: lock, antenna, rebuilt, record

Its figures equal the first run's. The open items, in ``signoff/pending``:

====================================  ==========================  ==========================  ==========================
item                                  stated before (top-eco-4)   drain-idle-3                drain-idle-4
====================================  ==========================  ==========================  ==========================
setup func SS                         -13.6 ps, 2 endpoints       -19.0 ps, 7                 -15.2 ps, 16 (TNS -0.129 ns)
hold func SS                          passes                      passes                      passes
hold func TT                          -4.6 ps, 6                  -10.3 ps, 6                 -1.8 ps, 2
hold func FF                          -20.6 ps, 9                 -36.5 ps, 15                -18.7 ps, 15
hold shift SS                         passes                      passes                      passes
hold shift TT                         -3.5 ps, 8                  -13.8 ps, 11                -1.5 ps, 4
hold shift FF                         -24.4 ps, 12                -31.8 ps, 16                -23.5 ps, 13
port register skew SS                 56.8 ps, 6 of 1,604         51.5 ps, 4                  51.4 ps, 4
port register skew TT                 54.6 ps, 2                  53.6 ps, 2                  64.4 ps, 1
port register skew FF                 53.1 ps, 2                  63.0 ps, 2                  75.1 ps, 1
clock pin slew TT                     93.6 ps, 4 pins             135.3 ps, 5                 66.0 ps, 2
slew (0.32 ns)                        3 pins at SS, 0.341 ns      12 pins at SS, 0.478 ns     passes at every corner
ir VDD, VSS                           1.091%, 1.467%              1.186%, 1.293%              1.192%, 1.299%
power (workload, TT)                  106.5 mW                    105.1 mW                    105.2 mW
routing, drc, lvs, parasitics         pass                        pass                        pass
bench, equiv, rtl, faults, frozen     pass                        pass                        pass
====================================  ==========================  ==========================  ==========================

The setup misses at SS are port 7's credit (-15.2 ps) and, within the
stated figure, fifteen other credit and acknowledge inputs between -1.8
and -11.8 ps, whose hold buffers the ECO set against their hold figures.
Port 5's dec_valid register is the one port register over the skew limit
at TT and FF: it shared port 4's credit_return leaf behind port 5's relay
(both 63.0 ps late at FF in drain-idle-3), stayed there when the ECO gave
both credit registers a clock chain, and that branch arrives 14 ps later
than before, since the chains load the tree net ahead of it (clock arrival
at its pin, late at FF: 666.7 ps in drain-idle-3, 680.3 ps here, in a
read-back session). Moving it onto the chain is the next edit; it was not
laid out. The two clock pins over 60 ps at TT are port 6's landing
entries ``entry_data[585]`` and ``[580]`` (66.0 and 63.7 ps), as in
drain-idle-3. The drc deck found 337,305 markers on its 459 windows, all in the 17 rules that stock blocks break (337,195 in drain-idle-3). The record check wrote this run's 20 figures to
``runs/signoff.csv``.

6. Post-checks and hand-off
===========================

``make eco-post-checks`` ran the post-checks on the ECO's netlist and
extraction, and ``make handoff`` within them wrote the top's views from the
ECO's final database (the partition's, whose database is unchanged, stood
from 28f6c70). It exits with an error on the top's flat timing alone:

==================================  ================================================================
check                               result
==================================  ================================================================
chain order file and its self-test  PASS (48 chains, 42,034 flops); the cut link and the swapped report fail as they must
scan shift, partition and top       4 of 4 and 48 of 48 chains, 2,022 shift cycles; the self-test's bad inputs fail as they must
scan capture, top                   PASS: 39,986 flops matched, 2,048 bank data bits unknown; a capture with scan_en high fails as it must
partition flat timing               PASS in func and shift at SS and FF
top flat timing, func SS            FAIL: setup +3.1 ps (into u_band3's history write data), hold -7.5 ps (2 endpoints)
top flat timing, func FF            FAIL: hold -39.2 ps (16 endpoints)
top flat timing, shift              FAIL: hold -10.6 ps SS (3), -37.6 ps FF (16); setup is the script's (scan_en free)
four-state simulation               PASS
placement targets (own script)      PASS; a wrong target file fails as it must
hand-off views                      written for both levels, the top's from this run's final database
==================================  ================================================================

Each of the top's six SDC files names the reference registers that
sign-off's effective SDC of the same mode and corner names (compared file
by file with sign-off's whole run on d178c6b), and read back in a session
of its own corner with the hand-off netlist and SPEF and 5% derates, they
give sign-off's figures (ps):

=====  ======  ==========  ==========  ========  ========
mode   corner  setup       sign-off    hold      sign-off
=====  ======  ==========  ==========  ========  ========
func   SS      -15.16      -15.16      passes    passes
func   TT      passes      passes      -1.78     -1.78
func   FF      passes      passes      -18.71    -18.71
shift  SS      passes      passes      passes    passes
shift  TT      passes      passes      -1.54     -1.54
shift  FF      passes      passes      -23.49    -23.49
=====  ======  ==========  ==========  ========  ========

7. Drop maps
============

``make ir-maps IR_DIR=build/ir-di4 IR_RUN=drain-idle-4`` with the ECO's
final database, netlist and SPEF at the top (the activity harness built
afresh in its own folder; about 50 minutes beside sign-off). Every drop
passes (``ir_drop.txt``)::

    workload           rail  level       drop mV   drop %  limit %  result where
    func               VDD   wsl_top       13.99    1.998    2.375  pass   whole grid
    func               VDD   sum            8.32    1.189    3.000  pass   u_band7: top 6.09 mV at its pins
    shift              VDD   sum            7.40    1.058    3.000  pass   u_band3 in the window of phase 3
    shift, no stagger  VDD   wsl_top       11.80    1.686    2.375  pass   whole grid
    func               VSS   wsl_top       16.02    2.288    2.375  pass   whole grid
    func               VSS   sum           10.03    1.433    3.000  pass   u_band3: top 7.91 mV at its pins
    shift              VSS   wsl_top        8.04    1.148    2.375  pass   window of phase 2
    shift              VSS   sum            8.83    1.262    3.000  pass   u_band3 in the window of phase 3
    shift, no stagger  VSS   wsl_top       13.33    1.904    2.375  pass   whole grid

The top's own functional VSS drop is 2.29% against 2.41% on top-eco-4, an
older build of the frozen design with other buffers; the rebuilt frozen
top was not mapped on its own, so how much of the difference is the
ECO's was not separated. The maps in ``doc/images`` are this run's.

8. Not run, and weaknesses
==========================

- The frozen top's own configuration (``signoff/wsl_top.toml``) was not
  run again: its database and netlist are those of its run on de0b91b
  (top-route-10), whose figures stand.
- The frozen flow's rounds still place relays at the centroid of their
  loads and leave the credit capture registers on wire-heavy clock
  endings; the mend acts in the ECO, since the ECO must keep the frozen
  design's scripts as they are so that make rebuilds its start. A new
  build of the frozen design would carry it from the rounds again.
- The clock chains were chosen on placement estimates whose error on
  chains was 9 to 15 ps, corrected by the routed trials, not by a model.
