.. ==========================================================================
.. r05.rst  Larger hold margin, set back
.. ==========================================================================

===============================
Run r05: hold margin of 35 ps
===============================

The hold misses of r04 were taken for a difference between the estimated
and the extracted wires, and the hold margin of the repairs was raised
from 20 ps to 35 ps. Everything else was as in r04.

Hold repair after the tree then reached its buffer limit, and global
routing added 12,754 hold buffers where r04 had added 738:

.. code-block:: text

   Max buffer count reached: hold repair stopped after inserting 16232 buffers
   Found 11529 endpoints with hold violations.
   Inserted 12754 hold buffers.

The worst hold path did not move, which shows that the margin was not
its cause:

.. code-block:: text

   Startpoint: s_axi_wdata[21] (input port clocked by axi_clk)
   Endpoint: u_axi_slave.request_data[21]$_DFFE_PP_
   Corner: fast
           -11.7   slack (VIOLATED)

The runs are compared below.

=============================  ==================  ==================
Item                           r04                 r05
=============================  ==================  ==================
Hold margin                    20 ps               35 ps
Setup WNS, core_clk            +78.7 ps            +75.0 ps
Hold WNS                       -11.7 ps            -11.7 ps
Router violations              0                   0
Repair buffers                 16,546              30,749
Standard-cell area             13,309 um2          14,529 um2
SLVT share                                         2.8%
=============================  ==================  ==================

The margin went back to 20 ps. The AXI input hold miss is measured
against the reference register that the constraints pick at the mean
axi_clk arrival. The port register is clocked 20 ps after it at FF, and
the repair on estimated wires does not see the miss, so it stays open
with the axi_clk padding, which is set on placement estimates and left
axi_clk 28 ps late on the extracted layout.
