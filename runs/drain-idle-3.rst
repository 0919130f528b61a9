=====================================================
Drain idle ECO laid out and signed off, drain-idle-3
=====================================================

1. What was run
===============

The drain idle ECO (design review D13) on the frozen top's final database
of top-route-10, with the release recipe's steps at the pinned thread
counts:

===============================================  ==========  ==============================================
step                                             commit      result
===============================================  ==========  ==============================================
``make eco-final`` with the routed partition's   1d38f88     ``build/eco/drain_idle/6_final.odb``, GDS,
views (ECO script of 14c3d86, 8 threads)                     netlist and SPEF, 64 minutes
``signoff run signoff/wsl_top_drain_idle.toml``  1d38f88     SIGNOFF FAIL: the frozen check's exception
in a clean worktree                                          list, see section 3
the same, after the configuration's fix          de0b91b     SIGNOFF OPEN, 27 passed, section 3
``make eco-post-checks`` with the same views     1d38f88     hand-off views of both levels, scan and flat
                                                             timing checks, section 4
``make handoff-band handoff-top`` from the       28f6c70     the twelve SDC files again, with the clock
ECO's final database                                         gates' fall arc unconditioned, section 4
===============================================  ==========  ==============================================

2. Layout
=========

The script made the same change as in its trials (drain-idle-2), now on
the filled database::

    eco: u_ingress/_1057_ (AND3x1_ASAP7_75t_L) inputs A u_ingress/_0003_, B distributor_idle, C u_ingress/_0000_, D u_ingress/_0002_
    eco: 28 fill cells taken out within 3 um and one row of the old gate
    eco: u_ingress/_1057_ replaced by u_ingress/idle_ready_gate (AND4x1_ASAP7_75t_L)
    eco: u_ingress/idle_ready_gate at (154.278, 632.070) um, 0.000 um from the old gate
    eco: 5 nets rerouted: ingress_idle u_ingress/_0003_ distributor_idle u_ingress/_0000_ u_ingress/_0002_
    eco: detailed_route ended in attempt 1

The router worked over the whole die from the existing wires, as in the
trials. No DRT-1231 stop occurred, so the script's retry was not used.

==============  ============  ==========  ============
step            elapsed       violations  peak memory
==============  ============  ==========  ============
pin access      6 min 27 s    n/a         3.9 GB
iteration 0     25 min 39 s   2           34.0 GB
iteration 1     24 min 56 s   0           34.0 GB
==============  ============  ==========  ============

The antenna check found 0 net and 0 pin violations, and extraction covered
88,514 nets. The final stage filled the gaps around the new gate again
(349,463 fill and decap cells against 349,461 in the frozen database: one
DECAPx4 beside the wider AND4 became three smaller fill cells) and merged
the partitions' GDS.

3. Sign-off
===========

The first whole run, on 1d38f88, failed the frozen check on its own
configuration::

    FAIL  frozen       6 of 7 items passed, 547 s
            fail listed: 1 frozen.except names that match no change: FILLER_*

Its other items passed (ports, pins, pin order, outline, clock tree and
placement: 0 changes; 1 cell added, 1 removed, 5 nets rerouted). The check
does not count fill and decap, so the FILLER_* entry matched nothing. The
configuration now lists the replaced gate only (de0b91b), and the second
whole run, on de0b91b::

    SIGNOFF OPEN wsl_top-drain_idle (not signed off): 27 passed; open: slack, clocks, electrical;
    not applicable: lock, antenna, rebuilt, record

(lock is not applicable in a worktree outside the project's folder). It
took 60 minutes, and its record check wrote 20 figures to
``runs/signoff.csv``.
Each timing figure of the two runs is the same. The open items are in
``signoff/pending`` as wsl_top-drain_idle rows:

=================================  ==========================  ==========================
item                               top-eco-4 (frozen design)   drain-idle-3
=================================  ==========================  ==========================
setup func SS                      -13.6 ps, 2 endpoints       -19.0 ps, 7 endpoints
hold func SS                       passes                      passes (+16.6 ps)
hold func TT                       -4.6 ps, 6 endpoints        -10.3 ps, 6 endpoints
hold func FF                       -20.6 ps, 9 endpoints       -36.5 ps, 15 endpoints
hold shift SS                      passes                      passes (+19.1 ps)
hold shift TT                      -3.5 ps, 8 endpoints        -13.8 ps, 11 endpoints
hold shift FF                      -24.4 ps, 12 endpoints      -31.8 ps, 16 endpoints
port register skew SS              56.8 ps, 6 of 1,604         51.5 ps, 4 of 1,604
port register skew TT              54.6 ps, 2 of 1,604         53.6 ps, 2 of 1,604
port register skew FF              53.1 ps, 2 of 1,604         63.0 ps, 2 of 1,604
clock pin slew TT                  93.6 ps, 4 pins             135.3 ps, 5 pins
slew SS (0.32 ns)                  3 pins, worst 0.341 ns      12 pins, worst 0.478 ns
ir VDD, VSS                        1.091%, 1.467%              1.186%, 1.293%
power (workload, TT)               106.5 mW                    105.1 mW
routing, drc, lvs, parasitics      pass                        pass
bench, equiv, rtl, faults          pass (no faults check)      pass
=================================  ==========================  ==========================

top-eco-4 is an older build of the frozen design (flow of d208f04 on
top-eco-3's databases), so the difference between the columns is that of
the rebuild (top-route-10), not of the ECO: the frozen top's own
sign-off on the rebuilt final database gives every figure of the right
column (top-route-10, section 4). Every setup and hold miss is
on the credit and acknowledge inputs (sign-off's endpoint slacks, ps):

==================  ==========  =========  =========  ==========  ==========
input               setup SS    hold FF    hold TT    shift FF    shift TT
==================  ==========  =========  =========  ==========  ==========
dec_credit[7]       +1.3        -15.0      -0.4       -30.9       -13.8
dec_credit[6]       -2.8        -11.5      +3.2       -27.4       -10.2
dec_credit[5]       -19.0       -30.1      -3.2       -6.1        +14.1
dec_credit[4]       -14.8       -36.5      -9.3       -12.5       +8.0
dec_credit[3]       +14.3       -13.5      -0.1       -31.8       -9.4
dec_credit[2]       +6.7        -11.5      +0.9       -29.8       -8.4
dec_credit[1]       -6.6        -33.6      -10.3      -9.6        +7.0
dec_credit[0]       -11.5       -13.7      +5.8       -29.6       -7.6
dec_ack[7]          -4.7        +2.2       +15.6      -16.1       +6.3
dec_ack[6]          +9.0        -9.4       +4.2       -27.7       -5.1
dec_ack[5]          +7.0        -10.1      +1.5       -28.4       -7.8
dec_ack[4]          +12.5       -11.4      -1.2       -29.7       -10.5
dec_ack[3]          -3.7        -2.1       +10.0      -20.4       +0.7
dec_ack[2]          +6.0        -11.6      +0.8       -29.9       -8.5
dec_ack[1]          +10.4       -13.5      +0.9       -31.8       -8.4
dec_ack[0]          +6.8        -8.6       +5.1       -26.9       -4.2
==================  ==========  =========  =========  ==========  ==========

The two worst slews are the scan-in buffer chains of chains 42 and 46.
Each runs from its gate at the north edge (``scan_in_gate_42`` and
``_46``) through seven BUFx12f buffers to a landing register in the south,
and the segment from (264.2, 758.3) to (253.8, 579.3) um, past partition
u_band4, is routed on M3 for 179 um in the strip between that partition
and the east core edge (read from the final database)::

    net45225 | M4 (264.2,758.3) (283.5,758.3) | M3 (283.5,579.3) (283.5,758.3) | M2 (253.8,579.3) (283.5,579.3)

The other ten are placement buffers of crossbar ports 1 and 6 and one
spine buffer, at 0.32 to 0.36 ns. All twelve stand in the frozen top's
fourth trim report (``reports/8_trim4_electrical.txt``), so they come
from the rebuild; the ECO rerouted none of these nets.

4. Post-checks and hand-off
===========================

``make eco-post-checks`` ran the post-checks on the ECO's netlist and
extraction, and ``make handoff`` within them wrote both levels' views,
the top's from the ECO's final database. It exits with an error on the
top's flat timing alone:

==================================  ================================================================
check                               result
==================================  ================================================================
chain order file and its self-test  PASS (48 chains, 42,034 flops); the cut link and the swapped report fail as they must
scan shift, partition and top       4 of 4 and 48 of 48 chains, 2,022 shift cycles; the self-test's bad inputs fail as they must
scan capture, top                   PASS: 39,986 flops matched, 2,048 bank data bits unknown; a capture with scan_en high fails as it must
partition flat timing               PASS in func and shift at SS and FF
top flat timing, func SS            FAIL: setup +0.9 ps, hold -15.0 ps (13 endpoints)
top flat timing, func FF            FAIL: hold -57.2 ps (16 endpoints)
top flat timing, shift              FAIL: hold -10.7 ps SS (3), -55.7 ps FF (16); setup is the script's (scan_en free)
four-state simulation               PASS
placement targets (own script)      PASS, 29 items; a wrong target file fails as it must
hand-off views                      written for both levels, the top's from this run's final database
==================================  ================================================================

The flat timing script does not list its worst hold endpoints, and they
were not read; its budget reference is the mean over every register, the
partitions' included, so its input hold reads differently from
sign-off's.

The twelve SDC files were first written with the kit's libraries as
delivered. Each was then read back in a scratch session of its own corner
(the final database, the hand-off SPEF, the corner's libraries and
partition model, 5% early and late derates, ``report_checks``). The func
files gave sign-off's figures, but the shift files did not: at SS the
top's shift file read hold -20.4 ps (port 1's ``credit_return``) where
sign-off reads +19.1 ps, and the timer reported 10,126 unconstrained
endpoints. Each shift file named a reference register other than
sign-off's (``u_spine_pipe/write_data_first[17]`` for shift_p2 at SS,
against sign-off's ``u_crossbar/g_landing[2].u_landing/entry_data[85]``),
and the partition's three shift files did the same. Measured in the same
session, the mean arrival of shift_p2 at SS was 818.0 ps with the kit's
libraries and 876.6 ps with the clock gates' enabled fall arc (``when :
"(ENA) + (!ENA * SE)"``) unconditioned, against 876.7 ps in sign-off,
and with the kit's libraries the landing register had no shift_p2
arrival at all. With that condition and scan_en set by case analysis the
timer finds no phase clock behind a clock gate.

The hand-off's SDC rules now read copies of the sequential libraries
without that one condition (``flow/scripts/gate_arcs.awk``, into
``build/handoff/libs``, 28f6c70). The script fails on a library without
clock gates and on one whose condition is already gone, as tried on a
copy cut to its first 100 lines and on a copy with the condition deleted.
After the change every one of the twelve files names the reference
register that sign-off names at its mode and corner (compared with the
partition's sign-off of top-route-10 and this run's), and the top's six
read back as sign-off (ps); the partition's were not read back again:

=====  ======  ==========  ==========  ========  ========  ==================================
mode   corner  setup       sign-off    hold      sign-off  reference for ``dec_credit[7]``
=====  ======  ==========  ==========  ========  ========  ==================================
func   SS      -18.97      -18.97      +16.64    +16.64    port 1's ``dec_tag[12]``
func   TT      +87.70      +87.71      -10.30    -10.30    landing 0's ``entry_data[763]``
func   FF      +137.91     +137.91     -36.45    -36.45    port 2's ``dec_data[66]``
shift  SS      +1,413.51   +1,413.51   +19.14    +19.14    landing 3's ``entry_data[485]``
shift  TT      +1,677.82   +1,677.83   -13.76    -13.76    landing 3's ``entry_data[501]``
shift  FF      +1,823.17   +1,823.17   -31.84    -31.84    landing 5's ``entry_data[784]``
=====  ======  ==========  ==========  ========  ========  ==================================

The flow's own shift sessions read the kit's libraries as delivered, so
they time no register behind a clock gate in shift (section 5).

5. Not run and weaknesses
=========================

No fix of the open items was tried, since the ECO changes only what it
mends. The top's shift sessions in the frozen flow (tree, repair rounds
and trims) read the kit's clock gate arcs with their condition, so their
shift hold repair saw no register behind a clock gate. Sign-off's shift
hold misses are all on the credit and acknowledge inputs, so no miss was
found from it. The flat timing script's worst hold endpoints were not
read.
