.. ==========================================================================
.. t14.rst  Every core_clk branch padded towards the mean, tree stage only
.. ==========================================================================

==================================================
Trial t14: padding of all seven branches to their mean
==================================================

1. Change
=========

In t10 and t12 the tree builder left the seven core_clk branches (six
regional gates and the ungated region) at different depths, and the
padding after the tree acted on the ungated branch alone. t14 padded each
of the seven with delay buffers at its root towards the mean of their
register means, under the same cap at the latest register, and ran the
tree stage of t10 and of t12 again.

2. Results
==========

.. code-block:: text

   t10's recipe: cts_repair: _017199_ mean 244.1 ps against 241.5 ps, 2 delay buffers
                 sinks 248.3 to 313.0 ps: skew 64.7 ps, insertion 313.0 ps
   t12's recipe: cts_repair: _017195_ mean 267.4 ps against 259.6 ps, 3 delay buffers
                 sinks 257.4 to 328.4 ps: skew 71.0 ps, insertion 328.4 ps

3. Diagnosis
============

The early branches came up, but the latest branch (the filter region in
both) stayed where it was, so the range shrank little. t15 and t16 pad
towards the latest branch mean instead.
