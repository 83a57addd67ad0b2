.. ============================================================================
.. p7_rtl_checks.rst : partition sign-off after the simulation-check change
.. ============================================================================

=========================================
Run P7: Partition sign-off, checks armed
=========================================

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
