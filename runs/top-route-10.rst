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
===================  =================  =================  ================  ================  ===============

The trim stage made 2,112 threshold swaps (SLVT share 0.3% to 2.7%).
top-route-9's first round read -89.9 ps after the ECO and -19.2
ps after the trim, with -69.2 ps of hold at FF.

Detailed routing ended with 0 violations, from 58,401 after its first
iteration, 16,657 after the third, 574 after the fourth and 25 after the
fifth; the route stage took 86 minutes with its reports.

4. Not run
==========

The first repair round and its trim ran to their databases. The second
round had started when the work stopped; it and the third and fourth
rounds, the final stage, sign-off of the top and the post-checks did not
run. The partition's sign-off is the only check run on the
rebuilt files.
