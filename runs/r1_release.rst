.. ============================================================================
.. r1_release.rst : release rebuilds from a clean checkout
.. ============================================================================

=============================================
Runs R1 to R3: Release rebuilds, make signoff
=============================================

Each release run is ``make THREADS=8 signoff`` in a fresh clone of the
repository, with an empty build folder for R1. The later runs reuse R1's
folder, so their layout stages are taken from it by their content stamps
and only the sign-off and the project's own checks run again.

Run R1: layout from an empty build
==================================

R1 ran at commit 83099a2. Synthesis, both layouts and the GDS merge took
about 13 minutes, and the results equal those of the working build that
runs P8 and T7 judged (flow run 33):

=====================================  ==========================
File                                   R1 against the working build
=====================================  ==========================
Partition and tile netlists (6_final)  byte for byte equal
Partition and tile DEF and SPEF        byte for byte equal
Partition and tile GDS                 geometry equal (KLayout
                                       LayoutDiff); headers differ
                                       by their time stamps
=====================================  ==========================

The partition's sign-off ended in SIGNOFF PASS with the figures of P8
(setup +52.8 ps, hold +8.5 ps, 54.5 mW). The tile's ended in SIGNOFF FAIL,
with most checks unable to run:

::

    ERROR macros       14 of 15 items passed, 148 s
            error liberty/gkr_partition: macro gkr_partition: there is no
            file build/gkr_partition/abstract/gkr_partition_typical.lib

The tile's layout reads only the slow and fast views of the partition, so
``make signoff`` never built the typical one that the tile's power and IR
checks use. The working build held it from an earlier ``make handoff``.
Commit d76186b makes ``signoff`` depend on ``partition-abstract``, and runs
the project's own checks after the two sign-offs.

Run R2: the bump sources
========================

R2 ran at commit d76186b. The partition passed again. The tile's rebuilt
check then stopped on a file that only ``make tile-bumps`` writes:

::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file
            build/gkr_tile/bump_sources.toml

R2 was stopped there. Commit 3e1c6c5 makes ``signoff`` depend on
``tile-bumps``.

Run R3: release at 15f8dd0
==========================

R3 ran at commit 15f8dd0, which also adds the partition bench to the
partition's sign-off (run P9, runs/p9_partition_bench.rst). Both sign-offs
passed, with the figures of P8 and T7 (excerpts in
runs/excerpts/r3_partition_signoff.txt and r3_tile_signoff.txt):

==================================  ==========================  ============================
Figure                              gkr_partition               gkr_tile
==================================  ==========================  ============================
Verdict                             SIGNOFF PASS, 28 passed     SIGNOFF PASS, 31 passed
Setup, worst mode (SS)              +52.8 ps                    +37.8 ps
Hold, worst mode (FF)               +8.5 ps                     +9.6 ps
IR drop VDD, VSS                    0.390%, 0.365% (0.4%)       1.25%, 1.26% (2.0%)
Mutants, all and control            30 of 30, 19 of 20          29 of 30, 15 of 20
Coverage, lines and branches        100%, 100%                  99.7%, 99.7%
==================================  ==========================  ============================

The project's own checks then ran on the final layouts:

==================================  ==============================================
Check                               R3
==================================  ==============================================
Scan shift, partition               8 chains of 980, every bit in order
Scan shift, tile                    7 chains of 977 to 978, every bit in order
SLVT share                          3.05% partition, 4.24% tile (limit 32%)
Flat timing, registers and macros   setup +23.5 ps, hold +0.6 ps
Four-state reset                    424 samples of 8 control outputs, none unknown
Partition bench with bank probe     2 seeds, last EVAL read to sum in 7 cycles
Reset release proof                 passes, and fails on the broken copy
Shift slot, partition               bound 0.302% VDD, 0.213% VSS (0.4%)
Shift slot, tile                    stopped, see below
==================================  ==============================================

The tile's shift-slot run counted each partition with the 54.51 mW of the
partition's whole run, which now stood under build/signoff:

::

    note: each gkr_partition counts with the 54.51 mW of its own run

The bound multiplies the run's drop by four and adds the partitions by the
grid estimate, so that run would have counted them at four times their
functional power, and again by the estimate. It was stopped, and with it the make run. Commit
9b5a6d8 points the tile's shift-period run at the partition's
shift-period run, which is not a whole run and leaves the partitions at no
power, and makes the bound fail unless the power check's note says so
(``make shift-slot-ir-selftest`` has a case for it). ``make
shift-slot-ir-tile`` at 9b5a6d8, in R3's clone and build, then gave
1.44% VDD and 1.79% VSS against 2.0%: four times the
top's own drop over the period (0.278%, 0.340%) plus 0.331% and 0.426% by
the estimate, with u_part0 at 34.34 mW and the other partitions at
8.59 mW. The tile's levels check passed again with the changed
configuration (``--only levels``).
