=========================================
Partition back end, band-route-1
=========================================

1. What was run
===============

From the placed partition of band-place-2: scan stitching into four chains
by location, the clock tree with the banks' gated clocks hung on the
register tree, repair after the tree in both modes, global and detailed
routing on M1 to M6 with antenna repair, fill and a GDS streamed with the
platform's layer map (``make -f Makefile -f mk/flow_back.mk band-final``, four
threads; detailed routing took 33 minutes). Then ``signoff run
signoff/wsl_band.toml -j 4`` whole. The back-end scripts were not yet
committed when this ran, so the run has no commit.

2. Results
==========

The routed figures and the sign-off result are given in the following
table.

===============================  ==========================================
figure                           band-route-1
===============================  ==========================================
setup slack at SS (sign-off)     +59.8 ps
hold slack (sign-off)            +4.5 ps
detailed-route violations        0
placed cells                     15,517 (utilization 55.0%)
clock latency and skew           338 ps and 37 ps
power, workload at TT            6.78 mW
static drop, VDD and VSS         0.214% and 0.186% (limit 0.5%)
checks passed                    24, among them slack, clocks, equiv, rtl,
                                 gatesim, crossings, routing, drc, lvs,
                                 grid, ir, power and mutants
checks failed                    coverage, structure, electrical, record
===============================  ==========================================

3. Failures and what followed
=============================

``coverage`` could not build its bench::

    %Error-UNSUPPORTED: rtl/wsl_clock_reset.sv:62:37: Unsupported: Impure function calls in sensitivity lists

The band's phase is now a generate constant, and coverage then reads 99.6%
of lines and 98.2% of branches (run cov-1).

``structure`` found eight unread inputs, ``cfg_data`` bits 6, 7, 14, 15,
22, 23, 30 and 31. The configuration words carry 6-bit fields on byte lanes,
so these bits are reserved; they are listed under ``[[allow]]`` with that
reason.

``electrical`` found the gated clocks of banks 2 and 3 over the slew limit::

    fail slew/func/SS: 4 pins over; worst u_history/g_bank[2].u_sram/u_gate/u_cell/GCLK 0.4473 ns (at most 0.32)

The ICGx1 in the SRAM wrapper drives the macro's clock pin across the
channel to the outer bank pair. A stronger gate or a buffer after it is the
fix, in the clock-tree stage.

``record`` needs ``runs/signoff.csv``, which is written by a run with
``--record`` once the other checks pass.
