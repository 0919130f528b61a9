===============================
Top placement, top-place-1
===============================

1. What was run
===============

``make band-views top-place`` with the views of band-place-2: Yosys
synthesis of the top with the partition as a Liberty black box (51,070
cells, 8,932 flops), the floorplan of 248.400 x 787.050 um with the
partitions MY in the west column and R0 in the east, the M7 to M9 grid from
80 bumps, the scan swap, and global placement with repair on four threads.
The run was stopped in repair_timing.

2. What the tools reported
==========================

repair_design inserted 13,737 and then 4,501 buffers. repair_timing then
started from::

    0* | ... | -5591.248 | -114819.2 | -66906936.0 | 17942 | u_crossbar/g_port\[5\].u_port/dec_data\[146\]$_DFF_P_/SE

3. Diagnosis
============

The worst endpoints are scan-enable pins. The flow SDC releases
``test_mode`` and ``scan_en`` so that shift paths get hold repair, which
also times ``scan_en`` as a 1 GHz signal from one north pin to about 9,000
scan flops across a 787 um die. In sign-off's functional mode that net is
held at 0, and in shift mode it has 10 ns. The fix is in the flow's
constraints, not in the RTL, and is the next run.
