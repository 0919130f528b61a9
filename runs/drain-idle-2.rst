==============================================================
Drain idle ECO script on intermediate databases, drain-idle-2
==============================================================

1. What was run
===============

``eco/drain_idle/eco.py`` through make's ECO route stage, in a scratch
folder (``make ECO_DIR=... ECO_START=...``), on copies of two routed
databases of the frozen design's rebuild (top-route-10), while that
rebuild ran its later repair rounds. Neither database is the frozen final
one, so neither trial is the ECO's layout, and neither routed to the end.

=====  =========================  =======  ==============================================
trial  database                   threads  script
=====  =========================  =======  ==============================================
1      second round (8_eco2.odb)  8        9017937 (DRT-1231 retry, no thread setting)
2      third round (8_eco3.odb)   6        14c3d86 (thread count set in the script)
=====  =========================  =======  ==============================================

2. Results
==========

Both trials made the same netlist change and placement as the trial on the
route stage's database (drain-idle-1)::

    eco: u_ingress/_1057_ (AND3x1_ASAP7_75t_L) inputs A u_ingress/_0003_, B distributor_idle, C u_ingress/_0000_, D u_ingress/_0002_
    eco: 0 fill cells taken out within 3 um and one row of the old gate
    eco: u_ingress/_1057_ replaced by u_ingress/idle_ready_gate (AND4x1_ASAP7_75t_L)
    eco: u_ingress/idle_ready_gate at (154.278, 632.070) um, 0.000 um from the old gate
    eco: 5 nets rerouted: ingress_idle u_ingress/_0003_ distributor_idle u_ingress/_0000_ u_ingress/_0002_

No fill was taken out because these databases are not filled yet; the
final database is.

In trial 1 the router's pin access took 25 min 48 s of elapsed time for
25 min 48 s of processor time: the command line's ``-threads 8`` does not
reach a design made in Python, so the router ran on one core. The script
now sets the thread count itself (14c3d86); in trial 2 pin access took
5 min 34 s for 26 min 43 s of processor time, beside the rebuild's third
round. A session on the same database that set the count and ran
pin access alone took 6 min 56 s for 32 min 15 s. Trial 1 was stopped by
its guard when the rebuild's next routing began, in the router's first
iteration.

Trial 2's router worked over the whole die in each iteration, as a plain
detailed route of a routed database does, with the other nets' wires as
its starting point:

=========  ============  ==========  ===========================
iteration  elapsed       violations  memory
=========  ============  ==========  ===========================
0          24 min 45 s   1           26.8 GB, peak 28.9 GB
1          stopped       0 at 90%    27.6 GB
=========  ============  ==========  ===========================

The rebuild's fourth round was held (SIGSTOP) for 27 minutes so that
iteration 0 could end, and the trial's guard stopped it when that round's
routing began, at 90% of iteration 1. No DRT-1231 stop was seen in
either trial. On the frozen final database the stage is therefore
expected to take about an hour at 8 threads (two iterations of about 25
minutes, pin access and extraction), with a peak near 29 GB, and it must
not run beside a routing of the top.

3. Not run
==========

The end of routing, the antenna check, the extraction and every later
step of the ECO: no trial reached them. The retry on DRT-1231 (9017937)
has not been exercised, since no trial stopped with it.
