.. ==========================================================================
.. t10.rst  Clock slew aim of 60 ps, to the GDS
.. ==========================================================================

==================================================
Trial t10: clock slew aim of 60 ps at the registers
==================================================

1. Change
=========

t10 took t8 and set the tree builder's slew aim at the registers to 60 ps
at SS, within sign-off's clock slew limit of 60 ps at TT. It ran from
release 1.0's placed netlist to the GDS.

2. Results
==========

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 60.0 ps at the registers ...
   [INFO CTS-0018]     Created 504 clock buffers.
   [INFO CTS-0901]  Latency 227.5 - 261.8 ps, skew 34.4 ps, largest slew at a register 59.9 ps, wire 25059 um
   sinks 248.3 to 313.3 ps: skew 65.0 ps, insertion 313.3 ps

Most leaf clock gates now drive their registers without a buffer. The
project's clock check and power check were run on the ECO's extraction,
since no sign-off run was made. That extraction read t4's full-load power
0.20 mW above sign-off's (20.051 against 19.847 mW).

==============================  ==============  ==============
Figure                          t8              t10
==============================  ==============  ==============
Tree buffers (core_clk)         1,425           504
Hold buffers                    1,395           1,742
core_clk skew                   --              56.0 ps
core_clk insertion              --              283.1 ps
Clock group power               7.87 mW (t4)    6.72 mW
Full-load power                 20.05 mW (t4)   18.86 mW
Setup at SS, ECO's extraction   +23.9 ps        +23.9 ps
==============================  ==============  ==============

3. Diagnosis
============

The clock group fell by 1.15 mW, and full-load power would read about
18.66 mW at sign-off, still above 18.4 mW. The earliest sinks were an SRAM
clock (``g_window[12]``, 248.3 ps by the tree stage's estimate) and the
ungated registers, the latest the filter's leaf gates that now drive 14
registers each (313 ps).
