.. ==========================================================================
.. design_review.rst  Plan review findings and their fixes
.. ==========================================================================

=============================
Milkwort-PTE plan review
=============================

1. Scope
========

The plan was read against the requirements by readers who had no part in
it, each working concrete cases through it. Every finding below was shown
with a failing case, accepted, and fixed in the plan and the specification.
No requirement was eased. The last column names the test or run that covers
the finding. A testbench run is named by its ``+test`` argument.

2. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reset of one side of an asynchronous FIFO reached the other side
       through a handshake two to four edges later, so with core_rst_n
       pulsed alone in a burst, three or four records completed while the
       logic behind the port was in reset.
     - high
     - Each FIFO side's reset synchronizer is cleared by both domains' reset
       pins, and ready and the write enable are gated by it. AXI readies are
       low while the core is in reset.
     - Runs reset_core, reset_axi, reset_ts and reset_syn, each with an
       assertion that no transfer completes while the logic behind the
       port is in reset.
   * - 2
     - An indirect read of estimator state had no SRAM read cycle, because
       the frame uses the read port every cycle, and with R3 gated it never
       returned.
     - high
     - The entry is captured as it passes write-back. A read of a region
       that is off, or goes off while the read waits, ends with SLVERR.
     - Run axi: estimator and holdover reads with the region running,
       gated, and gated while waiting.
   * - 3
     - In idle the line references reached the DPLLs only through the gated
       estimator, so a channel tracked a frozen estimate and holdover
       averaged a ramping frequency.
     - high
     - Per-channel source select with a sticky fall-back to holdover,
       averaging paused in holdover, windows emptied and estimator state
       reset on exit.
     - Run idle: entry and exit in mid-traffic, and R3 gated while a
       channel selects the estimator.
   * - 4
     - A strobe launched on an axi_clk edge was seen on two core_clk
       edges, so a command acted twice, and a one-cycle completion could
       vanish before the next axi_clk edge.
     - medium
     - An axi_clk phase signal in the core domain. Every access acts in
       exactly one core cycle and completions are held to the next axi_clk
       edge.
     - Run axi: back-to-back accesses at both core_clk phases, each side
       effect counted once.
   * - 5
     - 512 holdover records split evenly over 3, 5 or 6 channels left a
       channel straddling both single-port stores.
     - medium
     - ceil(N/2) channels per store with floor(256/ceil(N/2)) records each,
       pointer wrap by compare, depth in PARAMS.
     - Unit bench of the holdover at N = 2, 3 and 6, with wrap.
   * - 6
     - The line references' arbitrary phases were averaged into the
       combined time offset with large weight.
     - high
     - Line inputs add to the frequency sum only. A slip adds no step.
     - Run estimator: line references at different arbitrary phases, and
       the combined offset equals the packet-only weighted mean.
   * - 7
     - A 25.6 ns predict step on every frame rounded to zero in the
       offset's fixed point, so the estimator stopped following a
       frequency offset.
     - high
     - The state is updated only on a fresh measurement, over the elapsed
       frames since the last one. Variance as mantissa and exponent. LSB
       weights derived in the specification.
     - Run estimator: a 1 ppb offset over many intervals and a frequency
       step, against the model.
   * - 8
     - A divider of one quotient bit per cycle needed 76 cycles for both
       quotients against a 24-cycle frame.
     - medium
     - Sums latched at the frame boundary and divided by a pipelined
       reciprocal with Newton and correction steps.
     - Unit bench and RTL assertion: one combined result per frame.
   * - 9
     - A rescan read of the oldest entry returned in the cycle in which a
       new sample overwrote it, so the window presented a sample that had
       left it.
     - medium
     - The rescan includes the write-pointer entry, read data of a written
       address is dropped, and a write to the running minimum restarts the
       rescan.
     - Run window: a write in the cycle after the rescan's last read.
   * - 10
     - With the phase path's registers clocked every cycle, idle power
       could not reach 18% of full load.
     - high
     - Leaf clock gates on every register bank with a load enable. The
       ratio is measured on the first synthesized netlist.
     - Idle-power script on the synthesized netlist, and on the routed
       netlist at sign-off.
   * - 11
     - The first floorplan's regions did not hold their units at 52%.
     - high
     - Regions sized from each unit's instance count for the chosen
       DPLL_CHANNELS, holdover pins facing rows of at least 14 um.
     - Floorplan check in CI.
   * - 12
     - The window channels were 13.6 um wide, too narrow for taps and for
       the SRAM hold buffers.
     - high
     - Channels of at least 24 um, explicit taps, SRAM clock pins no later
       than their launching flops, hold buffers counted.
     - Floorplan check in CI, and the placed instance count in the runs
       table.
   * - 13
     - A 900 ps stage budget ignored skew and OCV on the unshared clock
       path between regions.
     - medium
     - Stage budgets of 780 ps between regions, 830 ps within one and
       740 ps at the axi_clk crossing.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty.

3. Second review
================

A second reading of the plan found the cases below. Each held for the plan,
and each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - An input that goes silent kept its last offset and weight for ever,
       and the estimator stayed valid while R3 ran, so a channel followed
       a frozen offset and never entered holdover.
     - high
     - Per-class timeouts remove an input from the sums. EST_VALID falls
       when no packet input is valid, and the channels fall back.
     - Run estimator: a port that stops, and the last port stopping.
   * - 15
     - The combination used offsets last updated up to 62.5 ms earlier, so
       a 1 ppm frequency gave a 62.5 ns sawtooth in the combined offset.
     - high
     - Every visit predicts the offset to the present, and the prediction
       feeds the combination. The stored state changes only on an update.
     - Run estimator: combined offset against the model with a frequency
       held in the state.
   * - 16
     - The holdover mean could include records that were never written.
     - high
     - A valid-record count per channel, the mean over valid records only,
       and the last tracking frequency while there is none.
     - Run holdover: fall-back with 0 and with fewer records than
       2^MEAN_LOG.
   * - 17
     - An accepted AXI read could wait for ever, when core_rst_n cleared
       the waiting request or when it named an entry that the frame never
       visits. An axi_rst_n pulse could let an old completion answer a new
       read.
     - high
     - SLVERR for entries 24 to 31 and for every access that a core reset
       interrupts. axi_rst_n cancels the core-side access.
     - Runs axi and reset_core, reset_axi.
   * - 18
     - A reset asserted asynchronously drove synchronous reset inputs
       beside live logic, so a register could be reset in part.
     - medium
     - Two plain flip-flops after each reset synchronizer before its use
       as a synchronous reset. Ports are gated at once.
     - Runs reset_axi and reset_ts, and the crossings check at sign-off.
   * - 19
     - Records accepted while R1 was gated drained into the emptied windows
       at idle exit, with offsets an hour old.
     - high
     - While R1 is off the link accepts and drops every record. On exit
       the FIFO's core side and the ingest pipeline are flushed.
     - Run idle.

4. Found in the layout runs
===========================

The sign-off crossing checks of the routed layouts found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The AXI slave's state logic reads the link status that a reset pin
       drops at once. When core_rst_n falls within the setup window of an
       axi_clk edge on which a handshake completes, the state registers
       can take part of the transition, and the slave can be left in a
       state that no handshake leads to.
     - medium
     - The slave samples the core synchronizer's settled status on
       axi_clk and reads only that, in its state logic and in its readies,
       which now close on the second axi_clk edge. The core's synchronous
       reset waits two more core_clk cycles, so no access is accepted while
       the core registers are in reset. Gating the readies at once could
       not stay, because the master samples them on the same edge and
       meets the same hazard. An unused state encoding returns to idle.
     - Sign-off crossing check, with no listed exception for the slave.
       Runs reset_core and axi.
   * - 21
     - In scan test each reset synchronizer's port-gating output takes the
       reset pin through the test-mode bypass. Synthesis merged that
       bypass into the functional logic, so core_rst_n reached the data
       pins of core registers, such as a DPLL channel's stage register,
       without a flip-flop between (run r08).
     - medium
     - The bypass feeds only the first settle flip-flop. The port-gating
       output takes the cleared stage and the settled status, which scan
       test controls through the reset pin and the chains.
     - Sign-off crossing check.

5. Release 1.2 review
=====================

The change of release 1.2 (IRQ_STATUS bit 24) and its ECO plan were read
by a reviewer who had no part in them, against the 1.1 RTL, the netlist
and DEF of run r17 and the first ECO layout (run e1). The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - drop_pulse is a register of R1, which the ungated register file
       reads every cycle. When the ingest takes a reserved record on R1's
       last clock edge before idle, drop_pulse stays 1 while R1 is off, so
       bit 24 was set again in every cycle, could not be cleared, and irq
       stayed high through idle. DROP_COUNT and RX_COUNT count such a
       record in every cycle of idle, in release 1.1 too.
     - high
     - A new register, ingest_clocked, holds R1's gate enable of the edge
       that made the pulse, and the bit-24 event takes the pulse only with
       it. The two counts stay as in release 1.1, and the interface states
       their behaviour across idle.
     - Run axi, idle-entry section. Equivalence of the ECO's netlist with
       the patched RTL.
   * - 23
     - A record in flight when core_rst_n falls was counted and flagged,
       and irq rose for one axi_clk cycle, because the core registers
       enter reset on the fifth core_clk edge after the fall. The text said
       such a record is neither counted nor flagged.
     - medium
     - The interface gives the five edges and the irq pulse that an event
       in them can cause.
     - Interface text. The bench does not sample irq during a reset pulse
       (verification, section 3).
   * - 24
     - The text had irq show the bit from the first axi_clk edge after the
       release of axi_rst_n, where the RTL shows it from the fifth edge
       after the pin rises, and lowers irq on the third edge after the fall.
     - medium
     - The interface counts both edges from the pin.
     - Run axi, axi_rst_n section: low before edges 1 to 5, high before
       edge 6.
   * - 25
     - Records that the FIFO holds at idle entry, or that enter it in the
       two ts_clk cycles after, are flushed at exit without being counted
       or flagged, which the text did not say.
     - medium
     - The interface states it.
     - Interface text. No bench case lands records in those two cycles.
   * - 26
     - The frozen exceptions of the ECO's configuration named the fillers,
       which the comparison never sees, so the check would fail on an
       exception that matches nothing.
     - medium
     - The fillers were taken off the exceptions.
     - Sign-off frozen check of runs e2 and e3.
   * - 27
     - A release 1.1 driver that writes all ones to IRQ_ENABLE, which 1.1
       ignored for unused bits, enables bit 24 in release 1.2 and may
       never clear it.
     - medium
     - The interface and the integration notes tell software to write
       unused bits as 0 and name the bit that 1.2 adds.
     - Interface and integration text.
   * - 28
     - The ECO routed again two nets that had only lost a pin, but timed
       only the two moved data pins, in functional mode.
     - low
     - The ECO times every path through each net that it routes, and the
       pins of the edit, in both modes, and repairs hold there.
     - ECO stage logs of run e2, functional and shift passes.
   * - 29
     - The reset input of a new gate came from an inverter 70 um away, the
       root of a reset buffer tree, whose wire grew from 0.1 to 75 um.
     - low
     - Among the nets proven equal, the cone script takes the one whose
       driver lies nearest the patch.
     - Edit list of run e2.
   * - 30
     - The plan wrote no hand-off views for release 1.2, and nothing held
       the rebuilt 1.1 database to the one that was reviewed.
     - low
     - make handoff writes the 1.2 views. The ECO starts only when the
       rebuilt 1.1 final DEF has the SHA-256 of run r17's.
     - make handoff and handoff-check on run e3. The first step of make
       release-eco.
   * - 31
     - Software cannot tell release 1.2 from 1.1, because ID and PARAMS
       are unchanged.
     - low
     - The interface gives the probe: IRQ_ENABLE bit 24 reads back 1 only
       in release 1.2.
     - Interface text. Run axi reads IRQ_ENABLE bit 24.

6. Release 1.3 review
=====================

The counter change of release 1.3 and the spare-cell plan were reviewed
against the interface, the plan's scripts and the first placed database
with spares, before the release layout was built. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The scan order script swept every buffer and inverter with an open
       output after the tree, so the tree stage stopped at the first spare
       inverter (ODB-0362). A tool that allowed it would have removed 171
       spare cells.
     - high
     - The sweep leaves dont_touch cells alone.
     - Spare check on the final DEF of run r18, every group complete.
   * - 33
     - The 114 spare flops hung on the ungated branch, which they stretched
       from 93 to 156 um. With the 34 tree buffers that served them alone
       they drew about 0.38 mW in full load and in idle, which took both
       power limits over.
     - high
     - Each spare flop takes the clock of the nearest core_clk register:
       its region's net, or the ungated branch where that register is
       ungated. Regional spares stop with their region.
     - Own power check and spare check of run r18. The spare flops drew
       0.137 mW there; the full-load power, 19.025 mW, stays over 18.4 mW,
       mostly through the tree's clock gates and buffers (run record r18,
       section 5).
   * - 34
     - The sign-off goal held cell area to 11,800 um2, which release 1.2
       already used to 11,739 um2, so the spare area broke it.
     - high
     - The goal adds the plan's spare area, with its reason in the
       configuration, and the spare check holds the other cells to
       11,800 um2.
     - Sign-off goals and own spare check of run r18.
   * - 35
     - The plan named a check and a lookup script that did not exist.
     - medium
     - Both are written. The check runs in CI on the placed DEF and in
       make signoff on the final one.
     - runs/spare-check.rst: eleven bad copies, each failing.
   * - 36
     - The interface told software to take the release from a device
       revision that no document defines, and its bit-24 probe takes 1.3
       for 1.2.
     - medium
     - No register may change in release 1.3, so the interface states that
       no read or sequence tells 1.3 from 1.2, the probe finds 1.2 or
       later, and the integration notes ask the chip to record the block's
       release.
     - Interface and integration text. Not covered by a test.
   * - 37
     - The README still listed the counter erratum as open.
     - low
     - The README lists it as closed in release 1.3.
     - README.
   * - 38
     - With test_mode high, R1 is clocked while REGION_ENABLE bit 0 is
       clear, and the records it then takes are not counted, while the
       comment spoke of R1's clock.
     - low
     - The comment and the interface speak of the enable and give the test
       mode case. test_mode is low in function.
     - Interface text. Not simulated.
   * - 39
     - The plan's chain lengths were wrong, and an odd number of spares in
       a chain turns the polarity of its scan output, since every scan flop
       inverts. Removing a spare from a chain by joining its SI and QN nets
       would short two outputs.
     - low
     - The plan gives the chains of run r18 and the integration notes their
       table, and a spare leaves its chain by cutting its QN from the next
       SI and joining that SI to the spare's SI net.
     - make scan-chains and scan shift on run r18.
   * - 40
     - Release 1.2's change, mapped onto the group's gates, takes one each
       of NAND2, NOR2, AOI21 and OAI21, so a group held it once, not twice.
     - low
     - A group holds two of each of these gates.
     - Spare check of run r18, 16 cells a group.

7. Release 1.4 review
=====================

The REVISION change, its patch and the metal-only ECO plan (the mapping
onto spare masters, the spare cells and nets chosen, the holding of other
wires, the layers allowed, the new paths' timing and the spare check's
treatment of used cells) were read by a reviewer who had no part in them,
with the trial and make builds of the ECO at hand. The plan changed while
it was read, from the AOI21 form to the OAI21 form (ECO flows, section
5.1), and the findings below were checked against the later form. Two of
them are listed as open rather than fixed, and say so.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - The interface said that a write to PARAMS is ignored and answered
       OKAY, where section 2.3, the RTL and the model refuse it with SLVERR.
     - low
     - The interface gives SLVERR, as in every release.
     - reset_core and the model test test_params_revision write PARAMS and
       expect SLVERR.
   * - 42
     - The release GDS was copied before the layer check ran, and make
       deletes no failed target, so after one failed check the next make
       did nothing and sign-off read the rejected layout.
     - medium
     - The GDS is written after the layer check, and the Makefile deletes
       the target of a failed recipe (.DELETE_ON_ERROR).
     - Makefile. Not provoked by a failing run.
   * - 43
     - A later code change needs a constant 1 on A2, and the plan's 1 was
       the group's TIEHI, which sign-off counts as an added cell. Groups 18
       and 23 have no INVx1 left for a new bit.
     - medium
     - The mapper takes a 1 from an unused NAND2 of the group, whose inputs
       stay tied low. The ECO flows document gives the cost of a later
       change, new bits' inverters from groups 26 to 34 um away included.
     - The first frozen check of run e5 (2 cells added with TIEHI), the
       second (0 added). The NAND2 path is not used by release 1.4.
   * - 44
     - The eight-bit variant was judged to need M5, but its trial used one
       gate master and INVx1 alone, and 6 of its 14 violations lie between
       two changed nets, where the router stopped after seven rounds.
     - low
     - The document and run e4 say what was tried and what was not.
     - Run e4. Open: the variant was not tried with M5 or other gates.
   * - 45
     - The interface still said that ID and PARAMS are the same in every
       release, ran the next paragraph into the table's note, and did not
       warn software that took D from bits 16:8.
     - low
     - Fixed in the interface, section 3.1.
     - Interface text. Not covered by a test.
   * - 46
     - The ECO document cited a run record that did not exist yet, and run
       e4 gave the AOI21 form's net count for the three-bit ECO.
     - low
     - Run e5 is recorded and e4 gives 15 nets, 8 new.
     - Run records.
   * - 47
     - make eco-timing printed the new paths' slacks and passed whatever
       they were.
     - low
     - spare_timing.tcl fails on a negative setup or hold slack. One
       extraction serves both corners, as at sign-off.
     - make eco-timing on run e5.
   * - 48
     - The spare check with the edit list passed a DEF in which
       response_data[18]/D stayed on its old net, because it checked spare
       cells alone.
     - low
     - Every moved pin of the edit list is held to its listed net.
     - The reviewer's copy fails "used as listed"; e5's DEF passes.
   * - 49
     - The ECO's layer settings were not stamped, so changing them did not
       route again, and the SHA-256 guard held the DEF but not the netlist
       and constraints that the ECO reads. Any change of release 1.3's own
       inputs rebuilds 1.3 before 1.4.
     - low
     - The settings sit in flow/spare_eco.mk, which the stamps hold, and
       the guard holds the DEF, netlist and constraints. Open: a change to
       a shared input rebuilds 1.3, and the guard then stops the ECO.
     - Clean rebuild of run e5.
   * - 50
     - eco_cones.py --prove-all proved registers but compared macro inputs
       and outputs by signature alone.
     - low
     - It proves them too.
     - The changed-register step of run e5.
   * - 51
     - Nothing in the flow checks the non-default spacing of the held
       clock nets against the new wires, since the router sees held wires
       as shapes alone.
     - low
     - Open. The reviewer's own check found no changed net within the
       clock nets' spacing in e5's DEF, and it flagged a copy with a wire
       20 nm from a clock net.
     - Sign-off drc in its windows. Not checked over the whole layout.

8. Release 1.5 review
=====================

The power plan of release 1.5 (physical design, section 10) and its
scripts as first committed were read with the requirements by a reviewer
who had no part in them, with release 1.3's rebuilt databases at hand for
timing sessions of the reviewer's own. The findings, their fixes and what
covers them are below. The covering runs are the trials t18 to t22, the
first release candidate r19 and the release run r20.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - With ENA on the tie net and SE on test_mode, the timer takes each
       spare gate for shut, so the spare flops are unclocked and the scan
       inputs after them unconstrained, in both modes.
     - high
     - ENA takes the core's synchronous reset, so that no input of the
       gate is a constant to the timer; the flops still stop once the core
       runs.
     - Sign-off's early check on t18's placed DEF failed (67 endpoints);
       a timing session with ENA on the reset timed them; sign-off's
       constrained group passed on r19 and r20, and the early check in CI.
   * - 53
     - The budget said 18.36 mW from the flops and spare flops alone where
       its own figures give 18.648 mW, and a gate's clock pin loads 4.6
       times a flop's, so the spare gates save about 0.06 mW, not 0.137.
     - high
     - The budget is restated, with the tree's share required.
     - t18's power by class: spare cells 0.022 mW in place of 0.138 mW;
       the release figure at sign-off parasitics.
   * - 54
     - The planned leaf bound, the builder's own, had already been tried
       with release 1.3's spare cells (trials a and b) and was not cheaper.
     - high
     - Tried once more as t19 and set aside: 1.7 mW more. The plan says
       so and keeps release 1.3's bound. The tree's saving came instead
       from the skew bound (run t21).
     - Runs t18, t19 and t21.
   * - 55
     - The 10 ps Vt margin rests on the worst endpoint only; the figures
       quoted came from a database after repair; endpoints drift by up to
       43.8 ps from the tree stage to the end.
     - medium
     - The plan gives the drift and the in-flow counts. Open: the margin
       is not derived per stage as the hold margins are.
     - Sign-off's slack group on r19 and r20.
   * - 56
     - A tree like r17's, which the plan first sought, left window SRAMs
       70.2 ps ahead of the latest register.
     - medium
     - The tree keeps release 1.3's bound.
     - Sign-off's skew and the own clock check on r20.
   * - 57
     - make tree-power had no calibration against a later estimate.
     - medium
     - The tree stage's figure is set against the flow's post-route
       figure of the same layout: +0.03 mW on r18, +0.13 mW on t18.
     - Runs t18, t19, r19 and t21.
   * - 58
     - The spare check did not hold the gate's GCLK loads, had no bad input
       with the gate's SE on scan_en, and would fault a buffer that the
       tree builder puts below a spare gate only at sign-off.
     - medium
     - GCLK must load its two flops alone, and bad copies move SE to
       scan_en, ENA to the tie net and a logic load onto GCLK. Open: the
       gate is checked through flop0's group entry, and no buffer is kept
       from the gated net by dont_touch.
     - The spare check's runs on bad inputs (runs, spare-check) and on
       r20's final DEF.
   * - 59
     - A metal-only fix could use a spare flop still behind its gate, and
       the ECO's timing check passes a point with no timed path.
     - medium
     - The ECO flows give the two pin moves (section 5.5), and say that the
       spare check must be extended for them. Open: the timing check still
       passes an untimed point.
     - Not covered by a run; no fix of this kind exists.
   * - 60
     - Synchronizer stages went to RVT, which resolves metastability more
       slowly, with no MTBF figure.
     - medium
     - The Vt step leaves synchronizer flops as synthesized.
     - The Vt step's report on r19 and r20.
   * - 61
     - The plan's spare count and area were not the planner's, the area
       bounds of the own check and the sign-off goal disagree by 17.1 um2,
       and section 9 still described the 16-cell group.
     - low
     - The plan gives 58 groups and 128.5 um2 and the gap, and section 9
       the 17-cell group.
     - The spare check on r20.
   * - 62
     - Shift hold into the spare flops is seen by the post-route ECO's
       repair alone, with a 6 ps margin.
     - low
     - Listed as a risk in the plan.
     - Sign-off's hold in shift mode on r20.
   * - 63
     - The plan claimed an idle split that was never measured, said every
       flop would go to RVT, cited a tool message, and said make
       clock-tree counts the spare flops, which it did not with the gates
       shut.
     - low
     - Reworded. With ENA on the reset the spare flops have an arrival in
       functional mode.
     - make clock-tree on r19 and r20: 0 sinks without arrival.

9. Release 1.6 review
=====================

Release 1.5 was found to depart from the specification in four cases at
the block's ports, and its crossing skew check to cover only part of the
registers that the requirements name. Rows 64 to 68 give those cases and
their fixes. The changed RTL, specification, model and clock check were
then read with the requirements by a reviewer who had no part in them,
who drove the combiner and the divider in benches of the reviewer's own
against an exact reference and found no fault in the RTL. Rows 69 to 71
give the reviewer's findings. Row 72 is a survivor of sign-off's mutant
check on the new RTL. The covering runs are r21 and the release run r22.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 64
     - A frame's result was added to the combined offset that its own sums
       used, one frame late, so even and odd frames formed two iterations:
       with two packet inputs first measured in different frames, reads of
       COMBINED_OFFSET alternated between two walks 29.7 us apart.
     - high
     - The block subtracts the step that C took at the end of the frame
       from the frame's quotient before the saturation, so every step is
       taken against the C in force and C steps once a frame
       (specification, section 3.5.5).
     - The estimator case's slew check (verification, section 1.11): 28
       reads fail on release 1.5, and a copy that adds the quotient alone
       fails the settled reads.
   * - 65
     - Each deviation was saturated to 32 bits before weighting, so with
       two inputs more than 65.5 us apart every step was -1 and C walked
       at 0.3 ppm away from their weighted mean.
     - high
     - Deviations of 46 bits in a 65-bit sum; the step is saturated to
       32 bits instead, so the weighted mean is C's only fixed point.
     - The estimator case's weighted-mean check, two reads 300 frames
       apart; both fail on release 1.5.
   * - 66
     - A fall-back after a return from holdover took the HOLD_FREQ of the
       previous holdover period, because HOLD_FREQ was never returned to
       the last tracking FR on leaving holdover.
     - medium
     - The holdover unit keeps each channel's last tracking FR and gives it
       as HOLD_FREQ outside holdover, in the cycle the channel leaves it,
       and until a read-back ends (specification, section 3.7).
     - The holdover case's fall-back after a return; it fails on release
       1.5.
   * - 67
     - A line word whose update landed on the estimator's capture edge was
       cleared by the take one edge later and never measured (2 or 3 of 120
       pairs).
     - medium
     - The line phase ignores a take in the cycle after the reference's
       update, as the filter windows do; no other freshness flag has a
       take after its look.
     - The estimator case's line-word check: 4 of 120 pairs fail on
       release 1.5.
   * - 68
     - The own clock check took the axi_clk to core_clk skew at the
       endpoints of the worst crossing paths only, so registers that only
       launch into the other clock were outside the figure.
     - medium
     - Every axi_clk register with a path to or from core_clk and the
       core_clk registers at the other end, by fan-in and fan-out.
     - make own-clock-bad (a launch-only register's clock delayed by eight
       buffers: 175.7 ps, fails) and the own clock check on r21 and r22.
   * - 69
     - The model applies a frame's combined values at the end of the frame
       itself, one frame before the block and the specification.
     - low
     - None in the model, which runs on a nominal time line; the sequence
       of values is the same. The checks that read C while it moves accept
       the values of a window that covers the delay.
     - The slew check's windows (verification, section 1.11).
   * - 70
     - SELECT source 3 enters holdover in the RTL, while the model left
       holdover on it and the interface listed sources 0 to 2.
     - low
     - The interface gives 3 as holdover, and the model follows the RTL.
     - The model's tests; the cases are unchanged.
   * - 71
     - The README quoted the crossing skew of the endpoint set.
     - low
     - The figure is measured again on r22 with the new check and names
       its register set.
     - The own clock check on r22.
   * - 72
     - Sign-off's mutant 92, which keeps hold_value for channel 0 when the
       last tracking FR should load it, survived the twelve runs.
     - medium
     - The holdover case reads HOLD_FREQ during the read-back of a channel
       that returns and re-enters holdover without a tracking update.
     - The run's mutant bench with mutant 92 fails on that read.
