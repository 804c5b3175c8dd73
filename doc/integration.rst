.. ==========================================================================
.. integration.rst  Chip integration notes for pte
.. ==========================================================================

=================================
Milkwort-PTE integration notes
=================================

1. Block
========

``pte`` is a flat hard block in ASAP7 with 20 SRAM macros. Signals use M1 to
M7 and the block's grid uses M8 and M9. Every third M7 track over the block,
counted from the die's west edge (tracks 0, 3, 6 and so on), is left free
for the chip's time-of-day and pulse-per-second wiring. The outline is
derived from the synthesized netlist by the floorplan script and is fixed at
RTL freeze.

2. Pins
=======

Each interface keeps to one edge, as listed below. Inside an interface the
pins follow bit order from the west or south end of the edge.

==================  ======  ==================================================
Interface           Edge    Pins
==================  ======  ==================================================
Timestamp link      north   ts_clk, ts_rst_n, ts_rec_valid, ts_rec_ready,
                            ts_rec_data[127:0]
Synthesizer link    east    syn_clk, syn_rst_n, syn_phase_*, syn_ctrl_*
AXI4-Lite           west    s_axi_*, irq
Clocks and test     south   core_clk and axi_clk at the middle, core_rst_n,
                            axi_rst_n, test_mode, scan_en, scan_in[15:0],
                            scan_out[15:0]
==================  ======  ==================================================

3. Clocks and resets
====================

core_clk (937.5 MHz) and axi_clk (468.75 MHz) must come from the same PLL
output, with axi_clk's rising edges aligned to every second core_clk edge.
Paths between them are timed both ways, so the chip's clock generator must
hold their skew at the block pins within the specification's 80 ps.
ts_clk and syn_clk are asynchronous to core_clk and to each other.

Each reset is active low and may be asserted at any time. It is released
inside the block through a synchronizer, so no timing is asked of its
release at the pin. The block needs no reset order. A port stays closed
until both domains behind it are out of reset (section 4.2 of the
specification).

4. Timing budgets
=================

The port budgets below are the specification's, at the SS corner, counted
from the mean clock arrival at the block's port registers.

==================  ========  ============  ============
Interface           Clock     Input delay   Output delay
==================  ========  ============  ============
Timestamp link      ts_clk    1,280 ps      1,280 ps
Synthesizer link    syn_clk   2,240 ps      2,240 ps
AXI4-Lite           axi_clk   960 ps        960 ps
==================  ========  ============  ============

Inputs are driven as by a BUFx2 (BUFx4 on the synthesizer link, BUFx8 on
clocks), and outputs see 10 fF (4 fF on the synthesizer link).

5. Test
=======

In scan shift every clock runs at 200 MHz and test_mode and scan_en are 1.
The 16 chains are split by clock: chains 0 to 11 on core_clk, 12 on
axi_clk, 13 and 14 on ts_clk and 15 on syn_clk. ASAP7's scan flop has an
inverted output, so a chain inverts data at every flop.

6. Power
========

For IR analysis the SRAMs are taken at full rate as 1.6 mW per 128x64,
2.4 mW per 256x64 and 1.0 mW per 32x46. The block's share of the static
drop is 3% per rail, and the chip's drop to the block's pins adds to it.
