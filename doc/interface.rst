==============================================================
Fergusonite-WSL interface specification
==============================================================

This document gives what is seen at the ports and registers of ``wsl_top``
and ``wsl_band``, fully enough to verify the block from it. The structure and
timing behind it are given in the Fergusonite-WSL Specification.

1. Top-level ports
==================

The ports of ``wsl_top`` are listed in the following table. Budgets count from
the mean clock arrival at the port registers, and the AXI budgets are
against ``aclk``.

=====================  ====  =====  ======  ====================================================
port                   dir   width  budget  function
=====================  ====  =====  ======  ====================================================
clk                    in    1      none    core clock, 1.0 GHz
rst_n                  in    1      500 ps  core synchronous reset, active low
s_axi_aclk             in    1      none    AXI clock, ``clk`` divided by two outside
s_axi_aresetn          in    1      900 ps  AXI synchronous reset, active low
s_axi_awaddr           in    12     900 ps  write address
s_axi_awvalid          in    1      900 ps
s_axi_awready          out   1      900 ps
s_axi_wdata            in    32     900 ps  write data
s_axi_wstrb            in    4      900 ps  byte strobes, applied bytewise
s_axi_wvalid           in    1      900 ps
s_axi_wready           out   1      900 ps
s_axi_bresp            out   2      900 ps  OKAY 0, SLVERR 2
s_axi_bvalid           out   1      900 ps
s_axi_bready           in    1      900 ps
s_axi_araddr           in    12     900 ps  read address
s_axi_arvalid          in    1      900 ps
s_axi_arready          out   1      900 ps
s_axi_rdata            out   32     900 ps  read data
s_axi_rresp            out   2      900 ps  always OKAY
s_axi_rvalid           out   1      900 ps
s_axi_rready           in    1      900 ps
syn_data               in    256    450 ps  one beat of a round
syn_valid              in    1      450 ps
syn_first              in    1      450 ps  high on beat 0 of each round
syn_ready              out   1      450 ps
dec_valid              out   8      400 ps  one row per port per cycle
dec_data               out   1216   400 ps  port p row at [152p+151:152p]
dec_tag                out   104    400 ps  port p tag at [13p+12:13p]
dec_credit             in    8      650 ps  one pulse returns one credit
dec_ack                in    8      650 ps  one pulse acknowledges one window
test_mode              in    1      none    static in each mode
scan_en                in    1      5 ns    shift enable
scan_clk_p0..p3        in    1 ea.  none    shift clocks, 10 ns, edges 0, 2.5, 5.0, 7.5 ns
scan_in                in    48     5 ns    chain inputs
scan_out               out   48     5 ns    chain outputs, ``test_mode`` AND chain end
=====================  ====  =====  ======  ====================================================

The AXI ports have no AWPROT or ARPROT. Syndrome, AXI, clock, reset and test
ports are on the north edge, and the decoder, credit and acknowledge ports on
the south edge. Scan chain n is band n/4 for n below 32 and top group
(n-32)/4 above.

2. Partition ports
==================

The ports of ``wsl_band`` are listed in the following table. They all stand on
the spine edge. Every input but ``clk``, ``scan_en`` and ``scan_in`` is
captured by a flop at the pin, and every output comes straight from a flop.

==========  ====  =====  ====================================================
port        dir   width  function
==========  ====  =====  ====================================================
clk         in    1      core clock, or the phase's shift clock in shift
rst_n       in    1      core reset, registered inside
scan_en     in    1      shift enable, not registered
scan_in     in    4      chain inputs
scan_out    out   4      chain outputs, tied low in the RTL
wr_valid    in    1      this band's word is on the write bus
wr_bank     in    2      bank of the word
wr_slot     in    8      history slot of the word
wr_data     in    128    bank word
win_valid   in    1      one pulse per window start
cfg_valid   in    1      configuration write
cfg_addr    in    3      configuration address
cfg_data    in    32     configuration data
row_valid   out   1      a row is on the link
row_data    out   152    tile row
row_tag     out   10     band row tag
row_credit  in    1      one pulse frees one landing entry
==========  ====  =====  ====================================================

Each input and output has a budget of half the period (500 ps in func, 5 ns
in shift) against the partition clock's mean arrival.

3. Formats
==========

3.1 Rows
--------

A bank word holds 16 band-row columns. Word bit 8m+j of bank k is bit j of
band-row column 16k+m. A tile row holds 19 columns, and row bit 8m+j is bit j
of band-row column off_t+m, where off_t is the tile's offset. On the syndrome
port ``syn_data[i]`` of beat j is round bit 256j+i.

3.2 Tags
--------

The port tag of ``dec_tag`` has 13 bits, and the band row tag of ``row_tag``
has the low 10 of them. The crossbar adds the band.

=======  ============  ===================================================
bits     field         meaning
=======  ============  ===================================================
[12:10]  band          band of the row (port tag only)
[9:8]    tile          tile of the row within the band
[7:3]    round         round within the window, 0 to W-1
[2]      commit        round is below C
[1]      first         round 0 of the window
[0]      last          round W-1 of the window
=======  ============  ===================================================

4. Transfers
============

4.1 Syndrome ingress
--------------------

A beat is taken on each rising ``clk`` edge with ``syn_valid`` and
``syn_ready`` high. A round is 15 beats, and its first beat carries
``syn_first`` high. A beat with ``syn_first`` high always starts a round at
beat 0. After ``rst_n``, and whenever a beat arrives with ``syn_first`` low
where beat 0 is expected, the beat is taken and discarded.

``syn_ready`` is low in reset (from the second edge after ``rst_n`` is
sampled low, section 4.4), until every partition and the crossbar are out of
reset, while the block is not running (but for the first cycle of a drain,
because it is registered, and for the rest of a round in progress), in the
cycle after each cycle with
``syn_ready`` high, while a taken beat still waits for the distributor, and
when no history slot is free for the next round's first beat. It is high in
at most every other cycle, and one beat is taken every two cycles at most.

4.2 Decoder ports
-----------------

Port p presents one row with its tag in each cycle that ``dec_valid[p]`` is
high. The port has no ready. Its credit counter loads CREDIT when the block
starts running, falls by one for each row sent and rises by one for each
``dec_credit[p]`` pulse, and the port sends only while the count is above
zero. The decoder must return one credit for each row it consumes, and never
more than it received.

A row whose tile has an empty mask is sent to no port. The crossbar drops it
on arrival and returns its link credit at once.

Rows of one window can arrive in any band order, but the windows reach each
port in order. The decoder pulses ``dec_ack[p]`` once for each window, in
window order, after it has received that window's last row. A pulse
acknowledges the oldest window not yet acknowledged at that port. An
acknowledge for a window not yet started is ignored.

4.3 Configuration bus
---------------------

The top writes the partitions' operating copy on the configuration bus when
the block starts running and clears them after a drain. One write takes one
cycle with ``cfg_valid`` high.

====  ===========  ============================================  =================
addr  name         fields                                        reset
====  ===========  ============================================  =================
0     geometry     W at [5:0], C at [13:8]                       W 32, C 16
1     offsets      off0 [5:0], off1 [13:8], off2 [21:16],        0, 15, 30, 45
                   off3 [29:24]
2     control      bit 0 clear                                   none
====  ===========  ============================================  =================

A clear drops the pending window starts, resets the base slot to 0, empties
the slab FIFO and returns the link credits to LINK_CREDITS (5). Addresses 3 to
7 are ignored.

4.4 Resets
----------

Both resets are synchronous and active low, and their clocks must run while
they are asserted. The following table gives their minimum lengths.

=================  ==================  ====================================================
reset              minimum length      pipeline
=================  ==================  ====================================================
``rst_n``          16 ``clk`` cycles   a pin register, one stage for each top group and
                                       partition, and the partition's own pin register
``s_axi_aresetn``  4 ``aclk`` cycles   none, it acts on the slave's flops directly
=================  ==================  ====================================================

``rst_n`` reaches the top's logic through two registers and a partition's
logic through three. After the edge on which ``rst_n`` is first sampled low,
``syn_ready`` and ``dec_valid`` can stay active for two more cycles, and are
low from the second following edge on. A beat taken in those two cycles is
discarded with its partial round, and a row sent in them is lost with the
decoder tile, which is reset with ``rst_n``. The 16-cycle minimum rests on
this pipeline. Every partition flop is cleared within three cycles of that
edge, the AXI registers take the core reset on the next ``aclk`` edge within
the same three cycles, and the rest is margin.

After ``rst_n`` the block is idle and not running, ``syn_ready`` stays low and
``dec_credit`` and ``dec_ack`` are ignored until software sets CTRL.enable and
STATUS.running rises. The first beats are discarded until one with
``syn_first`` high (section 4.1). While ``s_axi_aresetn`` is low the slave
holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low. The
effect of each reset alone is given in the Fergusonite-WSL Specification,
section 5.

5. AXI registers
================

5.1 Register map
----------------

The registers are 32 bits wide at byte addresses, in the ``aclk`` domain.
Address bits [1:0] are ignored.

============  ============  ======  ==================================  ============================================
address       name          access  reset                               fields
============  ============  ======  ==================================  ============================================
0x000         CTRL          RW      0                                   [0] enable
0x004         STATUS        RO/W1C  0x5 or 0x1 (see below)              [0] idle, [1] running,
                                                                        [2] core_reset_seen (W1C),
                                                                        [3] framing_error (W1C)
0x008         GEOMETRY      RW      W 32, C 16                          [5:0] W, [13:8] C
0x00C         OFFSETS       RW      0, 15, 30, 45                       [5:0] off0, [13:8] off1, [21:16] off2,
                                                                        [29:24] off3
0x010         CREDIT        RW      8                                   [5:0] decoder credit depth, 1 to 32
0x014         PORT_ENABLE   RW      0xFF                                [7:0] port enables
0x020+4b      MASK0..MASK7  RW      tile t of band b to port b          [8t+7:8t] port mask of band b, tile t
0x040         ROUNDS        RO      0                                   rounds accepted since running
0x044         WINDOWS       RO      0                                   windows released since running
0x048         ID            RO      0x57534C01                          block identifier
============  ============  ======  ==================================  ============================================

Unnamed bits read 0 and are ignored on write. The reset value of MASKb has
bit b set in each byte (MASK1 is 0x02020202). The STATUS reset value is 0x5
(idle, core_reset_seen) when ``rst_n`` ends last and 0x1 (idle) when
``s_axi_aresetn`` ends after it. CTRL.enable is cleared only by ``rst_n`` and by
a write of 0, and ``s_axi_aresetn`` leaves it as it is. STATUS.idle and
STATUS.running reflect the core. STATUS.running is set in the run step only
(Fergusonite-WSL Specification, section 8), so during a drain STATUS.idle and
STATUS.running both read 0.

STATUS.core_reset_seen is set while ``rst_n`` is low, and STATUS.framing_error
when ``syn_first`` cuts a round in progress (section 4.1). Each is cleared by a
write of 1 to its bit (byte strobe 0 set) and by ``s_axi_aresetn``. ``rst_n``
does not clear STATUS.framing_error, and a stray beat, discarded for
``syn_first`` low where beat 0 is expected, does not set it. Before the first ``rst_n`` after
power-up the core is in an unknown state and can raise a framing error, so
STATUS.framing_error may be set once ``s_axi_aresetn`` has ended. A set wins
over a clear by a write in the same cycle, and ``rst_n`` wins over
``s_axi_aresetn`` for STATUS.core_reset_seen. ROUNDS and WINDOWS count in the
core domain, wrap at 2^32, and clear at ``rst_n`` and when the block starts
running. A round is counted in ROUNDS when its fifteenth beat is taken, and a
round cut by ``syn_first`` is not counted.

5.2 Responses
-------------

Reads of every address answer OKAY, and unmapped addresses read 0. Writes to
unmapped addresses and to RO registers are ignored with OKAY. The following
writes answer SLVERR and leave the register unchanged:

- a write to GEOMETRY, OFFSETS, CREDIT, PORT_ENABLE or MASKn while CTRL.enable
  is set or STATUS.idle is low,
- an offset above 45,
- W of 0 or above 32, or C of 0 or above W,
- CREDIT of 0 or above 32,
- a mask that names a port that PORT_ENABLE disables,
- a PORT_ENABLE that disables a port that a mask names,
- setting CTRL.enable while STATUS.idle is low or the core is in reset.

With byte strobes the checks apply to the register's value after the write.
Writing 1 to CTRL.enable while it is already 1 answers OKAY and changes
nothing. Writes to STATUS answer OKAY.

5.3 Handshakes
--------------

The slave serves one transfer at a time. When idle it looks at the valids,
and raises a ready only in the ``aclk`` cycle after it has seen the matching
valid, never before. A read is taken when ``s_axi_arvalid`` is high. A write is
taken when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, so the
manager may present them in either order, and ``s_axi_awready`` and
``s_axi_wready`` rise together. When a read and a write are both waiting, the
read is served first. The response (``s_axi_rvalid`` or ``s_axi_bvalid``)
follows in the cycle after the handshake and is held until its ready. While
``s_axi_aresetn`` is low the slave holds ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready`` low, and a request presented in the first cycle after
it rises is taken one cycle later.

6. Simultaneous requests
========================

The following table gives the outcome wherever two requests can meet on one
address or resource in one cycle. Where the order is free it says so.

==================================================  ==========================================================
requests in one cycle                               outcome
==================================================  ==========================================================
AXI read and write of one register                  the read is served first and returns the old value
AXI write of 1 to a W1C bit as the core sets it     the bit stays set
AXI write and read of different registers           order free, both served
bank write against a bank read                      the read wins, and the write waits in the holding register
                                                    and lands within 2 cycles of its arrival
decoder credit returned and a grant on that port    both count, net change zero
link credit returned and a row sent                 both count, the returned credit can carry that row
dec_ack and a window release                        both count
dec_ack of a port outside the active set            ignored
``s_axi_aresetn`` as the core sets a status bit     STATUS.framing_error is cleared, and
                                                    STATUS.core_reset_seen stays set while ``rst_n`` is low
CTRL.enable written to 1 while already 1            OKAY, no change
configuration register write while enabled          SLVERR, register unchanged
CTRL.enable set while draining                      SLVERR, the drain goes on
CTRL.enable cleared as a first beat is taken        a first beat taken up to the second ``clk`` edge after the
                                                    write's handshake starts a round, which completes before
                                                    the drain goes on, and a window that it ends is delivered
                                                    and released before STATUS.idle
``syn_first`` high in mid-round                     the partial round is dropped, its slot and round number
                                                    are reused for the new round, STATUS.framing_error is set
release and slot allocation                         both count, and ``syn_ready`` falls only when no slot is
                                                    free after both
``dec_credit`` or ``dec_ack`` during reset or       ignored
while not running
two ports granting one multicast entry              both served, and the entry is freed and ``row_credit``
                                                    pulsed when its last pending port is granted
two entries of one band freed in one cycle          one ``row_credit`` pulse in that cycle, and the other
                                                    credit in a following cycle, one pulse a cycle
row landing and a grant of that row                 the row is written into its entry, and the grant of it
                                                    comes one cycle later at the earliest
grants of several bands at one port                 round robin among bands with a pending row
window start while the partition still reads        counted as pending (9 bits) and read after the
the previous window                                 current window, base slot stepped by C
window start and a partition clear                  the clear wins (clears are sent only while idle)
``rst_n`` and ``s_axi_aresetn`` together            release order free, and each acts as when alone
==================================================  ==========================================================

7. Protocol errors
==================

The block does not check the decoder side. A decoder that returns more
credits than rows received raises its count above CREDIT and can be sent rows
that it cannot hold. A decoder that acknowledges a window before it has
received the last row lets the slots of that window be reused. Both are
faults of the decoder and are not tested.
