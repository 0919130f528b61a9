==============================================================
Fergusonite-WSL design review
==============================================================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the statement of work and the plan. They worked concrete cases
through it, recomputed its budgets, and reported only faults they could show.
The plan was then fixed. A later reading of the fixed plan found five more
cases, the specification work found six, and the protocol models found two
that the RTL then had to handle. Every change to the architecture gets the
same review.

Runs of the testbench are named +test=NAME, flow runs by their make target,
and sign-off runs by the check of the signoff command. A check that has no
run yet is marked as not yet run.

1. First review
===============

The findings of the first review are listed in the following table.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Counted register by register, the first row reached a decoder port 13 to 14 cycles after the window start, against the bound of 12.
     - Crossbar and window sequencer in the middle of the spine, cutter one stage after the read row register, FIFO fall-through, grant formed from the arriving row. The budget is 7 cycles, 9 without the two bypasses.
     - +test=unicast reports first_row_cycles, the worst over the eight ports, held to 12.
   * - R2
     - serious
     - Landing buffers of about 4 entries against a link credit loop of 8 to 9 cycles let a partition send 4 rows every 8 cycles, so a window took about 256 cycles.
     - Shorter links bring the loop to 4 cycles, equal to LINK_CREDITS. The loop is budgeted register by register in the Specification, section 7.3.
     - +test=unicast measures window_cycles, held to 128.
   * - R3
     - serious
     - A grant registered on the edge on which the multiplexer read the buffer head either sent the next row and lost the granted one, or halved the port rate.
     - The grant register holds band and entry index, each port keeps its own read position in every landing buffer, and an entry frees when its last pending port is granted.
     - +test=unicast with back-to-back rows and +test=golden with multicast, checked row by row against the reference model.
   * - R4
     - serious
     - With the history full and a release of 16 slots, a source sending back to back overwrote slot R+16 of the next window before it was read, because the full flag came back about 8 cycles late.
     - Slots are allocated on a round's first beat from a free-slot count in ingress that each release raises, so a late release is only conservative.
     - +test=history_full, and the release model of make model.
   * - R5
     - serious
     - With no ready on the window start and one window register, starts were lost when a port was starved for more than C microseconds or when W = 32 and C = 1 after a stall, and ingress then stopped for good.
     - Each agen counts pending starts in 9 bits and steps its own base slot by C.
     - +test=extremes (C = 1, W = 32) and +test=starve.
   * - R6
     - serious
     - With W, C, offsets and masks held both in AXI registers and in the partitions, a live write, a core reset alone or an AXI reset alone left the two copies apart, read unwritten rounds, freed unread slots or stranded a half-taken multicast row.
     - One operating copy in the core domain, loaded when enable rises with the block idle. Configuration writes while enabled answer SLVERR, rst_n clears the copy and enable, s_axi_aresetn leaves traffic alone, and the mask is stored in the landing entry.
     - +test=resets (each reset alone in mid-traffic, and an access in the first cycle after each) and +test=live_config.
   * - R7
     - serious
     - After rst_n alone with rows held in a tile, a credit counter reset to the tile depth overflowed when old credits returned, and stale acknowledges freed unread slots as window 0.
     - Decoder tiles are reset with rst_n, credits load CREDIT when the block starts running, and dec_credit and dec_ack are ignored in reset and while not running.
     - +test=resets with rst_n alone while ports hold rows, the tile model reset with it.
   * - R8
     - serious
     - An internal divide-by-two aclk needed a reset of its own, and every choice of reset either hid s_axi_aresetn, ran aclk at 1 GHz or made the reset useless.
     - aclk enters on s_axi_aclk, divided outside and declared as a generated clock of clk, with its tree matched to the core tree.
     - +test=resets with both resets together from a random start and in each cycle of a transfer between the clocks, and the four-state simulation after reset (make fourstate).
   * - R9
     - serious
     - The SRAM Liberty charges 1.345 pJ on each clock edge, so 32 free-running macro clocks gave 86 mW and a top drop of about 3.0% against its 1.9% share.
     - Each macro clock is gated by its chip enable, bumps enter the drop analysis as pad footprints on M9, and the power estimate is in the Specification.
     - signoff ir at both levels (top-route-9: top VDD 1.066%, VSS 1.430% at 105.5 mW), and the project's combined drop maps of both workloads (make ir-maps, top-route-9): every sum of the levels within 3% at 1.25 times, and the top's own share within 2.375% in both workloads (functional peak VDD 1.97%, VSS 2.37%; top-route-8 missed it at 3.20% and 3.83%). On top-eco-3 (the second repair round): sign-off ir VDD 1.087%, VSS 1.467% at 106.3 mW; every sum within 3%, but the top's own functional VSS share 2.40%, over its 2.375%. On top-eco-4 (the fourth repair round): sign-off ir VDD 1.091%, VSS 1.467% at 106.5 mW; every sum within 3%, the top's own functional VSS share 2.41%. On the drain idle ECO's layout (drain-idle-4): sign-off ir VDD 1.192%, VSS 1.299% at 105.2 mW; every sum within 3%, the top's own functional share VDD 2.00%, VSS 2.29%, within its 2.375%.
   * - R10
     - serious
     - With a multicast mask a port takes more than four rows a round, so 128 cycles a window could not hold, and with every row to every port the ports fall behind the round rate at C = 1.
     - Throughput is stated as 128 cycles a window with at most four rows a round at each port and 32R cycles with R rows, and the workload's masks are named.
     - +test=unicast (window_cycles) and +test=workload on the named masks.
   * - R11
     - minor
     - The row tag had no band, so tile 0 of two bands at one port could not be told apart.
     - The crossbar adds the band to dec_tag.
     - +test=golden checks every tag field.
   * - R12
     - minor
     - All top registers shifted on phase 0 beside bands 0 and 6, about three times the flops of any other phase.
     - Four top shift groups, each band's landing buffer with its band, flop counts balanced.
     - Chain report of the stitching script, flops per phase.
   * - R13
     - minor
     - A scan input to its first flop was timed in func over up to 750 um against a 500 ps budget.
     - Scan inputs and outputs pass an AND with test_mode.
     - signoff slack and sdc in func.
   * - R14
     - minor
     - A mirrored partition leaves the M5 and M7 grids unless its width is a multiple of 0.432 um.
     - Width of 88.128 um (204 steps of 0.432 um).
     - Project's floorplan and scan-target check in CI (make checks).
   * - R15
     - minor
     - About five hold buffers per SRAM input for the outer bank pair had no room in the unbudgeted channel between the pairs, and only M6 crosses the inner pair.
     - Channel sized for the buffers, escape on M6.
     - Placed density map of the partition (make band-density, doc/images/wsl_band_density.png), run on top-route-7's partition: the channel between the bank columns holds almost no cells (mean density 0.001, peak 0.080 in 2 um bins), so no buffer crowds it; the core peaks at 0.997 in 40 of 2,612 bins. make checks holds the channel widths to their limit.
   * - R16
     - minor
     - The kit's fakeram_256x128 model ORs each write into the old word, so a reused slot read two rounds ORed together.
     - The project's own macro model, named under [[macro]], replaces the word.
     - +test=history_full runs past 256 rounds, and signoff gatesim.
   * - R17
     - minor
     - A registered scan_en at the partition ports would pipeline the scan enable.
     - clk, scan_en and the scan ports are not registered at the partition boundary.
     - Scan shift simulation through every chain (make scan-shift-top on the routed netlists of top-route-7): 48 of 48 chains pass through both levels' scan ports.
   * - R18
     - minor
     - An offset above 45 cut past column 63, a mask naming a disabled port blocked its landing buffer, and a port in no mask never acknowledged.
     - SLVERR for those writes, and the scoreboard waits only on ports named in a mask.
     - +test=axi.
   * - R19
     - minor
     - The distributor's previous-beat register carried the last bits of one round into band 0's west halo of the next.
     - The register is cleared at each round start.
     - +test=golden compares band 0 rows with the reference model.
   * - R20
     - minor
     - A clock multiplexer switched while its clocks run can glitch.
     - Clocks are stopped while test_mode changes, and both resets follow when it falls.
     - Specification section 6, and +test=shift changes test_mode with clocks stopped.

2. Later reading of the plan
============================

The findings of the later reading are listed in the following table.

.. list-table:: Later reading
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - Two bands feed one port and band 0 runs a window ahead. The port spends the decoder's credits on band 0's rows of window n+1, the decoder cannot consume them before window n is complete, and no credit returns.
     - Window barrier at each port, Specification section 7.6.
     - +test=barrier, and the release model of make model.
   * - L2
     - serious
     - After rst_n in mid-round the source sends the rest of the round, ingress takes its next beat as beat 0, and every later round is misframed.
     - syn_first marks beat 0. Beats are discarded until syn_first, and a syn_first in mid-round drops the partial round and sets STATUS.framing_error.
     - +test=framing and +test=resets.
   * - L3
     - serious
     - Clearing enable during traffic left windows half delivered and pointers in mid-window, so the next enable with a new geometry read stale slots.
     - A drain finishes started windows and waits for acknowledges and credits before it clears the state, and configuration writes answer SLVERR until idle.
     - +test=live_config.
   * - L4
     - serious
     - The skew between clk and s_axi_aclk at the pins was unbounded, so no hold or setup figure between the domains could be signed off.
     - Pin skew limit of +-40 ps in the Specification and the integration notes, timed as 40 ps of added uncertainty on paths between clk and aclk.
     - signoff slack and sdc in func at SS and FF.
   * - L5
     - minor
     - Capture was undefined. With test_mode high the partitions would capture on staggered phases, and paths between partition and top would capture on different edges.
     - Capture in func mode, with clocks stopped around each change of test_mode and scan_en.
     - +test=shift, and the capture step on the routed top netlist (make scan-capture-top, top-route-7): load, one capture in func with the clocks stopped around the mode change, unload; CAPTURE PASS.

3. Findings from the specification
==================================

The following faults were found while the specification was written.

.. list-table:: Specification findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - The agen reserves four FIFO places per read and regains one per row sent. With SLAB_FIFO_DEPTH of 4 a read waits 7 cycles, so a window takes 224 cycles.
     - One row a cycle needs a depth of at least 7, so the accepted range is 7 to 16, and 16 is used (Specification, section 7.4).
     - +test=unicast measures window_cycles at the chosen depth.
   * - D2
     - serious
     - One added register on a row link or on row_credit makes the link loop 5 cycles against 4 landing entries, and the partition sends 4 rows in 5 cycles.
     - The loop is fixed register by register (Specification, section 7.3). As built it is 4 cycles, equal to LINK_CREDITS, since D8 added the freed-entry register.
     - +test=unicast measures window_cycles.
   * - D3
     - minor
     - CREDIT above a decoder tile's real buffer overflows the tile with no error seen, and CREDIT below the tile's turnaround plus 3 cycles throttles the port.
     - CREDIT is set by the integrator within both limits (integration notes, section 3).
     - +test=extremes with CREDIT of 1 and 32 against a tile model of that depth.
   * - D4
     - minor
     - A dec_ack for a window not yet started would let the scoreboard release the slots of rounds still to be read.
     - An acknowledge beyond the windows started at that port is ignored, and the decoder acknowledges only after a window's last row.
     - Not yet covered. No run sends an acknowledge ahead of its window, and wsl_release_scoreboard as built counts such an acknowledge against the next window instead of ignoring it.
   * - D5
     - minor
     - A one-cycle status event in the core domain can fall between two aclk edges and be lost.
     - Events that the AXI side must see are held for two clk cycles.
     - +test=framing reads STATUS.framing_error.
   * - D6
     - minor
     - After s_axi_aresetn alone while running, GEOMETRY, OFFSETS and the masks read their reset values while the operating copy runs with the old ones, and the next enable loads the reset values.
     - Documented as the behaviour of that reset. Software writes the configuration again before the next enable.
     - +test=resets.

4. Findings from the protocol models
====================================

The models of the release protocol and of the crossbar pipeline found three
counterexamples (Specification, section 13.3). The first, a deadlock without
the window barrier, is case L1. The other two are listed in the following
table.

.. list-table:: Protocol model findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CE-2
     - serious
     - Two ports each make the last grant of a different entry of one band in the same cycle. Two entries free, row_credit carries one pulse, and the band loses a link credit for good.
     - A per-band owed-credit counter in wsl_crossbar_landing keeps the extra credits and returns one row_credit pulse a cycle until it is empty.
     - +test=barrier, the only run in which it occurs (25 cycles, in bands 4 to 7, counted once with a probe outside the testbench). The testbench does not count link credits, so a lost credit shows only when a band has lost all four and stalls, which the run's delivery check reports. The model variant without the counter fails in make model.
   * - CE-3
     - serious
     - A multicast row waits in entry 1 for its slower port, entry 0 frees and takes the next row. A port that picks the lowest index sends the younger row first.
     - An age matrix in each landing buffer, by which each port picks the oldest pending entry.
     - Every run in which rows queue in a landing buffer. A younger row stands at a lower index than an older one in +test=workload, barrier, starve, unicast, golden and live_config (same probe), and the tile model checks the order of each band's rows at every port. The model variant without the matrix fails in make model.

The runs named above do the following. +test=barrier runs W = 8, C = 4 and
CREDIT 4 with the workload masks, which send tile 3 of each band to the next
band's port as well. Port 0's tile stops consuming at window 2, and port 1
must not pass window 2 while port 0 holds it. The tile then resumes and every
window must be delivered and acknowledged. +test=starve runs W = 8, C = 4 with
the default masks, one port per band, so it has no multicast. Every tile
consumes on a random 60% of cycles, and port 3's tile stops after one window
while 36 rounds arrive. Port 3 must stay at window 1, and every window must
be delivered once it resumes.

5. Cases checked without a fault
================================

The pending-window count of 9 bits cannot overflow. A window starts only when
its last round is written into a released slot, so at most (256-W)/C+1
windows, 256 at W = C = 1, are started and not released, and W and C change
only while the block is idle with every count cleared. The same bound sets the
acknowledge counters at 9 bits. A bank read and a write never meet on one slot,
because a round is written only into a released slot and a window reads only
unreleased ones.

6. Findings from implementation
===============================

Placement of the top at SS found the following timing faults in the RTL. The
paths and their figures are in the implementation runs (top-place-2 and
top-place-3).

.. list-table:: Implementation findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D7
     - serious
     - ``syn_valid`` and ``syn_first`` arrive 450 ps into the cycle and drove the round framing, the slot count and the distributor's word select in the same cycle, with several hundred micrometres of wire between the north pins and that logic. Placed setup at SS was -383 ps.
     - A capture register at the pins takes each beat, and the ingress handles it a cycle later. ``syn_ready`` is registered and rises only when the capture register will be free at the next edge. WIN_START_LATENCY grows from 7 to 8 (Specification, sections 2.2 and 7.1).
     - All twelve testbench runs, in particular +test=history_full (``syn_ready`` low with the history full while ``syn_valid`` is held) and +test=unicast (latency and rate). Timing in top-place-4.
   * - D8
     - serious
     - The landing buffer's owed-credit count and the spine's ``row_credit`` stage took the freed entries in the cycle in which the grant that frees them is decided (-121 ps and -78 ps).
     - The freed entries are registered in the landing buffer first. The link credit loop becomes 4 cycles, equal to LINK_CREDITS (Specification, section 7.3).
     - +test=unicast measures window_cycles at 128, and +test=barrier exercises several entries freed in one cycle (CE-2). Timing in top-place-4.

7. Findings from sign-off
=========================

Sign-off of the routed top (run top-eco-1 in the implementation runs) found
the following faults in the frozen RTL. Each change was read against the
specification and its budgets by a reviewer who did not write it, and the
findings of that reading follow in section 8.

.. list-table:: Sign-off findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D9
     - serious
     - A partition's ``row_tag`` crossed up to 600 um of spine to the landing buffer and then drove the mask lookup, the candidate select, the eight-port arbitration and the freed-entry logic in the same cycle, because a grant could be formed from the arriving row. Setup at SS was -272 ps on 1,315 endpoints.
     - An arriving row is only written into its landing entry, and the ports arbitrate among stored entries. An entry frees when it is occupied and has no pending bit, so the grants are out of the credit cone. The link credit loop is 5 cycles and LINK_CREDITS is 5 at both levels (Specification, sections 2.4 and 7.3).
     - All twelve testbench runs at both levels, +test=unicast for ``window_cycles`` 128, ``first_row_cycles`` 8 and ``credit_row_cycles`` 3. The crossbar model (``make model``). Timing in top-place-6.
   * - D10
     - serious
     - The sequencer's state in the spine (y = 200 um) reached the AXI registers' configuration lock in the north strip in one core cycle, with 310 ps of wire. Setup from ``clk`` to ``aclk`` was -213 ps at SS.
     - A core-clock stage of the idle and run states stands beside the AXI registers and feeds STATUS and the lock (Specification, section 8).
     - +test=axi and +test=live_config (configuration refused while running, accepted once idle). Timing in top-place-6.
   * - D11
     - minor
     - Top shift group 0 held 2,647 flops against 2,093 in group 3 (26% more), so the shift current of phase 0 set the shift IR workload.
     - The ingress moved to group 2 and decoder port 5 to group 3. The clock tree then found the beat bus from the ingress to the distributor crossing group trees (263 hold buffers, top-route-5), so the ingress returns to group 0 with the distributor and group 0 takes no decoder port (Specification, section 4.3).
     - The stitch stage's group table (``make top-stitch``: 2,645 to 2,689 flops in top-place-6, before the ingress returned) and the scan shift simulation of every chain.
   * - D12
     - serious
     - Each port's grant register held the granted band and entry index, and the row multiplexer decoded them into 40 selects (two levels of AND gates) before the select buffer trees, 162 bits wide, and the 40-way OR into the decoder output register under the pin. After routing, setup at SS was -225.5 ps on that path (top-route-8, route stage's extraction).
     - The grant register holds one select bit for each band and entry, each the band's grant and the decode of that band's candidate entry, which runs beside the arbitration; the multiplexer is an AND-OR under those bits. The band index stays registered for the tag. No cycle changes (Specification, section 2.4).
     - All twelve testbench runs, whose scoreboards compare every row and tag at the ports. Timing: the worst decoder output path at placement reads +107.6 ps against +3.0 ps on the old RTL (same floorplan and flow, a scratch placement of the top recorded in top-eco-2). Routed in top-route-9, the decoder outputs are off the worst paths: the route stage's extraction reads -121.7 ps elsewhere (the release scoreboard), and sign-off's setup misses only there (-19.2 ps). Not yet read by a reviewer who did not write it.

8. Review of the sign-off changes
=================================

The changes for D9 to D11 were read against the statement of work, the
specification and its budgets by a reviewer who did not write them. The
reviewer worked ordinary traffic at one row a cycle, multicast with
out-of-order frees, several entries freed in one cycle with owed credits, a
row with an empty mask, flush and drain, the window barrier, the first-row
and credit bounds, the AXI lock and status, scan shift and each reset
alone, and ran the testbench and an adapted copy of the crossbar model. The
link credit loop counts 5 cycles against LINK_CREDITS of 5, the credits on
the link, in the entries, owed and in the two credit registers always sum to
5 (a probe found no violation in the twelve runs), and software is never
refused after it reads STATUS.idle set. The faults found are listed in the
following table.

.. list-table:: Review of the sign-off changes
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The shift constraints still gave the ingress pins phase 0 and decoder port 5 phase 2. ``syn_ready`` now launches on phase 2 (5.0 ns) and was checked against phase 0's edge at 10 ns with 5 ns of output delay, a miss of the clock-to-output time and the wire.
     - The ingress pins take phase 2 and port 5 phase 3 in the shift constraints, as the groups of section 4.3 give.
     - Sign-off's slack and port budget checks in shift on the next routed top.
   * - R2
     - serious
     - The testbench cannot see a lost link credit. A landing buffer that never pays out its owed credits passes all twelve runs, because with 5 credits a band never loses its last one, so +test=barrier does not cover CE-2 as D8's row claimed.
     - The testbench checks that every partition's link credits come back to LINK_CREDITS whenever the crossbar is empty.
     - +test=extremes and +test=starve. The testbench checks at the ports that a band streams one row a cycle to a port of its own, and that a band that cannot send has LINK_CREDITS rows in its landing buffer. The last part of +test=extremes sends one tile of each band to no port, so credits are owed in every window. Every run with rows makes 4 to 207 such checks, except +test=workload, whose masks give no band a port of its own. All twelve runs pass. A landing buffer that keeps its owed credits fails +test=extremes and +test=starve but still passes +test=barrier, and one that drops a single credit fails every run with rows.
   * - R3
     - minor
     - The Interface Specification still said that a grant can be formed from the arriving row and that LINK_CREDITS is 4.
     - Both corrected (Interface Specification, sections 4.3 and 6).
     - +test=unicast measures ``first_row_cycles`` 8.
   * - R4
     - minor
     - The specification placed the crossbar in the middle of the spine, about 350 um from the far partition pins, in sections 3.2, 7.2 and 11.2, against 600 um and the south end in sections 2.4 and 7.3.
     - Sections 3.2, 7.2 and 11.2 follow the placed design.
     - Read against the placed top (top-place-6).

9. Findings after RTL freeze
============================

The following fault was found in the frozen RTL after the top was laid out.
It is mended by the drain idle ECO, whose RTL and testbench are patched
copies of the frozen ones.

.. list-table:: Findings after RTL freeze
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D13
     - serious
     - With W = 2 and C = 1, CTRL.enable is cleared as the source presents a round's first beat. ``syn_ready`` was registered in run, so the beat is taken on the first edge of drain input, on which the ingress, with no round in progress and an empty capture register, counts as idle and the drain moves on. STATUS.idle then rises with that round's window never delivered or released, or while its beats are still taken, and the next run can deliver wrong rows or hang.
     - The ingress counts as busy while ``syn_ready`` is high, so the round completes and its window is delivered and released before the drain settles (Specification, section 8). The sequencer's other conditions were read in the RTL for the same hazard and not tested apart: windows settled, credits full and crossbar empty follow registered counts, and a window starts about 8 cycles after its round's last beat, inside the 16 cycles of drain settle.
     - +test=framing of the ECO's testbench ends with a drain race sweep in both phases of ``syn_ready`` against ``s_axi_aclk``, which fails on the frozen RTL (STATUS.idle set while every port has acknowledged 2 of 3 windows) and passes on the patched copy. Sign-off's faults check of the ECO's configuration takes the mend out and requires that failure. A reviewer who did not write the change ran 1,100 directed and 13,000 random drains in an Icarus harness of the ingress, distributor, sequencer and window sequencer, outside the testbench (no error on the patched RTL, 7,781 on the frozen), and found the ECO script's gate change equal to the patch. The two faults found are mended: the testbench allowed first beats during any write of 0 to CTRL, not only where the block was enabled, and the Interface Specification's section 6 row gave every such round a window. Laid out on the rebuilt top's final database with the ECO's timing edits (run drain-idle-4): sign-off's bench, faults, equiv, rtl and frozen checks pass on it, and its verdict is SIGNOFF OPEN with the top's open slack and clocks items.
