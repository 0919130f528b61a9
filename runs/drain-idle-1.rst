=====================================
Drain idle ECO, drain-idle-1
=====================================

1. Fault
========

With GEOMETRY W = 2 and C = 1, CTRL.enable cleared while the source
presents a round's first beat lost that round. ``syn_ready`` is registered,
and in the cycle after the sequencer leaves run it still shows the run
step, so the beat is taken on the first edge of drain input. On that edge
``wsl_ingress`` reported idle (no round in progress, an empty capture
register, an idle distributor), since the beat it was taking was in none of
them, and ``wsl_config_sync`` moved to drain settle. The round's window
started inside the clear steps, and STATUS.idle rose with it neither
delivered nor released (design review D13).

The ingress now also needs ``syn_ready`` low to be idle
(``eco/drain_idle/rtl.patch``). The sequencer's other drain conditions
were read in the RTL for the same hazard: windows settled, credits full
and crossbar empty follow registered counts, and a window starts about 8
cycles after its round's last beat, within the 16 cycles of drain settle.

2. Test
=======

The ECO's testbench (``eco/drain_idle/bench.patch``) lets a first beat be
taken up to the second ``clk`` edge after the handshake of the write that
clears CTRL.enable, and ends +test=framing with a drain race. Each of its
16 cases runs W = 2 and C = 1, takes at least two rounds, then clears
CTRL.enable while the source presents a first beat 0 to 7 cycles after the
write is posted, sending the other beats at once or pausing after the
first. A run with W = 3 and C = 2 and other offsets follows each drain
that took a first beat after the write. Rounds with random gaps set
``syn_ready``'s phase against ``s_axi_aclk`` before each case, and the run
fails if a phase is not reached. The edges on which the first beat was
taken, counted from the write's handshake, as the run printed them (7 of
the 16 lines)::

    drain race 0/0: first beat taken -3 edges after the write
    drain race 0/4: first beat taken 1 edges after the write
    drain race 0/6: first beat refused
    drain race 1/0: first beat taken -4 edges after the write
    drain race 1/4: first beat taken 0 edges after the write
    drain race 1/6: first beat taken 2 edges after the write
    drain race 1/7: first beat taken 2 edges after the write

3. Results
==========

``make eco-bench`` on fc69ac1 (sign-off's lock, design, bench and faults on
``signoff/wsl_top_drain_idle.toml``, -j 6, 4 min 36 s)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        20 of 20 items passed, 139 s
    PASS  faults       1 of 1 items passed, 135 s

The fault takes the mend out of the copy and must fail the framing run,
which it does at the first case that takes a first beat on the second edge::

    caught by bench:run/test=framing: BENCH FAIL 8200.0 ns: STATUS.idle set
    while port 0 acknowledged 2 of 3 windows, port 1 acknowledged 2 of 3
    windows, ...

=======================================  ===============  ===============
check                                    frozen RTL       ECO copy
=======================================  ===============  ===============
+test=framing with the drain race        FAIL             PASS
other eleven runs                        not run          PASS
framing run, cycles                      stops at 8,200   9,540
=======================================  ===============  ===============

Coverage and mutants of the ECO's copy (``signoff run
signoff/wsl_top_drain_idle.toml --only coverage,mutants -j 4`` on fc69ac1)
pass, with the frozen design's two survivors and no new one::

    PASS  coverage     3 of 3 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 653 s
    note: survivor 30 (all): .../wsl_crossbar_landing.sv:152: '!reset_n' stuck at 0 in '!reset_n || flush', ...
    note: survivor 90 (control): .../wsl_band_cutter.sv:43: u_band2.u_cutter.busy stuck at 1 ...

The patched RTL synthesized as the frozen top's (``make eco-synth``, the
reference netlist of equivalence, 69 s) gives the ingress idle output as
the same gate that the ECO script puts in, on the same nets::

    AND4x1_ASAP7_75t_L _1062_ (
      .A(_0003_),
      .B(_0002_),
      .C(distributor_idle),
      .D(_0000_),
      .Y(idle)

where the frozen netlist has ``AND3x1_ASAP7_75t_L _1057_`` on ``_0003_``,
``distributor_idle`` and ``_0000_`` (``_0002_`` is the QN of the
``syn_ready`` register, ``_0003_`` and ``_0000_`` those of ``captured``
and ``in_round``).

A review by an engineer who did not write the change found two faults,
since mended: the testbench allowed a first beat during any write of 0 to
CTRL (a probe that forced ``syn_ready`` high with the block idle passed),
and the Interface Specification's section 6 row promised a window for
every round taken as a drain begins. ``make eco-bench`` on 24dda2c, after
both, again passes lock, design, bench (20 items) and faults (1 item).

4. Not run
==========

The ECO's layout: ``eco/drain_idle/eco.py`` starts from the frozen final
database (``build/wsl_top/6_final.odb``), which was being rebuilt from a
clean checkout and did not exist yet. The script's netlist change ran on a
scratch copy of an early placed database of that rebuild (the AND3 found,
replaced by the AND4 with syn_ready's QN on its fourth input); that
database's placement check failed on cells that the tree stage legalizes,
so the script stopped there, as it must. A trial of the script on top-route-10's routed
database (before fill; ``make`` of the ECO's routed stage into a scratch
folder with ``ECO_START=build/wsl_top/8_route.odb``, 6 threads, beside that
run's first repair round) printed::

    eco: u_ingress/_1057_ (AND3x1_ASAP7_75t_L) inputs A u_ingress/_0003_, B distributor_idle, C u_ingress/_0000_, D u_ingress/_0002_
    eco: 0 fill cells taken out within 3 um and one row of the old gate
    eco: u_ingress/_1057_ replaced by u_ingress/idle_ready_gate (AND4x1_ASAP7_75t_L)
    eco: u_ingress/idle_ready_gate at (154.278, 632.070) um, 0.000 um from the old gate
    eco: 5 nets rerouted: ingress_idle u_ingress/_0003_ distributor_idle u_ingress/_0000_ u_ingress/_0002_

and went through incremental global routing and detailed routing's pin
access (about 30 minutes) into its first iteration, where it was stopped
with 6 GB of memory left beside the repair round. No complete routing,
extraction, sign-off or post-check of the ECO has run. The net on syn_ready's QN is also the
scan input of the next flop on its chain and feeds the ``syn_ready``
output, so the ECO's rerouting of it needs the ECO's shift hold and port
timing from sign-off. Gate simulation, equivalence and the
ECO's whole sign-off wait for it.
