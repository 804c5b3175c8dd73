.. ==========================================================================
.. verification.rst  Testbench runs, coverage and mutants
.. ==========================================================================

==============================
Milkwort-PTE verification
==============================

1. Testbench
============

The top-level testbench (``tb/pte_tb.sv``) replays stimulus that the
reference model (``model/pte_model.py``) generates into ``tests/cases/``,
and compares every response with the model's. It has the twelve runs
listed below. A watchdog ends every run, and a run passes when it prints
BENCH PASS.

================  ============================================================
Run               Contents
================  ============================================================
workload          a record offered on every ts_clk cycle, accepted share,
                  full-load and idle windows for power
window            minimum and rescan rules, a write after the last rescan read,
                  a rescan started by the new minimum, R2 gated alone
estimator         frequency tracking and step, packet-only combined offset,
                  timeouts, an estimator with no valid packet input, the
                  flush after valid inputs, gains of small variances, one
                  combined offset while it slews, the weighted mean of two
                  inputs 98 us apart, line words beside the visit that takes
                  them (section 1.11)
dpll              control words, line select, slips, sticky fall-back, line
                  timeouts of every reference, feedback of both channels on
                  every syn_clk cycle, slip counts and limits, settling, the
                  first line word after core_rst_n
holdover          records, mean over valid records, fall-back with none,
                  fall-back after a return from holdover (section 1.11)
idle              idle entry and exit in mid-traffic, R3 gated under a channel
axi               every response case, both core_clk phases, indirect reads
reset_core        core_rst_n alone in mid-traffic, first access after it,
                  accesses taken on the first and second axi_clk edge after
                  core_rst_n falls, pulses placed across the core_clk cycle
reset_axi         axi_rst_n alone, including a cut handshake, pulses placed
                  across the core_clk cycle
reset_ts          ts_rst_n alone, and with the ingest region off
reset_syn         syn_rst_n alone
select            SELECT leaving holdover before, during and after an update
================  ============================================================

1.1 Port observers
------------------

Observers check the handshake ports at every sample point of every run.
No transfer is taken before the fourth edge of the port's clock after the
last reset pin behind the port rises. The AXI readies are low while
axi_rst_n is asserted, from 10 ps after it falls, and from the second
axi_clk edge after core_rst_n falls for as long as core_rst_n is asserted.
An access taken on the first or second axi_clk edge after that fall must
answer SLVERR, and a read must return data 0.

A second observer judges the same rules at every change of awready, wready,
arready, bvalid, rvalid, ts_rec_ready and syn_ctrl_valid, so that a glitch
between sample points fails the run. It wakes on every change of these
ports, of the reset pins and of the bench's edge counts, and on both edges
of core_clk. A process woken by one change can run before the other changes
of the same time step, so the observer keeps the settled state of each step
and judges it when the next step begins. Every interval between two
changes is therefore judged once, however short, and the zero-width steps
inside one time step are not. The rules it applies are listed below.

=====================  ==========================================================
Output                 Must be low
=====================  ==========================================================
awready, wready,       while axi_rst_n is asserted, from the second axi_clk
arready                edge after core_rst_n falls while core_rst_n is asserted,
                       and before the third axi_clk edge after both pins are high
awready, wready        never differ from each other
bvalid, rvalid         while axi_rst_n is asserted
ts_rec_ready           while ts_rst_n or core_rst_n is asserted, and before the
                       third ts_clk edge after both are high
syn_ctrl_valid         while syn_rst_n or core_rst_n is asserted, and before the
                       third syn_clk edge after both are high
=====================  ==========================================================

1.2 Reset order
---------------

The rule that the core registers enter reset only after the second axi_clk
edge after core_rst_n falls cannot be seen at the ports. It is checked by
``tb/pte_reset_order.sv``, which is bound into ``pte`` and reads the core's
synchronous reset, the net that every core register's reset takes. At each
falling edge of core_clk on which that reset has just risen, at least two
axi_clk edges must have passed since core_rst_n fell, and no AXI handshake
may complete on an axi_clk edge while the reset is high. The power-up reset
is left out. The sign-off command's bench must not reach inside the design,
so the checker is not part of it. ``make test`` runs every run of the bench
with the checker bound in, in four states, through
``scripts/reset_order.py``, which fails a run that prints an error or no
BENCH PASS, and fails the whole check when no run put the core registers
into reset after power-up.

On the RTL with the cases of release 1.3 the check passes, with 30
entries into reset checked (23 in reset_core, 3 each in axi and select,
and 1 in dpll). It was run on a copy of the RTL in the build
folder whose ``u_reset_core`` has ``HOLD_STAGES`` 0 in place of 2, with the
command below.

.. code-block:: text

   python3 scripts/reset_order.py --rtl build/nohold --runs reset_core reset_axi select

Every one of the 23 entries in reset_core and the 3 in select failed, and 9
accesses of reset_core were taken while the core registers were in reset.
The first lines of the report were these, with paths shortened and lines
wrapped.

.. code-block:: text

   test=reset_core          FAIL  23 reset entries checked
       ERROR: tb/pte_reset_order.sv:40: reset order: core_rst high at 1923.517 ns, so
       the core registers enter reset on the next core_clk edge, 1 axi_clk edge(s)
       after core_rst_n fell
       ERROR: tb/pte_reset_order.sv:51: reset order: AXI access taken at 3867.058 ns
       while the core registers are in reset

The bench alone still passes all twelve runs on that copy in Verilator,
because no port shows the difference.

1.3 Reset placement
-------------------

The bench places a reset pin in whole picoseconds from a core_clk rising
edge. The timescale is 1ns/1ps, so 1 ps is the finest placement, and the
core_clk period is run as 1,067 ps (534 ps high). Each pulse gives where
the pin falls and where it rises, either n ps after a rising edge or n ps
before the next one. The reset_core run ends with twelve core_rst_n pulses
while records and line words run on both links. Their falls and rises are
1 ps after an edge, 1 ps before the next edge, 267 ps and 800 ps after an
edge, in the first and the second core_clk cycle of an axi_clk cycle. In
ten of them an access is taken on the first or second axi_clk edge after
the fall, one of these 1 ps after the fall, and must answer SLVERR with
data 0. In two the access is offered after the fall and must wait for the
release and answer OKAY. Each pulse is followed by a read of the accessed
register, offered in the first axi_clk cycle after the release, that must
give the model's value after reset, and by a read of ID. RX_COUNT is then
compared with the records taken since the last release. The reset_axi run
has eight axi_rst_n pulses placed the same way, alone or while an offered
write or read has its ready. The access must not be taken, and the read of
the register in the first axi_clk cycle after the release must give its
value from before the pulse. A pin edge in the same time step as a clock
edge is a race in a simulation without delays, and no pulse is placed there.

1.4 SELECT with an update in flight
-----------------------------------

The specification's section 3.6 fixes what an update does when SELECT
leaves holdover while the update is in the pipeline. The update keeps the
mode it started in, so it ends as a holdover update and its FR is not
averaged. The select run checks this on both channels in four rounds, each from a
core reset. A channel tracks a line reference for two updates with
HOLD_LOG 0, so that each update writes a record, and enters holdover with
MEAN_LOG 1, so that HOLD_FREQ is the mean of both records. One feedback
word is then sent, the write of SELECT back to the line starts 0 to 7
core_clk cycles after the word is on the link, and the channel enters
holdover again with MEAN_LOG 0, where HOLD_FREQ is the newest record. The
rules allow two outcomes, set by where the write lands against the start
of the update, and the read must give one of them.

===================================  ===========================================
Write lands                          HOLD_FREQ after the second entry
===================================  ===========================================
before the update starts             the update's tracking FR, choice 1
while the update is in the pipeline  the record before it, choice 2
after the update                     the record before it, choice 2
===================================  ===========================================

An averaged holdover update would give the first HOLD_FREQ instead, which
differs from both. In the run the write landed before the update once and
after its start seven times. The ports cannot tell a write during the
update from one after it, but a copy of the RTL with mutant 106's change
fails five of the eight reads, so five writes landed in the pipeline.

1.5 Unit benches
----------------

Unit benches (``tb/unit/``) check the estimator loop (at most 20 cycles,
13 seen), the DPLL latency (at most 12 cycles, 9 seen), one combined
estimate per frame, and the holdover split at N = 2, 3 and 6.

1.6 Checks seen to fail
-----------------------

Each check added for the reset, select and combined-offset rules was run
once on a bad input, in the build folder and without committing the input. The table
below gives the input and what the check reported.

======================  ====================================  ======================================
Check                   Bad input                             Result
======================  ====================================  ======================================
reset order             RTL copy with ``HOLD_STAGES`` 0 for   FAIL on reset_core and select, see
                        ``u_reset_core``                      section 1.2
change observer         RTL copy whose awready and wready     BENCH FAIL on axi and reset_axi,
                        are also high while axi_clk is high   "AXI ready high from 30.126 ns while
                        during the AXI reset                  axi_rst_n is asserted". The bench of
                                                              commit f2cac74 passed axi, reset_core
                                                              and reset_axi on the same copy.
reset placement         cases made by a generator that lets   BENCH FAIL, "read of 0040 gave
                        the cut write of each placed pulse    00003400, expected 00001111" and four
                        act, and the write offered at each    more in reset_core, "read of 0220
                        axi_rst_n pulse                       gave 00000000, expected 00000021" and
                                                              a control-word check in reset_axi
select                  RTL copy with ``track_valid``         BENCH FAIL, "read of 023c gave
                        taken from ``stage[4]`` alone         fffff6cb, answered 0, none of its 2
                        (mutant 106)                          choices" and four more
combined offset slew    RTL copy whose step is the frame's    BENCH FAIL in the estimator run, the
                        quotient alone, without the step of   reads of the last two marks and the
                        the frame before                      settled read ("read of 0020 gave
                                                              7fffffc1, expected 488bb800"). The
                                                              reads during the saturated slew pass
model test              model copy that averages holdover     the model's test of SELECT leaving
                        updates                               holdover after an update starts
                                                              fails
======================  ====================================  ======================================

1.7 Release 1.2
---------------

Release 1.2 adds IRQ_STATUS bit 24 (interface, section 3.1). The patch of
release 1.2 changes the model and the case generator with the RTL, and
the twelve runs stay as they are, because the bench may have twelve runs
at most. The axi run keeps its release 1.1 commands in their order, and
only two of their expected words change: the reads of IRQ_ENABLE after a
write of all ones and of a random word whose bit 24 is set. The drop
checks follow the register checks in the same run. Their sections are
listed below.

==========================  ==================================================
Section                     Checks
==========================  ==================================================
same-cycle trials           a drop against a write of 1 to bit 24, from two
                            cycles before to two cycles after it
IRQ_ENABLE                  bit 24 writable, reads 0x01FF3F03 after all ones
drop in mid-traffic         a reserved record among 240 exchanges sets bit
                            24, raises irq, and counts in DROP_COUNT
write of 0, then of 1       bit 24 stays, then clears, and irq follows
bit 24 disabled             drops leave irq low, and enabling the bit raises
                            it
R1 off                      discarded records neither count nor flag
core_rst_n                  a record in flight at the fall is lost, and a
                            drop near the end is counted and flagged after
                            the release
axi_rst_n                   a drop near the end keeps bit 24, and irq rises
                            on the fifth axi_clk edge after the release
ts_rst_n, syn_rst_n         each alone leaves bit 24 and DROP_COUNT, and a
                            record in the FIFO at the fall of ts_rst_n is lost
idle entry                  a reserved record taken one edge before R1's last
                            edge, one taken too late and flushed at the
                            return, one that the link discards, and one taken
                            on R1's last edge, which sets bit 24 once, is
                            cleared during idle and stays clear. DROP_COUNT
                            and RX_COUNT are read after each trial, and
                            twice during the idle period of the last one
                            (release 1.3, section 1.8)
==========================  ==================================================

The bench cannot aim a record at a given core_clk cycle, so the six
same-cycle trials take their record gaps and waits from a probe of the RTL
at the bench's clock phases. The trials land the drop at +1, 0, -1, +2, -2
and 0 cycles from the write. A shift of the record path by a whole cycle
flips a trial and fails the run, and a change to an earlier command of the
axi case needs the probe again.

The idle-entry trials were placed with another probe. The record of the
last trial is taken on the edge that clears REGION_ENABLE bit 0, where
drop_pulse and rx_pulse stay 1 while R1 is off. Release 1.2 counts it in
every cycle of idle (interface, section 3.1), which the model leaves out,
so on release 1.2 the counts of that trial were compared only after a
core_rst_n pulse.

The axi run fails on the release 1.1 RTL, at the first read of IRQ_ENABLE
bit 24, and on an RTL copy without ingest_clocked in the last idle-entry
trial, where bit 24 cannot be cleared and irq stays high. No mutant of the sign-off draw falls in the bit-24 logic, so five
RTL copies with one fault each were run through all twelve runs. Each
failed the axi run alone: a clearing write that wins over a drop in its
cycle (trials 2 and 6), bit 24 set a cycle late (trial 3), bit 24 set by
every record, irq not reset by axi_rst_n, and one more irq stage (the
sample before the sixth axi_clk edge). Of four copies that alter
ingest_clocked, three failed the axi run: the event qualified by
REGION_ENABLE bit 0 itself, ingest_clocked held at 0, and no
ingest_clocked. The fourth, ingest_clocked a cycle late, passed. It sets
bit 24 on two edges in place of one at an idle entry, which only a clear
two cycles after the REGION_ENABLE write could show, and an access takes
about twelve core_clk cycles, so no access sequence tells it apart. A
fifth copy, with ingest_clocked reset to 0 in place of 1, passed too. The
reset also clears drop_pulse, so no drop can meet the first cycle after
it, and the two cannot differ.

1.8 Release 1.3
---------------

Release 1.3 counts a pulse of the ingest in RX_COUNT and DROP_COUNT only
when R1 was clocked on the edge that made it (interface, section 3.1). The
model already counted each record once, as the ingest takes it, and is
unchanged. A model test takes a record on R1's last edge and compares both
counts during a long idle period and after R1 returns. A model copy that
counts such a record again in every idle cycle fails it.

The last idle-entry trial of the axi run reads DROP_COUNT and RX_COUNT
twice during idle, and every trial is followed by a read of both after R1
returns. The new reads follow the write that turns R1 off, so no record of
the trials moves. They are the only change to the cases, six reads in
``axi_cmd.hex``. A monitor bound into ``pte_regs`` from the build folder
showed the trial's timing in the simulator. The record makes rx_pulse and
drop_pulse on R1's last edge (13,090.2 ns), they are counted on the next
core_clk edge, and they stay at 1 for the 232 edges of idle, until the
flush on R1's first edge at its return clears them. The two reads of
DROP_COUNT during idle are answered 48 and 212 core_clk cycles after R1's
last edge.

The runs below were made with the commands that follow the table. Release
1.2's ``rtl/pte_regs.sv`` (commit e5a2cfa) differs from release 1.3's only
in the counters' condition, which lacks ingest_clocked, so it is also the
mutant that drops ingest_clocked from that condition. It was checked out in
place of the RTL's file for its run and restored after it. The two copies
with one counter changed were run in the simulator with ``+keep_going``
through ``tools/benchsim.sh``, from RTL copies in the build folder.

==================================  ============================================
RTL                                 Result
==================================  ============================================
release 1.3                         design and bench pass, 18 of 18 items, every
                                    run BENCH PASS (1.75 s of simulation)
release 1.2                         bench fails in the axi run alone, at the
                                    first read during idle ("read of 001c gave
                                    00000030, expected 00000006 under mask
                                    ffffffff")
release 1.2, ``+keep_going``        six reads fail. DROP_COUNT gives 0x30,
                                    0xD4 and 0xEE, RX_COUNT 0x3C, 0xE0 and
                                    0xEE, and the model 6 in all six
RX_COUNT without ingest_clocked     the three reads of RX_COUNT fail
DROP_COUNT without ingest_clocked   the three reads of DROP_COUNT fail
==================================  ============================================

.. code-block:: text

   python3 -m pytest -q model
   python3 tests/gen_cases.py
   signoff run signoff/pte.toml --only design,bench --out build/signoff/bench
   signoff run signoff/pte.toml --only design,bench --out build/signoff/bench_1.2

The final count on release 1.2, 0xEE, is the model's 6 and one count for
each of the 232 edges of idle. On release 1.3 the reads cannot tell a
record taken on R1's last edge from one taken an edge earlier, since both
are counted once. The failure on release 1.2 is what shows that the trial
still lands on R1's last edge. The coverage check (``signoff run
signoff/pte.toml --only coverage``) gave 98.8% of lines (1304 of 1320) and
98.2% of branches (537 of 547), as in release 1.2. The mutant check was not
run.

1.9 Release 1.4
---------------

Release 1.4 puts REVISION, 0x14, in PARAMS bits 23:16 (interface, section
3.1), so PARAMS reads 0x00140002 where releases 1.0 to 1.3 read
0x00010002. The patch ``eco/release_1.4.patch`` changes the model's PARAMS
value, the model tests and the case generator, and leaves the bench and
its list of runs as they are. A model test reads PARAMS, the field, the
value for four and six channels (0x00148004 and 0x00145506), three writes
(0, 0xFFFFFFFF and 0x00010002) that are refused with SLVERR and leave it
unchanged, and the value after a core reset.

The cases read PARAMS in the first access after each of the four resets,
taken on the first ready after the release: after the mid-traffic
core_rst_n, the 30-cycle axi_rst_n, both ts_rst_n pulses and the syn_rst_n
pulse. reset_core adds four placed pulses (a PARAMS read taken on the
second axi_clk edge after the fall, PARAMS writes taken on the first and
second edge, all SLVERR with data 0, and a PARAMS read held over the
pulse), each followed by a read after the release, then three plain
writes of PARAMS, each followed by a read, and two placed pulses with
traffic (a read on the first edge and a read held over a pulse placed at
267 and 800 ps). reset_axi adds a PARAMS write cut as its ready rises and
a pulse alone, each followed by a read. With the patch, the reset_core run
has 14 placed core_rst_n pulses with traffic and reset_axi 10 axi_rst_n
pulses, and the reset-order check counts 29 entries in reset_core and 36
in all. The new accesses come after each run's earlier stimulus, so no
earlier record or access moves.

The runs below were made on copies of the sources in a build folder, each
with the sign-off bench (``--only bench``), and with the model tests.

==================================  ============================================
Sources                             Result
==================================  ============================================
1.3 RTL, 1.3 cases                  bench passes, 18 of 18 items
1.4 RTL, 1.4 cases                  bench passes, 18 of 18 items
1.3 RTL, 1.4 cases                  bench fails, 12 of 18: the six runs that
                                    read PARAMS (holdover, axi and the four
                                    reset runs), each on its first PARAMS read
                                    ("read of 0004 gave 00010002, expected
                                    00140002"). With ``+keep_going`` every
                                    PARAMS check fails and nothing else
1.4 RTL with REVISION 0x94 or 0x16  bench fails, 12 of 18, the same six runs
1.4 model tests on the 1.3 model    2 of 20 fail
==================================  ============================================

Coverage and mutants of the patched copy (``--only bench,coverage,mutants``)
gave 98.8% of lines (1304 of 1320) and 98.2% of branches (537 of 547), as
release 1.3, and the default draw caught 27 of 30 mutants, 18 of 20 in
control logic. The survivors are 2, 11, 13, 91 and 103, none in the
PARAMS read, and the draw placed no mutant in it. The release 1.3 sources
give the same 27 of 30 on this machine: mutant 11, set aside in release
1.3's run, now reached its time limit in the set-aside analysis and
stands as a survivor.

The bench cannot place an access within a ts_rst_n or syn_rst_n pulse, so
PARAMS is read only after those, and the access it offers within a
core_rst_n pulse while traffic runs is fixed to ID.

1.10 Release 1.5
----------------

Release 1.5 is a new layout, and its sources take in the PARAMS change of
release 1.4 with REVISION set to 0x15, so PARAMS reads 0x00150002. The
model, its tests and the case generator carry the changes of section 1.9
with the new value, and the model test expects 0x00158004 and 0x00155506
for four and six channels. The cases were generated again from the model.
They hold the accesses of section 1.9 in the same order, and every PARAMS
read now expects 0x00150002.

Six runs read PARAMS: holdover, axi and the four reset runs, which read it
in the first access after each reset and in the placed pulses of section
1.9. To show that these reads tell release 1.5 from 1.4, the bench was
also run on a throw-away copy of the sources outside the repository in
which only REVISION in ``rtl/pte_regs.sv`` was set back to 0x14. That
file is then the same as release 1.3's with the release 1.4 patch applied.
The copy was run from its own root with the sign-off bench (``--only
bench``) and the release 1.5 cases, and its bench build was run again with
``+keep_going`` for the runs that failed. The model tests were run in the
same way on a copy of the model with REVISION 0x14. The results are listed
below.

==================================  ============================================
Sources                             Result
==================================  ============================================
release 1.5                         model tests pass, 20 of 20. Lock, design
                                    and bench pass, 18 of 18 bench items,
                                    every run BENCH PASS
1.4 RTL copy, 1.5 cases             bench fails, 12 of 18 items: the six runs
                                    that read PARAMS (holdover, axi,
                                    reset_core, reset_axi, reset_ts and
                                    reset_syn) each fail on their first PARAMS
                                    read ("read of 0004 gave 00140002,
                                    expected 00150002 under mask ffffffff"),
                                    and the other six pass
the same, ``+keep_going``           23 checks fail, every one a PARAMS value:
                                    13 in reset_core (11 reads and 2 reads
                                    held over a pulse), 4 in reset_axi, 2 each
                                    in axi and reset_ts, and 1 each in
                                    holdover and reset_syn
1.5 model tests, REVISION 0x14      2 of 20 fail (test_register_map_responses
                                    and test_params_revision)
==================================  ============================================

The release 1.5 row was made with the commands below. The function checks
of a CI dry run on a clean clone of commit e528716 then gave, on the
release 1.5 sources, coverage of 98.8% of lines (1,304 of 1,320) and
98.2% of branches (537 of 547), and 27 of 30 mutants of the default draw
caught (18 of 20 in control logic), with survivors 2, 11, 13, 91 and 103,
as in release 1.4.

.. code-block:: text

   python3 -m pytest -q model
   python3 tests/gen_cases.py
   signoff run signoff/pte.toml --only lock,design,bench
   signoff lock

1.11 Combined offset, holdover return and line words
----------------------------------------------------

Five checks cover rules of the specification's sections 3.4, 3.5.5 and 3.7
that the block meets only within its pipeline, or that need a history of
settings to reach. They run at the end of the estimator and holdover runs,
after every earlier command, so no earlier record, word or access moves.

==================  =========  ================================================
Check               Run        Stimulus and expected result
==================  =========  ================================================
one combined        estimator  after a flush, one record of port 0 and one of
offset                         port 1 about 40 ns later, 24.6 us apart and
                               about 62 saturated steps above C. C is
                               read 16 times, five frames apart, while it
                               slews, and then once settled, where it must
                               equal the floor of the weighted mean
weighted mean of    estimator  after a flush, with R = 0x3400, port 0 at
inputs 98 us apart             offset 1,000,000 and port 1 3 * 2^19 + 777
                               below it (98 us), port 1 sampled twice. C, F,
                               STATUS and both entries are read twice, 300
                               frames apart, and C must equal the floor of
                               the weighted mean both times
line words beside   estimator  15 rounds of one word pair on each of the
a visit                        eight references, 120 pairs, with the second
                               word 1 to 7 syn_clk cycles after the first
                               and each step between 1,000 and 61,000 LSB.
                               The x of every line entry is read three
                               frames after its round
fall-back after a   holdover   channel 0 tracks reference 3 for 24 updates
return                         with HOLD_CONTROL 0x0300, enters holdover,
                               reads HOLD_FREQ after the read-back, returns
                               with HOLD_CONTROL 0x0100, and falls back on
                               its next update after a slip of reference 3.
                               HOLD_FREQ is read after the return, and the
                               fall-back's control word and the next five
                               are compared with the model
re-entry during     holdover   with HOLD_CONTROL 0x0800, channel 0 returns
the read-back                  from the fall-back and enters holdover again
                               with no update between. HOLD_FREQ read during
                               the read-back of 128 records must give the
                               last tracking FR (4,244), not the earlier
                               period's mean (4,259). The model gives the
                               new mean at entry, so the generator writes
                               this value itself. A read 400 core_clk
                               cycles later must give the new mean (16,763)
==================  =========  ================================================

The model runs on a nominal time line, and an AXI read of the bench takes
less time than the model counts for it, so the reads of the slewing C are
timed from marks on the synthesizer link, words to slot 15, which no
channel takes. The block applies a frame's step one frame after the model,
and the sample may be taken one frame either way. A read that starts at
model time t may therefore give any value that the model's C held from
t - 84 to t core_clk cycles, up to five steps. The marks are 20 syn_clk
cycles (five frames) apart, so the sets of two reads never share a step:
every read must show a later step than the read before, and a read of a
second walk or of an older value fails. The generator checks this on the
sets it writes. C is then read after the last mark and must equal the
floor of the mean. In the run every read of the low word during the slew
matched the third of its four or five values.

The weighted-mean check puts two inputs more than 2^32 LSB (65.5 us) apart,
where a deviation from C does not fit 32 bits. Port 1's second sample
halves its variance, so it weighs twice as much as port 0 (variance
exponents 5 and 6), and C settles 2^31 + 1,060,864 LSB above port 1.

Each round of the line check flushes R3 alone, at a delay of 0, 8 or 16
core_clk cycles after a mark, and sends the pairs from 11 syn_clk cycles
after the mark on, so every pair follows the flush and initializes its
input. The second words of a round lie whole frames apart, and each
reference is visited one cycle after the one before, so a round meets eight
adjacent phases of the frame and three delays make up all 24 for each gap
of 1 to 4 syn_clk cycles (6 to 24 core_clk cycles). The gaps of 5 to 7
cycles run once each. The read of x must give one of the outcomes below,
computed by the model's estimator from the two phases.

==============================  ============================================
Gap                             Accepted x
==============================  ============================================
1 to 4 syn_clk cycles           both words measured (the second an update of
                                the input that the first initialized), or
                                the second alone
5 to 7 syn_clk cycles           both words measured
==============================  ============================================

Words more than a frame apart always have a visit between them. In the run
59 pairs gave both words and 37 the second alone, and the 24 longer pairs
gave both.

In the fall-back check the channel's last tracking FR is 4,244, the mean of
the newest eight records 3,866 and that of the newest two 4,259. HOLD_FREQ
must read 3,866 in holdover and 4,244 after the return, the fall-back
update must run on 4,244 (IRQ_STATUS bit 8 set), and the five updates
after the read-back on 4,259. The generator checks that a fall-back on
3,866 gives another control word.

The function checks of the release 1.6 sign-off run r22 (commit 35519d9)
and of a CI dry run at commit 969831c gave, on the release 1.6 sources and
cases, coverage of 98.8% of lines (1,323 of 1,339) and 98.2% of branches
(548 of 558), and 28 of 30 mutants of the default draw caught (18 of 20 in
control logic). The survivors are 2, 13, 91 and 104, the last being
release 1.5's 103 under a new number, and mutant 11 was set aside by rule
in both runs. Mutant 92, which survived the run r21 on release 1.5's
cases, is caught by the re-entry check.

2. Coverage and mutants
=======================

The sign-off command's function checks (``signoff run signoff/pte.toml
--only bench,coverage,mutants``) were run at commit d933136 and gave the
figures below. A dry run of CI at commit e1863a4, on a clean clone with an
empty HOME, the release 1.0 run r15 at commit ae291e8 and the release 1.1
run r17 at commit 9c910f2 gave the same figures. The sign-off run of
release 1.2 (run e3, ``signoff/pte_eco.toml``) ran the same checks on the
patched sources and cases, and the sign-off run of release 1.3 (run r18,
commit 990f7f3) on release 1.3's sources and cases.

==========================  =============  ===============  ===============  ===============
Figure                      Bar            Release 1.1      Release 1.2      Release 1.3
==========================  =============  ===============  ===============  ===============
Bench runs                  all pass       12 of 12         12 of 12         12 of 12
Lines                       90%            98.8% (1299 of   98.8% (1304 of   98.8% (1304 of
                                           1315)            1320)            1320)
Branches                    90%            98.2% (535 of    98.2% (537 of    98.2% (537 of
                                           545)             547)             547)
Mutants, all                26 of 30       28 caught        28 caught        28 caught
Mutants, control logic      14 of 20       18 caught        18 caught        18 caught
==========================  =============  ===============  ===============  ===============

The branch of the AXI slave that no run reaches is the recovery from an
unused state encoding, which no input can lead to. The test_mode arms of
the reset synchronizer are not reached either, because every run is in
functional mode. Mutants 11, 14 and 20 were set aside by the command's rule
for RAM pins and unused reads, and redrawn.

Mutants 3, 27, 32 and 105 were proved equivalent by the command. Mutant
106 (DPLL channel, holdover term of the tracking strobe), which survived
the run at commit 8ccfbde, is caught by the select run. Mutants 6 and 18
are caught by the reset_ts case with the ingest region off, as at commit
8ccfbde. The surviving mutants are listed below with the reason no test
catches them.

=========  =====================================  ==============================================
Mutant     Place                                  Reason
=========  =====================================  ==============================================
2          filter window, rescan counter bit 6    the count starts only at 128 and still takes
                                                  128 steps with the bit inverted
13         estimator divider, scaled bit 6        exhaustive emulation of every normalized
                                                  divisor gives the same quotient
91         AXI slave, load term of the response   changes rresp, bresp and rdata only while
           registers                              rvalid and bvalid are low, which the
                                                  interface does not define
103        filter window, min_valid at scan       by the last rescan cycle min_valid is
           start                                  already 1
11         timestamp FIFO, fetch with             also loads the FIFO's data register on a
           read_flush stuck at 1                  flush, which clears read_valid, so the word
                                                  reaches no port (section 2.2)
=========  =====================================  ==============================================

Mutant 91 changes rresp, bresp and rdata only while rvalid and bvalid are
low. The interface specification gives no rule for these outputs while
their valid is low. Its section 2.3 says only that a response is held until
the master takes it, and the port table gives the values that a response
can take. Nothing at the ports is wrong when the mutant's values differ, so
the mutant is equivalent at the ports under the interface as written. The
sign-off command counts an output in every cycle, valid or not, so it stays
a survivor.

2.1 Review draws of release 1.3
-------------------------------

The mutants check was run on release 1.3's RTL (commit 695226d) in the
default draw and in the review draws ``--seed 2`` and ``--seed 3``, each
with ``signoff run signoff/pte.toml --only mutants``. The draws were run
first with the cases of that commit and then with the cases that carry the
stimulus below. The table gives the caught counts of each run.

====================  ======  ==============  ==============
Draw                  Bar     Cases of        New cases
                              695226d
====================  ======  ==============  ==============
Default, all          26      28 of 30        28 of 30
Default, control      14      18 of 20        18 of 20
Seed 2, all           26      25 of 30        30 of 30
Seed 2, control       14      18 of 20        19 of 20
Seed 3, all           26      22 of 30        28 of 30
Seed 3, control       14      19 of 20        20 of 20
====================  ======  ==============  ==============

Release 1.2's sources gave the same counts in both review draws. No draw
places a mutant in release 1.3's change to RX_COUNT and DROP_COUNT. With the
new cases ``signoff run signoff/pte.toml --only design,bench,coverage``
passes, its twelve runs take 1.6 s of simulation together, and coverage
stays at release 1.2's figures of section 2 (1304 of 1320 lines, 537 of 547
branches). The reset-order check of section 1.2 passes as well.

The stimulus added to each case is listed below with the survivors that it
catches. Each addition failed on the mutated designs of its last column,
and every run passes on the RTL.

==========  ===============================================  ==================
Case        Added stimulus                                   Catches
==========  ===============================================  ==================
window      128 samples per port with the minimum oldest,    7 (seed 2)
            then a write of delay 200 over that entry. It
            loses to the minimum but is the new one, so the
            rescan must take its first read
window      records of the smallest delays while only R2 is  16 (seed 3)
            gated, with every window register read
estimator   IRQ_STATUS bits 0 and 1 cleared after the flush  22 (seed 3)
            that follows valid inputs, and read with C 100
            cycles later
estimator   six samples of port 3 after a flush, its entry   9 (seed 2), 0 and
            read after every update, with R = 0x06C9,        26 (seed 3)
            Q = 0x8001 and KF = 0
dpll        64 feedback words of both channels on            19 (seed 2)
            consecutive syn_clk cycles
dpll        core_rst_n, then one word of every reference     2, 24 and 104
            2^33 from its last word before the reset, 127    (seed 2), 6, 30
            and then 128 slips of every reference, three     and 105 (seed 3)
            and then four words after a slip at SETTLE 4,
            and steps of exactly the limit and one more, up
            and down, at limits 0x00010000 and 0x2C6A35D9
==========  ===============================================  ==================

The window survivors were an SRAM clock pin inverted, which returns each
rescan read one address late, and R2's gate enable stuck at 1. Seed 3's
mutant 22 holds live[9] of the estimator at 1, so visits left in the
pipeline when R3 stopped reach the combination after the flush and set
EST_VALID and EST_CONVERGED for one frame. R = 0x06C9 keeps every
innovation variance below 2^15, where the divider normalizes by a left
shift (seed 2's mutant 9), and gives the fourth update a remainder within
32 of the divisor (seed 3's mutant 0, remainder bit 5 stuck at 1). With
KF = 0 and a noise code of exponent 16, which adds less than one LSB over
20 frames, the expected states do not depend on the elapsed counts, and a
shift of the noise term by 8 (seed 3's mutant 26) changes the gains. Seed
2's mutant 19 inverts the clock of R4's gate. A feedback word then holds
the phase FIFO for as long as its channel is busy, so words of both
channels on every syn_clk cycle overrun the FIFO. The line words check the
slip pulse of a first word, every bit of each slip count, the reload of
the settle count on a slip and each bit of the limit in both compares.

The survivors left in the review draws are listed below. Those of the
default draw are the four of section 2.

======  ======  ====================================  ==============================================
Draw    Mutant  Place                                 Reason
======  ======  ====================================  ==============================================
seed 2  102     record FIFO, full flag in the         changes the stored word only for a record
                storage write                         offered while the FIFO is full, which no input
                                                      sequence brings about
seed 3  8       synthesizer link, core side's reset   opens the core side two core_clk cycles sooner,
                synchronizer, settle_first stuck at   still well before the syn_clk side opens
                1
seed 3  21      estimator state SRAM B, write enable  writes only during and after a reset or flush,
                stuck at 1                            to entries that are not initialized
======  ======  ====================================  ==============================================

Mutant 102 stores a record offered while the record FIFO is full. The core
side takes one record per core_clk cycle, 2.4 times the link rate. While
R1 is off, the link stops writing two ts_clk cycles after the gate closes,
and the flush at the return of R1 drops what it wrote. The FIFO never holds
more than a few of its eight records, and a full FIFO with a record offered
cannot arise. A copy of the RTL that reported the write side's view of the
FIFO ran all twelve runs. While the core side was out of reset it never saw
more than three records, and it never saw a full FIFO with a record
offered.

Mutant 8 releases the core side of the synthesizer FIFOs two core_clk
cycles sooner after a reset, within 2.1 ns of the pin in place of 4.3 ns.
The syn_clk side opens on the fourth syn_clk edge after the last pin rises,
at least 19.2 ns after it, and neither FIFO moves a word before both sides
are open, so no port changes. The only exception would be R4 turned off
during a syn_rst_n pulse and turned on after its release, where the core
side opens two cycles after the gate instead of four and a word could be
taken one syn_clk edge sooner. The interface gives no time for that case,
and R4 runs in idle, so nothing is checked there.

Mutant 21 writes the state SRAM of f and p on every edge, where the RTL
writes only when a visit reaches write-back. The two differ only while a
reset or a flush is on and in the 20 cycles after it, before the first
visit reaches write-back, and every entry is uninitialized then. The first
visit of an uninitialized entry either initializes f and p from its
measurement or writes zeros, without using what it read, and indirect
reads capture the write-back registers, not the SRAM. No output can
change.

2.2 Mutant 11
-------------

Mutant 11 removes the flush term from the load enable of the timestamp
FIFO's data register (``rtl/pte_async_fifo.sv``, line 121, ``!read_flush``
stuck at 1 in ``fetch``). The command set it aside at release 1.3 by its
rule for RAM pins and unused reads. In the runs of release 1.4 and in the
run below its analysis reached the time limit, so it stands as a survivor.
No input sequence can show it at a port, for the reasons below.

The read pointer, read_valid, the storage and the write side do not use
``fetch``, so read_data (rec_data at the ingest) is the only register that
the mutant changes directly. The timestamp link ties read_ready to 1, so
``fetch`` is high on every edge on which ``load`` is high, and read_valid
rises together with a word that both designs fetch from the same entry. An
edge on which only the mutant fetches has read_flush high, and read_flush
clears read_valid on that edge. rec_data can therefore differ only while
rec_valid is low, until the next load writes the same word in both.

The ingest uses the record kind only in exchange, rx_pulse and drop_pulse,
each ANDed with rec_valid. The port and the timestamps pass through
port_1, forward, backward, round_trip, turnaround and asymmetry to
sample_port and sample_data, registers without an enable, two R1 edges
later. sample_valid is exchange one edge later, cleared by reset and
flush, so it is high only if rec_valid was high two edges before. sample_port
and sample_data therefore differ only while sample_valid is low. Each
filter window takes its port's sample_valid into write and sample_data into
incoming on the same R2 edge, so incoming differs only while write is low.
incoming is the SRAM's write data, which is stored only when write is high,
and it reaches min_sample only through write_wins, which is 0 while write
is low. Nothing else reads rec_data or the registers derived from it. Each
step holds on every edge of its own clock, so gating R1 and R2 apart
changes nothing. The windows, the estimator, the registers and every port
are the same in the mutant and the design. The only difference outside
the ingest is the window SRAM's write data while no write is made, the
case that the command's rule sets aside.

For the same reason the whole of ``fetch`` in the timestamp FIFO serves
only to save power. A mutant of any of its other terms cannot be caught
by a test either.

The runs below were made on the RTL of commit dbb2ea9 with the cases that
read REVISION 0x15. The side-by-side copy holds the design and a copy with
the mutant under the unchanged bench in Verilator, in a build folder. It
drives the ports from the design and compares all 106 output bits of both
1 ps after every change. The FIFO proof compares the FIFO (8-bit words,
eight entries) with its mutated copy from a start of zeros. Both clocks and
every input are free, and read_ready is tied to 1 as in the link. The proof
requires write_ready and read_valid to agree, and read_data whenever
read_valid is high.

==================================  ============================================
Run                                 Result
==================================  ============================================
mutants, default draw               27 of 30 caught, 18 of 20 in control logic.
                                    Mutant 11 passes all twelve runs, and 14
                                    and 20 are set aside
design and bench                    18 of 18 items pass
side-by-side copy, twelve runs      no output bit differs. In the idle run one
                                    flush meets a word in the FIFO, and
                                    rec_data differs on 6 R1 edges and incoming
                                    of each window on 6 R2 edges, none with
                                    rec_valid or write high
side-by-side copy, ``fetch`` at 0   outputs differ 966 times in the workload run
                                    and 618 times in the idle run
side-by-side copy, ``fetch`` at 1   no output bit differs in the workload and
                                    idle runs
FIFO proof                          proved (PDR)
FIFO proof, ``fetch`` at 0          fails at step 10
==================================  ============================================

The copy with ``fetch`` at 0 and the failed proof show that both checks
catch a data register that is loaded wrongly. Only the idle run flushes the
FIFO while it holds a word. The draw at REVISION 0x15 gives the same
counts and survivors as release 1.4.

3. Open points
==============

The points below are known and not covered.

* The reset-order checker runs in ``make test`` only. The sign-off bench
  passes a copy of the RTL without the hold stages.
* The specification's section 3.6 also states that a tracking update that
  ends after SELECT enters holdover is not averaged. The model applies an
  update whole at its start and cannot show an update that ends after a
  write, so no case writes SELECT while a tracking update is in flight, and
  that half of the rule is not tested.
* The select run's sweep lands in the update's pipeline five times at the
  bench's present clock phases. A change of the bench's timing can move the
  writes, and only a mutated copy shows where they land.
* ts_rst_n and syn_rst_n are not placed within the cycle. Their pulses
  fall 0.3 ns after a clock edge as before.
* irq is not sampled during a reset pulse, because the bench waits for the
  pin to rise before its next command. The fall of irq on the third
  axi_clk edge after axi_rst_n falls is not checked.
* A record taken shortly before ts_rst_n or core_rst_n falls may be lost or
  already counted, and the interface gives no time from the link to the
  ingest. The drop checks place that record 1.58 ns before the fall, where
  it is lost.
* A failure among the register checks of the axi run ends the run before
  its drop checks.
* The drop and idle-entry trials rest on probe measurements. A change to
  any earlier command of the axi case needs the probes again. A shift of
  the last idle-entry trial to one edge later fails the read of bit 24, but
  a shift to one edge earlier passes on the RTL of release 1.3. Only a run
  on release 1.2's counters, which then passes as well, would show it.
* Mutant 11 of the default draw survives with the reason of section 2.2,
  and so would any mutant of the timestamp FIFO's ``fetch``. Whether the
  command sets it aside depends on the machine, since its analysis stops
  at a CPU time limit. The control FIFO of the sync link also ties
  read_ready to 1 and may hold the same redundancy, which was not checked.
* Seed 2's mutant 102 and seed 3's mutants 8 and 21 survive the review
  draws with the reasons of section 2.1. That of mutant 8 does not hold
  when R4 is turned off during a syn_rst_n pulse.
* The model does not flag EST_VALID falling when a flush clears it, as
  the RTL does. The estimator case therefore clears IRQ_STATUS bits 0 and 1
  after its first flush. The write lands about 10 core_clk cycles after the
  flush's own flag and about 20 before a stale visit could reach the
  combination, and a change of the access timing can move it.
* The new cases of section 2.1 were run on the RTL in the review draws.
  The sign-off run of release 1.3 (r18) ran them on its routed netlist
  too (gatesim, 24 of 24 items passed), in the default draw only.
* DROP_COUNT and RX_COUNT are compared during idle after the last
  idle-entry trial only, where the record is taken on R1's last edge. The
  other trials compare them after R1 returns, and only REGION_ENABLE 0x3E
  is tried, not the fuller idle value.
* After the placed core_rst_n pulses in mid-traffic only RX_COUNT and the
  register reads are compared with the model. The line references and the
  windows that the traffic fills are not read, and no feedback word runs
  during those pulses.
* The line-word check covers the 24 phases of the frame on the model's
  time line. The bench runs core_clk at 1,067 ps, so six core_clk cycles
  are 2 ps longer than a syn_clk cycle, and over the check the block's
  phases drift by about three core_clk cycles against the model's. A
  phase may therefore be met twice and its neighbour not at all.
* The slew windows of section 1.11 hold while a read starts within a few
  core_clk cycles of its mark. A bench whose reads answer much later needs
  the window again.
