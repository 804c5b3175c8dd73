.. ==========================================================================
.. grid-trials.rst  Power grid trials after the IR failure of r06
.. ==========================================================================

================================
Power grid trials after r06
================================

1. Cause
========

The sign-off run of r06 failed static IR drop on both rails:

.. code-block:: text

   fail drop/VDD: 5.1863 % (at most 3), 36.3 mV at u_estimator.u_state_freq.u_macro (105.726, 79.296)
   fail drop/VSS: 93.315 % (at most 3), 653 mV at g_window[11].u_window.u_sram.u_macro (194.842, 144.624)

Every VSS pin lay between 0.15 V and 0.65 V, so VSS was reaching its M9
pins through almost nothing. A count of the grid's shapes in the DEF showed
why. M6 reaches M8 only through single 32 nm M7 wires between the reserved
tracks, and VSS had one of them where VDD had 19:

==============  ==============  ==============
Shape           VDD             VSS
==============  ==============  ==============
M7 wires        19              1
M6 to M7 cuts   551             29
M7 to M8 cuts   133             8
==============  ==============  ==============

The grid puts VDD on track 1 and VSS on track 2 of every 56th group of
three M7 tracks. The VDD wires land 16 nm west of a track centre, so the
VSS wire one track further east overlaps the blockage of the next reserved
track, and the grid generator drops it.

2. Trials
=========

Each trial changed only the M7 straps of ``flow/pdn.tcl`` and ran the flow
to the floorplan, where the shapes were counted again.

=================================================  ===============  ==========
Change                                             M7 wires kept    Result
=================================================  ===============  ==========
Both rails on track 1, 8 groups apart, pitch 8     none             worse
Both rails on track 1, 28 groups apart, pitch 56   none             worse
Both rails on track 1, 14 groups apart, pitch 28   none             worse
One stripe command a rail, pitch 56 and 16         none             worse
Whole pattern moved 48 nm west or 16 nm east       none             worse
=================================================  ===============  ==========

Every change of offset or spacing made the generator drop every M7 strap,
so the committed grid keeps the pattern of r06. Static IR drop stays open,
and the next step is to place the M7 straps as explicit wires centred on
tracks 1 and 2, rather than through the stripe generator's offsets.
