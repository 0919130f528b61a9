==============================================================
Fergusonite-WSL window slicer and tile distributor
==============================================================

The Fergusonite-WSL block cuts sliding decoding windows out of a stream of
surface-code detection rounds and delivers them as tile rows to eight decoder
tiles. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one top level,
``wsl_top``, which holds eight copies of one hardened partition, ``wsl_band``,
and 32 SRAM macros. Ports, formats and registers are specified in the Interface
Specification. This document gives the structure, the timing derived from it,
the floorplan, clocks, resets, power and scan.

1. Data geometry
================

A round holds 3,840 detector bits and arrives once per microsecond as 15 beats
of 256 bits. It is taken as 480 columns of 8 bits, and column c is round bits
8c to 8c+7. Beat j carries columns 32j to 32j+31.

Band b (0 to 7) owns columns 60b to 60b+59. Its band row is 64 columns (512
bits), and band-row column i is global column 60b-2+i, so two halo columns are
duplicated from each neighbour. A band-row column outside columns 0 to 479 is
zero, which happens at the outer edges of bands 0 and 7. Bank k (0 to 3) of a
band holds band-row columns 16k to 16k+15 as one 128-bit word.

A tile row is 19 columns (152 bits) cut from the band row at a column offset
of 0 to 45, set for each tile t. Four tiles cover a band with overlap, and the
default offsets are 0, 15, 30 and 45.

A window is W rounds (1 to 32, default 32). The first C rounds (1 to W,
default 16) form the commit slab and the rest the buffer slab. Window n covers
rounds nC to nC+W-1. Rounds are numbered from 0 when the block starts running,
and round r is kept in history slot r mod 256.

2. Units and pipeline
=====================

2.1 Units
---------

The units and their planned sizes are listed in the following table. The
partition's sizes are for one copy.

=========  ==========================  ==========================================================  =======
level      unit                        function                                                    cells
=========  ==========================  ==========================================================  =======
wsl_band   wsl_band_agen               pending windows, slab sequencing, bank read scheduling       2,500
wsl_band   wsl_band_history            four banks, write holding register, read row register        2,000
wsl_band   wsl_band_cutter             512 to 152 bit column shifter in 8-bit steps                 3,000
wsl_band   wsl_band_slab_fifo          output slab FIFO of SLAB_FIFO_DEPTH rows with tags           4,000
wsl_band   wsl_band_link               row output register, link credit counter                       500
wsl_band   wsl_band_config             operating copy of W, C and tile offsets                        500
wsl_top    wsl_ingress                 beat capture, skid buffer, round framing, free-slot count    1,000
wsl_top    wsl_distributor             round to 32 bank words with halos, write bus                 2,500
wsl_top    wsl_axi_regs                AXI4-Lite slave and registers on ``aclk``                    1,500
wsl_top    wsl_config_sync             operating copy in the ``clk`` domain, configuration bus      1,000
wsl_top    wsl_window_seq              write and release pointers, window start                       500
wsl_top    wsl_release_scoreboard      acknowledge counts, slot release                               500
wsl_top    wsl_crossbar                landing buffers, credits, arbiters, multicast multiplexers  19,000
wsl_top    wsl_spine_pipe              register stages on the write and configuration buses           800
wsl_top    wsl_clock_reset             clock multiplexers, reset pipelines                            100
=========  ==========================  ==========================================================  =======

Each SRAM is a ``fakeram_256x128`` behind the ``wsl_sram_256x128`` wrapper,
which gates the macro clock with the chip enable. Clock gates are
``wsl_clock_gate`` and clock multiplexers are ``wsl_clock_mux``.

2.2 Write path
--------------

``wsl_ingress`` accepts a beat on each handshake of ``syn_valid`` and
``syn_ready`` into a capture register at the pins, and handles it in the next
cycle, because the syndrome inputs arrive 450 ps into the cycle. ``syn_ready``
is registered. It rises only when the capture register will be free at the
next edge whatever the current cycle brings, so it is low for at least one
cycle after each cycle in which it is high. The distributor takes a beat at
most every other cycle, so this costs no throughput. A captured beat has
passed the slot and round checks, and waits in the register only for the
distributor. On the first beat of a round (``syn_first`` high) it allocates a
history slot from a free-slot count, which starts at 256, falls by one for each
round started and rises by C for each window released. A late release only
makes the count conservative, so no slot is ever reused before it is released.

``wsl_distributor`` keeps the previous beat, which is cleared at each round
start, so any bank word (at most two beats) is emitted as soon as its last beat
has arrived. The 32 words of a round go out one a cycle on a shared 128-bit
write bus with a one-hot band valid, through the two register stages of
``wsl_spine_pipe``. Every band sees the same number of stages. The first stage
is shared. The second stage of the bank, slot, data and configuration fields
is built twice, one copy for partition rows 0 and 1 in the north half of the
spine and one for rows 2 and 3 in the south half, so each copy drives half the
spine. Ingress is throttled to the bus. With ``syn_valid`` held high, the
fifteen beats of a round are taken within 31 cycles, counting the first beat's
cycle, and a round is taken every 32 cycles against its period of 1,000
cycles. Each partition writes a word into bank k
at slot r mod 256. A round counts as
written only when all 32 of its words have been sent, so a partial round that
is dropped (Interface Specification, section 4.1) starts no window. Its slot
is written again in full by the next round.

2.3 Read path
-------------

``wsl_window_seq`` starts window n when round nC+W-1 has been written in every
partition. The start (``win_valid``) trails the last write-bus word of that
round at the partition pins by at least 2 cycles, so the word has left the
holding register. Each ``wsl_band_agen`` counts pending starts in 9 bits and
steps its own base slot by C (mod 256) at the end of each window, so a start is
never lost when a partition falls behind.

For round i of a window the agen reads all four banks at slot base+i into the
read row register, and the cutter forms tile rows 0 to 3 over the next four
cycles. The banks are read at most one cycle in four and writes take the other
cycles. A write that meets a read waits in the holding register and is
committed within 2 cycles of its arrival. A read is issued only when the slab
FIFO has room for all four of its rows. The FIFO falls through when empty.

The number of pending windows cannot exceed 9 bits. A window starts only when
its last round is written, and rounds are written only into released slots, so
at most (256-W)/C+1 windows (256 at W = C = 1) are started and not released. W
and C change only while the block is idle, with every count cleared, so no two
geometries mix.

2.4 Delivery
------------

Each partition sends one row a cycle while it holds link credits. The link
credit counter starts at LINK_CREDITS (5), falls by one for each row sent and
rises by one for each ``row_credit`` pulse. A credit that returns in a cycle
can be spent in that cycle.

The row link runs straight to a landing buffer of LINK_CREDITS entries for its
band in ``wsl_crossbar``, which stands in the southern part of the spine. An arriving
row is written into the lowest entry whose occupied bit is clear, and the
8-bit port mask of the row's band and tile is stored with it as pending-port
bits. Nothing else reads the arriving row, so the link from the partition's
row output register to the landing entry is a register-to-register path of
wire and buffers, apart from the mask select and the entry's clock enable.
From the next cycle each port grants, round robin among bands, the oldest
entry of a band's buffer with its pending bit set. It does so only while it
holds a decoder credit and its window barrier (section 7.6) allows. The grant
register holds the band index, for the tag, and one select bit for each band
and entry, one-hot or zero; the row multiplexer is an AND-OR of the landing
entries under those bits and reads the granted entry into the decoder output
register under the pin. A grant clears the
port's pending bit. An entry is freed in the cycle after its last pending bit
clears, when its occupied bit is set and no pending bit is, and its occupied
bit clears on the next edge. The grants are therefore outside the logic that
returns link credits.

A multicast row waits in its entry until its slowest port takes it, so entries
free out of order. An arriving row takes the lowest free entry, so entry index
is not age order. Each landing buffer therefore keeps an age matrix, one bit
for each pair of entries, set when an entry is written. Each port picks the
entry that no other pending entry of the band is older than (section 13,
CE-3). A row whose mask is empty is written with no pending bit, and its
entry and link credit are freed in the next cycle.

Several entries of one band can free in the same cycle. ``row_credit``
carries one pulse a cycle, so each landing buffer counts the credits it still
owes in a 3-bit counter and returns them one a cycle in the following cycles
(section 13, CE-2). At most LINK_CREDITS entries free at once and one credit
leaves in that cycle, so the count stays at or below 4.

2.5 Commit and release
----------------------

A decoder tile acknowledges each window with one pulse on ``dec_ack``. The
active set is the ports named in some mask. ``wsl_release_scoreboard``
releases the oldest unreleased window when every active port has acknowledged
it, at most one release a cycle, and each release raises the free-slot count by
C. When no port is named in any mask the active set is empty, and each window
is released as soon as it starts. ``syn_ready`` falls when no slot is free at
a round's first beat.

3. Floorplan
============

3.1 Partition
-------------

The partition is a rectangle twice as tall as it is wide, about 88 x 176 um.
Its outline is the larger of the bank stack (two banks of 84 um with their
halos) and 54% utilization on the first synthesis. Its width is a multiple of
0.432 um (the placed outline is 88.560 um, 205 steps) so that a mirrored copy stays on the routing
grids.

The four banks (16.72 x 84 um, pins on M4 along one long side) stand as a 2 x 2
group along the outer long edge, pins towards the spine edge. The outer pair's
pins escape through a channel between the pairs, which also holds their input
hold buffers (about five per input), and cross the inner pair on M6. Every
port is on the long edge that faces the spine. The partition uses M1 to M6.

3.2 Top
-------

The top places the partitions in two columns of four beside a central spine.
The following table gives the placement of each copy.

=========  ======  ====  =============  ==============================
instance   column  row   orientation    neighbours across the spine
=========  ======  ====  =============  ==============================
u_band0    west    0     MY             u_band4
u_band1    west    1     MY             u_band5
u_band2    west    2     MY             u_band6
u_band3    west    3     MY             u_band7
u_band4    east    0     R0             u_band0
u_band5    east    1     R0             u_band1
u_band6    east    2     R0             u_band2
u_band7    east    3     R0             u_band3
=========  ======  ====  =============  ==============================

Row 0 is the northern row. The west copies are mirrored about the vertical
axis, so the banks of every copy face the die edge and every port faces the
spine. The plain channels between partitions are at most 12 um wide.

The spine is about 105 um wide (see below). A north strip holds ingress,
distributor and the AXI slave's registers, with the syndrome and AXI ports on
the north edge. The operating copy of the configuration (``wsl_config_sync``)
sits in the spine beside the crossbar that reads it, so that the long wires
between the two run from AXI register to synchronizer, where the clock
crossing leaves a full core cycle. The crossbar and its landing buffers stand
at the south end of the spine, beside the decoder pins, because the 650 ps
credit budgets land on its arbiter. A row link from a northern partition
then spans up to about 600 um in one cycle, registered at both ends with
only wire, buffers and the landing entry's enable between them (section
7.3). The window sequencer and scoreboard sit in the spine above the
crossbar. A thin south strip holds the decoder output registers and the
credit and acknowledge capture flops under their pins on the south edge. The write and configuration buses run down the
spine with register stages as the distance needs.

The first estimate of the die followed from these sizes. The width was two
partitions and a 70 um spine (88 + 70 + 88 = 246 um). The height is four
partitions and three channels (704 + 36 = 740 um) with about 42 um for the
north and south strips, so the die was about 246 x 782 um (0.19 mm2).

The lower half of the spine carries the four southern row links (163 wires
each) and the 1,296 decoder output bits, about 1,950 wires north to south.
The vertical layers M3, M5 and M7 give about 4,500 tracks across 70 um, which
this estimate took to be below half full. It left out the crossbar's own
wiring: every landing entry reaches all eight port multiplexers, and the
crossbar (about 50,000 placed cells) stands as a column in the spine. On the
70 um spine, global routing asked for 90% of the M3 tracks, 70% of M5 and 64%
of M7 beside it, 81% of all vertical tracks, and detailed routing did not
finish (top-route-3). The spine is therefore 105 um wide, which makes the die
284.256 x 788.130 um (0.22 mm2); the same demand is then about 54% of the
vertical tracks.

3.3 Layers
----------

Partitions use M1 to M6, with their grids and supply pins on M6. The top
routes signals on M1 to M7, over partitions on M7 only, and has its power
straps on M7. M8 and M9 carry the power mesh alone, with the bumps on M9.

4. Clocks
=========

4.1 Clock list
--------------

The clocks of the block are listed in the following table.

================  ==================================  ======  ==========================================
clock             source                              period  used by
================  ==================================  ======  ==========================================
``clk``           port ``clk``                        1.0 ns  core logic at both levels
``aclk``          port ``s_axi_aclk``                 2.0 ns  AXI4-Lite slave and its registers
``shift_p0``      port ``scan_clk_p0``, edge 0 ns     10 ns   phase 0 partitions and top group 0
``shift_p1``      port ``scan_clk_p1``, edge 2.5 ns   10 ns   phase 1 partitions and top group 1
``shift_p2``      port ``scan_clk_p2``, edge 5.0 ns   10 ns   phase 2 partitions and top group 2
``shift_p3``      port ``scan_clk_p3``, edge 7.5 ns   10 ns   phase 3 partitions and top group 3
partition clock   port ``clk`` of ``wsl_band``        1.0 ns  one partition (10 ns in shift)
================  ==================================  ======  ==========================================

``aclk`` is the core clock divided by two outside the block. It rises with
every second rising edge of ``clk``, so it is declared as a generated clock of
``clk`` at ``s_axi_aclk``. The rising edge of ``s_axi_aclk`` must lie within
+-40 ps of the matching edge of ``clk`` at the pins. The constraints add this
limit to the uncertainty of paths between the two clocks only (70 ps for
setup and 48 ps for hold), so setup and hold between the domains cover it. A
source latency range on ``aclk`` would also set its early launch against its
late capture inside the AXI domain, which no real clock does. The ``aclk`` tree's insertion delay is matched to the core
tree's. Paths between ``aclk`` and ``clk`` are ordinary synchronous paths and
no synchronizer is used.

A path from ``aclk`` to ``clk`` has one ``clk`` period. A path from ``clk`` to
``aclk`` can also be launched on the ``clk`` edge between two ``aclk`` edges,
so it is timed at one ``clk`` period as well. A one-cycle event in the core
domain that the AXI side must see (a status bit set) is held for two ``clk``
cycles. A write from the AXI side is held for one ``aclk`` cycle and can be
captured on either ``clk`` edge within it, so the core registers it writes
take it as a level.

4.2 Clock multiplexers
----------------------

``wsl_clock_reset`` holds one ``wsl_clock_mux`` for each partition, one for
each top shift group and one for the AXI registers, selected by ``test_mode``.
The following table gives the clock that each selects.

======================  ==================  ================================
clock net               ``test_mode`` = 0   ``test_mode`` = 1
======================  ==================  ================================
u_band0, u_band6 clk    ``clk``             ``scan_clk_p0``
u_band1, u_band7 clk    ``clk``             ``scan_clk_p1``
u_band2, u_band4 clk    ``clk``             ``scan_clk_p2``
u_band3, u_band5 clk    ``clk``             ``scan_clk_p3``
top group g             ``clk``             ``scan_clk_p<g>``
AXI registers           ``s_axi_aclk``      ``scan_clk_p1``
======================  ==================  ================================

The kit has no multiplexer cell, so ``wsl_clock_mux`` is built from an AO22
cell with an inverter on the select. It can glitch if the select changes while
its inputs run, so every clock is stopped while ``test_mode`` changes.

4.3 Top shift groups
--------------------

The top's registers form four shift groups, one per phase. Each band's landing
buffer is in the group of that band's phase. Each port's credit counter,
arbiter, grant register, output register and pin capture flops are in the
group that ``port_group`` in ``wsl_pkg`` gives. The other units are assigned
as the following table shows, as built in ``wsl_top`` and
``wsl_clock_reset``. The assignment keeps the four groups within 5% of their
mean flop count, since the shift current of each phase and the stagger's
benefit depend on it. The chain report gives the flop count of each group.

=====  =================  ==============  ==============================================================
group  landing buffers    decoder ports   other units
=====  =================  ==============  ==============================================================
0      bands 0 and 6      none            ``wsl_ingress``, ``wsl_distributor``, ``rst_n`` pin register
1      bands 1 and 7      2 and 3         ``wsl_window_seq``, ``wsl_release_scoreboard``,
                                          ``wsl_axi_regs``
2      bands 2 and 4      1, 4 and 5      ``wsl_spine_pipe``
3      bands 3 and 5      0, 6 and 7      ``wsl_config_sync``, the core state stage
=====  =================  ==============  ==============================================================

The ingress and the distributor share group 0, because the 256-bit beat bus
between them would otherwise cross from one group's clock tree to
another's, and the tree's skew between groups then calls for hold buffers
on its bits (263 in run top-route-5 of the implementation runs, when the
ingress stood in group 2).

The reset stage of each top group is in that group, and the reset stage
that feeds a partition is in the group of the partition's phase. The AXI
registers shift on ``scan_clk_p1`` (phase 1, 2.5 ns), so their clock
multiplexer selects that clock when ``test_mode`` is high.

5. Resets
=========

Both resets are synchronous and active low, and the clocks run during reset.
``rst_n`` serves the core domain. ``s_axi_aresetn`` serves the AXI slave and
the configuration registers.

``rst_n`` passes three registers before it reaches a partition's logic. The
following table lists them.

=====  ====================================  ==========================================
stage  register                              clock
=====  ====================================  ==========================================
1      pin register in ``wsl_clock_reset``   top group 0
2      one stage for each top group and      that group, or the group of the
       one for each partition                partition's phase
3      pin register inside ``wsl_band``      partition clock
=====  ====================================  ==========================================

The top's units take their reset from stage 2 and the partitions' logic from
stage 3. After the edge on which stage 1 samples ``rst_n`` low, a top flop is
cleared on the second following edge and a partition flop on the third. Top
outputs such as ``syn_ready`` and ``dec_valid`` can therefore stay active for
two cycles after that edge. Release follows the same stages, so the top's
units leave reset one cycle before the partitions.

The following table gives each reset's minimum length and what it does alone.

=================  =============  ================================================================
reset              minimum        effect when asserted alone
=================  =============  ================================================================
``rst_n``          16 ``clk``     Clears the operating copy, CTRL.enable, history pointers,
                   cycles         free-slot count, credits, scoreboard, pending windows, FIFOs,
                                  landing buffers, ROUNDS and WINDOWS, and sets
                                  STATUS.core_reset_seen and idle. STATUS.framing_error is
                                  left as it is. ``syn_ready`` and ``dec_valid`` are low from
                                  the second edge after ``rst_n`` is sampled, and ``dec_credit``
                                  and ``dec_ack`` are ignored. The AXI slave still answers.
``s_axi_aresetn``  4 ``aclk``     Returns the AXI slave and the configuration registers to their
                   cycles         reset values, clears STATUS.core_reset_seen and
                                  STATUS.framing_error, and holds ``s_axi_awready``,
                                  ``s_axi_wready`` and ``s_axi_arready`` low. CTRL.enable, the
                                  operating copy and traffic are left alone.
=================  =============  ================================================================

The length of ``rst_n`` rests on this pipeline. A partition flop is cleared
on the third edge after the pin register samples the reset. The AXI
registers, which hold CTRL.enable and STATUS.core_reset_seen, take the core
reset from stage 2 on the next ``aclk`` edge, which also comes within three
edges. Every valid flag on the write bus, configuration bus, window start and
row links has a reset, so nothing in flight survives those three cycles, and
16 cycles cover them with margin. ``s_axi_aresetn`` has no pipeline and clears
the slave on one ``aclk`` edge, and its 4 cycles are margin over that edge.

The release order is free. Each reset works alone, and the block starts only
when software sets CTRL.enable, which is refused (SLVERR) while the core is in
reset. A request in the first cycle after a release is never lost. The AXI
slave raises a ready only in the cycle after it sees the matching valid, so a
request presented in the first ``aclk`` cycle after ``s_axi_aresetn`` rises is
taken one cycle later. ``syn_ready`` stays low until every partition and the
crossbar are out of reset and the block runs.

While both resets are asserted, STATUS.core_reset_seen is set, because the
core reset takes priority over the AXI reset for that bit.

The decoder tiles are reset with ``rst_n``. After ``rst_n`` the port credit
counters load CREDIT only when the block starts running, so credits of rows
sent before the reset cannot overflow them.

In shift and capture both resets are held inactive. Both resets are asserted
after ``test_mode`` falls and before functional traffic resumes.

6. Modes
========

The block has two modes, set by pins, and a capture procedure between shifts.

=======  ===============  ===========  =================================================
mode     ``test_mode``    ``scan_en``  clocks
=======  ===============  ===========  =================================================
func     0                0            ``clk`` and ``s_axi_aclk``
shift    1                1            ``scan_clk_p0`` to ``scan_clk_p3``, 100 MHz
=======  ===============  ===========  =================================================

Shift is entered with every clock stopped. ``test_mode`` and then ``scan_en``
are raised, and the four shift clocks are started with their 2.5 ns offsets.
While ``scan_en`` is high every clock gate is open through its test enable and
every SRAM chip enable is held low, so no macro is clocked.

Capture is done in func mode. The shift clocks are stopped, ``test_mode`` and
``scan_en`` are set to 0, and ``clk`` (with ``s_axi_aclk``) is pulsed for the
capture cycles with both resets held inactive. The clocks are then stopped,
and shift is entered again as above. Scan inputs and outputs pass an AND with
``test_mode``, so they are constant in func mode.

Hold and setup are closed at SS and FF in both modes, with 5% OCV, 30 ps setup
and 8 ps hold uncertainty.

7. Throughput, latency and order
================================

7.1 First-row latency
---------------------

The following table counts every register from the window start to the
decoder pin, with no contention and credits held. Edge 0 is the edge on which
the window stage of ``wsl_spine_pipe`` drives ``win_valid`` onto the partition
pins.

====  ===========================================  =================================
edge  register                                     place
====  ===========================================  =================================
0     window stage driving ``win_valid``           spine, crossbar level
1     partition window register (pin)              partition
2     bank address captured by the SRAM            partition
3     read row register                            partition
4     cutter output register, tile 0               partition
5     row output register (FIFO falls through)     partition
6     landing entry                                spine
7     grant register                               spine
8     decoder output register                      south strip, under the pin
====  ===========================================  =================================

Read data is valid 240 ps after edge 2, which includes the 10% derate of the
macro's typical-only view. The total is 8 cycles against the bound of 12, and
9 cycles without the FIFO fall-through.

The window start itself follows the last beat of round nC+W-1. The latency
from that beat's handshake to edge 0 is WIN_START_LATENCY in ``wsl_pkg``,
which is 8. It holds for every geometry, with no contention on the write bus.
The following table derives it register by register from edge h, on which the
last beat (beat 14) is taken.

======  ==========================================================  ============================
edge    register                                                    unit
======  ==========================================================  ============================
h       capture register at the pins takes beat 14                  ``wsl_ingress``
h+1     beat register loads beat 14                                 ``wsl_distributor``
h+2     write-bus register holds word 29, the first word that       ``wsl_distributor``
        beat 14 completes
h+3     write-bus register holds word 30                            ``wsl_distributor``
h+4     write-bus register holds word 31 and the round-written      ``wsl_distributor``
        flag
h+5     first spine stage                                           ``wsl_spine_pipe``
h+6     second spine stage, word 31 on the partition pins           ``wsl_spine_pipe``
h+7     window start register                                       ``wsl_window_seq``
h+8     window stage, ``win_valid`` on the partition pins (edge 0)  ``wsl_spine_pipe``
======  ==========================================================  ============================

Words 29 to 31 are banks 1 to 3 of band 7, which take their columns from
beat 14. Word 31 leaves the distributor 4 cycles after the handshake, reaches
the partition pins 2 cycles later, and ``win_valid`` follows 2 cycles after
that, which is the margin that section 2.3 asks for. The first row of the
window therefore reaches the decoder pin 16 cycles after the last beat's
handshake.

The testbench reports ``first_row_cycles`` as the first ``dec_valid`` of the
window at the worst band's port, less the last beat's handshake, less
WIN_START_LATENCY, and holds it to 12. It reports the end-to-end figure as
``ingress_to_row_cycles``. The measured figures are in section 7.7.

7.2 Credit latency
------------------

A returned decoder credit passes three registers. ``dec_credit`` is captured
by a flop at the pin (edge 1). The count update and the eight-way grant meet
the grant register at the crossbar (edge 2), 100 to 250 um away. The row
reaches the decoder output register (edge 3). That is 3 cycles against the
bound of 4.

7.3 Link credit loop
--------------------

The partition streams one row a cycle only if its link credit loop is no
longer than LINK_CREDITS cycles. The loop is counted from the edge e on which a
row enters the row output register, with the row granted as soon as it can be.

====  ============================================================
edge  register
====  ============================================================
e     row output register, credit spent
e+1   landing entry, its pending and occupied bits
e+2   grant register, and the pending bit cleared
e+3   ``row_credit`` stage of ``wsl_spine_pipe`` (the entry is
      freed, occupied and with no pending bit)
e+4   partition credit pin register
e+5   next row output register on that credit
====  ============================================================

The loop is 5 cycles against LINK_CREDITS of 5, so the partition keeps one
row a cycle with no cycle to spare. Every path in it from a partition pin or
along the spine runs register to register: the row link from the row output
register to the landing entry, and ``row_credit`` from the spine stage to
the partition's credit pin register. The spine stage of ``row_credit`` stands
beside the landing buffers, whose freed entries drive it, and the wire to the
partition follows it. A further stage on the row link and one on
``row_credit`` would make the loop 7 cycles, so the existing stage is placed
rather than a new one added.

Before this loop the grant could be formed from the arriving row, and the
loop was 4 cycles with a freed-entry register after the grant. On the routed
top the partition's row tag then crossed up to 600 um of spine and drove the
mask lookup, the candidate select, the eight-port arbitration and the
freed-entry logic in one cycle, which missed setup by 272 ps at SS (run
top-eco-1 in the implementation runs).

7.4 Slab FIFO depth
-------------------

The agen reserves four FIFO places at each read and gets one back as each row
enters the row output register. A read at edge 2 yields rows at edges 5 to 8,
and the next read is due at edge 6. The room needed at that read is four
places, and the count then holds D-4 plus the one row sent at edge 5, so one
row a cycle needs SLAB_FIFO_DEPTH (D) of at least 7. The following table gives
the rate at each depth, as computed and as measured in a simulation of the
partition alone from the first to the last row of a window.

=====  ================  ==================  ==================
D      read period       cycles per window   measured
=====  ================  ==================  ==================
4      7 cycles          224                 221
5      6 cycles          192                 190
6      5 cycles          160                 159
7-16   4 cycles          128                 128 (at 7 and 16)
=====  ================  ==================  ==================

The measured span runs from the first row to the last, which is 31 read
periods and the last read's four rows, so it falls short of the computed
figure by the read period less 4. Depths 4 to 6 miss the rate, so the range
that keeps one row a cycle is 7 to 16.

SLAB_FIFO_DEPTH is 16 in ``wsl_band``. The depth was to be chosen within 4 to
16 to bring the partition nearest 21,000 cells. Every depth in the range gives
fewer cells than that (section 12), so the largest depth is nearest and is
also within the full-rate range.

7.5 Window rate
---------------

A partition emits one row a cycle, so a window of W rounds takes 4W cycles
(128 at W = 32). A port that receives R rows a round takes RW cycles a window,
and the partitions that feed it slow to match. With at most four rows a round
at every port a 32-round window takes 128 cycles, and with R rows it takes 32R.
Windows start every C microseconds, so the ports keep up when RW is at most
1,000C. With every row sent to every port (R = 32) and C = 1 they do not, and
the history then fills and ``syn_ready`` falls. The functional-peak workload
of section 9.1 gives R = 5 and 160 cycles a window.

The port credit loop also bounds the rate. A port streams one row a cycle only
if CREDIT is at least d+3. The decoder tile's delay d is the number of cycles
from the edge on which a row appears on ``dec_data`` to the edge on which the
tile's flop raises ``dec_credit[p]`` for it, so a tile that registers the row
and raises the credit from the next flop has d = 2.

7.6 Window barrier
------------------

Rows of one window may reach a port in any band order, but windows reach each
port in order. For a band b mapped to port p, the last row of a window at p is
the row with ``last`` set and the highest tile of b whose mask names p. Once
band b has delivered that row at p, port p grants no further row of b until
every band mapped to p has delivered its last row of that window. The barrier
then opens for the next window. Without it a band running a window ahead
spends the port's decoder credits on rows that the tile cannot consume before
the earlier window is complete, and no credit returns.

7.7 Measured figures
--------------------

The testbench measures the figures of this section at SLAB_FIFO_DEPTH 16, on
the RTL of commit 30ad29d. The
following table gives them against their bounds.

=========================  ==============  ==============  ===========
figure                     run             bound           measured
=========================  ==============  ==============  ===========
``first_row_cycles``       unicast         12              8
``ingress_to_row_cycles``  unicast         none            16
``window_cycles``          unicast         128             128
``credit_row_cycles``      unicast         4               3
cycles a window, R = 5     workload        160             160
=========================  ==============  ==============  ===========

8. Enable, drain and idle
=========================

``wsl_config_sync`` sequences the start and the drain. The following table
gives its steps in order.

=================  ===========================================================  ==============
step               action                                                       length
=================  ===========================================================  ==============
load               the configuration registers are copied into the operating    1 cycle
                   copy
push geometry      W and C go out on the configuration bus, and a start pulse   1 cycle
                   loads the port credit counters with CREDIT, sets the
                   free-slot count to 256, and clears the slot pointer, round
                   and window counters, sequencer and scoreboard
push offsets       the tile offsets go out on the configuration bus             1 cycle
settle             the configuration writes pass the spine stages and the       8 cycles
                   partition pin registers
run                STATUS.running is set and ``syn_ready`` may rise             until enable
                                                                                clears
drain input        no new round is accepted, and the round in progress          until ingress
                   completes. A first beat taken on the step's first edge,      is idle
                   which ``syn_ready`` allows because it was registered in
                   run, starts a round in progress. A ``syn_first`` in
                   mid-round restarts that round as in run, and the restarted
                   round completes before the drain goes on
drain settle       the last round's words reach the partitions and its window   16 cycles
                   start forms
drain wait         every started window is delivered and released, every port   until all hold
                   has all its credits back, and the landing buffers and grant
                   registers are empty
clear hold         flush is asserted                                            16 cycles
clear push         a clear goes out on the configuration bus, flush held        1 cycle
clear wait         flush held while the clear passes the stages                 16 cycles
idle               STATUS.idle is set                                           until enable
                                                                                sets
=================  ===========================================================  ==============

The ingress is idle when no round is in progress, its capture register is
empty, ``syn_ready`` is low and the distributor has no words left to send.

``dec_credit`` and ``dec_ack`` are taken from run to drain wait and ignored
in every other step. While flush is asserted the landing buffers drop
arriving rows and empty their entries and owed credits, and the ports make no
grant and reopen their window barriers. Rounds that no window has started are
dropped, because the next start clears the pointers and free-slot count.
ROUNDS and WINDOWS keep their values until that start.

A partition clear drops the pending window starts, resets the base slot to 0,
empties the slab FIFO and returns the link credits to LINK_CREDITS.

Setting CTRL.enable while it is already set answers OKAY and changes nothing.
Setting it while STATUS.idle is low, during a drain, answers SLVERR, and the
drain goes on.

The AXI registers see the sequencer's idle and run states through a stage
clocked by ``clk`` that stands beside them in the north strip, so they see
each state one core cycle after the sequencer enters it. STATUS and the
configuration lock read the same stage, so software that reads STATUS.idle
set and then writes the configuration or CTRL.enable is answered OKAY. The
lock also holds while CTRL.enable is set, which covers the core cycle in which
the sequencer has left idle and the stage still shows it.

9. Power
========

9.1 Estimate at the functional peak
-----------------------------------

In the functional peak all partitions read windows, all ports stream with
multicast and a round is being written. The masks of the workload send each
band's four tiles to its own port and tile 3 also to port (b+1) mod 8, so every
port takes five rows a round. The estimate at TT follows.

=================================================  =========
part                                                power
=================================================  =========
32 SRAM macros, one access in four cycles           22 mW
flop clocks                                         35 mW
logic and long wires                                40 mW
leakage                                              6 mW
total                                              about 100 mW
=================================================  =========

Each SRAM's clock is gated by its chip enable, so its power is 2.5 mW times its
access rate in the workload. At one read in four cycles a macro draws 0.63 mW,
20 mW for all 32, and the writes (four words a band each microsecond) add
0.3 mW. At R = 5 the reads come one in five cycles, so the figure is an
upper bound and carries the rest as margin. The total is about
0.55 W/mm2 over the die.

Full shift at 50% toggle runs at a tenth of the clock rate with every SRAM
off, so the functional peak is expected to be the worse workload. The drop
analysis runs both.

9.2 Static drop
---------------

The limit is 3% of each rail at 1.25 times the worse workload. The drops of the
two levels add, so the limit is shared between them at the workload's own
power as follows.

=========  =====================  =====================
level      at workload power      at 1.25 times
=========  =====================  =====================
top        1.9%                   2.4%
partition  0.5%                   0.6%
together   2.4%                   3.0%
=========  =====================  =====================

Bumps at 50 um pitch cover the die, alternating VDD and VSS, and feed the M9
and M8 mesh. Each bump is given to the analysis as its pad footprint on the M9
straps. M7 straps feed the partitions' grids, whose supply pins are on M6.

10. Scan
========

10.1 Architecture
-----------------

Both levels are full scan. Synthesis maps flops to ``DFFHQNx1`` cells and
keeps out ``DFFHQx4``, which has no scan twin. After synthesis the project's
own OpenDB script swaps each ``DFFHQNxN`` for the ``SDFHxN`` scan flop of the
same drive and stitches the chains by location. ``SDFHxN`` has only QN, so data
inverts at each stage, and the chain order file gives each chain's parity.

Each partition has 4 chains. The top has four shift groups of 4 chains each,
48 scan ports in all. No chain crosses between a partition and the top or
between two groups. Each chain runs from a top scan input through the AND with
``test_mode`` to the registers of one partition or group and back to a scan
output, so the phase offsets meet only port paths and no lockup latch is
needed.

Clock gates are ``ICGx1`` cells in ``wsl_clock_gate`` with their test enable on
``scan_en``. SRAM chip enables, and so their clocks, are held off while
``scan_en`` is high. ``clk``, ``scan_en`` and the scan ports are not
registered at the partition boundary.

10.2 Phase assignment
---------------------

The following table gives the phase, clock and chains of each partition and
group. Chain n uses ``scan_in[n]`` and ``scan_out[n]``.

================  =====  ==============  ========
scan domain       phase  clock           chains
================  =====  ==============  ========
u_band0           0      scan_clk_p0     0-3
u_band1           1      scan_clk_p1     4-7
u_band2           2      scan_clk_p2     8-11
u_band3           3      scan_clk_p3     12-15
u_band4           2      scan_clk_p2     16-19
u_band5           3      scan_clk_p3     20-23
u_band6           0      scan_clk_p0     24-27
u_band7           1      scan_clk_p1     28-31
top group 0       0      scan_clk_p0     32-35
top group 1       1      scan_clk_p1     36-39
top group 2       2      scan_clk_p2     40-43
top group 3       3      scan_clk_p3     44-47
================  =====  ==============  ========

Every pair of partitions that share an edge or face each other across the
spine is on different phases. The chain order file for the test engineers
(``wsl_top_chain_order.txt``, built by ``make chain-order``) is traced from
the final netlists of both levels. It gives each chain's ports, phase clock,
length and parity, and each flop in shift order with its hierarchical name
and its load and unload parity. The scan shift and capture simulations read
that file, so what is handed off is what is simulated.

11. Port budgets
================

11.1 Top
--------

The top's budgets are those of the statement of work and are listed in the
Interface Specification, section 1.

11.2 Partition
--------------

The partition's budgets follow from the top floorplan. A row link runs up to
about 600 um from a northern partition's pins to its landing entry at the
south end of the spine, and a window start or credit return as far the other
way. Each is registered at both ends, at the partition pin and in the
spine. The period is therefore split in half between the two levels.
Every partition input and output gets an external delay of half the period
(500 ps in func, 5 ns in shift) against the partition clock's mean arrival at
its port registers. The write and configuration buses reach the partition from
the last spine stage beside it and take the same budget.

12. Sizes
=========

The plan gave 21,000 cells per partition, placed eight times, and 17,000 at
the top, 185,000 in all, with 32 SRAM macros. The unit estimates of section
2.1 sum to about 12,500 per partition and 27,000 at the top, mostly because the
landing buffers (about 5,500 flops) and the crossbar are counted at the top.
SRAM input hold buffers add up to 2,800 placed cells per partition.

The sizes at first synthesis (Yosys, ASAP7) are given in the following table.
The partition counts exclude the four macros. The top's count is its own
logic from the Yosys statistics, without the eight partitions.

==========================  ==============  =====================================
figure                      plan            first synthesis and floorplan
==========================  ==============  =====================================
wsl_band cells, D = 8       21,000          7,869 (2,571 flops)
wsl_band cells, D = 16      21,000          9,962 (3,884 flops)
wsl_band SLAB_FIFO_DEPTH    8               16
wsl_band outline (um)       88.128 x 176    88.560 x 176.310
wsl_top own cells           17,000          51,070 (8,932 flops)
all cells                   185,000         130,766 (8 x 9,962 + 51,070)
die (um)                    246 x 782       248.400 x 787.050
==========================  ==============  =====================================

No depth within 4 to 16 brings the partition near 21,000 cells, since the
largest depth gives 9,962. The planned partition size cannot be reached by
the parameter, so it is corrected here to the synthesized figure, and no
logic is added to reach the plan. The top's own logic is three times its
plan, and the crossbar accounts for about 41,300 of its cells (eight landing
buffers of 1,917 cells and eight ports of 3,208). Its planned size is
corrected in the same way. Placed counts, with hold and port buffers, follow
from the placement runs.

13. Protocol models
===================

13.1 Models and results
-----------------------

The release and delivery protocols are model-checked in Murphi (rumur) by
``make model``, at the smallest size at which requests collide. The following
table gives what each model holds and what it checks.

=====================  ================================================  ==========================================
model                  scope                                             checks
=====================  ================================================  ==========================================
``wsl_release.m``      two bands of two tiles into two ports, band 0     slot ownership (no slot read before it is
                       tile 1 to both ports, a four-slot history,        written or after it is reused), order of
                       W = 2, C = 1, two link and two decoder credits,   rows at each port, conservation of link
                       window barrier, slot release, a bounded run of    and decoder credits, acknowledges and
                       four windows, one message a step                  releases only of started windows,
                                                                         deadlock, and that every window is
                                                                         released
``wsl_crossbar.m``     the link credit loop of section 7.3 register by   rows lost, repeated or out of order at
                       register (row output register, landing entry,     each port, entries freed only after every
                       grant register, ``row_credit`` stage, partition   port of the mask, no entry freed before its
                       credit pin register), two bands of two tiles      row is read, conservation of link and
                       into two ports with tile 1 to both, one start     decoder credits, and that the crossbar can
                       state with an empty mask, two link credits and    always drain
                       one decoder credit
=====================  ================================================  ==========================================

The following table gives the result of each run.

=====================  ==========  ===========  ============
model                  states      rules fired  time
=====================  ==========  ===========  ============
``wsl_release.m``      676,769     3,599,962    37 s
``wsl_crossbar.m``     706,376     2,559,264    97 s
=====================  ==========  ===========  ============

Both end with no error. ``make model`` also builds three variants, each with
one rule switched off (the window barrier in the release model, the age
matrix and the owed-credit counter in the crossbar model), and requires each
to fail with its counterexample below, so a checker that stopped finding
errors would show.

13.2 What the models leave out
------------------------------

The release model leaves out tiles 2 and 3, ports 2 to 7 and the slab FIFO,
which only repeat the patterns of tile 1, port 1 and the link credit loop.
Every message is taken in one step, and a delayed message is the same as a
later step of its receiver.

The crossbar model leaves out the window barrier, which only withholds grants
and is checked in the release model, and replaces row data by a sequence
number for each band (modulo 4, more than the rows of one band that can be in
the crossbar at once). It runs with one decoder credit, because two take
about seven minutes (they pass too), and with two link credits, which keep
every stage of the loop but carry two rows in five cycles, so no landing
buffer holds more than two entries. It leaves out flush. It keeps the
lowest-unoccupied allocation, the age matrix, the occupied bits and the
owed-credit counter of ``wsl_crossbar_landing``, and the pin register's
bypass by which a returned credit is spent in the cycle it is held there.
In every reachable state the rows on the link, the occupied entries, the
owed credits, the credits in the ``row_credit`` stage and the pin register
and the partition's count add up to LINK_CREDITS.

13.3 Counterexamples
--------------------

The models found three counterexamples. Each gave a rule that the RTL keeps.
The Fergusonite-WSL Design Review, section 4, names the testbench runs that
cover them.

CE-1, deadlock without the per-port window barrier. One band runs a window
ahead at the shared port 1 and spends the port's decoder credits on rows the
decoder cannot consume before the other band completes the earlier window, so
no credit returns. The rule is the window barrier of section 7.6, kept in
``wsl_crossbar_port``. The release model without it stops in a deadlock.

CE-2, a lost link credit. Two ports each make the last grant of a different
entry of one band in the same cycle, so two entries free, but
``row_credit`` carries one pulse a cycle and the band loses a credit. With
the loop of section 7.3 the same happens when a row with an empty mask and
the last grant of a multicast row free two entries of one band in one cycle. The rule
is a per-band owed-credit counter in ``wsl_crossbar_landing`` that keeps the
extra credits and returns one ``row_credit`` pulse a cycle until it is empty.
The crossbar model without it breaks link credit conservation.

CE-3, index order is not age order. A multicast row waits in entry 1 for its
slower port, entry 0 frees, and the next row lands in entry 0. A port that
picks the lowest index then sends the younger row first. The rule is the age
matrix of section 2.4, by which each port picks the oldest pending entry. The
crossbar model without it delivers rows out of order.

The writer of the models had to decide three points that the plan left
open, and the RTL follows them. A decoder works on one window at a time and
holds rows of a later window with their credits. A port takes a row only
from a stored entry, one cycle after it lands at the earliest, so the
arriving row never competes with older entries. A credit captured in a pin register can be spent
in the cycle it is held there, before it reaches the count.

14. RTL freeze
==============

The RTL was first frozen at commit 89af108. Its last changes then were called for by
the placed top's timing report (run top-place-3 in the implementation
runs), one change for each line::

    syn_first (450 ps) -> distributor word select (offset)        -383 ps
    partition row -> grant -> freed count -> owed credits (x10)    -121 ps

They are the syndrome capture at the pins and the landing buffers' freed-entry
register (design review findings D7 and D8). On that RTL the testbench
covers 99.6% of lines and 98.3% of branches (sign-off's coverage check, run
mutants-4), against a requirement of 90% of each. The misses of the top's
first clock tree (run top-route-1) come from the tree's skew, since the same
paths met timing with ideal clocks, so they call for no RTL change. Later
commits change the testbench, constraints and flow, not the RTL. A change to the RTL after the
freeze needs a finding in the review table and new whole sign-off runs at
both levels.

Sign-off of the routed top (run top-eco-1) called for the second set of
changes, one for each line::

    partition row_tag -> mask, select, arbitration -> freed entry   -272 ps
    sequencer state (spine) -> AXI configuration lock (north)        -213 ps

They are the registered row link with LINK_CREDITS of 5, and the core state
stage beside the AXI registers (design review findings D9 and D10), with the
shift group balance (D11). The RTL is frozen again at commit 30ad29d, with
the shift group assignment revised at 6a3670e after the clock tree of run
top-route-5, and
the review of these changes (design review, section 8) found no fault in
them. Placed setup at SS on that RTL is +3.3 ps against -224 ps before
(top-place-6).

Sign-off of the routed top (run top-route-8) called for a third change::

    port grant register (band, entry) -> decode -> row multiplexer -> decoder output   -225 ps

It is the one-hot select register of each port's row multiplexer (design
review finding D12), which changes the grant register's encoding and no
cycle of the design. The partition's RTL is unchanged, so its sign-off
stands; the top needs a new whole sign-off run on it.
