.. ==========================================================================
.. e4.rst  Metal-only ECO trial with all eight REVISION bits wired
.. ==========================================================================

==============================================
Run e4: eight REVISION bits on spare cells
==============================================

1. Change
=========

e4 tried the metal-only ECO of release 1.4 (ECO flows, sections 4 to 6)
with every bit of REVISION wired through an AOI21 and an INV of the
spare cells, so that a later release could change its code by moving tie
connections alone. It ran on release 1.3's final DEF of the clean rebuild
of run r18 (the same SHA-256), with the scripts of the metal-only flow
before their commit, outside make, and was not signed off. The mapping
took 18 spare cells of groups 10, 18, 22, 23 and 29, 5.5 to 31.5 um from
the registers they serve, moved 59 pins, created 21 nets and changed 36.

2. Results
==========

Every other net, 75,584 of them with 1,430,360 shapes, was held as
special wiring, and global routing placed 686 um on M2 to M4 with no
overflow. The detailed router left 14 violations after seven rounds and
stopped.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11.
   [WARNING DRT-9910] 14 violations are left after 7 rounds; this layout does not close.
   violation type: Short
       srcs: net:_067545_ net:eco14_response_data_17_d
       bbox = (101.0050, 120.2400) - (109.3610, 120.2640) on Layer M4

=================================  ==============  ==============
Figure                             e4 (8 bits)     e5 (3 bits)
=================================  ==============  ==============
Spare cells used                   18              8
Nets changed (new)                 36 (21)         15 (8)
Farthest spare from its register   31.5 um         22.46 um
Violations after routing           14              0
=================================  ==============  ==============

3. Cause
========

11 of the 14 violations are shorts, two are end-of-line keep-outs and
one a cut short. Six lie between two changed nets, a register's data net
and its own return net (_067545_ against eco14_response_data_17_d, and
_067542_ against eco14_response_data_18_d), where the data net runs to a
far group (groups 10, 22 and 29, 28 to 31 um away) and its return net
runs back beside it on the same M3 column and M4 row. The other eight are
shorts against held wires, where the router reports that held wires take
the other tracks. The router stopped after seven rounds, although 64 were
allowed, because the count fell too slowly. Group 18 beside the registers
has two AOI21 and two INV cells, and group 23 the same, so bits five to
eight had to go farther with a mapper that takes one gate master and
INVx1 alone.

4. Outcome
==========

Release 1.4 wires only the three bits that change (run e5), which route
clean on M1 to M4. The eight-bit ECO was not tried with M5, with mixed
gate masters or with NAND2 and NOR2 cells as inverters. The choice and its
cost for a later release are given in the ECO flows document, section
5.2.
