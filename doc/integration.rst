==============================================================
Fergusonite-WSL integration notes
==============================================================

The Fergusonite-WSL block (``wsl_top``) takes syndrome rounds on its north
edge and streams tile rows to eight decoder tiles on its south edge. These
notes give what the chip must provide around it. Ports and registers are
specified in the Interface Specification, and timing and structure in the
Fergusonite-WSL Specification.

1. Clocks
=========

The block needs the core clock and the AXI clock, and four shift clocks for
test. The following table gives their requirements at the block's pins.

===============  ========  ============================================================
pin              period    requirement
===============  ========  ============================================================
clk              1.0 ns    core clock, 30 ps setup uncertainty covers its jitter
s_axi_aclk       2.0 ns    ``clk`` divided by two outside the block, rising with every
                           second rising edge of ``clk``, within +-40 ps of it at the pins
scan_clk_p0..p3  10 ns     rising at 0, 2.5, 5.0 and 7.5 ns, used only in shift
===============  ========  ============================================================

The block uses only the rising edges. ``s_axi_aclk`` is timed as a generated
clock of ``clk``, so the two must come from one source and the +-40 ps limit
must hold at every corner. A larger skew breaks hold or setup between the two
domains, because there is no synchronizer between them.

Every clock must be stopped while ``test_mode`` changes, because the clock
multiplexers inside are built from logic cells and can glitch.

2. Resets
=========

Both resets are synchronous and active low, so their clocks must run while
they are asserted. The following table gives their minimum lengths.

=================  ==================  ===============================================
reset              minimum length      domain
=================  ==================  ===============================================
rst_n              16 ``clk`` cycles   core, partitions, crossbar, decoder tiles
s_axi_aresetn      4 ``aclk`` cycles   AXI slave and configuration registers
=================  ==================  ===============================================

The release order is free. The decoder tiles must be reset with ``rst_n``.
``rst_n`` passes two register stages to the top's logic and three to the
partitions, so ``syn_ready`` and ``dec_valid`` can stay active for two cycles
after the edge that first samples it low (Interface Specification, section
4.4). The source and the decoder tiles must treat a beat or row in those
cycles as lost with the reset. After ``rst_n`` the block is idle and not
running, and STATUS.core_reset_seen is set. ``s_axi_aresetn`` alone leaves
traffic running but returns the configuration registers to their reset values
and clears both STATUS flags, so software writes the configuration again
before the next enable. STATUS.framing_error survives ``rst_n``.

Software starts the block as follows:

1. Write GEOMETRY, OFFSETS, CREDIT, PORT_ENABLE and MASK0 to MASK7.
2. Set CTRL.enable and wait for STATUS.running.
3. Clear CTRL.enable to stop, and wait for STATUS.idle before a new
   configuration.

3. Decoder tile contract
========================

Each decoder port carries one tile row a cycle with its tag, under credit flow
control and with no ready. A decoder tile connected to port p must keep the
following rules:

- It has a row buffer of at least CREDIT entries.
- It returns one credit, as a one-cycle pulse on ``dec_credit[p]``, for each
  row it consumes, and never more credits than rows received.
- It accepts the rows of one window in any band order. Rows of one band come
  in the order the band sent them, round by round and tile by tile, and
  windows come in order.
- It pulses ``dec_ack[p]`` once for each window, in window order, after it
  has received that window's last row.
- It is reset with ``rst_n``.

Rows go out 400 ps after the clock at the block's pins, and credits and
acknowledges must arrive within 650 ps, so the tile must capture rows with a
flop and launch its pulses from a flop. The loop across the die may not be
retimed.

The credit loop sets each port's rate. Let d be the tile's cycles from a row
at its input register to the credit pulse at its output register. The port
sends one row a cycle when CREDIT is at least d+3, and the default CREDIT of 8
allows d up to 5. CREDIT above the tile's buffer overflows the tile with no
error seen.

A port that receives R rows a round takes RW cycles a window, and the ports
keep up with the rounds only when RW is at most 1,000C. A port named in no mask
receives nothing and is not waited for at release.

4. Test procedure
=================

The block has 48 scan chains (``scan_in[n]`` to ``scan_out[n]``), four for each
partition and four for each of the top's four shift groups. Chain n shifts on
``scan_clk_p<phase>`` as given in the chain order file, which also lists each
chain's flops and its inversion parity. Shift runs at 100 MHz with the four
phases 2.5 ns apart. The AXI registers shift with top group 1 on
``scan_clk_p1``. The tester drives ``scan_in[n]`` and samples
``scan_out[n]`` against the phase clock of chain n, with half the period as the
budget on each side.

A test pattern is applied as follows:

1. Stop every clock, hold ``rst_n`` and ``s_axi_aresetn`` high.
2. Set ``test_mode`` to 1 and ``scan_en`` to 1.
3. Run the four shift clocks for the length of the longest chain, then stop
   them.
4. Set ``scan_en`` and ``test_mode`` to 0.
5. Pulse ``clk`` for the capture cycles, with ``s_axi_aclk`` on every second
   ``clk`` edge, then stop them.
6. Return to step 2 to unload the result and load the next pattern.

After the last pattern every clock is stopped, ``test_mode`` and ``scan_en``
are set to 0, the functional clocks are started and both resets are asserted
for their minimum lengths. While ``scan_en`` is high every SRAM is disabled.

5. Floorplan and orientation
============================

The block is a rectangle of 284.256 x 788.130 um (248.400 x 787.050 um at its
first floorplan, before the spine was widened), with
the syndrome, AXI, clock, reset and test pins on the north edge and the
decoder, credit and acknowledge pins on the south edge. It may be placed in R0
or MY, which keep those edges. The decoder tiles sit across the die from its
south edge.

Inside, the eight partitions stand in two columns of four beside a spine of
105.408 um, with channels of 10.800 um between them (12 um at most). The west
copies (``u_band0`` to ``u_band3``) are mirrored about the vertical axis and
the east copies (``u_band4`` to ``u_band7``) are unmirrored, so every
partition's banks face the block's outer edge and its ports face the spine.
The partition's width is a multiple of 0.432 um, so a mirrored copy stays on
the routing grids. The hand-off views are GDS, LEF, Liberty, netlist, SPEF and
SDC of ``wsl_top``, with ``wsl_band`` inside.

6. Supplies and bumps
=====================

The block has one supply, VDD, and its ground, VSS. It is signed off at
0.63 V at the SS corner.
Signals use M1 to M7, and M8 and M9 carry power only, so the chip may route no
signal over the block on M8 or M9.

The chip must place bumps at 50 um pitch over the whole block, alternating VDD
and VSS, landing on the block's M9 straps. The block's static drop limit of
3% per rail at 1.25 times its worse workload is met from its own bumps. The
functional peak estimate is about 100 mW (0.55 W/mm2), and the drop is shared
as 1.9% in the top and 0.5% in a partition at that power.
