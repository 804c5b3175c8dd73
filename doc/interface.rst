.. ==========================================================================
.. interface.rst  Milkwort-PTE ports and registers
.. ==========================================================================

===============================
Milkwort-PTE interface
===============================

1. Ports
========

The block has four clock domains, each with its own active-low reset. Every
interface keeps to one edge of the outline. Pin order inside an interface
follows bit order, from the lowest bit at the west or south end of the edge.

1.1 Timestamp link (north edge, ts_clk)
---------------------------------------

The port MACs deliver timestamp records over a valid/ready link. A record is
transferred on a rising edge of ts_clk on which both ts_rec_valid and
ts_rec_ready are high.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
ts_clk             in     1      timestamp bus clock, 390.625 MHz
ts_rst_n           in     1      ts_clk domain reset, active low, asynchronous
ts_rec_valid       in     1      record valid
ts_rec_ready       out    1      record accepted on this edge if valid
ts_rec_data        in     128    record, format in section 3.1
=================  =====  =====  ===============================================

1.2 Synthesizer link (east edge, syn_clk)
-----------------------------------------

The synthesizer sends one phase word per syn_clk cycle at most and receives
one control word per syn_clk cycle at most. It has no back-pressure.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
syn_clk            in     1      synthesizer output clock, 156.25 MHz
syn_rst_n          in     1      syn_clk domain reset, active low, asynchronous
syn_phase_valid    in     1      phase word valid
syn_phase_slot     in     4      0 to 7 line reference, 8 + c channel c feedback
syn_phase_data     in     35     TDC phase word, LSB 2^-6 ns, wraps at 2^35
syn_ctrl_valid     out    1      control word valid, one syn_clk cycle a word
syn_ctrl_slot      out    3      DPLL channel of the control word
syn_ctrl_data      out    43     control word, two's complement
=================  =====  =====  ===============================================

1.3 AXI4-Lite (west edge, axi_clk)
----------------------------------

The register slave is AXI4-Lite with a 16-bit byte address and 32-bit data.
Only whole-word accesses are defined. WSTRB is ignored and the word is
written in full. AWPROT and ARPROT are ignored.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
s_axi_awvalid      in     1      write address valid
s_axi_awready      out    1      write address ready
s_axi_awaddr       in     16     write byte address, bits 1:0 ignored
s_axi_awprot       in     3      ignored
s_axi_wvalid       in     1      write data valid
s_axi_wready       out    1      write data ready
s_axi_wdata        in     32     write data
s_axi_wstrb        in     4      ignored
s_axi_bvalid       out    1      write response valid
s_axi_bready       in     1      write response ready
s_axi_bresp        out    2      OKAY (0) or SLVERR (2)
s_axi_arvalid      in     1      read address valid
s_axi_arready      out    1      read address ready
s_axi_araddr       in     16     read byte address, bits 1:0 ignored
s_axi_arprot       in     3      ignored
s_axi_rvalid       out    1      read data valid
s_axi_rready       in     1      read data ready
s_axi_rdata        out    32     read data
s_axi_rresp        out    2      OKAY (0) or SLVERR (2)
irq                out    1      interrupt, level, active high, on axi_clk
=================  =====  =====  ===============================================

1.4 Clocks, resets and test (south edge)
----------------------------------------

core_clk and axi_clk enter at the middle of the south edge. axi_clk is
core_clk divided by two in the chip clock generator and arrives with its
rising edges aligned to every second rising edge of core_clk.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
core_clk           in     1      core clock, 937.5 MHz
axi_clk            in     1      register bus clock, 468.75 MHz
core_rst_n         in     1      core_clk domain reset, active low, asynchronous
axi_rst_n          in     1      axi_clk domain reset, active low, asynchronous
test_mode          in     1      1 in scan test, 0 in function
scan_en            in     1      scan shift enable
scan_in            in     16     scan chain inputs
scan_out           out    16     scan chain outputs
=================  =====  =====  ===============================================

In functional mode test_mode and scan_en must be 0. The scan chains are
stitched in the layout, and scan_out then carries the last flop of each
chain, so its value in functional mode is not defined. The RTL ties it to
0.

2. Transfers and ordering
=========================

2.1 Timestamp link
------------------

ts_rec_ready is high whenever both the ts_clk side and the core side of the
record FIFO are out of reset and the FIFO has room. The core side drains one
record per core_clk cycle, 2.4 times the link rate, so ready stays high
through any burst. While the ingest region R1 is off, ready stays high and
every record is accepted and dropped. Records leave the FIFO in the order
they arrived.

2.2 Synthesizer link
--------------------

A phase word is taken on every syn_clk edge with syn_phase_valid high. Words
in slots 0 to 7 go to the line references, words in slots 8 to
8 + DPLL_CHANNELS - 1 to the DPLL channels, and words in other slots are
dropped. Words are processed in arrival order. A control word leaves for
every feedback word, in the order of the feedback words, with
syn_ctrl_valid high for one syn_clk cycle. The synthesizer must send the
feedback slot of one channel at most once in two syn_clk cycles.

2.3 AXI4-Lite
-------------

The slave handles one access at a time. A write is accepted when both
s_axi_awvalid and s_axi_wvalid are high, and awready and wready rise
together. A read is accepted when s_axi_arvalid is high. If a write and a
read are both waiting when the slave is idle, the write is taken first. The
response is held until the master takes it. Every access acts exactly once
in the core, whichever core_clk phase it arrives on.

The responses are as follows.

==================  ==========================================================
Response            Access
==================  ==========================================================
OKAY                read or write of a defined register
SLVERR, no effect   write of a read-only register or the indirect windows
SLVERR, data 0      access to an address that is not in the map
SLVERR, data 0      indirect read of estimator entries 24 to 31
SLVERR, data 0      indirect read with the region's enable off, or turned off
                    while the read waits
SLVERR, data 0      access accepted on the first or second axi_clk edge after
                    core_rst_n falls, or still waiting for the core after the
                    second edge
==================  ==========================================================

awready, wready and arready are low while axi_rst_n is asserted, from the
second axi_clk edge after core_rst_n falls for as long as core_rst_n is
asserted, and until both domains are out of reset. An access that the
core completes by the second edge after core_rst_n falls is answered as
usual. The core registers enter reset only after the second edge.
axi_rst_n cancels a waiting core-side access, so a completion from before
the reset never answers an access after it. A write whose response
axi_rst_n cuts off may have acted, and software reads the register back.

3. Registers
============

Registers are 32 bits wide at word addresses. Unused bits read 0 and are
ignored on write. Reset values apply at core_rst_n, and axi_rst_n leaves
every register as it is.

3.1 Global registers
--------------------

The global registers are listed below.

=======  =====================  ====  ==========  ==========================================
Offset   Name                   Type  Reset       Contents
=======  =====================  ====  ==========  ==========================================
0x0000   ID                     RO    0x50544531  block identifier
0x0004   PARAMS                 RO    --          3:0 DPLL_CHANNELS, 15:8 holdover depth D,
                                                  23:16 REVISION (release 1.4)
0x0008   REGION_ENABLE          RW    0x3F        5:0 enables of R1 to R6 (bit 0 is R1)
0x000C   STATUS                 RO    bit 8 + c   0 EST_VALID, 1 EST_CONVERGED,
                                      of every    13:8 channel c in holdover (bit 8 + c),
                                      channel     20:16 E, 0 until the first frame ends
0x0010   IRQ_STATUS             W1C   0           0 EST_VALID fell, 1 EST_CONVERGED rose,
                                                  13:8 channel c entered holdover,
                                                  23:16 reference r slipped,
                                                  24 record dropped (release 1.2)
0x0014   IRQ_ENABLE             RW    0           same bits as IRQ_STATUS, with bits 13:8
                                                  written and read for six channels
                                                  whatever DPLL_CHANNELS is
0x0018   RX_COUNT               RO    0           records taken by the ingest, wrapping
0x001C   DROP_COUNT             RO    0           records dropped, wrapping
0x0020   COMBINED_OFFSET_LO     RO    0           C bits 31:0, and a read captures bits 45:32
0x0024   COMBINED_OFFSET_HI     RO    0           captured C bits 45:32, sign-extended
0x0028   COMBINED_FREQ          RO    0           F, sign-extended
=======  =====================  ====  ==========  ==========================================

irq is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE.

An event sets its IRQ_STATUS bit in the core_clk cycle after it occurs,
core_irq follows one core_clk cycle later, and irq takes it on the next
axi_clk edge. Writing 1 to a bit clears it, and a write of 0 leaves it as
it is. Where an event falls in the same core_clk cycle as the write that
clears its bit, the bit stays set, so no event is lost.

IRQ_STATUS bit 24 was added in release 1.2. It is set in the cycle in which
DROP_COUNT counts a record of a reserved kind that the ingest took (see the
record format in section 3.1 of the specification), so every drop that the
ingest takes while R1 runs sets it. Records that the timestamp link
discards while R1 is off are neither counted nor flagged, and neither are
records that the record FIFO holds when R1 is turned off or that enter it
in the two ts_clk cycles after, because the flush at the return of R1
discards them.

core_rst_n reaches the core registers on the fifth core_clk edge after it
falls. An event in the four cycles before sets its bit as usual and can
raise irq for one axi_clk cycle before the reset clears the bit. The reset
then clears the bit, DROP_COUNT and every record in flight, and the first drop
counted after the release sets the bit again. An axi_clk reset (axi_rst_n)
leaves the bit and DROP_COUNT as they are, and a drop during it sets the
bit as usual. irq falls on the third axi_clk edge after axi_rst_n falls,
stays low while the axi_clk domain is in reset, and shows the bit again
from the fifth axi_clk edge after axi_rst_n rises. A ts_clk or syn_clk reset
(ts_rst_n, syn_rst_n) also leaves the bit and DROP_COUNT as they are.
Records still in the timestamp FIFO when ts_rst_n or core_rst_n is
asserted are lost, and are neither counted nor flagged.

In releases 1.0 and 1.1 bit 24 reads 0 and ignores writes in both
registers. ID is the same in every release, and PARAMS in releases 1.0 to
1.3. Software can
tell release 1.2 or later by writing 1 to IRQ_ENABLE bit 24 and reading it
back.

PARAMS bits 23:16 hold REVISION from release 1.4 on, the major release in
bits 23:20 and the minor in bits 19:16, so release 1.4 reads 0x14,
release 1.5 reads 0x15 and release 1.6 reads 0x16 (PARAMS 0x00160002). The
field is read-only: a write to PARAMS is refused with SLVERR and changes
nothing, as in every release (section 2.3). REVISION reads the same in
every cycle out of reset, including the first read after any of the four
resets ends. A read during
a core_rst_n pulse is refused as section 2.3 gives. Bits 15:8 hold the
holdover depth D modulo 256, so this block, with D = 256, reads 0 there.
In releases 1.0 to 1.3 the ninth bit of D reached bit 16, so those
releases read 0x01 in bits 23:16 and PARAMS reads 0x00010002. Bits 3:0
and 15:8 read the same in every release. From release 1.4 on, bit 16 is the
lowest bit of REVISION, so software that took D from bits 16:8 of an
earlier release reads 0 there on release 1.4 and 256 on release 1.5 only
because the minor release is odd. Such software must take D from bits 15:8
alone, with 0 there meaning D = 256. Software tells the releases apart as
the table below gives.

=======================  ======================================  ============
PARAMS bits 23:16        IRQ_ENABLE bit 24, written 1, reads     Release
=======================  ======================================  ============
0x16                     1                                       1.6
0x15                     1                                       1.5
0x14                     1                                       1.4
0x01                     1                                       1.2 or 1.3
0x01                     0                                       1.0 or 1.1
=======================  ======================================  ============

A later release sets REVISION to its own number. Software must not read
a release from bit 16 alone.

Bits that a release leaves unused are ignored on write but may be defined
by a later release, so software must write them as 0.

RX_COUNT counts each record that the ingest takes, and DROP_COUNT each such
record of a reserved kind, exactly once, in the core_clk cycle in which
IRQ_STATUS bit 24 would be set for a drop. This holds for a record taken
on R1's last clock edge before the region is turned off: it is counted once
and the counts then stay as they are until R1 runs again. A core_rst_n
reset clears both counts, and a record is never counted both before and
after it.

In releases 1.0 to 1.2 a record that the ingest took on R1's last edge
before idle was counted again in every core_clk cycle until R1 ran again,
because the ingest's pulses keep their last value while R1 is off. Release
1.3 counts it once. ID, PARAMS and every register bit are the same in 1.2
and 1.3, so no register read and no sequence that software can run tells
the two apart: the difference shows only when a record arrives on R1's
last edge, which software cannot arrange. Software learns the block's
release from the chip that carries it, whose integration notes must give
it (integration notes, section 9). Software written for 1.2 runs unchanged
on 1.3, since 1.2 already told it not to rely on either count across an
idle period.

A count takes a pulse only when REGION_ENABLE bit 0 was set on the edge
that made it. With test_mode high the regional gate clocks R1 whatever the
enable, and records that R1 then takes while bit 0 is clear are neither
counted nor flagged. test_mode is low in function (section 1.4).

3.2 Estimator and line reference registers
------------------------------------------

The estimator and line reference settings are listed below. Variance codes
use the format of the specification's section 3.5.2.

=======  =====================  ====  ==========  ==========================================
Offset   Name                   Type  Reset       Contents
=======  =====================  ====  ==========  ==========================================
0x0040   EST_R_PKT              RW    0x3400      15:0 measurement variance code R, packet
0x0044   EST_R_LINE             RW    0x3400      15:0 measurement variance code R, line
0x0048   EST_Q_PKT              RW    0x0001      15:0 process noise code Q, packet
0x004C   EST_Q_LINE             RW    0x0001      15:0 process noise code Q, line
0x0050   EST_KF_PKT             RW    0x0100      15:0 frequency gain KF, packet
0x0054   EST_KF_LINE            RW    0x0100      15:0 frequency gain KF, line
0x0058   PKT_TIMEOUT            RW    0xFFFFFF    23:0 packet input timeout in frames
0x005C   LINE_TIMEOUT           RW    0xFFFFFF    23:0 line input timeout in frames
0x0060   CONV_EXP               RW    0x0A        4:0 exponent for EST_CONVERGED
0x0080   SLIP_LIMIT             RW    0x00010000  31:0 largest step that is not a slip
0x0084   SETTLE                 RW    0x04        7:0 words to settle after a slip
0x0088   SLIP_COUNT_LOW         RO    0           8 bits for each of references 0 to 3
0x008C   SLIP_COUNT_HIGH        RO    0           8 bits for each of references 4 to 7
0x0090   LINE_STATUS            RO    0           7:0 reference r valid
0x00A0   HOLD_CONTROL           RW    0x0304      3:0 HOLD_LOG, 11:8 MEAN_LOG (0 to 8)
0x0100   ASYM[p]                RW    0           port p at 0x0100 + 4p, signed, LSB 2^-4 ns
=======  =====================  ====  ==========  ==========================================

3.3 DPLL channel registers
--------------------------

Channel c has the block below at 0x0200 + 0x20 * c.

=======  =====================  ====  ==========  ==========================================
Offset   Name                   Type  Reset       Contents
=======  =====================  ====  ==========  ==========================================
+0x00    SELECT                 RW    0x2         1:0 source (0 estimator, 1 line,
                                                  2 or 3 holdover), 6:4 line reference.
                                                  A write clears a fall-back
+0x04    PHASE_OFFSET           RW    0           signed, LSB 2^-6 ns
+0x08    KP_REF                 RW    0x0400      15:0 proportional gain, reference loop
+0x0C    KI_REF                 RW    0x0010      15:0 integral gain, reference loop
+0x10    KP_OUT                 RW    0x0400      15:0 proportional gain, output loop
+0x14    KI_OUT                 RW    0x0010      15:0 integral gain, output loop
+0x18    CHANNEL_STATUS         RO    0x1         0 in holdover, 31:16 VALID_COUNT
+0x1C    HOLD_FREQ              RO    0           HOLD_FREQ of the channel
=======  =====================  ====  ==========  ==========================================

3.4 Window registers
--------------------

Each filter window has two read-only registers of its presented minimum at
0x0800 + 8p (delay, then offset) and a status register at 0x0C00 + 4p
(7:0 COUNT, 8 rescanning, 9 fresh, 16 minimum valid). These registers read
the window's flip-flops and never wait.

3.5 Indirect reads
------------------

Two address windows read SRAM contents. A read waits until the data is
available and is answered with SLVERR in the cases of section 2.3.

=================================  ============================================
Address                            Contents
=================================  ============================================
0x1000 + 16i + 4w                  estimator entry i, word w: 0 x[31:0],
                                   1 x[45:32] sign-extended, 2 f sign-extended,
                                   3 p. The entry is captured as it passes
                                   write-back, within 24 core_clk cycles.
                                   The entry of an input that is not
                                   initialized (after reset, a flush or a
                                   timeout) reads 0 in every word.
0x4000 + 0x800s + 8a + 4w          holdover store s, record a, word w (0 bits
                                   31:0, 1 bits 63:32)
=================================  ============================================

A read of the estimator window with R3 off, or of the holdover window with
R6 off, is answered at once with SLVERR. So is a read whose region is
turned off while it waits.
