===================================================
Top rebuilt from a clean build folder, top-route-10
===================================================

1. What was run
===============

The build folder was empty, so the frozen design was rebuilt from the
committed files of 31db30b with the release recipe's steps: ``make
band-final``, ``make band-views`` and ``make top-final``, the last two with
``TOP_BAND_ODB=build/wsl_band/6_final.odb
TOP_BAND_SPEF=build/wsl_band/8_route.spef``, at the pinned thread counts.
A first attempt ran ``make top-final`` without the routed partition's
views, so the top's floorplan, placement and tree were built on the placed
partition's views; it was stopped after the tree, and only the partition's
stages, which do not read those views, were kept.

The build folder was kept into the next working session, where the same
``make top-final`` command on 14c3d86 went on from the first round's trim
database. The commits after 31db30b change the Makefile only by including
the ECO's make file (which sets no ``TOP_*`` variable) and in its sign-off and
test targets, and otherwise the ECO's and the hand-off's own make files
and scripts, which no stage of the top reads; make rebuilt nothing before
the second round.

2. Partition
============

The partition's stages gave the same database as before. Its whole
sign-off on the rebuilt files (``signoff run signoff/wsl_band.toml -j 6``)::

    SIGNOFF PASS wsl_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +193.6 ps and hold +0.6 ps (FF, func), as in top-route-7's
partition, and the record check within 2% of ``runs/signoff.csv``.

3. Top
======

The top's stages did not repeat top-route-9 and top-eco-4, whose earlier
stages were built by older flows and taken over with make's -o. The
tree's balance target is about 37 ps later::

    balance round 1: target 1031.4 ps, top registers 267.6 to 1098.9 ps
    branch means, slow: 991.2 to 1060.1 ps, spread 68.9 ps

against 994.2 ps and branch means of 952.4 to 1,015.2 ps in top-route-9.
Each stage's summary, on the flow's own constraints (estimates before
routing, the route stage's extraction after it):

===================  =================  =================  ================  ================  ===============
stage                setup WNS SS (ps)  setup TNS SS (ns)  hold WNS SS (ps)  hold WNS FF (ps)  cell area (um2)
===================  =================  =================  ================  ================  ===============
placement (5_place)  +19.9              0                  -7.5              -35.0             10,978.2
tree (7_cts)         +8.8               0                  -95.4             -108.2            12,049.5
route (8_route)      -87.5              -6.2               -101.3            -99.1             12,049.5
ECO (8_eco)          -84.2              -5.4               -78.9             -69.7             12,110.1
trim (8_trim)        +4.4               0                  -78.9             -69.7             12,110.1
ECO (8_eco2)         -190.8             -10.5              -9.1              -62.3             12,279.4
trim (8_trim2)       -101.0             -1.38              -9.1              -62.3             12,279.4
ECO (8_eco3)         -44.5              -0.22              +7.9              -53.2             12,322.4
trim (8_trim3)       -5.7               -0.009             +7.9              -57.9             12,322.4
ECO (8_eco4)         -19.0              -0.097             +16.6             -36.5             12,331.4
trim (8_trim4)       -19.0              -0.063             +16.6             -36.5             12,331.4
===================  =================  =================  ================  ================  ===============

The first trim stage made 2,112 threshold swaps (SLVT share 0.3% to
2.7%), the second 919 (12 taken back; 2.6% to 3.6%), the third 119 (60
taken back; 3.6% to 3.7%), the fourth 81 (22 taken back; 3.8% to
3.9%). top-route-9's first round read -89.9 ps after
the ECO and -19.2 ps after the trim, with -69.2 ps of hold at FF;
top-eco-3's second round -46.5 ps and -4.3 ps, with -23.0 ps at FF.

The second round made setup worse than the first round's trim left it.
Its worst path (``reports/8_eco2_setup_paths.txt``, -190.8 ps) runs from
port 7's ``granted_select[4]`` through ``load_slew52452``, a BUFx2 that the
round's slew repair added: it stands at (127.7, 184.1) um, drives 73.1 fF
with a 355 ps slew, and its loads span y = 73.4 to 184.1 um (read from
``8_eco2.odb``; the buffer is not in ``8_trim.odb``). The next buffer,
``place34039`` at (125.7, 73.4) um, takes 318 ps on that slew. Why the
repair put a two-drive buffer at the far end of a 110 um net was not
read. The third round brought setup back to -5.7 ps after its trim.

Detailed routing ended with 0 violations in the route stage and in each
round. Violations after each iteration: route stage 58,401, 17,445,
16,657, 574, 25, 2, 2, 0; first round 59,641, 17,928, 16,959, 550, 12, 2,
2, 0; second 62,056, 18,981, 18,402, 800, 16, 0; third 63,602, 19,085,
17,517, 647, 14, 1, 1, 0; fourth 64,092, 19,660, 18,055, 726, 35, 3,
3, 0. The route stage took 86 minutes with its reports, and each
round's routing about 80 minutes.

The fourth round's second session was stopped (SIGSTOP) for 27 minutes
while a trial of the drain idle ECO's script finished its first routing
iterations (drain-idle-2); a stopped process computes nothing in that
time, so the round's result does not change.

The fourth round's ECO session found 9 paths under the setup margin and
put 24 input hold buffers and 76 hold buffers in, with 5 slew buffers on 8
nets. Its worst setup endpoints are the credit inputs, which it holds to
setup before hold (``reports/8_eco4_port_setup.txt``)::

    dec_credit[5] -18.90
    dec_credit[1] -15.49
    dec_credit[4] -12.92

The trim could not lift them, since their paths are the input hold
buffers that the round put in. The final stage then placed 349,461 fill
and decap cells, extracted 88,514 nets and wrote ``6_final.odb``,
``6_final.spef``, ``6_final.gds`` and the views of each corner.

4. Sign-off
===========

``signoff run signoff/wsl_top.toml -j 10 --record`` in a clean worktree of
de0b91b, on the rebuilt final database; 58 minutes::

    SIGNOFF OPEN wsl_top (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure of the open items equals that of the drain idle ECO's
sign-off on the same layout with one gate changed (drain-idle-3): setup
-19.0 ps at SS on 7 endpoints, hold -36.5 ps at FF in func and -31.8 ps
at FF in shift, all on the credit and acknowledge inputs; port register
skew 51.5 to 63.0 ps; clock pin slew 135.3 ps at TT on 5 pins; slew over
0.32 ns on 12 pins at SS. Its synthesized netlist counts 60,661 cells
(59,391 logic cells), and power is 105.1 mW. The record check wrote its
20 figures to ``runs/signoff.csv``.

5. Not run
==========

The post-checks ran on the ECO's netlist (drain-idle-3), not on this
database's. The drop maps (``make ir-maps``) were not run on the rebuilt
top.
