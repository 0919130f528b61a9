==============================
Top placement, top-place-2
==============================

1. What was run
===============

``make top-place`` on six threads with the partition's views of
band-place-2, after the flow SDC change below (about 21 minutes for the
whole chain, 18 for placement). Figures rest on the partition's abstract and
on estimated parasitics, so they are estimates.

2. Cause and fix
================

In top-place-1 the flow SDC timed ``scan_en`` at 1 GHz from its 500 ps port
budget into 17,916 pins (every SE pin, and the SI pins that are tied to
``scan_en`` until the chains are stitched). repair_design buffered the net
for slew alone and built a chain of about 86 BUFx16f in series, so the far
end arrived 4.7 ns after the port. ``test_mode`` fed the scan-out gates at
1 GHz too. Both pins change only with the clocks stopped, so the flow SDC now
bounds them by one shift period with ``set_max_delay 10000`` and keeps their
hold checks, and ``top_scan_enable.tcl`` builds a tree for ``scan_en`` split
by location (1,024, 128, 16 and 2 buffers) right after global placement.
The port to the farthest SE pin is about 1.1 ns at SS.

Region guides for the spine and the south strip were tried again and still
diverge (GPL-0304), because the placer counts the eight fixed partitions
(127,907 um2) into each region's area (3,617 um2 for the south strip). They
stay off.

3. Results
==========

The figures before and after the fix are given in the following table.

==========================  ==============  =============
figure                      top-place-1     top-place-2
==========================  ==============  =============
setup WNS at SS             -5,591 ps       -373 ps
setup TNS at SS             -114,819 ns     -16.0 ns
failing endpoints           17,942          221
setup WNS at FF             not read        -104 ps
hold WNS at SS and FF       not read        -7.3 and -9.8 ps
cells (with buffers)        n/a             66,174
utilization                 n/a             69.3%
==========================  ==============  =============

4. Worst paths
==============

The remaining misses are in the RTL::

    syn_valid (450 ps) -> 300 ps of wire -> handshake -> round end -> rounds_accepted   -373 ps
    syn_first (450 ps) -> 400 ps of wire -> ingress -> distributor word offset           -304 ps
    partition row -> oldest entry -> round robin -> grant -> freed count -> owed credits  -120 ps
    spine band_row_credit, scoreboard windows_released                                   -78, -71 ps

The syndrome inputs arrive 450 ps into the cycle and then cross several
hundred micrometres of the north strip before any logic, so every path that
uses them in the same cycle fails. The fix is to capture ``syn_data``,
``syn_valid`` and ``syn_first`` at the pins, as the plan's skid buffer says,
and to predict ``syn_ready`` one cycle further ahead. That change was not
made in this run.

5. top-place-3
==============

The same flow on commit ef851ac, with the ingress's slot count selected by
``syn_valid`` and the round counter moved a cycle later, gave a setup WNS
of -382.9 ps and TNS of -7.2 ns at SS (20 failing endpoints, against 221),
with 66,194 cells. The ingress left the top of the list. What remains::

    syn_first -> distributor word select (offset)                 -383 ps
    partition row -> grant -> freed count -> owed credits (x10)    -121 ps
    syn_valid -> ingress round_slot and syn_ready                  about -100 ps

The placed picture (doc/images/wsl_top_placed.png, made by
``flow/scripts/picture.py`` from this run) shows why the syndrome paths
fail: the crossbar's ports (olive) and landing buffers (orange) gather in
the south half of the spine, pulled by the 1,344 south pins, and the
ingress control (pink) and AXI slave (red) follow them down, several hundred
micrometres from their north pins. Only the distributor's beat registers
(blue) stay under the pins. Without working region guides the placer cannot
be told otherwise, so the pin capture of section 4 is the fix to make.
