.. ============================================================================
.. p9_partition_bench.rst : partition mutants with the partition's own bench
.. ============================================================================

=================================================
Run P9: Partition mutants driven at its own ports
=================================================

Runs P8 and T7 left seven partition mutants and six tile mutants alive.
Each was traced through the RTL and with a probe bound into every lane in
a scratch build (not kept). Over the twelve runs of the tile bench the
lanes saw 59,168 EVALs, none of which started late, none 4 or 5 cycles
after the one before, no odd number of EVALs before an emission and no
BIND pair split over two cycles. The tile's sequencer spaces EVALs by
exactly 3 cycles, emits after an even count of 2^(s+m-1) words and issues
each BIND pair back to back. The partition's contract (microarchitecture,
section 3) allows all of these, so the logic that serves them can only be
reached at the partition's own ports:

======  =====================================================  ===================
Mutant  Change                                                 Needs
======  =====================================================  ===================
6       lane 2, one reduction tap of the x multiplier          odd EVAL count
15      lane 2, bit 10 of a0 * m                               odd EVAL count
30      lane 0, bit 9 of the held even bound word              split BIND pair
103     lane 1, write address select of BIND                   split BIND pair
97      lane 1, late start stuck at 1                          EVAL 4 or 5 apart
104     lane 3, late start stuck at 0                          EVAL 4 or 5 apart
93      lane 1, write_valid not reset                          see below
======  =====================================================  ===================

The partition bench (tests/unit/partition_tb.sv) drives the partition's
ports against its own contract model, with random gaps between operations
and random masks. It now also draws odd EVAL counts in its random passes,
and it runs as an extra bench of the partition's sign-off with PORTS_ONLY
defined, which leaves out its probe at the bank macros (the mutant runs
simulate the partition flat). ``make partition-bench`` runs it with the
probe.

P9 is ``signoff run signoff/gkr_partition.toml --only mutants,coverage``
at commit 15f8dd0's configuration:

=======================  ==============  ==============
Figure                   P8              P9
=======================  ==============  ==============
Mutants, all             27 of 30        30 of 30
Mutants, control         16 of 20        19 of 20
Lines                    100% of 294     100% of 294
Branches                 100% of 45      100% of 45
=======================  ==============  ==============

The sign-off notes that the design's own bench alone, which is what binds
at a release, catches 90% and 80%. Mutants 6, 15, 30, 97, 103 and 104 are
caught by the partition bench's run with seed 2.

Mutant 93 survives. It lets one bank write that a core reset interrupts
complete during the reset. Neither the interface nor the partition's
contract defines a bank word whose BIND write was pending at a reset, and
the tile reloads the banks before the next layer, so no test can check
it. A scratch test with 24 core resets across BIND passes (10 of them on
a pending write) passed on the RTL and on each of the seven mutants.

The six tile survivors stay, each for its reason: the slot-1 clock gate
stuck on (mutant 6) shows only in test mode, where the RTL has no chains
and the interface defines no function; the late start in u_part2 (94) is
the path above, which the tile never uses; round_index's reset value
(100) shows only in STATUS.round and STATUS.phase while BUSY is 0, where
the interface leaves them undefined; and 101, 107 and 109 change a
register of the predicate unit or the sequencer only at times when
nothing reads it (a rewrite of the same product, a write that the right
one overrides, and a copy taken while BUSY refuses every START), so no
port sees them. The sign-off's proof did not settle those three, so they
count as survivors.
