.. ============================================================================
.. p7_rtl_checks.rst : partition sign-off after the simulation-check change
.. ============================================================================

========================================
Run P7: Partition sign-off, checks armed
========================================

P7 repeats the partition's whole sign-off (``signoff run
signoff/gkr_partition.toml --out build/signoff_partition_p7``) after the
RTL change of commit 3456887, which the tile's gate-level simulation of run
T4 asked for: the hazard checks of ``lane`` and the spacing checks of
``partition_io`` fired at time 0 from random and all-ones starts, before
any reset had reached the lanes, and in the shift-slot test, where scan
data drives the partitions' ports. They now sit in a simulation-only block
that waits for a reset and stays off in test mode.

Synthesis reads none of that block: the partition's synthesized netlist is
byte for byte that of P6, so the layout of P4 stands and was not run again.

It ended in SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, goals and faults having nothing to judge. The record
check found every figure within 2% of runs/signoff.csv.

===========================  ===================
Figure                       P7
===========================  ===================
Setup slack, worst mode      +52.8 ps (func, SS)
Hold slack, worst mode       +8.5 ps (func, FF)
IR drop VDD, peak window     0.390% (limit 0.4%)
IR drop VSS, peak window     0.365%
gatesim                      24 of 24 items, both netlists, three random
                             starts and all ones
Mutants                      27 of 30 (90%), control 16 of 20 (80%)
Coverage                     100% of 280 lines, 100% of 41 branches
===========================  ===================

The mutant draw differs from P6's because the RTL files changed.

Run P8: the checks armed after seven reset edges
=================================================

The tile's run T5 showed that a random start could arm the checks through
one cycle of the partition's reset register starting at 0. The checks now
arm only after seven low edges in a row (commit 4b6e268), the partition's
abstract writes its supply straps in pieces (commit 4a0c2c3, which the
partition's own sign-off does not read), and the partition's GDS was
merged again by the current stream script from the same DEF. The
synthesized netlist and the layout are those of P4.

P8 (``--out build/signoff_partition_p8``) passed every check but record,
which failed because the bench now prints two more figures
(bench_shift_period_from_ns and bench_shift_period_to_ns, the whole slot
period for the shift-slot IR bound) that runs/signoff.csv did not hold.
The same run with ``--record`` (``build/signoff_partition_p8b``) wrote
them, and it ended in SIGNOFF PASS with 27 checks passed (frozen, antenna, rebuilt, levels, goals, faults and record having nothing to judge).

Mutants 27 of 30 and control 16 of 20; coverage 100% of 294 lines and 45
branches; gatesim 24 of 24 items; IR 0.390% VDD and 0.365% VSS.

The worst shift slot (make shift-slot-ir-partition on this layout): power
over one 10 ns slot period 8.59 mW, drop 0.0754% VDD and 0.0533% VSS,
bounded for slot 0's quarter by 0.302% and 0.213% against 0.4%.
