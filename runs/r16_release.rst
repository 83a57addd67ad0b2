.. ============================================================================
.. r16_release.rst : the partition bench's DOT and SCALE reads over a full bank
.. ============================================================================

====================================================================
Run R16: DOT and SCALE Reads over a Full Bank in the Partition Bench
====================================================================

A copy of the lane whose DOT reads lose address bit 7 passes the partition
bench of release 1.3. This record gives why the bench could not see it, the
partition bench's repair with its self-tests, and release run R16, which
signed off both levels again with the repaired bench. The RTL and the
layouts are release 1.3's.

1 A DOT read that loses address bit 7
=====================================

The fault narrows the DOT term of the lane's read address mux to 7 bits:

.. code-block:: text

   rtl/lane.sv:   | ({8{read_dot}} & address_stage[1])
   fault:         | ({7{read_dot}} & address_stage[1])

so that a DOT of word 128 + w reads word w. Two things hid it.

- The partition bench's DOT passes read words 0 to 31 only, and its
  SCALE passes words 0 to 127, since only bank 0 is ever loaded in full.
  Whether the tile bench's runs read DOT words above 127 was not traced.
- The bench's full load gave every 128-bit word one 64-bit element in
  both halves, and the same word to lanes 0 and 1 and to lanes 2 and 3.
  A DOT multiplies the word by bc_data with no coefficient, so a DOT of
  all four lanes summed two equal pairs to zero, whatever words it read.
  A probe of the faulty lane with DOT passes over words 128 to 255 read
  word 0 for word 128 and still passed.

2 The bench's repair
====================

The partition bench (tests/unit/partition_tb.sv) now

- loads each half of each lane's word with its own random element, in
  every load it issues;
- sweeps the full bank after the first copy round: 8 DOT passes of 32
  words each with its own emission, then 256 SCALEs, one a word, with
  random non-empty lane masks;
- fails unless the bank reads of each kind (EVAL, BIND, DOT, SCALE,
  PRODUCT's first and second word) have set and cleared each of the 8
  address bits, counted over operations with a non-empty mask.

``make partition-bench`` (own checks and CI) runs seeds 1 and 2, which
must pass, and then two runs that must fail: seed 1 on a copy of the lane
with the fault above, which must report a wrong sum and not the read
address check, and seed 1 with ``+no_gather_sweep``, which leaves the
sweep out and must fail the read address check on DOT:

.. code-block:: text

   faulty lane, seed 1:
   ERROR edge 2160: sums 73319ab746ef3daa 0000000000000000 0000000000000000 expected fa6315d94b67808d 0000000000000000 0000000000000000
   without the sweep, seed 1:
   ERROR reads of operation 3 never had address bits 11100000 set or 00000000 cleared
   ERROR reads of operation 4 never had address bits 10000000 set or 00000000 cleared

The faulty lane fails seeds 1 to 4 at the sums, both with the bank probe
and at the ports alone (PORTS_ONLY, as the sign-off command runs this
bench); a clone at the release commit with the fault written into
rtl/lane.sv fails ``make partition-bench`` at seed 1. The same fault
with the old bench passed seeds 1 to 4.

The read address mux's two other terms, narrowed to 7 bits in the same
way, were run on seed 1 of both benches (project's simulator, bank probe
on): the EVAL, BIND and PRODUCT term ({7{read_first}}) fails both; the
SCALE and PRODUCT second-word term ({7{read_late}}) passed the old bench
at seeds 1 to 4 and fails the new one at seed 1 with 128 errors. Read
from the old sequence, its only PRODUCTs over the whole bank were cut
off by a reset before their emission, and its SCALEs stayed below word
128. Neither narrowing is among the make target's self-tests. Dropping
address bit 7 from the SCALE branch of address_stage[2] fails the old
bench already, through the stages after it.

3 Release run R16
=================

Run R16 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean
clone at commit ``792b9b0`` with an empty build folder, started at 15:00
on 2026-12-28 on 15 cores, then ``make THREADS=8 handoff`` and
``signoff run --release -j 4`` at each level in the same clone, each with
its own ``--out``. A CI run from another clean clone, the hand-off and
the tool row's retry shared the machine with it; the whole ``make
signoff`` took 15,543 s (4 h 19 min).

Sign-off: SIGNOFF PASS gkr_partition (28 checks passed) and SIGNOFF PASS
gkr_tile (30 passed). Every check's verdict, item count and figure line
equals R15's at both levels (runs/excerpts/r16_partition_signoff.txt and
r16_tile_signoff.txt against the R15 excerpts, with the check times left
out), and the record step left runs/signoff.csv unchanged. The
partition's mutant check caught 30 of 30 mutants and 19 of 20 control
mutants, control mutant 102 surviving as before; its coverage check gave
100% of lines and branches.

The own checks all passed, their lines equal to R15's but the partition
bench's (runs/excerpts/r16_own_checks.txt): seed 1 now gives 522
emissions and seed 2 531, against 284 and 350 before the sweep, and the
target's two self-tests failed as they must
(runs/excerpts/r16_partition_bench.txt). ``make THREADS=8 handoff`` and
``make handoff-selftest`` passed with every line equal to R15's
(runs/excerpts/r16_handoff.txt).

CI: ``.ci/run`` from a clean clone at ``792b9b0`` in a shell with only
PATH and an empty HOME: 3 passed, 0 failed, 1,707 s, while R16 built its
layouts.

``signoff run --release -j 4`` at each level in the same clone, each with
its own ``--out``, started at 16:39, once the partition's sign-off run had
written its record and while the tile's sign-off run went on beside them.
The partition's gave SIGNOFF PASS gkr_partition (29 passed, the record
check among them; 11,651 s), with control mutant 90 surviving as in R13
to R15 (runs/excerpts/r16_partition_release.txt). The tile's had passed
26 checks (2 not applicable, none failed) when these records landed and
was still running (runs/excerpts/r16_tile_release.txt, the lines printed
by then). It is not counted, and the tile's release bar stays open for
release 1.4.

The worst shift slot's IR drop by the sign-off command was tried again
on R16's partition layout (``--only power,ir`` with the quarter's own
window) and refused again, 'the workload's window, 1216.24 to 1218.74 ns,
holds no whole cycle' (runs/excerpts/shift_slot_window_retry.txt). The
own bounds stand in, with R15's figures.

4 Not checked
=============

- The tile's release run did not finish before the records landed
  (section 3).
- Whether the tile bench's runs read DOT words above 127 was not traced
  (section 1).
- Of the lane's read address terms, only the three of the read address
  mux were narrowed in runs; the read address check asks only that each
  kind's reads set and clear every address bit.
- The items that R15's record lists as not checked stay so
  (runs/r15_release.rst, section 5), except the tile's release run, which
  section 3 covers.
