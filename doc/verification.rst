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
and compares every response with the model's. It has the eleven runs
listed below. A watchdog ends every run, and a run passes when it prints
BENCH PASS.

================  ============================================================
Run               Contents
================  ============================================================
workload          a record offered on every ts_clk cycle, accepted share,
                  full-load and idle windows for power
window            minimum and rescan rules, a write after the last rescan read
estimator         frequency tracking and step, packet-only combined offset,
                  timeouts, an estimator with no valid packet input
dpll              control words, line select, slips, sticky fall-back, line
                  timeouts of every reference
holdover          records, mean over valid records, fall-back with none
idle              idle entry and exit in mid-traffic, R3 gated under a channel
axi               every response case, both core_clk phases, indirect reads
reset_core        core_rst_n alone in mid-traffic, first access after it
reset_axi         axi_rst_n alone, including a cut handshake
reset_ts          ts_rst_n alone
reset_syn         syn_rst_n alone
================  ============================================================

Unit benches (``tb/unit/``) check the estimator loop (at most 20 cycles,
13 seen), the DPLL latency (at most 12 cycles, 9 seen), one combined
estimate per frame, and the holdover split at N = 2, 3 and 6.

2. Coverage and mutants
=======================

The sign-off command's function checks, run at commit 6c0c2ae, gave the
figures below.

==========================  =============  ==========
Figure                      Bar            Result
==========================  =============  ==========
Lines                       90%            passed
Branches                    90%            passed
Mutants, all                26 of 30       26 caught
Mutants, control logic      14 of 20       18 caught
==========================  =============  ==========

The surviving mutants are listed below with the reason no test catches
them. None was removed by a change to the design.

=========  =====================================  ==============================================
Mutant     Place                                  Reason
=========  =====================================  ==============================================
2          filter window, rescan counter bit 6    the count starts only at 128 and still takes
                                                  128 steps with the bit inverted
11         record FIFO, flush term of the read    a read register loaded during a flush is
           register load                          never shown, since read_valid is low
13         estimator divider, scaled bit 6        exhaustive emulation of every normalized
                                                  divisor gives the same quotient
18         timestamp link, ready while R1 is off  the FIFO cannot fill in the two ts_clk cycles
                                                  that the enable takes to cross
99         filter window, min_valid at scan       by the last rescan cycle min_valid is
           start                                  already 1
102        DPLL channel, holdover term of the     differs only for an update in flight when
           tracking strobe                        SELECT leaves holdover, which the
                                                  specification does not fix
=========  =====================================  ==============================================

Mutants 11 and 18 can only be reached by timing that the ports cannot
force, and mutant 102 needs a rule that the specification leaves open.
They are weaknesses of the testbench and stay listed here.
