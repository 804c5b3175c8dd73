.. ==========================================================================
.. spare-check.rst  Spare-cell check on the placed and final DEFs
.. ==========================================================================

==============================================
Spare-cell check on the placed and final DEFs
==============================================

1. Runs
=======

The spare-cell check and the lookup were run on the main build of release
1.3, on its placed DEF and on its final DEF, with the placed DEF given as
``--placed`` both times. The plan was the build's own sites file, and the
keep-outs were taken from its floorplan DEF. The inputs are listed below by
their MD5 sums.

=========================================  ================================
File (main build, ``build/pte/``)          MD5
=========================================  ================================
``floorplan/spare_sites.tsv``              f62b47f2938b03b55de41cfb83c0301d
``floorplan/pte.def``                      4039a6657f2cd9e13d8cb14ac258bbc4
``place/pte.def``                          ad9c761e71d2e2db719609f896a1bb2f
``final/pte.def``                          c7f5ba77f0874f0016c7d1123b17c584
=========================================  ================================

Each check was run as below, with DEF the placed or the final DEF and the
LEFs of the ASAP7 platform (``$FLOW_HOME/platforms/asap7/lef/*.lef``).

.. code-block:: text

   python3 scripts/spare_check.py build/pte/floorplan/spare_sites.tsv DEF \
       --placed build/pte/place/pte.def --floorplan build/pte/floorplan/pte.def \
       --lef $LEFS --max-area 11800

Both runs exited 0 with every item passed. The final DEF gave the lines
below.

.. code-block:: text

   PASS groups complete: 57 of 57 groups, 684 cells FIXED at their planned sites, ...
   PASS reach: 71271 standard cells, worst 19.20 um (hold10676 at (40.58, 100.03) um, to group 16), ...
   PASS ties: 57 tie nets, 969 spare inputs on their group's spare_GG_low driven by its TIELOx1 ...
   PASS flops: 114 flops, CLK on the ungated core_clk tree through core_clk_ungated_branch, ...
   PASS area: spare cells 88.1 um2, 0.75% of the standard-cell area without spares, 11784.5 um2 ...
   PASS unchanged since placement: 684 spare cells as in /work/main/build/pte/place/pte.def

The figures of the two runs are compared below. Times are wall-clock
seconds for the whole run on the build machine.

==========================================  ================  ================
Figure                                      Placed DEF        Final DEF
==========================================  ================  ================
Components, nets                            71,388, 72,578    153,530, 77,509
Standard cells held to the reach            66,333            71,271
Worst reach                                 19.30 um          19.20 um
Spare area                                  88.1 um2          88.1 um2
Standard-cell area without spares           11,225.0 um2      11,784.5 um2
Spare share                                 0.78%             0.75%
Cells from core_clk to a spare flop         0                 7 to 9
Cells from scan_en to a spare flop          0 to 5            1 to 6
Run time (spare_check.py)                   4.4 s             5.1 s
Run time (spare_nearest.py)                 1.2 s             2.0 s
==========================================  ================  ================

Every region held all of its groups, with the worst reach 17.93 um in the
east channel and 19.20 um in the west channel (final DEF). Groups 2, 10
and 13 each have a tap inside their outline, beside the shorter upper row
and under no spare cell, as the planner allows.

The lookup was asked for IRQ_STATUS bit 24's D pin on the final DEF
(``--pin 'u_regs.irq_status[24]$_SDFF_PP0_/D' --count 2``). It found all
684 spare cells unused and named group 18 first for every master, its
BUFx2 at 6.75 um and its flops at 7.56 and 8.91 um.

2. Runs on bad inputs
=====================

``scripts/spare_bad_defs.py`` wrote one copy of the placed DEF per fault,
and each copy was checked with the command above and the real placed DEF as
``--placed``. Every run exited 1. The failing lines are listed below, the
first of each being the item that the fault aims at.

=========================================  ==========================================================
Bad input                                  Failing lines
=========================================  ==========================================================
\(a) spare_20_inv1 moved 20 sites east     groups complete (spare_20_inv1 at (166.644, 100.980)
                                           um N, planned (165.564, 100.980) um N), unchanged
                                           since placement, reach 24.87 um
\(b) spare_30_xor removed                  groups complete (spare_30_xor missing), unchanged
                                           since placement, reach 31.70 um
\(c) spare_40_buf resized to BUFx4         groups complete, unchanged since placement
                                           (resized BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L),
                                           reach 28.32 um
\(d) spare_10_nand/Y drives _073676_/A     ties (spare_10_nand/Y drives 1 load on
                                           spare_10_nand_fix)
\(e) spare_11_xor/B moved to net _000001_  ties (spare_11_xor/B on _000001_)
\(f) spare_12_flop0/CLK on the GCLK net    flops (spare_12_flop0/CLK reaches u_gate_phase.u_icg/GCLK
    of u_gate_phase.u_icg                  (ICGx2_ASAP7_75t_R), not the core_clk port)
\(g) group 45 removed                      reach 33.45 um (_098259_ at (163.00, 30.64) um),
                                           groups complete, ties (spare_45_low driven by
                                           nothing), unchanged since placement
\(h) spare_03_buf without its y            read (h_unparsable.def:59144: cannot parse component)
\(i) group 50 moved 46.062 um west         keep-outs (group 50 in the trunk corridor), groups
                                           complete, reach 27.59 um, unchanged since placement
\(j) groups 0 to 24 removed                area (spare cells 49.5 um2, 0.44%), groups complete,
                                           reach 105.17 um, ties, unchanged since placement
\(k) placed DEF, ``--max-area 11000``      area (11225.0 um2 against at most 11000 um2)
=========================================  ==========================================================

A group that lacks one cell, or holds one moved or resized, no longer
counts as complete, so (a) to (c) fail the reach as well.

The same script was run on the final DEF, and the check failed on each copy
with the same items. Its runs add a spare flop's clock moved onto
core_clk_hub, ahead of the ungated branch, which failed as
``flops: spare_12_flop0/CLK misses core_clk_ungated_branch``. On the final
DEF, (g) and (j) also failed the flops item, because the spare flops' scan
neighbours there are other spare flops (``spare_31_flop0/SI driven by 0
drivers on spare_45_flop0_scan_qn``). A truncated DEF, a missing sites file
and a missing LEF each gave a ``FAIL read`` line and exit 1.

3. Not checked
==============

The lookup was seen to fail only on an unknown net, an unknown pin and an
unparsable DEF (exit 1), and its choice of unused cells only on copies (d)
and (e), where it left out spare_10_nand and spare_11_xor. Neither script
is yet called from the Makefile, CI or ``make signoff``. The standard-cell
area of the final DEF without spares is 11,784.5 um2, 15.5 um2 under the
bound of 11,800 um2.
