.. ==========================================================================
.. t6.rst  SRAM clock lead of 0 to 30 ps, tree stage only
.. ==========================================================================

==================================================
Trial t6: SRAM clock lead of 0 to 30 ps
==================================================

1. Change
=========

t6 set the SRAM clock window of t5 to 0 to 30 ps and capped the padding of
the ungated and axi_clk branches at the gated regions' latest register. It
ran to the tree stage only.

2. Results
==========

``g_window[13]``'s macro came 33.7 ps ahead at its first level and was moved
down to the net of its own leaf's buffer, where it came 0.8 ps late and
loaded that net.

.. code-block:: text

   cts_repair: g_window\[13\].u_window.u_sram.u_macro at 306.5 ps, -0.8 ps ahead of its leaf, 1 levels above it
   sinks 278.6 to 323.3 ps: skew 44.7 ps, insertion 323.3 ps

The macro and the registers of that leaf (322.5 ps) set the late end, 7 ps
later than in t4.

3. Diagnosis
============

The window was narrower than a tree level, so a macro near its edge was
pushed across it. With the window at 0 to 45 ps every macro stayed where t4
had hung it (9 to 34 ps ahead), the ungated branch took no padding buffer,
and the tree stage's DEF came out the same as t4's, byte for byte. That
setting is commit e4570c1.
