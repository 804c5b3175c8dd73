.. ==========================================================================
.. t7.rst  Tree builder skew bound above its reserve
.. ==========================================================================

==================================================
Trial t7: tree builder skew bound of 60 ps
==================================================

1. Change
=========

The tree builder keeps 47 ps back for legalizing and routing, which used up
the bound of 30 ps in every earlier tree, and its log names about 57 ps as
a bound that leaves room (``runs/tree-cause.rst``). t7 gave it 60 ps, with
t6's final rules, and ran to the tree stage.

2. Results
==========

.. code-block:: text

   [WARNING CTS-0912] The tree of core_clk has a skew of 42.3 ps, and routing may add 25.5 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 233.1 - 275.4 ps, skew 42.3 ps, largest slew at a register 37.8 ps, wire 25577 um
   sinks 257.7 to 312.5 ps: skew 54.8 ps, insertion 312.5 ps

The builder made 1,098 tree cells in place of 1,445, with 42.3 ps of skew
by its own log in place of 32.2 ps, and ``make clock-tree`` read 54.8 ps
in place of 37.3 ps. The earliest registers were the ungated branch's
``u_regs.flush_count`` and ``irq_status`` behind two BUFx4.

3. Diagnosis
============

With room to spend, the builder spent it: a bound that it treats as a
target gave a worse tree than one that it ignores. The bound stays at 30 ps.
