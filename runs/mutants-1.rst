=====================================
Testbench mutants, mutants-1
=====================================

1. What was run
===============

``signoff run signoff/wsl_top.toml --only mutants -j 4`` on commit 9cfc2cd
(696 s). The partition is tested where it stands, so the top's draw covers
both levels.

2. Result
=========

The testbench caught 23 of 30 mutants over all modules, where 26 are needed,
and passed the draw in control logic. The survivors, as sign-off printed
them, show where the testbench is blind::

    survivor 14:  u_clock_reset band 1 clock mux test_clock stuck at 0
    survivor 15:  u_release_scoreboard acks_ahead bit stuck at 1
    survivor 24:  landing buffer 7 age order, pending bit stuck at 0
    survivor 25:  port 4 round-robin 'band > last_band' stuck at 0
    survivor 29:  port 6 granted_entry bit 1 stuck at 0 in the row select
    survivor 30:  port 0 window barrier bit inverted
    survivor 31:  port 7 window barrier bit stuck at 0
    survivor 90:  band 2 cutter busy stuck at 1 (control)
    survivor 99:  ingress rounds_accepted bit 26 stuck at 0 (control)
    survivor 102: acks_ahead bit stuck at 1 (control)
    survivor 107: drain's credits_full stuck at 1 (control)

3. Follow-up
============

The runs shift, history_full, starve and live_config get the scenarios that
reach these: the clock multiplexers in test mode with the scan clocks in
phase, acknowledges withheld from one port at a time with the slot invariant
checked every cycle, multicast with random credit stalls on every port, and
a drain with slow decoders. Bit 26 of the 32-bit round counter cannot be
reached by a short run. Until the next draw passes, the item stands in
``signoff/pending``.

4. mutants-2
============

The same command on the testbench of commit d46facb (run
``signoff run signoff/wsl_top.toml --only mutants -j 4``, 426 s) caught 30
of 30 mutants over all modules and 18 of 20 in control logic. The two
survivors are in control logic::

    survivor 90: u_band2.u_cutter.busy stuck at 1, in the logic of u_cutter.tile
    survivor 99: bit 26 of u_ingress.rounds_accepted stuck at 0

Survivor 90 changes the cutter's tile register only while the cutter is
idle, and the tile is reloaded on every fetch, so no output is seen to
change; the prover did not decide it within its time. Survivor 99 needs
2^26 rounds. Both are within the bar, and the pending row was removed.

5. mutants-3
============

After the ingress change of e232587 the same command (``-j 4``) again
caught 30 of 30 and 18 of 20, with the same two survivors.

6. mutants-4
============

On commit 89af108 (syndrome capture at the pins, registered freed entries)
``signoff run signoff/wsl_top.toml --only lock,design,bench,coverage,mutants
-j 3`` caught 29 of 30 and 19 of 20 (611 s for the mutants), and measured
99.6% of lines and 98.3% of branches. Survivor 90 is the known one. Survivor
24 is back::

    survivor 24 (all): rtl/wsl_crossbar_landing.sv:97:
    u_crossbar.g_landing[7].u_landing.pending_bits[1] stuck at 0

The registered freed entries return link credits a cycle later, so band 7's
landing buffer no longer holds entry 1 pending behind a younger row in
entries 2 or 3 in any run. The testbench needs a run that builds such a
queue on purpose rather than by the timing of the current RTL.

7. mutants-5
============

The CI run of ``make test`` on commit c82c294, whose starve run holds band
7's rows in three fixed landing orders, caught 30 of 30 and 19 of 20
(``signoff run signoff/wsl_top.toml --only mutants -j 8``, 307 s). Survivor
24 is caught. Survivor 90 remains::

    survivor 90 (control): rtl/wsl_band_cutter.sv:43: u_band2.u_cutter.busy
    stuck at 1 as the condition of 'end else if (busy) begin'
