==============================
Top placement, top-place-4
==============================

1. What was run
===============

``make top-place`` on six threads, with the partition's views written from
its placed database (band-place-2), on the RTL and flow of the commit that
adds this record. Figures rest on the partition's abstract and on estimated
parasitics, so they are estimates.

2. Cause and fix
================

top-place-3 failed by 383 ps because ``syn_valid`` and ``syn_first`` drove
the round framing, the slot count and the distributor's word select in their
arrival cycle, 450 ps into it, after several hundred micrometres of wire
(design review finding D7). ``wsl_ingress`` now captures each beat in a
register at the pins and handles it a cycle later, and ``syn_ready`` is
registered so that it rises only when that register will be free. Second,
the landing buffer's owed-credit count took the freed entries in the cycle
of the grant that frees them (D8). The freed entries are now registered
first, which makes the link credit loop 4 cycles, equal to LINK_CREDITS.
Third, the scoreboard's release count now follows the registered release.
All twelve testbench runs pass with the same figures (window_cycles 128,
first_row_cycles 7, credit_row_cycles 3), and ingress_to_row_cycles grows
from 14 to 15.

3. Results
==========

The figures before and after the change are given in the following table.

==========================  ==============  =============
figure                      top-place-3     top-place-4
==========================  ==============  =============
setup WNS at SS             -382.9 ps       -9.8 ps
setup TNS at SS             -7.2 ns         -0.010 ns
failing endpoints           20              1
hold WNS at SS and FF       -7.3, -9.8 ps   -7.2, -9.8 ps
synthesized cells           51,070          51,920
placed cells                66,194          65,308
utilization                 69.3%           69.3%
==========================  ==============  =============

Sign-off's size check on this netlist counts 50,642 logic cells, buffers and
ties aside, against its ceiling of 51,000.

4. Worst paths
==============

The one failing endpoint is a decoder credit pin::

    dec_credit[7] (650 ps budget) -> wire buffer -> AND3 -> credit_return   -9.8 ps

The first repair pass started from -134.6 ps at the new freed-entry
register of landing buffer 3, and closed it. The worst aclk path is the
configuration sequencer's state into the mask table, +10.4 ps. Hold is not
judged here, since the clock is ideal. The scan enable tree leaves 50 slew
violations (up to 1.56 ns on the last branches near the south strip), which
the flow repairs after the clock tree.

The placed picture (doc/images/wsl_top_placed.png) shows the distributor and
the ingress capture now beside the north pins, and the crossbar ports and
landing buffers still in the south half of the spine.
