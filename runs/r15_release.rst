.. ============================================================================
.. r15_release.rst : START at the end of a core reset, result budget, scan by slot
.. ============================================================================

====================================================================
Run R15: START at the End of a Core Reset, Result Budget, Scan Slots
====================================================================

Release 1.2 took a CTRL write of ENABLE and START that met the end of
rst_n halfway, counted the result budget one edge loose after a PRODUCT,
and shifted only the top's chains through the tile. This record gives the
cause and repair of each, and release run R15, which laid out the tile
anew with the repaired RTL and signed off both levels.

1 START written as rst_n ends
=============================

The locked testbench's reset_core test writes CTRL = ENABLE | START while
rst_n is low and releases rst_n 0 to 9 cycles after the write is issued.
On the RTL of release 1.2 a release 4 cycles after the write left STATUS
at 00000002 (LOADING alone), and ENABLE alone then opened the load port
with no layer:

.. code-block:: text

   reset_core: rst_n released 3 cycles after a START was issued, STATUS 00010007
   reset_core: rst_n released 4 cycles after a START was issued, STATUS 00000002
   BENCH FAIL at 60510.762 ns, cycle 68143: STATUS 00000002 with rst_n released 4 cycles after a START was issued

The sequencer's request_seen register is held at 0 in reset, so a request
that arrives while the core is in reset made a start event there, and
start_accept followed. The registers with a reset ignored it, but
load_start has none, so it was 1 at the first edge out of reset, and the
load port took its count of beats with the sequencer idle. The shape and
load length registers, which have no reset either, took the request too.

The repair gates the four register-file events (START, ENABLE set and
clear, ERROR clear) with the core reset, so that no register, with a
reset or without, acts on a request seen in reset, and gives load_start a
reset. A request that outlasts the reset now makes its event in the first
cycle after it, and one that ends with the reset is lost whole. The same
run then passes and sees both outcomes (releases 0 to 3: the layer
starts, STATUS 00010007; 4 to 9: STATUS 0, and ENABLE alone opens no
load). The Interface, section 6, states the outcome. The excerpt is
runs/excerpts/r15_reset_result.txt.

2 Result budget after a PRODUCT
===============================

The result budget counts from a round's last bank read to the registered
result port. Its PRODUCT latency was 6 edges, from a comment that put the
PRODUCT's second word 3 cycles after its first. The lane reads the second
word in stage 2, 2 cycles after the first (Microarchitecture, section
3.2), so the count started one edge late and would have passed a result
register 15 cycles after the read. The constant is now 5.

``make result-bound-check`` (own checks and CI) runs the workload on the
design, which must pass, and on a copy of the RTL with three register
stages between the cross-partition reduction and the sequencer, which must
fire the budget. A probe copy prints the longest count of the workload
run:

.. code-block:: text

   result-bound: longest count 12 cycles
   stages3: 4 assertion failures, the first:
   assertion result_budget: result_valid later than 14 cycles after the last bank read

With the constant at the old 6 the staged copy reaches only the loose 14,
fires nothing, and the check fails.

3 Scan shift through every chain by slot
========================================

The own checks shifted the partition's 8 chains on the partition netlist
alone and the top's chains 32 to 40 on slot clock 0, so the partitions'
chains 0 to 31 never passed the tile's scan ports, port buffers, slot
clock gates and clock muxes, and no simulation pulsed slot clocks 1 to 3.
``make scan-sim-tile`` now runs one simulation a slot on the final tile
netlist with the partition's final netlist under each instance. Slot k
shifts the chains of u_part\ *k*, and slot 0 the top's as well. The
tester is driven from the chain description of the hand-off, as the
Integration notes, section 6, tell a chip's test controller. Each run
checks every chain's length and inversion at scan_out, every register's
bit against the chain order, each register's clock pin against the slot's
described rise and fall, and that scan_in and scan_out move only in the
clock's low phase. ``make handoff-chains`` checks the description against
these four runs.

``make scan-sim-tile-selftest`` (own checks and hand-off self-test) must
see the runs fail on an order with two registers swapped, on a
description that swaps the slot clocks of u_part1 and u_part2, and on a
netlist copy whose u_part1 and u_part2 take each other's clock.

The runs are without delays, so they check connection, order, inversion
and the clock edge of every register, not setup or hold, and they stop at
the end of shift: the capture frame is not simulated.

4 Release run R15
=================

Run R15 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean
clone at commit ``6b506e3`` with an empty build folder, started at 02:39
on 2026-12-28 on 15 cores shared with other runs, then ``make THREADS=8
handoff`` and ``signoff run --release -j 4`` at each level in the same
clone. Synthesis gave the same partition netlist as release 1.2, and its
layout equals release 1.2's file for file (its plan picture is byte for
byte the same). The top's synthesized netlist grew by 465 cells, because
synthesis mapped the changed sequencer and its surroundings afresh, and
the tile's layout followed from its normal stages: no ECO patch or metal
change was written, and the scripted ECO stage ran as in every tile run.
The working build, at the same commit with the same thread count, gave
the same netlists, DEF and SPEF at both levels.

The following table compares the top of R14 and R15. The partition's
figures are R14's at every row.

=========================  ===============  ===============
Figure                     R14              R15
=========================  ===============  ===============
Synthesized cells          36,003           36,468
Placed cells               53,573           53,422
Hold buffers               6,179            6,173
Standard-cell area         7,624.1 um2      7,633.4 um2
Power (leakage)            237.51 mW        237.41 mW
                           (0.754)          (0.747)
Setup, func SS             +23.7 ps         +22.4 ps
Setup, shift and capture   +333.9 ps        +314.3 ps
Hold, FF                   +8.9 ps          +10.0 ps
Port skew                  16.4 ps          18.4 ps
IR drop, VDD and VSS       1.21%, 0.87%     1.48%, 1.17%
=========================  ===============  ===============

The top's worst drop lies at a clock buffer near the spine's centre
(256.3, 207.1 um) in R15, 10.3 mV of the 2.0% limit's 14 mV. The hold
buffers by class are in runs/excerpts/r15_tile_hold_classes.txt
(``make tile-hold-classes`` on the working build's equal layout).

Sign-off: SIGNOFF PASS gkr_partition (28 checks passed) and SIGNOFF PASS
gkr_tile (30 passed), the tile's clock check taking 2,934 s of its run.
The own checks all passed (runs/excerpts/r15_own_checks.txt). Their
figures against R14's:

=================================  ===============  ===============
Figure                             R14              R15
=================================  ===============  ===============
Flat timing, registers and macros  +32.0 / +9.4 ps  +24.0 / +9.4 ps
(setup / hold)
Flat timing, port paths            +21.1 / +12.2    +18.4 / +13.4
(setup / hold)                     ps               ps
SLVT share, tile with partitions   4.36%            4.04%
Shift-slot bound, top, VDD / VSS   1.48% / 1.27%    1.41% / 1.33%
Scan shift                         8 + 9 chains     8 alone, 41 in
                                                    4 slot runs
=================================  ===============  ===============

The whole ``make signoff`` took 3 h 55 min, on a machine that ran the
partition's release run, the hand-off, a CI run from a clean clone and
runs in the working build beside it. ``make THREADS=8 handoff`` and
``make handoff-selftest`` then passed (runs/excerpts/r15_handoff.txt): the
tile's 120 functional, 144 shift and 204 capture arcs lie within 1.43 ps
of the layout's timing, the partition's 60 within 0.41 ps.

``signoff run --release -j 4`` in the same clone, each level with its own
``--out`` once the figures were recorded: SIGNOFF PASS gkr_partition (29
passed, the record check among them; 2 h 54 min, started at 04:05), with
control mutant 90 surviving as in R13 and R14
(runs/excerpts/r15_partition_release.txt). The tile's release run started
at 05:17, once the tile's sign-off run had passed, and was still running
when these records landed, after 18 of its checks had passed
(runs/excerpts/r15_tile_release.txt). It is not counted, and the tile's
release bar for release 1.3 stays open until such a run passes.

5 Not checked
=============

- The tile's release run did not finish before the records landed
  (section 4).
- The scan shift runs have no delays, and the capture frame is not
  simulated (section 3).
- The 30 ps input budget at u_part0's test-mode inputs and the partition
  input context of release 1.2 (runs/r14_hold.rst) were not measured again
  on R15's top, whose layout differs.
- The flat timing's port differences of runs/flat_ports.rst were not
  measured again.
- The worst shift slot's IR drop by the sign-off command stays refused
  (tool row); it was tried again on R15's partition layout
  (runs/excerpts/shift_slot_window_retry.txt). A try on the tile in the
  working build stopped earlier, because that build held no sign-off
  record of the partition, which the tile's run reads.
