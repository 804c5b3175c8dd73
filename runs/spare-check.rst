.. ==========================================================================
.. spare-check.rst  Spare-cell check on the placed and final DEFs
.. ==========================================================================

==============================================
Spare-cell check on the placed and final DEFs
==============================================

1. Runs
=======

The spare-cell check and the lookup were run on the build of release 1.3's
run r18, on its placed DEF and on its final DEF, with the placed DEF given
as ``--placed`` both times. The plan was the build's own sites file, and
the keep-outs were taken from its floorplan DEF. The inputs are listed
below by their MD5 sums.

=========================================  ================================
File (build of run r18, ``build/pte/``)    MD5
=========================================  ================================
``floorplan/spare_sites.tsv``              15b5d4c5f10fa248bdc634e96e51ab4a
``floorplan/pte.def``                      4039a6657f2cd9e13d8cb14ac258bbc4
``place/pte.def``                          cf75a4868cd15d3e00bba72c52a35572
``final/pte.def``                          093560ce9db296743ca2eac2e1dda599
=========================================  ================================

Each check was run as below, with DEF the placed or the final DEF and the
LEFs of the ASAP7 platform (``$FLOW_HOME/platforms/asap7/lef/*.lef``).
``make check-place`` and ``make own-spares`` run the same command.

.. code-block:: text

   python3 scripts/spare_check.py build/pte/floorplan/spare_sites.tsv DEF \
       --placed build/pte/place/pte.def --floorplan build/pte/floorplan/pte.def \
       --lef $LEFS --max-area 11800

Both runs exited 0 with every item passed. The final DEF gave the lines
below (cut at the right).

.. code-block:: text

   PASS groups complete: 57 of 57 groups, 912 cells FIXED at their planned sites, ...
   PASS reach: 69752 standard cells, worst 19.04 um (u_syn_link.u_control_fifo.storage\[2\]\[34\]$_DFFE_PP_ ...
   PASS keep-outs: 57 placed groups against 20 macro halos of 2 um, 4351 taps, the trunk corridor ...
   PASS ties: 57 tie nets, 1539 spare inputs on their group's spare_GG_low driven by its TIELOx1 alone, ...
   PASS flops: 114 flops, CLK on core_clk (12 u_gate_dpll, 46 u_gate_estimator, 27 u_gate_filter, ...
   PASS area: spare cells 111.4 um2, 0.96% of the standard-cell area without spares, 11596.3 um2 ...
   PASS unchanged since placement: 912 spare cells as in build/pte/place/pte.def

The figures of the two runs are compared below. Times are wall-clock
seconds on the build machine.

==========================================  ================  ================
Figure                                      Placed DEF        Final DEF
==========================================  ================  ================
Components, nets                            71,618, 72,580    153,192, 75,994
Standard cells held to the reach            66,335            69,752
Worst reach                                 19.04 um          19.04 um
Spare area                                  111.4 um2         111.4 um2
Standard-cell area without spares           11,225.1 um2      11,596.3 um2
Spare share                                 0.99%             0.96%
Cells from the core_clk port to a flop      0 to 1            6 to 9
Read and check time (spare_check.py)        5.1 + 2.9 s       7.5 + 3.4 s
==========================================  ================  ================

Every region held all of its groups. The worst reach by region on the
final DEF was 18.82 um in the west channel, 18.93 um in the north centre,
17.93 um in the east channel, 18.33 um in the south west and 19.04 um in
the south east. Three groups have a tap inside their outline, beside the
shorter upper row and under no spare cell, as the planner allows.

The lookup was asked for IRQ_STATUS bit 24's D pin on the final DEF
(``--pin 'u_regs.irq_status[24]$_SDFF_PP0_/D' --count 2``, 3.5 s). It
found all 912 spare cells unused and named group 18 first for every
master, its BUFx2 at 6.48 um and its flops at 7.29 and 8.64 um.

2. Runs on bad inputs
=====================

``scripts/spare_bad_defs.py`` wrote one copy of the placed DEF per fault,
and each copy was checked with the command above and the real placed DEF
as ``--placed``. Every run exited 1. The failing items are listed below,
the first of each being the item that the fault aims at.

=========================================  ==========================================================
Bad input                                  Failing items
=========================================  ==========================================================
\(a) spare_20_inv1 moved 20 sites east     groups complete (spare_20_inv1 at (166.374, 100.980)
                                           um N, planned (165.294, 100.980) um N), unchanged
                                           since placement, reach 24.60 um
\(b) spare_30_xor removed                  groups complete (spare_30_xor missing), unchanged
                                           since placement, reach 31.56 um
\(c) spare_40_buf resized to BUFx4         groups complete, unchanged since placement
                                           (resized BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L),
                                           reach 33.53 um
\(d) spare_10_nand0/Y drives _073676_/A    ties (spare_10_nand0/Y drives 1 load on
                                           spare_10_nand0_fix)
\(e) spare_11_xor/B moved to net _000001_  ties (spare_11_xor/B on _000001_)
\(f) spare_12_flop0/CLK on the GCLK net    flops (spare_12_flop0/CLK reaches clockgate$_11
    of the leaf gate clockgate$_11         (ICGx3_ASAP7_75t_L), not the core_clk port)
\(g) group 45 removed                      groups complete, reach 27.89 um, ties (spare_45_low
                                           driven by nothing), unchanged since placement
\(h) spare_03_buf without its y            read (h_unparsable.def:59159: cannot parse component)
\(i) group 50 moved 45.792 um west         keep-outs (group 50 in the trunk corridor), groups
                                           complete, reach 28.59 um, unchanged since placement
\(j) groups 0 to 24 removed                groups complete (32 of 57), reach 105.22 um, ties,
                                           unchanged since placement
\(k) placed DEF, ``--max-area 11000``      area (11225.1 um2 against at most 11000 um2)
=========================================  ==========================================================

A group that lacks one cell, or holds one moved or resized, no longer
counts as complete, so (a) to (c) fail the reach as well. A spare flop on a
regional gate's net is planned, so the clock fault (f) puts the flop
behind a leaf gate, which the check refuses.

The same script was run on the final DEF, and the check failed on each
copy with the same items. Its runs add a spare flop's clock moved onto
``core_clk_hub``, ahead of the ungated branch and of every regional gate,
which failed as ``flops: spare_12_flop0/CLK misses core_clk_ungated_branch``.
A missing sites file gave a ``FAIL read`` line and exit 1.

3. Release 1.5's gated spare flops
==================================

From release 1.5 each group holds a clock gate for its flops (physical
design, section 10.2), and the check holds the flops' clocks to their
group's gate, the gate's clock to a regional net, its SE to test_mode,
its ENA to the core's synchronous reset and its GCLK to its two flops.
``scripts/spare_bad_defs.py`` was run on run r19's placed DEF (commit
800168a), and the check on each copy with the real placed DEF as
``--placed``. All fifteen copies exited 1, and the real DEF passed. The
copies of the clocking faults failed as below; the others failed as in
section 2.

=========================================  ==========================================================
Bad input                                  Failing items
=========================================  ==========================================================
\(f) spare_12_flop0/CLK on the GCLK net    flops (spare_12_flop0/CLK on _017211_ from clockgate$_11/GCLK
    of the leaf gate clockgate$_11         (ICGx3_ASAP7_75t_L), not its group's clock gate)
\(l) spare_12_flop0/CLK ahead of its gate  flops (spare_12_flop0/CLK on _017195_ from
    on the regional net                    u_gate_estimator.u_icg/GCLK, not its group's clock gate)
\(m) spare_12_clkgate/SE on the tie net    ties (spare_12_low also loads spare_12_clkgate/SE), flops
                                           (SE reaches spare_12_tielo/L, not the test_mode port)
\(n) spare_12_clkgate/SE on scan_en        flops (spare_12_clkgate/SE reaches port scan_en, not the
                                           test_mode port)
\(o) a logic input on spare_12_clock       flops (spare_12_clkgate/GCLK also drives _074583_/A)
\(p) spare_12_clkgate/ENA on the tie net   ties (spare_12_low also loads spare_12_clkgate/ENA), flops
                                           (ENA reaches spare_12_tielo/L, not the core reset's QN)
=========================================  ==========================================================

Copy (p) is the first layout's own wiring (run t18), which sign-off's
early check refused. Copy (f) is a spare flop on a functional leaf net.
The gate is checked through its group's first flop, so a group whose
flop0 is missing leaves its gate to the completeness item alone.

4. Not checked
==============

On run r18's DEFs the lookup exited 1 on an unknown net, an unknown pin
and the unparsable copy (h) of the final DEF, and on copy (d) of the final
DEF it counted 911 of 912 spare cells unused. Its choice among unused
cells was not checked further. The standard-cell area of the final DEF
without spares is 11,596.3 um2, 203.7 um2 under the bound of 11,800 um2.
