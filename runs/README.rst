.. ==========================================================================
.. README.rst  Layout runs of the pte level
.. ==========================================================================

=====================
Milkwort-PTE runs
=====================

1. Runs table
=============

Every layout run is listed below with the stage it reached. Slack is at the
SS corner in functional mode, from the flow's own timing unless the row
names a sign-off run. From r03 on, setup and hold are read on the final
database with extracted parasitics, hold at SS and FF. Area is the
standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed instances
   * - r01
     - b04be9c
     - global placement (failed)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - r02
     - b1d7b6e
     - detailed placement
     - -25.6
     - -0.04
     - -11.6 (ideal clocks)
     - not routed
     - not routed
     - 12,100
     - 75,399 cells, 4,445 taps, 20 macros
   * - r03
     - after 1e36982
     - GDS, 12 router violations
     - +66.9
     - 0.00
     - -15.9
     - 0
     - 12
     - 13,446
     - 92,490 cells, 4,445 taps, 20 macros
   * - r04
     - after 1e36982
     - GDS
     - +78.7
     - 0.00
     - -11.7
     - 0
     - 0
     - 13,309
     - 91,487 cells, 4,454 taps, 20 macros
   * - r05
     - after 1e36982
     - GDS
     - +75.0
     - 0.00
     - -11.7
     - 0
     - 0
     - 14,529
     - 105,679 cells, 4,454 taps, 20 macros
   * - r06
     - ecf14e3
     - GDS after ECO, sign-off run
     - +32.1 (sign-off, SS)
     - 0.00
     - +13.7 (sign-off, FF)
     - 0
     - 0
     - 13,312
     - 91,547 cells, 4,454 taps, 20 macros
   * - r07
     - 57dac4e
     - GDS after the second ECO, r06's netlist (stale flow database)
     - met (sign-off, all corners)
     - 0.00
     - met (sign-off, all corners)
     - 0
     - 0
     - 13,312
     - 91,585 cells without taps and fill
   * - r08
     - 5d258b3
     - GDS after ECO, gated RTL, sign-off run
     - met (sign-off, all corners)
     - 0.00
     - met (sign-off, all corners)
     - 10 tracks
     - 0
     - see r08.rst
     - 71,148 placed components, 202.176 x 155.520 um die
   * - c0 to c2
     - dea15dc and trials
     - clock tree trials, c1 to GDS
     - +38.5 (c1, sign-off)
     - 0.00
     - +5.4 (c1, sign-off)
     - --
     - --
     - see clock-trials.rst
     - as r08
   * - g1, g2
     - 0e58ed3, 28047f0
     - power grid trials to GDS
     - --
     - --
     - --
     - --
     - 0 (router)
     - see grid-trials.rst
     - as r08
   * - r09
     - f0d31f5
     - GDS after ECO, sign-off run stopped before mutants
     - met (sign-off, all corners)
     - 0.00
     - met (sign-off, all corners)
     - 4 edges
     - 0
     - 12,328
     - 76,548 cells, 4,362 taps, 20 macros, 201.852 x 155.250 um die
   * - p0 to p5
     - f0d31f5 and trials
     - idle power trials to the clock tree, p3 to GDS
     - --
     - --
     - --
     - --
     - --
     - see power-trials.rst
     - p3: 736 core_clk tree buffers
   * - r10
     - 5e41620
     - GDS after ECO, ICGx3 leaf gates, not signed off
     - not timed
     - --
     - not timed
     - 463 edges before repair
     - 0
     - 12,053
     - 75,300 cells, 201.150 x 154.710 um die
   * - r11
     - 0f9cdd7
     - GDS after ECO, whole sign-off run
     - +50.3 (sign-off, worst of all corners)
     - 0.00
     - +17.0 (sign-off, worst of all corners)
     - 18 edges
     - 0
     - 12,222
     - 76,397 cells, 4,351 taps, 20 macros, 201.150 x 154.710 um die
   * - r12
     - 8e57d2e
     - GDS after ECO, whole sign-off run: SIGNOFF PASS
     - +50.3 (sign-off, worst of all corners)
     - 0.00
     - +17.0 (sign-off, worst of all corners)
     - 18 edges
     - 0
     - 12,224
     - 76,413 cells, 4,351 taps, 20 macros, 201.150 x 154.710 um die
   * - r13
     - f2cac74
     - r12's layout from an empty build folder, whole sign-off run with the outline goal: SIGNOFF PASS
     - +50.3 (sign-off, worst of all corners)
     - 0.00
     - +17.0 (sign-off, worst of all corners)
     - 18 edges
     - 0
     - 12,224
     - 76,413 cells, 4,351 taps, 20 macros, 201.150 x 154.710 um die
   * - t1
     - trial after 13f1cd3
     - GDS after ECO, scan chains by leaf net and SRAMs fed two levels up; slack, electrical and clocks checks
     - +28.6 (sign-off)
     - 0.00
     - -8.4 (sign-off, shift)
     - --
     - --
     - --
     - 71,972 cells, 3,511 hold buffers
   * - t2
     - trial, as fc1ebfa
     - GDS after ECO, scan chains by leaf net; slack, electrical and clocks checks
     - +39.7 (sign-off)
     - 0.00
     - +16.5 (sign-off)
     - --
     - --
     - --
     - 71,387 cells, 2,965 hold buffers
   * - e1
     - e9ac180
     - GDS after the ECO on extracted wires (from r12's route database), sign-off slack, electrical and parasitics groups
     - +50.3 (sign-off, worst of all corners)
     - 0.00
     - +16.7 (sign-off, worst of all corners)
     - as r12
     - 0
     - 12,222
     - 76,388 cells, 4,351 taps, 20 macros, as r12
   * - r14
     - 91b0ae3
     - GDS after ECO, scan chains by leaf net, whole sign-off run: SIGNOFF PASS, own skew check failed (90.2 ps)
     - +39.9 (sign-off, worst of all corners)
     - 0.00
     - +16.5 (sign-off, worst of all corners)
     - --
     - 0
     - 11,781
     - 71,372 cells, 2,950 hold buffers, 4,351 taps, 20 macros
   * - t3
     - trial after 91b0ae3
     - clock tree only, r14's order with a 15 ps skew bound
     - --
     - --
     - --
     - --
     - --
     - --
     - skew 98.5 ps by the tree stage's estimate
   * - r15
     - ae291e8
     - release 1.0: GDS after ECO from an empty build folder, whole sign-off run: SIGNOFF PASS, hand-off views
     - +50.3 (sign-off, worst of all corners)
     - 0.00
     - +16.7 (sign-off, worst of all corners)
     - 18 edges
     - 0
     - 12,222
     - 76,388 cells, 7,563 hold buffers, 4,351 taps, 20 macros, 201.150 x 154.710 um die
   * - t4
     - b32120c
     - GDS after ECO, scan chains walked by tree leaf after the tree; sign-off slack, electrical and clocks groups
     - +36.0 (sign-off, worst of all corners)
     - 0.00
     - +16.3 (sign-off, worst of all corners)
     - --
     - 0
     - --
     - 71,071 cells, 2,150 hold buffers
   * - t5
     - trial after b32120c
     - GDS after ECO, SRAM clock lead window 10 to 45 ps
     - +18.0 (ECO extraction)
     - --
     - --
     - --
     - --
     - --
     - 2,092 hold buffers; skew 53.0 ps by the tree stage's estimate
   * - t6
     - trial after b32120c
     - clock tree only, SRAM clock lead window 0 to 30 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - skew 44.7 ps by the tree stage's estimate
   * - t7
     - trial after e4570c1
     - clock tree only, tree builder skew bound 60 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - skew 54.8 ps by the tree stage's estimate, 1,098 tree cells
   * - t8
     - 929ddf7
     - GDS after ECO, hold margins 13, 12 and 6 ps
     - +23.9 (ECO extraction)
     - --
     - +12.8 (ECO extraction, FF)
     - --
     - --
     - --
     - 70,305 cells, 1,395 hold buffers
   * - r16
     - 8e90ade
     - t8 from an empty build folder, whole sign-off run: SIGNOFF PASS, own full-load power check failed (19.819 mW)
     - +30.8 (sign-off, worst of all corners)
     - 0.00
     - +12.7 (sign-off, worst of all corners)
     - --
     - 0
     - 11,748
     - 70,285 cells, 1,395 hold buffers
   * - t9
     - trial after 8e90ade
     - clock tree only, slew aim 50 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - skew 69.6 ps by the tree stage's estimate, 1,330 tree buffers
   * - t10
     - trial after 8e90ade
     - GDS after ECO, slew aim 60 ps
     - +23.9 (ECO extraction)
     - --
     - +12.0 (ECO extraction, FF)
     - --
     - --
     - --
     - 1,742 hold buffers, 504 tree buffers
   * - t11
     - trial after 40c17b2
     - clock tree only, t10 with the tree evened by skew
     - --
     - --
     - --
     - --
     - --
     - --
     - skew 60.4 ps by the tree stage's estimate
   * - t12
     - trial after 40c17b2
     - GDS after ECO, slew aim 70 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - skew 77.5 ps by the tree stage's estimate, 1,127 tree buffers
   * - t13
     - trial after 40c17b2
     - GDS after ECO, slew aim 60 ps with BUFx4 to BUFx12f
     - --
     - --
     - --
     - --
     - --
     - --
     - 1,229 hold buffers, 1,611 tree buffers
   * - t14
     - trials after 8e90ade and 40c17b2
     - clock tree only, t10 and t12 with every branch padded to the mean
     - --
     - --
     - --
     - --
     - --
     - --
     - skew 64.7 and 71.0 ps by the tree stage's estimate
   * - t15
     - trial after 8e90ade
     - GDS after ECO, t10 with branches padded to the latest
     - +16.1 (ECO extraction)
     - --
     - +12.3 (ECO extraction, FF)
     - --
     - --
     - --
     - 2,739 hold buffers
   * - t16
     - trial after 40c17b2
     - GDS after ECO, t12 with branches padded to the latest; sign-off slack, electrical and clocks groups
     - +39.6 (sign-off, worst of all corners)
     - 0.00
     - +12.1 (sign-off, worst of all corners)
     - --
     - 0
     - --
     - 70,592 cells, 1,939 hold buffers
   * - t17
     - trial after 9c910f2
     - clock tree only, release 1.1's recipe with the chains kept by location
     - --
     - --
     - --
     - --
     - --
     - --
     - skew 63.5 ps by the tree stage's estimate (r17: 63.3 ps)
   * - r17
     - 9c910f2
     - release 1.1: GDS after ECO from an empty build folder, whole sign-off run: SIGNOFF PASS, every own check passed, hand-off views
     - +46.3 (sign-off, worst of all corners)
     - 0.00
     - +12.3 (sign-off, worst of all corners)
     - --
     - 0
     - 11,739
     - 70,812 cells, 2,082 hold buffers, 4,351 taps, 20 macros
   * - e1
     - after c404afc
     - release 1.2 ECO, bit 24 alone, on r17's rebuilt database: sign-off failed on the 1.1 cases and a filler exception; set aside after the review
     - +46.3 (sign-off)
     - 0.00
     - +12.3 (sign-off)
     - --
     - 0
     - 11,739
     - 70,813 cells: 4 added, 3 removed
   * - e2
     - db049d2
     - release 1.2 ECO with ingest_clocked; frozen, equiv, lvs and the checks before them passed, run stopped for e3
     - +189.3 through the ECO's nets (ECO stage)
     - --
     - +28.1 through the ECO's nets (ECO stage)
     - --
     - --
     - --
     - 70,815 cells: 5 added, 2 removed
   * - e3
     - ed2a17f
     - release 1.2: release 1.1 and the ECO from an empty build folder, whole sign-off run: SIGNOFF PASS, every own check passed, hand-off views
     - +46.3 (sign-off, worst of all corners)
     - 0.00
     - +12.3 (sign-off, worst of all corners)
     - --
     - 0
     - 11,739
     - 70,815 cells, 2,082 hold buffers, 4,351 taps, 20 macros
   * - spare trials
     - between 3754974 and 71d2bbe
     - release 1.3 flows to GDS with spare cells, tree clustering and power recovery varied (see spare-trials.rst)
     - --
     - --
     - --
     - --
     - --
     - --
     - 2,484 to 4,553 hold buffers; h kept: 2,495
   * - r18
     - 990f7f3
     - release 1.3: GDS from an empty build folder with spare cells, whole sign-off run: SIGNOFF PASS, every own check but full-load power passed, hand-off views
     - +41.0 (sign-off, worst of all corners)
     - 0.00
     - +12.5 (sign-off, worst of all corners)
     - --
     - 0
     - 11,708 (11,596 without spares)
     - 70,664 cells, 912 spare cells, 2,495 hold buffers, 4,351 taps, 20 macros
   * - r17 rebuild
     - 9c910f2
     - release 1.1's make final on release 1.3's machine, to compare power with r18 by the same estimate; final DEF equal to r17's by SHA-256; not signed off
     - --
     - --
     - --
     - --
     - --
     - as r17
     - as r17; full-load power 18.357 mW by the flow's own extraction (r18: 19.217)
   * - e3 rebuild
     - e2e676b
     - release 1.2's make final and make release-eco on release 1.3's machine, to show that release 1.2 rebuilds from its commit; not signed off
     - --
     - --
     - --
     - --
     - --
     - --
     - release 1.1's DEF with r17's SHA-256; ECO: 5 cells added, 2 removed, none moved or resized, as e3
   * - r18 rebuild
     - 52de0ba
     - release 1.3's make final into an empty build folder, the start of release 1.4; sign-off slack check only
     - +41.0 (sign-off slack check)
     - 0.00
     - +12.5 (sign-off slack check)
     - --
     - 0
     - as r18
     - final DEF, netlist and constraints equal to r18's by SHA-256 (eco/release_1.3.sha256)
   * - e4
     - before 9460be6
     - release 1.4 trial: all eight REVISION bits on spare cells, routed on M2 to M4 with every other net held; not signed off
     - --
     - --
     - --
     - --
     - 14 (router)
     - as r18
     - 18 spare cells wired in, 36 nets changed; 14 violations left, set aside
   * - e5
     - 48a7556
     - release 1.4: metal-only ECO on r18's rebuilt layout, whole sign-off run: SIGNOFF PASS, every own check but full-load power passed, hand-off views
     - +41.0 (sign-off, worst of all corners)
     - 0.00
     - +12.5 (sign-off, worst of all corners)
     - --
     - 0
     - 11,708 (as r18)
     - 8 spare cells wired in, 15 nets rerouted (8 new), M1 to M4 and V1 to V3 changed; no cell added, removed, moved or resized
   * - e5 rebuild
     - 6511e42
     - clean clone: make final and make release-eco into an empty build folder, after the review's fixes; not signed off again
     - --
     - --
     - --
     - --
     - 0
     - as e5
     - ECO DEF and netlist equal to e5's byte for byte, and again at 0eb2a2c and f71f64c
   * - power trial
     - 990f7f3 with r17's flop cells
     - release 1.3's flow with each flop given release 1.1's cell after the scan swap, for the power cause; not signed off
     - +29.5 (flow's check)
     - --
     - +12.9 (flow's check, FF)
     - --
     - --
     - --
     - full-load power 18.689 mW by the flow's own extraction (r18: 19.217), 1,669 hold buffers
   * - t18
     - 9fe9a27
     - release 1.5 trial: RVT flops by slack after the tree, spare flops behind gates with ENA tied, release 1.3's tree settings; GDS, not signed off; early check failed (constrained)
     - +19.5 (flow's check)
     - --
     - +14.5 (flow's check, FF)
     - --
     - --
     - --
     - full-load power 18.468 mW at the tree stage, 18.343 mW after routing (flow's estimates); 1,816 hold buffers; 986 spare cells
   * - t19
     - 9fe9a27 with the leaf bound removed
     - release 1.5 trial: t18 with the tree builder's own leaf bound; GDS, not signed off; set aside
     - +21.6 (flow's check)
     - --
     - --
     - --
     - --
     - --
     - full-load power 20.093 mW at the tree stage, 20.024 mW after routing; 1,528 hold buffers
   * - r19
     - 800168a
     - release 1.5, first candidate: GDS from an empty build folder, whole sign-off run: SIGNOFF PASS, every own check but full-load power passed; not handed off
     - +49.5 (sign-off, worst of all corners)
     - 0.00
     - +14.1 (sign-off, worst of all corners)
     - --
     - 0
     - 11,828 (with spares)
     - full-load power 18.824 mW (own, TT); 2,358 hold buffers; 986 spare cells
   * - t20
     - 800168a with case analysis on the spare gates' enable at the tree
     - release 1.5 trial on r19's placement, tree stage only
     - --
     - --
     - --
     - --
     - --
     - --
     - tree equal to r19's (the enable did not steer the builder)
   * - t21
     - def237f with the skew bound of 65 ps
     - release 1.5 trial on r19's placement: GDS, not signed off
     - +25.7 (flow's check)
     - --
     - +13.9 (flow's check, FF)
     - --
     - --
     - --
     - 1,109 tree cells (r19: 1,432); 17.867 mW at the tree stage; 1,643 hold buffers; final DEF and netlist equal to r20's
   * - t22
     - def237f with the spare gates' enable moved after the tree
     - release 1.5 trial: t18's placement and tree, tree stage only
     - --
     - --
     - --
     - --
     - --
     - --
     - placed DEF equal to t18's; 18.415 mW at the tree stage; set aside
   * - r20
     - 66a2684
     - release 1.5: GDS from an empty build folder, whole sign-off run: SIGNOFF PASS, every own check passed, hand-off views
     - +36.5 (sign-off, worst of all corners)
     - 0.00
     - +13.2 (sign-off, worst of all corners)
     - --
     - 0
     - 11,691 (11,562 without spares)
     - 70,272 cells, 986 spare cells, 1,643 hold buffers, 4,351 taps, 20 macros; full-load power 17.628 mW
   * - r21
     - 22ec858
     - release 1.6's first layout: GDS from an empty build folder, whole sign-off run with release 1.5's cases: SIGNOFF PASS, every own check passed
     - +30.5 (sign-off, worst of all corners)
     - 0.00
     - +8.9 (sign-off, worst of all corners)
     - --
     - 0
     - 11,868.4 (11,739.8 without spares)
     - 71,589 cells, 986 spare cells, 1,805 hold buffers; full-load power 17.881 mW; hand-off check missed by 0.08 ps at one model port
   * - r22
     - 35519d9
     - release 1.6: GDS from an empty build folder, whole sign-off run with release 1.6's cases: SIGNOFF PASS, every own check passed, hand-off views
     - +30.5 (sign-off, worst of all corners)
     - 0.00
     - +8.9 (sign-off, worst of all corners)
     - --
     - 0
     - 11,868.4 (11,739.8 without spares)
     - final DEF and netlist equal to r21's; hand-off check missed by 0.08 ps at one model port

2. Records
==========

The runs that decided something have a short record each.

* ``r01.rst``: first placement of the full RTL, stopped by the scan swap.
* ``r02.rst``: first full placement at two DPLL channels.
* ``r03.rst``: clock tree trials and the first routed layout.
* ``r04.rst``: window gap and clean detailed routing.
* ``r05.rst``: a larger hold margin, set back.
* ``r06.rst``: the ECO after routing, and the first whole sign-off run.
* ``grid-trials.rst``: power grid trials after the IR failure of r06.
* ``r07.rst``: the second ECO, on a layout that the flow made from a stale netlist database.
* ``r08.rst``: the first layout of the gated RTL.
* ``clock-trials.rst``: the SRAM clock buffers that restored insertion delay and skew.
* ``r09.rst``: the reset fixes, and the port buffer and exceptions they exposed.
* ``power-trials.rst``: ICGx3 leaf gates, which brought idle power within its limit.
* ``r11.rst``: the first layout within every target; two slew misses left.
* ``r12.rst``: the signed-off layout.
* ``r13.rst``: the frozen outline signed off from an empty build folder, with the worst paths.
* ``hold-trials.rst``: the hold buffers by cause, and the scan order that removed most of them.
* ``eco-trials.rst``: the ECO on extracted wires, and its extraction against sign-off's.
* ``r14.rst``: the scan order by leaf net, signed off but over the skew target.
* ``r15.rst``: release 1.0.
* ``tree-cause.rst``: why r14's clock tree missed the skew target.
* ``t4.rst``: the scan chains walked again by tree leaf after the tree.
* ``t5.rst``, ``t6.rst``: SRAM clocks placed by arrival, and the window that holds.
* ``t7.rst``: a tree builder skew bound above its reserve, set aside.
* ``t8.rst``: the derived hold margins.
* ``r16.rst``: release 1.0's tree with the hold repair at its cause, signed off, over the power target.
* ``t9.rst`` to ``t13.rst``: the tree builder's slew aim, which holds the tree's power.
* ``t14.rst``, ``t15.rst``, ``t16.rst``: every branch padded, first to the mean and then to the latest.
* ``t17.rst``: the release tree with the chains kept by location.
* ``r17.rst``: release 1.1.
* ``handoff-r17.rst``: the cause of the hand-off models' pessimism at ts_rec_valid, and the check's bad-input runs on r17's views.
* ``e1.rst``: the first release 1.2 ECO, set aside after its review.
* ``e2.rst``: the release 1.2 ECO with the register that the review asked for.
* ``e3.rst``: release 1.2.
* ``spare-trials.rst``: the tree builder's clustering with release 1.3's
  spare flops, and the hold buffers and power it gave.
* ``spare-check.rst``: the spare-cell check and lookup on r18's DEFs, and
  the check's runs on bad inputs.
* ``r18.rst``: release 1.3, with the cause of its power miss and the hold
  margins' fourth data point.
* ``e4.rst``: release 1.4 with all eight REVISION bits on spare cells,
  which left 14 routing violations.
* ``e5.rst``: release 1.4, the metal-only ECO on release 1.3's layout.
* ``power-cause.rst``: release 1.3's full-load power against release 1.1's
  by unit and class, and the trial with release 1.1's flop cells.
* ``t18.rst``: the first layout of release 1.5's power plan, and the
  spare gates' enable that the early check refused.
* ``t19.rst``: the tree builder's own leaf bound, set aside.
* ``r19.rst``: release 1.5's first candidate, signed off with the power
  missed by its tree.
* ``t21.rst``: the tree builder's skew bound of 65 ps, with trials t20
  and t22.
* ``r20.rst``: release 1.5.
* ``r21.rst``: release 1.6's first layout, and the crossing skew over both
  ends of every crossing path.
* ``r22.rst``: release 1.6.

3. Sign-off excerpts and figure record
======================================

``signoff-r06.txt``, ``signoff-r08.txt``, ``signoff-r12.txt`` to
``signoff-r17.txt``, ``signoff-e3.txt``, ``signoff-r18.txt``,
``signoff-e5.txt``, ``signoff-r19.txt``, ``signoff-r20.txt``,
``signoff-r21.txt`` and ``signoff-r22.txt`` hold the verdict lines of those
runs, and ``signoff-r15-release.txt``, ``signoff-r17-release.txt``,
``signoff-e3-release.txt``, ``signoff-r18-release.txt``,
``signoff-e5-release.txt``, ``signoff-r20-release.txt`` and
``signoff-r22-release.txt`` those of r15's, r17's, e3's, r18's, e5's,
r20's and r22's runs with the release bars. ``signoff-r18-drc.txt``,
``signoff-e5-drc.txt``, ``signoff-r20-drc.txt`` and
``signoff-r22-drc.txt`` hold the two further drc draws of r18, e5, r20 and
r22. ``signoff.csv`` is written by the sign-off command (``make signoff
SIGNOFF_ARGS=--record``) and holds the main figures of r22 under pte, against which the record check of
``signoff/pte.toml`` compares later runs, and those of e5 under pte_eco,
release 1.4's configuration, which stands at release 1.4's commit.
