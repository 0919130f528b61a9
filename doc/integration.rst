==============================================================
Fergusonite-WSL integration notes
==============================================================

The Fergusonite-WSL block (``wsl_top``) takes syndrome rounds on its north
edge and streams tile rows to eight decoder tiles on its south edge. It is a
hard block in ASAP7 that holds eight copies of the partition ``wsl_band``.
These notes give what the chip must provide around it. Ports and registers
are specified in the Interface Specification, and timing and structure in
the Fergusonite-WSL Specification. Figures marked top-eco-1 are taken from
the final databases of that run, on which the top's sign-off verdict is
OPEN with setup, hold and slew misses still listed as pending.

1. Hand-off views
=================

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/wsl_top`` and ``build/handoff/wsl_band``, and writes the
chain order file beside them. The following table gives each view and what
it is for.

================================  ==============================================  ================================
file                              content                                         use
================================  ==============================================  ================================
``wsl_top.gds``                   layout with the partitions' layout merged       chip assembly, DRC and LVS
``wsl_top.lef``                   abstract with the outline, signal pins on M5    chip floorplan and routing
                                  and M7, VDD and VSS pins on M9, and M1 to M9
                                  blocked over the whole outline
``wsl_top_ss.lib``                timing model of func mode at SS (0.63 V,        chip timing at the slow corner
                                  100 C)
``wsl_top_tt.lib``                timing model of func mode at TT (0.70 V, 25 C)  chip timing and power at the
                                                                                  typical corner
``wsl_top_ff.lib``                timing model of func mode at FF (0.77 V, 0 C)   chip hold at the fast corner
``wsl_top.v``                     final netlist, partitions as ``wsl_band``       chip LVS, gate-level simulation,
                                  instances                                       timing of shift mode
``wsl_top.spef``                  parasitics of the top's own nets                timing with the netlist
``wsl_top_func_ss.sdc``,          func mode constraints at SS, TT and FF, plain   timing of the netlist in func at
``wsl_top_func_tt.sdc``,          SDC                                             the same corner, port budgets
``wsl_top_func_ff.sdc``
``wsl_top_shift_ss.sdc``,         shift mode constraints at SS, TT and FF, plain  timing of the netlist in shift
``wsl_top_shift_tt.sdc``,         SDC                                             at the same corner, port budgets
``wsl_top_shift_ff.sdc``
``wsl_band.*``                    the same views of the partition                 timing and LVS of the top's
                                                                                  netlist with its partitions
``wsl_top_chain_order.txt``       chains, phase clocks, flops in shift order      test patterns and tester setup
                                  with their parities                             (section 9)
================================  ==============================================  ================================

The timing models are written from extracted parasitics with 5% OCV, one
corner a session. They cover func mode only, with ``test_mode`` and
``scan_en`` at 0, so shift is timed on the netlists, SPEF and shift SDC of
both levels. The models carry no driving cell on their inputs, so the chip's
own drivers set the input transitions. The top's model of each corner holds
the partition's model of the same corner.

The project's constraints count each port budget from the clock's mean
arrival at the block's port registers. The plain SDC gives each budget as a
number with a ``-reference_pin`` on the register whose clock arrival is
nearest that mean, so it reads without the project's helpers but only with
the netlist and SPEF of the same database. That register differs between
corners, so each corner has its own file, written in a session that loads
only that corner's libraries and the partition's model of the same corner.
Timing at a corner reads that corner's file, as sign-off does. Each of
the twelve files names the reference register that sign-off names at its
mode and corner, and the top's six, read back with the hand-off's netlist
and SPEF and 5% derates, give sign-off's setup and hold figures in both
modes at every corner (run drain-idle-4).

The kit's clock gates carry a condition, ``(ENA) + (!ENA * SE)``, on
their CLK to GCLK fall arc. With scan_en set by case analysis in shift,
a timer that keeps that condition finds no phase clock at the registers
behind a clock gate, so shift timing must read the sequential libraries
with that condition taken out. ``make handoff`` writes such copies into
``build/handoff/libs`` and reads them for every SDC file; the conditions
on power and pulse width are kept.

The banks have a typical-only model, so the partition's timing models
derate the bank arcs by 10% at every corner, and their bank paths at SS and
FF are estimates.

2. Outline and placement
========================

The block is a rectangle of 284.256 x 788.130 um (0.224 mm2, top-eco-1) with
its origin at the lower left corner. The syndrome, AXI, clock, reset and test
pins are on the north edge, and the decoder, credit and acknowledge pins on
the south edge, which must face the decoder tiles. The block's own cells stand
at least 0.864 um inside its west and east edges and 1.080 um inside its north
and south edges.

The orientations that keep the north and south edges are given in the
following table.

===========  ==================================================  ===========
orientation  pins against the chip's tracks                      use
===========  ==================================================  ===========
R0           M5 and M7 pins on track when the origin's x is a    preferred
             multiple of 0.192 um
MY           no origin puts both layers on track, and with the   allowed
             M7 pins on track the M5 pins stand 0.024 um off
===========  ==================================================  ===========

The 0.192 um step is the least common multiple of the M5 (0.048 um) and M7
(0.064 um) track pitches, with the platform's track offsets counted from the
chip's origin. The origin's y is placed on a multiple of the 0.270 um row
height, so that the block's rows and M2 tracks continue the chip's. An
orientation that exchanges the north and south edges or turns the block is
not allowed.

The abstract blocks M1 to M9 over the whole outline, so the chip routes no
wire over the block. The pad layer above M9 is left open for the bumps
(section 4).

Inside, the eight partitions stand in two columns of four beside a spine of
105.408 um, with channels of 10.800 um between them. The west copies
(``u_band0`` to ``u_band3``) are mirrored about the vertical axis and the east
copies (``u_band4`` to ``u_band7``) are unmirrored, so every partition's banks
face the block's outer edge and its ports face the spine.

3. Pins
=======

The block has 1,815 signal pins and two supply pins. Every signal pin stands
on the north or south edge on one of the vertical layers M5 and M7, which
alternate from pin to pin along each edge. A pin is 0.5 um long from the
edge, 0.024 um wide on M5 and 0.032 um wide on M7. The following table gives
the count of each edge by layer (top-eco-1).

=====  =====  =====  =====
edge   M5     M7     total
=====  =====  =====  =====
north  237    234    471
south  672    672    1,344
=====  =====  =====  =====

The north edge holds five groups, from west to east, as the following table
gives. The x range is that of the pin centres.

=================================================================  =====  ===============
group                                                              pins   x (um)
=================================================================  =====  ===============
AXI4-Lite, every ``s_axi_`` port but ``s_axi_aclk``                107    2.316-68.940
``scan_in`` and ``scan_out`` of chains 0 to 15 and 32 to 39        48     69.584-99.084
``clk``, ``s_axi_aclk``, ``rst_n``, ``test_mode``, ``scan_en``,    9      108.588-175.644
``scan_clk_p0`` to ``scan_clk_p3``
``syn_data``, ``syn_valid``, ``syn_first``, ``syn_ready``           259    184.956-266.844
``scan_in`` and ``scan_out`` of chains 16 to 31 and 40 to 47       48     267.152-282.108
=================================================================  =====  ===============

The south edge holds the eight decoder ports in order from west to east, each
as ``dec_valid[p]``, its 13 ``dec_tag`` bits, its 152 ``dec_data`` bits,
``dec_credit[p]`` and ``dec_ack[p]``, 168 pins about 0.209 um apart. The
following table gives the span of each port.

====  ===============
port  x (um)
====  ===============
0     2.076-36.880
1     37.116-71.952
2     72.156-106.960
3     107.196-142.032
4     142.236-177.040
5     177.276-212.048
6     212.268-247.120
7     247.308-282.128
====  ===============

VDD and VSS are 11 straps each on M9, 1.6 um wide, from y = 1.071 to
787.059 um (top-eco-1). The first VDD strap is centred at x = 22.676 um and the others
follow about every 25 um (24.96 and 25.04 um in turn, on the track grid).
Each VSS strap stands 4.8 um east of a VDD strap.

4. Supplies, bumps and power
============================

The block has one supply, VDD, and its ground, VSS. It is signed off at
0.63 V at SS, and its views are also written at 0.70 V (TT) and 0.77 V (FF).
Signals use M1 to M7, and M8 and M9 carry the power mesh alone.

The chip places 96 bumps over the block at 50 um pitch, 6 columns by 16 rows,
alternating VDD and VSS in both directions. In block coordinates (R0) bump
(i, j) stands at x = 25.864 + 50i um and y = 26.080 + 50j um for i from 0 to
5 and j from 0 to 15, and it is VDD where i + j is even. Its pad footprint on
M9 is 16 um square and spans one VDD and one VSS strap, so the bump must
connect to the strap of its own net only. The static drop analysis feeds each
bump at 9 points 2 um apart along that strap. The flow writes every bump and
feed point from the power grid into ``signoff/wsl_top.bumps.toml``. In MY the
pattern mirrors with the block.

The following table gives the power and static drop of the two workloads.

==========================================  ===========================  =================================  ==================
workload                                    power                        static drop                        source
==========================================  ===========================  =================================  ==================
functional peak (every partition reading    105.2 mW at TT (top-eco-4:   sign-off: VDD 1.19%, VSS 1.30%     sign-off's power
windows, every port streaming with          106.5 mW, of which 73.5 mW   at that power (top share 1.9%);    and drop checks;
multicast, a round being written)           in the macros and 9.6 mW     own maps at 1.25 times, sum of     make ir-maps;
                                            in the clocks)               levels: VDD 1.19%, VSS 1.43%       drain-idle-4
full shift of every chain at 50% toggle,    66.9 to 72.4 mW at 1.25      own maps at 1.25 times, sum of     make ir-maps;
with the stagger applied                    times in each phase's        levels: VDD 1.06%, VSS 1.26%;      drain-idle-4
                                            2.5 ns window (153.9 mW      top's own VSS 1.15% with the
                                            without the stagger)         stagger, 1.90% without
==========================================  ===========================  =================================  ==================

The functional peak is 0.47 W/mm2 over the die. The limit is 3% of each rail
at 1.25 times the worse workload, shared as 2.4% in the top and 0.6% in a
partition at that scale (Fergusonite-WSL Specification, section 9.2).

The functional peak is the worse workload, as the specification expects:
at 1.25 times its power the top's own grid drops VDD 2.00% and VSS 2.29%
(make ir-maps, drain-idle-4), within the top's 2.375% share, and every sum
of the two levels stays within 3%. Earlier builds of the frozen design
read VDD 2.15% and VSS 2.41% (top-eco-4) and VDD 1.97% and VSS 2.37%
(top-route-9); the rebuilt frozen top (top-route-10) was not mapped on its
own.
The shift workload's power is given per 2.5 ns window of a phase, in which
that phase's cells draw their whole shift-cycle energy and the others
their average (make ir-maps).

5. Clocks
=========

The block needs the core clock and the AXI clock, and four shift clocks for
test. The following table gives their requirements at the block's pins.

===============  ========  ============================================================
pin              period    requirement
===============  ========  ============================================================
clk              1.0 ns    core clock, 30 ps setup uncertainty covers its jitter
s_axi_aclk       2.0 ns    ``clk`` divided by two outside the block, rising with every
                           second rising edge of ``clk``, within +-40 ps of it at the pins
scan_clk_p0..p3  10 ns     high for 5 ns from 0, 2.5, 5.0 and 7.5 ns, used only in shift
===============  ========  ============================================================

The block uses only the rising edges. ``s_axi_aclk`` is timed as a generated
clock of ``clk``, so the two must come from one source and the +-40 ps limit
must hold at every corner (Fergusonite-WSL Specification, section 4.1). The
constraints add that limit to the uncertainty of the paths between the two
clocks only, 70 ps for setup and 48 ps for hold. A larger skew breaks hold or
setup between the two domains, because there is no synchronizer between them.

In func mode the shift clocks are held low, and in shift ``clk`` and
``s_axi_aclk`` are held low. Every clock must be stopped while ``test_mode``
changes, because the clock multiplexers inside are built from logic cells and
can glitch.

6. Resets
=========

Both resets are synchronous and active low, so their clocks must run while
they are asserted. The following table gives their minimum lengths
(Fergusonite-WSL Specification, section 5).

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
before the next enable. STATUS.framing_error survives ``rst_n``. Both resets
are held high through shift and capture.

Software starts the block as follows:

1. Before the first enable after power-up, write 0x8 to STATUS to clear a
   framing error raised before the first ``rst_n``.
2. Write GEOMETRY, OFFSETS, CREDIT, PORT_ENABLE and MASK0 to MASK7.
3. Set CTRL.enable and wait for STATUS.running.
4. Clear CTRL.enable to stop, and wait for STATUS.idle before a new
   configuration.

7. Port budgets
===============

Each budget is the outside's share of the cycle, counted from the clock's
mean arrival at the block's port registers, and every minimum delay is 0.
Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output into
5 fF, so the chip buffers its longer wires near the pins. The following table
gives the budgets in func mode (Interface Specification, section 1).

==================================================  ===  =====  ======
ports                                               dir  clock  budget
==================================================  ===  =====  ======
``syn_data``, ``syn_valid``, ``syn_first``          in   clk    450 ps
``syn_ready``                                       out  clk    450 ps
``dec_valid``, ``dec_data``, ``dec_tag``            out  clk    400 ps
``dec_credit``, ``dec_ack``                         in   clk    650 ps
AXI4-Lite inputs and ``s_axi_aresetn``              in   aclk   900 ps
AXI4-Lite outputs                                   out  aclk   900 ps
``rst_n``                                           in   clk    500 ps
``test_mode``, ``scan_en``, ``scan_in``,            in   clk    500 ps
``scan_clk_p0`` to ``scan_clk_p3``
``scan_out``                                        out  clk    500 ps
==================================================  ===  =====  ======

In func mode ``test_mode`` and ``scan_en`` are static at 0, and ``scan_out``
is held low by ``test_mode``. The loop to the decoder tiles across the die
may not be retimed, so the wire and the tile's flop must fit in 400 ps for
rows and in 650 ps for credits and acknowledges.

In shift every budget is 5 ns, half the 10 ns period, against the mean arrival
of the port's phase clock at its registers. The following table gives the
phase clock of each port, which is that of the shift group holding the
port's registers (Fergusonite-WSL Specification, section 4.3). A decoder port
here stands for its ``dec_credit[p]``, ``dec_valid[p]``, ``dec_data`` and
``dec_tag`` bits.

=============  ===================  =============  ====================================================
phase clock    chains               decoder ports  other ports
=============  ===================  =============  ====================================================
scan_clk_p0    0-3, 24-27, 32-35    0 and 1        ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
scan_clk_p1    4-7, 28-31, 36-39    2 and 3        every ``s_axi_`` port, ``s_axi_aclk`` and
                                                   ``s_axi_aresetn`` among them, and ``dec_ack``
scan_clk_p2    8-11, 16-19, 40-43   4              ``syn_data``, ``syn_valid``, ``syn_first``,
                                                   ``syn_ready``
scan_clk_p3    12-15, 20-23, 44-47  5, 6 and 7     none
=============  ===================  =============  ====================================================

The decoder output registers and ``syn_ready`` are on the chains, so in shift
``dec_valid``, ``dec_data``, ``dec_tag`` and ``syn_ready`` carry scan data.
The decoder tiles and the syndrome source must not act on them while the
block is in test.

8. Decoder tile contract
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
flop and launch its pulses from a flop.

The credit loop sets each port's rate. The port sends one row a cycle when
CREDIT is at least d+3, where d is the tile's delay as defined in the
Fergusonite-WSL Specification, section 7.5, and the default CREDIT of 8 allows
d up to 5. CREDIT above the tile's buffer overflows the tile with no
error seen.

A port that receives R rows a round takes RW cycles a window, and the ports
keep up with the rounds only when RW is at most 1,000C. A port named in no mask
receives nothing and is not waited for at release.

9. Test procedure
=================

Both levels are full scan, with 48 chains (``scan_in[n]`` to ``scan_out[n]``),
four in each partition and four in each of the top's four shift groups
(Fergusonite-WSL Specification, sections 10.1 and 10.2). Each chain stays in
one partition or group and shifts on one phase clock, so no chain crosses
between phases. Adjacent partitions shift on different phases.

The chain order file ``wsl_top_chain_order.txt`` is part of the hand-off
(``make chain-order``). It is traced from the final netlists of both levels
and gives each chain's ports, phase clock, length and inversion parity, and
each flop in shift order with its instance name and its load and unload
parity. The scan flops have only an inverted output, so a bit driven on
``scan_in[n]`` is stored inverted where the file gives load parity 1, and
``scan_out[n]`` shows a flop's state inverted where it gives unload parity 1.
On top-route-9 the file holds 42,034 flops, the partition chains 971 flops
each and the top's chains 654 to 707.

A test pattern is applied as follows. The mode pins change only while every
clock is stopped (Fergusonite-WSL Specification, section 6).

1. Stop every clock, and hold ``rst_n`` and ``s_axi_aresetn`` high.
2. Raise ``test_mode``, then ``scan_en``.
3. Load. Run the four shift clocks at 100 MHz with their 2.5 ns offsets for
   as many rising edges as the longest chain has flops, then stop them low.
   The tester drives ``scan_in[n]`` and samples ``scan_out[n]`` against the
   phase clock of chain n, with 5 ns as the budget on each side, so the
   previous pattern's response is unloaded while the next is loaded.
4. Lower ``scan_en``, then ``test_mode``.
5. Capture. Pulse ``clk`` for the capture cycles, with ``s_axi_aclk`` rising
   with the first and every second ``clk`` edge, then stop both.
6. Return to step 2 to unload the response and load the next pattern.

While ``scan_en`` is high every clock gate is open through its test enable and
every SRAM is disabled. The banks are on no chain and their outputs are
unknown in test, so a flop that captures a bank output (the read row register
of a partition, 512 flops) captures an unknown value, which the patterns must
mask. The capture simulation on the top-route-9 netlists loads every chain,
gives one capture pulse and unloads. In it 39,986 flops matched the state
predicted from the netlist's own cells, and the other 2,048, in the four
partitions whose loaded state started a bank read, captured unknown bank
data.

After the last pattern every clock is stopped, ``scan_en`` and then
``test_mode`` are set to 0, the functional clocks are started and both resets
are asserted for their minimum lengths.
