.. ==========================================================================
.. r02.rst  First full placement at two DPLL channels
.. ==========================================================================

===============================
Run r02: first full placement
===============================

1. Setup
========

The full RTL at DPLL_CHANNELS = 2 (commit b1d7b6e) was synthesized at the
SS corner and placed through detailed placement with 8 threads. The scan
swap put 15,901 flops on scan flops and 655 inferred leaf clock gates on
scan_en, and 16 chains were stitched after global placement.

2. Results
==========

Timing was read from the placed database with estimated parasitics, ideal
clocks, 5% derates and the functional constraints, at SS and FF.

.. code-block:: text

   clock core_clk worst setup slack -25.57312
   clock axi_clk worst setup slack 553.792968
   clock ts_clk worst setup slack 813.952148
   clock syn_clk worst setup slack 3406.35791
   wns max -25.57
   tns max -42.40
   worst slack min -11.59

The figures are summarized below.

==============================  ==============================
Item                            r02
==============================  ==============================
Synthesized cells               71,030
Registers                       15,915
Die                             205.362 x 157.950 um
Utilization outside macros      51.5%
Placed standard cells           75,399
Tap cells                       4,445
SLVT share                      4.0%
Setup WNS, core_clk             -25.6 ps
Setup TNS                       -42.4 ps
Hold WNS, before the tree       -11.6 ps
Equivalence, placed netlist     equivalent
==============================  ==============================

The placement check passed (window channels 24.03 um, holdover channel
14.04 um, 1,070 reserved M7 tracks clear of the 882 supply shapes, 16
chains). The equivalence check proved the placed, scan-stitched netlist
equal to the RTL with scan_en held at 0.

3. Decision
===========

Placed timing is within 2.4% of the core_clk period, inside the 5% that
the first layout needs, so the RTL needs no further pipelining before the
clock tree. The placed count of 75,399 cells, with about 7,600 SRAM hold
buffers and the clock tree still to come, stays above the planned 50,000
instances even at the smallest channel count. The per-unit register
counts of the synthesis are in the specification.

The first early sign-off run on this placement failed to read the shift
constraints, whose scan port names were built with a doubled backslash.
That was fixed and the run repeated.
