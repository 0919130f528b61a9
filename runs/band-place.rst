=========================================
Partition placement, band-place-1 and -2
=========================================

1. What was run
===============

``make band-place`` on four threads: Yosys synthesis with LVT, RVT and SLVT
libraries (28 s), the OpenDB floorplan, the M1 to M6 grid, the scan flop swap
and placement with repair (123 s), then ``make band-check`` in both modes.
band-place-1 used SLAB_FIFO_DEPTH 8 and band-place-2 depth 16. Clocks are
ideal, and no tree, routing or extraction was run.

2. Results
==========

The placed figures of both runs are given in the following table.

==============================  ==============  ==============
figure                          band-place-1    band-place-2
==============================  ==============  ==============
SLAB_FIFO_DEPTH                 8               16
cells after synthesis           7,869           9,962
cells after placement           8,525           10,861
flops                           2,571           3,884
SLVT share                      0.9%            1.0%
utilization                     47.9%           52.1%
setup WNS at SS                 +269.7 ps       +292.4 ps
hold WNS at FF (ideal clocks)   -9.8 ps         -9.8 ps
==============================  ==============  ==============

The outline of band-place-2 is 88.560 x 176.310 um (205 steps of 0.432 um).
The two-bank stack sets the height, not the 54% starting utilization. The
worst setup paths start at the write holding register::

    u_history/write_holding -> u_history/g_bank[3].u_sram/u_macro   292.4 ps
    u_history/write_holding -> u_agen/pending[7]                    305.8 ps

The first runs through the bank read arbitration (about 630 ps of logic into
the macro's 50 ps setup), the second through the 9-bit pending count update.
Neither is a risk at 1.0 GHz. Hold misses are input ports with a 0 ps minimum
delay into their pin registers, which is left to the repair after the clock
tree.

3. Decision
===========

Depth 16 is kept: it is the depth within 4 to 16 nearest the planned 21,000
cells and still sustains one row a cycle (7 or more does). The planned size
cannot be reached, so the specification corrects it.

4. Left open
============

The flow times ``scan_en`` at 1 GHz while repairing, because its SDC releases
the scan enable so that shift paths get hold repair. The repair log shows
6,276 scan-enable endpoints at -988.8 ps before repair and 180 left at
-19.3 ps (RSZ-0062). Those figures are not functional paths, since sign-off's
functional mode holds ``scan_en`` at 0, but the repair spends buffers on
them.
