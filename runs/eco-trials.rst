.. ==========================================================================
.. eco-trials.rst  ECO on extracted wires after r12
.. ==========================================================================

====================================
ECO trials on extracted wires
====================================

1. Cause
========

The ECO after routing (``flow/eco.tcl``) buffers the scan ports, repairs
shift hold and then repairs slew and load. Up to r12 it called the kit's
extraction, but the router hands an extraction to its timer only through
a SPEF file, which the ECO never wrote. Its log of r12, like that of r11,
shows what it timed instead. Before the repair the timer warned that
the wires had no parasitics, and it read the worst shift hold as
-46.2 ps. The hold repair ran on the global-route estimate, and the
timer said that it kept its estimates after each extraction. The ECO's
closing figure of +17.0 ps came from those estimates.

The ECO therefore saw no wires before the repair, and the global-route
estimate in both repair rounds. A net that a repair had just made kept the
estimate of its creation after it was routed. In r11 that read 18.5 ps of
slew after an HB1xp67 with 98 um of wire, where sign-off found 390 ps.
The kit's extraction, run on r11's final database as below, reads 380.4 ps
at that pin against sign-off's 391.7 ps.

2. Change
=========

Each round of the ECO now extracts the routed database with the kit's
rules (``rcx_patterns.rules``, process corner 0), with the via resistances
of the platform's ``setRC.tcl`` set on the cut layers in ohms, writes the
SPEF and reads it into the slow and the fast corner. The port buffers are
routed and extracted before hold is repaired, and hold is routed and
extracted before slew and load are repaired, so that no repair reads an
estimate. ``flow/corner_report.tcl`` gives the worst slew, load, hold and
setup of one mode at SS, TT and FF from a SPEF, or from the global-route
estimate, and the eco step runs it in both modes on the start and end
databases. ``scripts/spef_compare.py`` compares two SPEF files net by net
and fits their capacitance and resistance per micron of each layer.

The finishing call of the flow now takes the ECO's routed database as it
stands. In the first trial the flow's own make found ``flow/pdn.tcl``
newer than its results in a copied build folder, placed, routed and
finished the design again, and so dropped the ECO without an error.

3. Results
==========

The table below shows what the ECO reads on r12's final database, by the
old global-route estimate and by the new extraction, against the sign-off
reports of r12. The shift mode gives the same figures as func for these
three items. The worst load is at ``_113565_/Y`` in every column.

=====================  ======  ====================  ====================  ============
Item                   Corner  Old view (estimate)   New view (extracted)  Sign-off r12
=====================  ======  ====================  ====================  ============
Worst slew (ps)        SS      246.4                 240.7                 231.4
Worst slew (ps)        TT      158.3                 154.4                 148.9
Worst slew (ps)        FF      167.8                 137.1                 137.1
Worst load (fF)        SS      11.44                 9.80                  9.82
Worst load (fF)        TT      11.49                 9.85                  9.87
Worst load (fF)        FF      11.57                 9.92                  9.95
Worst hold (ps)        SS      +39.6                 +42.3                 +41.2
Worst hold (ps)        TT      +27.8                 +27.6                 +26.5
Worst hold (ps)        FF      +20.0                 +17.5                 +17.0
=====================  ======  ====================  ====================  ============

The estimate puts the worst slew at other pins (``_112924_/B3`` at SS and
a scan enable pin at TT and FF). The extraction names the same pins as
sign-off. The report's timer, given sign-off's own SS.spef, reproduces
sign-off's slew, load and hold to 0.2 ps, so the differences above come
from the parasitics.

The changed ECO ran on r12's route database (run e1, commit e9ac180,
``make eco final`` on a copy of r12's build folder, 3 min 16 s on 4
threads). Its own reports before and after are compared below. Slew,
load and the func figures did not move.

=====================  ==========  ==========  ==========
Item                   SS          TT          FF
=====================  ==========  ==========  ==========
Shift hold before      -58.9 ps    -45.6 ps    -39.5 ps
Shift hold after       +42.3 ps    +27.6 ps    +17.5 ps
Func hold              +42.3 ps    +27.6 ps    +17.5 ps
Worst slew             240.7 ps    154.4 ps    137.1 ps
Worst load             9.80 fF     9.85 fF     9.92 fF
=====================  ==========  ==========  ==========

The edits of both ECOs are listed below.

==========================  ==========  ==========
Edit                        r12         e1
==========================  ==========  ==========
Port buffers                34          34
Hold buffers                65          40
Cells resized for hold      22          15
Slew and load buffers       3           3
Router violations at end    0           0
==========================  ==========  ==========

Sign-off's slack, electrical and parasitics groups passed on e1:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 853 s
   PASS  parasitics   3 of 3 items passed, 858 s
   PASS  slack        42 of 42 items passed, 860 s
   figures: period_ns=1.0667 setup_slack_ns=0.05027 hold_slack_ns=0.016672

Worst hold is +16.7 ps (FF, both modes, ``s_axi_wdata[16]`` to
``u_axi_slave.request_data[16]``), against +17.0 ps on r12, and the
ECO's own extraction read +17.5 ps at that end. Setup (+50.3 ps), slew
and load equal r12's.

4. Extraction against sign-off
==============================

The ECO's extraction commands were run on r12's final database and the
SPEF compared with sign-off's SS.spef of r12. The totals over 81,909 nets
are below. The ECO's SPEF of e1 against sign-off's SPEF of e1 gave the
same figures to the third digit.

==============================  ==============  ==============  ==========
Item                            ECO             Sign-off        Ratio
==============================  ==============  ==============  ==========
Total capacitance               86,616 fF       78,476 fF       1.104
Total resistance                23.49 Mohm      23.94 Mohm      0.982
==============================  ==============  ==============  ==========

Net by net, the ECO's capacitance is 18% over sign-off's at the median,
and from 0.6% to 77% over between the 1st and the 99th percentile. A fit
over all nets of each file's capacitance and resistance per micron of
routed layer, from the final DEF, shows where the capacitance differs.
Resistance agrees within 1% on every layer and 4% per via.

=========  ==========  ================  ================  ==========
Layer      Wire (um)   ECO (fF/um)       Sign-off (fF/um)  Ratio
=========  ==========  ================  ================  ==========
M2         79,178      0.204             0.165             1.24
M3         126,794     0.144             0.131             1.10
M4         116,650     0.183             0.172             1.06
M5         78,874      0.150             0.138             1.09
M6         76,234      0.177             0.177             1.00
M7         26,843      0.146             0.149             0.98
=========  ==========  ================  ================  ==========

Slew was compared at the 221,392 input pins where sign-off's SS slew is
10 ps or more (func, r12's final database). The extraction reads 2.2%
higher at the median and 7.4% higher at the 99th percentile, and stays
within 14.4 ps of sign-off at the 200 slowest pins. It reads lower at
3.8% of the pins, by 16.5 ps at most (``rebuffer2361/A``, 160.7 against
177.2 ps, on a 45 um M6 net that it extracts at 8.9 fF against 9.9). It
reads higher by 27.1 ps at most (``_112496_/B1``). The old estimate read
up to 52.7 ps low. The old ECO, run again on r12's route database, ended
its session reading ``hold17392/A`` at 89.3 ps where sign-off found
141.2 ps.

The extraction therefore reads most slews high, although the worst load
reads 0.02 fF under sign-off's. It reads hold 0.5 to 1.1 ps better than
sign-off on r12 and 0.8 ps better on e1, which the ECO's hold margin of
5 ps covers. Setup read 10.4 ps lower than with sign-off's SPEF (func,
SS). A shallower context depth of one layer brought the total
capacitance to 2.4% over sign-off's, and was not adopted.

5. Not checked
==============

Only the slack, electrical and parasitics groups of sign-off ran on e1.
The report's timer reads func setup at SS 3.4 ps below sign-off's with
the same SPEF, on the same path, and the cause was not traced. The
capacitance difference on M2 was measured, not explained. The report
times the SEQ libraries as the kit ships them, while sign-off reads its
own copies. Hand-off views, the timing summary and the clock report also
call the extraction without reading a SPEF, and were not changed.
