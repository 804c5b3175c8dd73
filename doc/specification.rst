.. ==========================================================================
.. specification.rst  Milkwort-PTE functional specification
.. ==========================================================================

=====================================
Milkwort-PTE functional specification
=====================================

1. Design
=========

Milkwort-PTE is the packet and line timing engine of a telecom grandmaster
timing chip. It takes hardware timestamp records from 16 Ethernet ports and
TDC phase words from 8 recovered Synchronous Ethernet references, combines
them in one estimator, and steers the chip's frequency synthesizers with
control words from a bank of cascaded DPLLs. The block is implemented flat in
ASAP7 as the level ``pte`` (top module ``pte``) at a 937.5 MHz core clock.

The units below are listed in data-flow order.

==================  ========================  =====================  ==========
Unit                Module                    Clock region           Instances
==================  ========================  =====================  ==========
Timestamp link      ``pte_ts_link``           ts_clk and R1          1
Ingest              ``pte_ingest``            R1                     1
Filter window       ``pte_filter_window``     R2                     16
Line phase          ``pte_line_phase``        R4                     1
Estimator           ``pte_estimator``         R3                     1
DPLL channel        ``pte_dpll_channel``      R5                     DPLL_CHANNELS
Holdover            ``pte_holdover``          R6                     1
Synthesizer link    ``pte_syn_link``          syn_clk and R4         1
Registers           ``pte_regs``              ungated core_clk       1
AXI slave           ``pte_axi_slave``         axi_clk                1
==================  ========================  =====================  ==========

The parameter DPLL_CHANNELS sets the number of DPLL channels (2 to 6). The
delivered value is 2, chosen from the first synthesis as section 1.1
derives.

1.1 Size
--------

Each unit was synthesized alone at the SS corner and a 1,066 ps clock. The
cell counts below include scan-ready flip-flops and their output inverters,
because ASAP7's scan flop has an inverted output only.

=========================  ===========  ==========
Unit                       Cells        Registers
=========================  ===========  ==========
Estimator                  24,861       6,025
Filter windows (16)        10,880       2,848
Registers                  6,645        1,362
DPLL channel (each)        5,713        722
Line phase                 5,321        1,061
Holdover                   4,342        837
Timestamp link             4,022        1,181
Synthesizer link           3,448        1,223
Ingest                     1,212        228
AXI slave                  324          88
=========================  ===========  ==========

The whole design synthesized to 83,542 cells at four channels and 71,030 at
two in this first synthesis, which had no clock gates. Two channels, the
smallest count accepted, come nearest the planned 50,000 instances. The
estimate of 50,000 did not count the register depth that the 937.5 MHz
pipelines need, nor the hold buffers.

The frozen netlist, with its leaf clock gates, has 62,644 cells. The
release 1.1 layout (run r17) places 70,812 cells and 4,351 tap cells, and
release 1.2 (run e3) adds five cells to it and removes two. Of
the cells that layout adds, 1,276 are clock tree buffers, 4,695 are setup
repair buffers and 2,082 are hold buffers: 1,360 at the SRAM inputs, 209
on scan paths, 356 at input ports, 6 at crossing registers and 151 on
other register paths. The hold buffers were first planned at the SRAM
inputs, five for each of 1,524 inputs. Release 1.0 (run r15) held 7,563,
6,091 of them on scan paths, most on hops from one leaf clock net to
another, which the scan order of release 1.1 avoids.

2. Notation
===========

All arithmetic is on integers in two's complement. The functions below are
used throughout, and every quantity in this document is exact.

==================  ==========================================================
Function            Meaning
==================  ==========================================================
wrap(v, w)          v modulo 2^w, as an unsigned w-bit value
sext(v, w)          the w-bit value v read as signed
swrap(v, w)         sext(wrap(v, w), w), the signed w-bit wrap
sat(v, w)           v clamped to the range -2^(w-1) to 2^(w-1) - 1
usat(v, w)          v clamped to the range 0 to 2^w - 1
asr(v, k)           floor(v / 2^k), an arithmetic shift right
div(a, b)           floor(a / b), rounding towards minus infinity, b > 0
msb(v)              the index of the highest set bit of v > 0
==================  ==========================================================

3. Function
===========

3.1 Timestamp records
---------------------

A record describes one round-trip exchange of one port. The four timestamps
are 30-bit words with an LSB of 2^-4 ns (62.5 ps), which wrap every
67.1 ms. The differences used below must lie within half the wrap.

==========  =======  =========================================================
Bits        Field    Meaning
==========  =======  =========================================================
127:124     port     port number, 0 to 15
123:122     kind     0 exchange, 1 to 3 reserved
121:120     zero     written as 0, ignored
119:90      t1       request sent, local time
89:60       t2       request received, peer time
59:30       t3       response sent, peer time
29:0        t4       response received, local time
==========  =======  =========================================================

Records of a reserved kind are dropped and counted in DROP_COUNT.

3.2 Ingest
----------

The ingest forms the mean path delay and the offset by the round-trip
method, and removes half of the port's link asymmetry, after equation (3) of
"Compensation of Asymmetrical Latency for Ethernet Clock Synchronization"
(section II). ASYM[p] holds the asymmetry T_AB - T_BA of port p in the LSB
of the timestamps.

.. code-block:: text

   forward  = swrap(t2 - t1, 30)
   backward = swrap(t4 - t3, 30)
   round    = swrap(t4 - t1, 30)
   turn     = swrap(t3 - t2, 30)
   delay    = sat(asr(round - turn, 1), 32)
   offset   = sat(asr(forward - backward - ASYM[p], 1), 32)

The sample {offset, delay} (offset in bits 63:32) is written to the window of
port p. The ingest takes one record per core_clk cycle.

3.3 Filter windows
------------------

Each port has a window of its last 128 samples, held in its own 128x64
SRAM as a circular buffer. A window holds COUNT valid samples (0 to 128),
and the write pointer advances by one per sample.

The window presents the minimum-delay sample among the samples it holds.
Delays compare as signed 32-bit values, and of equal delays the newest
sample wins. Every new sample is compared with the presented minimum at
write time. When a write overwrites the entry that holds the minimum and the
new sample does not win, a rescan starts. The rescan reads the window from
the newest entry back to the oldest and takes 128 read cycles for a full
window. A write has priority over a rescan read, so the rescan pauses for
one cycle per write and never stalls the ingest.

The result is defined by the window's contents alone: once a rescan has
ended, the presented minimum is the minimum-delay sample of the samples held
at that time, with the newest winning a tie. These rules hold the result to
that definition while writes arrive:

* A write that arrives during a rescan is compared with the rescan's running
  minimum as well.
* Read data that returns in a cycle in which its address is written is
  discarded, because the new sample was compared at write time.
* A write to the entry of the running minimum, or of a read being loaded,
  restarts the rescan.

A window is fresh from a write until the estimator takes its minimum. The
estimator takes the minimum of a fresh window that is not rescanning. A
window that is rescanning stays fresh and is taken on a later frame.

3.4 Line phase front end
------------------------

Phase words in slots 0 to 7 of the synthesizer link belong to line
references 0 to 7. Each reference's unwrapper extends the 35-bit TDC word w
into a 48-bit phase, whose zero is arbitrary because a Synchronous Ethernet
reference carries frequency only.

.. code-block:: text

   first word after reset or flush:
       last = w, phase = 0, settle = SETTLE, valid = 0
   every later word:
       step = swrap(w - last, 35)
       last = w
       if abs(step) > SLIP_LIMIT:
           SLIP_COUNT[r] += 1 (saturating at 255), settle = SETTLE, valid = 0
       else:
           phase = wrap(phase + step, 48)
           if settle > 0: settle -= 1
           valid = (settle == 0)

A slip therefore adds no step to the phase. The reference is fresh from
every word that leaves it valid until a visit takes its phase. A word whose
phase lands in the cycle in which a visit takes the phase keeps the
reference fresh, so the next visit measures it. A reference
that receives no word for LINE_TIMEOUT frames (section 3.5) is invalid until
its next word.

3.5 Estimator
-------------

3.5.1 Frame
~~~~~~~~~~~

The estimator runs a fixed frame of 24 slots, one input per core_clk cycle:
inputs 0 to 15 are the filter windows and inputs 16 to 23 the line
references 0 to 7. One frame lasts 25.6 ns. Every input is visited once a
frame.

3.5.2 State and formats
~~~~~~~~~~~~~~~~~~~~~~~

Each input i has a state in two 32x46 two-port SRAMs and an elapsed counter
in flip-flops. Entries 24 to 31 are never used.

================  ======  ======================================================
Field             Bits    Format
================  ======  ======================================================
x (SRAM A)        46      offset or phase, signed, LSB 2^-16 ns
f (SRAM B 45:16)  30      frequency, signed, LSB 2^-38 / 25.6 (1.42e-13)
p (SRAM B 15:0)   16      variance, mantissa p[10:0], exponent p[15:11]
n (flip-flops)    24      frames since the last measurement, saturating
================  ======  ======================================================

The frequency LSB moves x by one LSB in 2^22 frames (107 ms), which sets
the resolution at 0.14 ppt and the range at +-76 ppm. A variance code p
has the value val(p) = p[10:0] * 2^p[15:11] in units of 2^-16 ns^2. The
encoder enc(v) of a non-negative value v gives the code of the largest
representable value not above v: for v < 2^11 the exponent is 0 and the
mantissa v, otherwise the exponent is msb(v) - 10 and the mantissa the top
11 bits of v. Values above 2047 * 2^31 encode as 0xFFFF.

A packet measurement z is the window's offset, shifted into the state's
LSB: z = offset * 2^12. A line measurement is z = swrap(phase * 2^10, 46).

3.5.3 Visit
~~~~~~~~~~~

At every visit of input i the elapsed counter is first advanced,
n = min(n + 1, 2^24 - 1). Then the state is predicted to the present:

.. code-block:: text

   xp = swrap(x + asr(f * n, 22), 46)

A visit without a fresh measurement writes the state back unchanged, and
uses xp only in the combination. A visit takes no measurement from a line
reference that is invalid at the visit, and the reference stays fresh. A
visit with a fresh measurement z of an initialized input updates it. Q, R
and KF are the input class's registers (packet or line).

.. code-block:: text

   pp    = val(p) + asr(val(Q) * n, 24)
   s     = pp + val(R)
   h     = max(0, msb(s) - 15)
   k     = min(65535, div(asr(pp, h) * 2^16, asr(s, h)))   (k = 0 if s = 0)
   y     = sat(swrap(z - xp, 46), 36)
   x'    = swrap(xp + asr(k * y, 16), 46)
   p'    = enc(asr(pp * (65536 - k), 16))
   f'    = sat(f + asr(KF * y * 2^22, 16 + msb(n)), 30)
   n'    = 0

The first fresh measurement after reset, a flush or a timeout initializes the
input: x' = z, f' = 0, p' = R (the code), n' = 0. The read, the update and
the write-back of one input take at most 20 cycles, so a visit always reads
the state that the previous visit of the same input wrote.

3.5.4 Validity
~~~~~~~~~~~~~~

An input is valid when it is initialized and n is at most PKT_TIMEOUT
(packet inputs) or LINE_TIMEOUT (line inputs), counted after the advance.
It is also valid at a visit that takes a fresh measurement, whatever its
timeout, so with a timeout of 0 it counts for that one visit. An input that
exceeds its timeout becomes uninitialized, so its next measurement
initializes it again, including a fresh measurement at the visit at which
n first exceeds the timeout. A line input is also invalid while its
reference is invalid (section 3.4).

3.5.5 Combination
~~~~~~~~~~~~~~~~~

The combination weights each valid input by its inverse variance, rounded
to a power of two relative to the best input of the previous frame. The
offset takes the 16 packet inputs only, because a line reference's phase has
an arbitrary zero. The frequency takes all 24 inputs. With e the exponent of
the input's variance code after the visit, E the smallest such exponent of
the valid inputs of the previous frame (31 if there was none) and C the
combined offset:

.. code-block:: text

   weight = 2^(15 - min(15, max(0, e - E)))
   packet input:  SW_off += weight,  SX += weight * swrap(xp' - C, 46)
   every input:   SW_f   += weight,  SF += weight * f'

xp' is x' after an update and xp otherwise, and f' is f where there was no
update. The sums of a frame take its 24 visits, and C stays the same for all
of them. When the last visit of a frame has been written back, the sums are
latched and cleared, and the combined values follow:

.. code-block:: text

   if SW_off > 0:  C = swrap(C + sat(div(SX, SW_off), 32), 46), EST_VALID = 1
   else:           EST_VALID = 0
   if SW_f > 0:    F = sat(div(SF, SW_f), 30)

C therefore steps once in every frame that has a valid packet input, by at
most 2^31 LSB (32.8 us). Because C is an integer, a step that is not
saturated takes C to the floor of the weighted mean of the packet inputs'
xp', so with steady inputs C settles there and stays, however far apart the
inputs lie.

A frame's result is taken when the last visit of the next frame has been
written back, and is in force from the first visit of the frame after that.
C has by then taken the step of the frame before, which the block subtracts
from the frame's quotient before the saturation, so every step is the one
that the rule above gives against the C in force. Packet deviations stay
far inside 46 bits, so the wrap never changes a result. E for a frame is the
smallest exponent of the previous frame's 24 visits.

C and F are the combined offset and frequency. EST_CONVERGED is EST_VALID
with E at most CONV_EXP. C, F, E and the flags are cleared by reset and by
the flush of section 3.9.

3.6 DPLL channels
-----------------

Each channel c runs two cascaded second-order loops, updated once for each
feedback phase word w in slot 8 + c. The reference loop drives a 48-bit
phase accumulator P with LSB 2^-6 ns, the TDC's LSB. Its source is chosen by
SELECT[c]: the estimator, one line reference, or holdover.

.. code-block:: text

   source phase:
       estimator:  sref = wrap(asr(C, 10) + PHASE_OFFSET[c], 48)
       line r:     sref = phase[r]
   tracking (source valid):
       e   = sat(swrap(sref - P, 48), 32)
       I   = sat(I + asr(KI_REF[c] * e, 16), 32)
       FR  = sat(I + asr(KP_REF[c] * e, 16), 32)
   holdover:
       FR  = HOLD_FREQ[c], I = HOLD_FREQ[c]
   both:
       P   = wrap(P + FR, 48)
       eo  = sat(swrap(P - w, 35), 32)
       IO  = sat(IO + asr(KI_OUT[c] * eo, 8), 43)
       CW  = sat(IO + asr(KP_OUT[c] * eo, 8), 43)

The gains are unsigned 16-bit registers. CW leaves on the control link with
syn_ctrl_slot = c. A channel falls back to holdover by itself when its
source is not valid at an update: the estimator when EST_VALID is 0 or R3's
enable is off, a line reference while it is invalid. The fall-back is
sticky, and the channel returns to its source only when software writes
SELECT[c]. Selecting holdover enters it at once, and a SELECT write that
leaves holdover also takes effect at once (CHANNEL_STATUS bit 0 clears at
the write). Writing holdover to a channel that is already in holdover,
selected or fallen back, is no new entry. It reads no records back and
sets no IRQ_STATUS bit. A channel's first update after reset starts from
P = 0, I = 0, IO = 0.

From a feedback word leaving the input FIFO to its control word entering the
output FIFO takes at most 12 core_clk cycles. A word for a channel whose
previous update is still in its pipeline waits at the head of the FIFO.

An update takes its mode (tracking or holdover) and, in holdover,
HOLD_FREQ[c] as it starts, when its feedback word leaves the input FIFO. A
SELECT write that lands after that acts from the channel's next update. An
update that started in holdover therefore ends as a holdover update
(FR = HOLD_FREQ[c], I = HOLD_FREQ[c]) even when SELECT leaves holdover
while the update is in the pipeline, and its FR is not averaged. The first
record after the return holds only updates that started after the write.
Averaging follows the channel's state when an update ends, so an update
that started while tracking and ends after an entry to holdover is not
averaged either, and HOLD_FREQ[c] does not take its FR as the last
tracking FR of section 3.7.

3.7 Holdover
------------

Holdover averages each channel's reference-loop frequency FR over 2^HOLD_LOG
updates while the channel is tracking, and writes one 64-bit record per
interval: the mean asr(sum, HOLD_LOG) in bits 31:0 and the channel's record
sequence number in bits 63:32. The sequence number of a channel's first
record after reset is 0. Averaging pauses while the channel is in
holdover, and the partial sum is dropped on entry.

Each of the two 256x64 SRAMs serves ceil(N/2) channels with
D = floor(256 / ceil(N/2)) records each (256, 128, 128, 85, 85 for N = 2 to
6). Channel c is in store c div ceil(N/2), at base address
(c mod ceil(N/2)) * D. The record pointer wraps by compare at D.

Each channel counts its valid records, VALID_COUNT[c], up to D, cleared by
reset. On entry to holdover the holdover frequency is computed from the
newest min(2^MEAN_LOG, VALID_COUNT[c]) records, rounded down to a power of
two M:

.. code-block:: text

   HOLD_FREQ[c] = asr(sum of the newest M records' bits 31:0, msb(M))

Outside holdover, while the records are read back, and when VALID_COUNT[c]
is 0, HOLD_FREQ[c] is the FR of the channel's last tracking update. The
store's single port serves record writes first, then holdover read-back,
then register reads.

3.8 Registers
-------------

The register map, the AXI rules and the indirect reads are given in
section 4 of the interface specification. The register file keeps its
contents through axi_rst_n and is cleared by core_rst_n.

3.9 Idle entry and exit
-----------------------

Idle is entered by software: every channel is moved to a line reference or
to holdover, and then the enables of R1 to R3 are cleared in REGION_ENABLE.
In function, software clears only the enables of R1 to R3 in this way, or
the enable of R3 alone (section 3.6). Other settings are for test, and
traffic through a region that is off is lost. The six regional clock gates
follow REGION_ENABLE one cycle after the write. While R1 is off, the
timestamp link keeps ts_rec_ready high and accepts and drops every record.

On exit, software sets the enables of R1 to R3. In the first four core_clk
cycles after a gate opens, its region is flushed: the record FIFO's core
side drops every record written before exit, the ingest pipeline is
emptied, the windows are emptied (COUNT = 0, not fresh), and every
estimator input and the combined values are returned to their state after
reset. Channels return to the estimator only when software writes SELECT,
which it does after EST_CONVERGED is seen.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The four clocks are listed below. Setup uncertainty is 3% of each period
and hold uncertainty 8 ps.

==========  ==========  ===============  ====================================
Clock       Period      Source port      Relation
==========  ==========  ===============  ====================================
core_clk    1.0667 ns   core_clk         main clock
axi_clk     2.1333 ns   axi_clk          core_clk / 2, phase-aligned, timed
                                         both ways with core_clk
ts_clk      2.56 ns     ts_clk           asynchronous
syn_clk     6.4 ns      syn_clk          asynchronous
==========  ==========  ===============  ====================================

4.2 Resets
----------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer of two stages. The synchronizer's
output passes through two more flip-flops without asynchronous clear before
it is used as a synchronous reset, so a reset that falls near a clock edge
never resets only part of a register. Ports are gated by the synchronizer's
asynchronous output at once. Each side of an asynchronous FIFO has a
synchronizer that both domains' reset pins clear, so a reset on either side
takes effect on both at once.

The AXI slave stays live through a core_clk reset, so it must never read
the core reset pin's path. It samples the core synchronizer's settled
status on axi_clk, to which core_clk is related, and closes its readies on
the second axi_clk edge after core_rst_n falls. The core's synchronous
reset passes two more flip-flops after the settled status, so the core
registers enter reset only after that edge, and no access is accepted while
they are in reset. The slave's state logic reads only this status, and an
unused state encoding returns to idle.

The table below gives what a reset of one domain alone does. No port
accepts a transfer while the logic behind it is in reset.

============  ==================================================================
Reset         Effect
============  ==================================================================
core_rst_n    Every core_clk register and the register file are reset. Both
              FIFOs are reset on both sides, ts_rec_ready is low,
              syn_ctrl_valid is low, and every AXI ready is low from the
              second axi_clk edge on. An AXI access accepted on the first
              or second edge, or still waiting for the core after the
              second, completes with SLVERR, data 0, and one that the core
              completes by then is answered as usual.
axi_rst_n     The AXI slave is reset and every AXI ready is low. A pending
              core-side access is cancelled before ready returns. The
              register file keeps its contents.
ts_rst_n      The record FIFO is reset on both sides and ts_rec_ready is low.
              Records in the FIFO are lost. The core keeps running.
syn_rst_n     Both synthesizer FIFOs are reset on both sides. Words in them
              are lost, syn_ctrl_valid is low, and the DPLL state is kept.
============  ==================================================================

Counted from the rise of the last reset pin of a port's two domains,
ts_rec_ready is first high on the fifth ts_clk edge, and an AXI access that
waits is accepted on the sixth or seventh axi_clk edge. The synthesizer
link has no ready. Phase words on the first four syn_clk edges after the
last of syn_rst_n and core_rst_n rises are dropped, and every later word is
taken.

4.3 Modes
---------

In functional mode test_mode and scan_en are 0. In shift mode every clock
runs at 200 MHz, test_mode and scan_en are 1, the six regional gates are
held open through the clock gates' test enable, and the asynchronous
stages of the reset synchronizers are bypassed to their pins. Each
synchronous reset still comes from its synchronizer's plain flops, so it
follows its pin two edges late, and four on core_clk. There are 16 scan chains, and no chain mixes
clocks.

5. Memories
===========

The 20 macros are listed below. The kit ships no usable behavioural model
for these masters, so the project has its own model of each.

===================  =====  ==================  ==============  =========================
Use                  Count  Master              Size (um)       Wrapper
===================  =====  ==================  ==============  =========================
Filter window        16     fakeram7_128x64     16.72 x 21.6    ``pte_sram_window``
Estimator state      2      fakeregfile_32x46   6.08 x 16.8     ``pte_sram_state``
Holdover store       2      fakeram_256x64      16.72 x 42.0    ``pte_sram_holdover``
===================  =====  ==================  ==============  =========================

Every macro reads synchronously: the data of a read issued on one edge is
valid after the next. A single-port macro performs either a read or a write
on an edge. The two-port state SRAMs never see a read and a write of one
address on the same edge.

6. Verification rules
=====================

The reference model computes every value of section 3 exactly. The results
that depend on where an asynchronous crossing lands relative to the frame
are the elapsed count n of an update (one frame either way) and the frame
in which a sample is taken. Comparisons of estimator state and of values
derived from it therefore allow the model's result over n - 1, n and n + 1,
and all other results are compared exactly.

7. Clock structure
==================

core_clk enters at the middle of the south edge. A planned trunk runs north
on the upper routing layers to a hub near the centre of the die, from which
seven matched branches feed the six regional clock gates and the ungated
register region. The gates sit within a few microns of the hub, so their
clock pins arrive within 25 ps of each other. Each gate's output drives its
region's subtree, which the tree builder makes from the gate's net. Below
the regional gates, every register bank with a load enable sits behind a
leaf clock gate that synthesis infers in place of a leaf buffer. The leaf
gates are ICGx3, which drive about 13 registers each without a buffer, so
that the trees of the regions that run in idle reach few sinks.

The regions and their gates are listed below.

======  =======================  ==============================================  =========
Region  Gate                     Contents                                        Idle
======  =======================  ==============================================  =========
R1      ``u_gate_ingest``        ingest, core side of the record FIFO            gated
R2      ``u_gate_filter``        16 filter windows and their SRAMs               gated
R3      ``u_gate_estimator``     estimator and its two SRAMs                     gated
R4      ``u_gate_phase``         line phase, core side of the synthesizer FIFOs  running
R5      ``u_gate_dpll``          DPLL bank                                       running
R6      ``u_gate_holdover``      holdover and its two SRAMs                      running
======  =======================  ==============================================  =========

Each gate's enable is launched by a flip-flop of the register region and
captured at the gate in one cycle. The enable path therefore loses the
difference between the leaf and the gate insertion delay, budgeted at
250 ps. axi_clk enters beside core_clk, and its tree is balanced to
core_clk's insertion at the crossing registers of the register region.
ts_clk and syn_clk have local trees at their edges.

8. Timing budgets
=================

The core_clk stage budget at the SS corner is derived below from the period
of 1,066.7 ps. The unshared clock path between two regions is taken as
240 ps, of which 5% is lost to each of early and late derating.

=====================================  ===========  ===========  ============
Item                                   Between      Within       core_clk to
                                       regions      one region   axi_clk
=====================================  ===========  ===========  ============
Period                                 1,066.7      1,066.7      1,066.7
Setup uncertainty                      -32          -32          -32
Clock to output and setup              -90          -90          -90
Skew                                   -80          -35          -80
OCV on the unshared clock path         -24          -10          -24
Wire between regions                   -60          -60          -100
Logic and local wire                   780          830          740
=====================================  ===========  ===========  ============

An SRAM read counts as 240 ps (218 ps with the 10% derate of a
typical-only view). A stage holds about one 32-bit add and compare, half of
a 16x32 multiplier, or an SRAM read into one comparator. The regional gate
enable path has the period less the 250 ps insertion difference, the
uncertainty and the clock gate's setup, about 680 ps.
