.. ==========================================================================
.. r22.rst  Release 1.6
.. ==========================================================================

===============================================
Run r22: release 1.6
===============================================

1. Run
======

r22 is release 1.6: its views were built by ``make final THREADS=8`` from
a clean clone of commit 6796088 into an empty build folder, and the clone
was then brought to commit 35519d9, which adds a bench check and changes
no input of the layout, before ``make signoff SIGNOFF_ARGS=--record
THREADS=4`` and ``make handoff THREADS=4``. Its final DEF and netlist
equal r21's byte for byte (``eco/release_1.6.sha256``), and so do the
sign-off parasitics but for the date line, so r21's layout figures hold
for r22.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FIGURE core_clk_insertion_ps 307.5
   FIGURE core_clk_skew_ps 74.1
   FIGURE axi_core_skew_ps 53.5
   FIGURE full_power_mw 17.8807
   FIGURE idle_power_pct 15.90
   FIGURE hold_buffers 1805
   spare_check: 7 of 7 items passed

Every own check passed, the crossing skew over its 174 registers among
them (``runs/signoff-r22.txt``). The sign-off and own-check figures are
r21's (``runs/r21.rst``): worst setup +30.5 ps, worst hold +8.9 ps, cell
area 11,868.4 um2, full-load power 17.881 mW and idle 15.90%. The
function checks ran on release 1.6's cases: coverage 98.8% of lines and
98.2% of branches, 28 of 30 mutants caught (18 of 20 in control logic),
with survivors 2, 13, 91 and 104; mutant 92, a survivor in r21, is caught
by the holdover case's re-entry check.

3. Release bars, drc draws and hand-off
========================================

A second run of the same views with ``--release`` (its own ``--out``)
gave SIGNOFF PASS, 29 passed, with the record's 20 figures of the first
run compared and passed (``runs/signoff-r22-release.txt``).

The drc item was drawn twice more, each in a run of its own
(``runs/signoff-r22-drc.txt``): ``--seed 2`` PASS with 59,300 stock
markers in 13 rules not judged, ``--seed 3`` PASS with 60,534 in 15; the
run's own draw left 59,890 in 15 rules.

``make handoff`` wrote the views. Its check passed the worst slacks
against the sign-off run, the pin order and the M7 tracks, and failed on
one figure, as in r21:

.. code-block:: text

   model func SS: 676 port slacks, model minus netlist -2.92 ps (s_axi_wdata[17] setup) to +3.08 ps (s_axi_wdata[18] hold)
   FAIL: model func SS: s_axi_wdata[18] hold slack +3.08 ps off the netlist's
   hand-off check: FAIL (worst slack within 1.0 ps of sign-off, worst output slack within 2.0 ps, model port slack within +3.0/-15.0 ps of the netlist's)

The model's hold slack at s_axi_wdata[18] lies 3.06 to 3.08 ps above the
netlist's 45.9 ps in both modes at every corner; every other port lies
within -3.33 to +2.61 ps. A timing report of the port's hold path in
each session shows where the two part (SS, func):

.. code-block:: text

   netlist:  9.809   51.247   24.290  263.795 v s_axi_wdata[18] (in)   slack 45.913
   model:    9.809   45.104   20.739  260.244 v s_axi_wdata[18] (in)   slack 48.989

The driver of the netlist session sees the block's RC port net and the
model session's the model's lumped pin capacitance, so the pin's slew and
arrival differ, and the model's hold table is read at the lower slew. A
Liberty model carries no port-net resistance; no change of the model was
tried. It stands in ``signoff/pending`` as ``handoff_model_hold``. ``make lef-compare``
found the abstract's 382 pins and its size equal to release 1.2's pin
list.

4. Not checked
==============

* The tree's result was not drawn a second time.
* The hold margins were not derived again; the flow keeps 15, 12 and 6 ps.
* No way to bring the hand-off model's 3.08 ps at s_axi_wdata[18] within
  the bound was tried.
