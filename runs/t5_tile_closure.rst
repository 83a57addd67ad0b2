.. ============================================================================
.. t5_tile_closure.rst : tile closure runs after T4
.. ============================================================================

============================
Runs T5 and T6: Tile closure
============================

1 Changes after T4
==================

Each change below answers a failing line of T4 (runs/t4_tile_signoff.rst).

==============  ======================================================  =========================
T4 line         Change                                                  Commit
==============  ======================================================  =========================
gatesim         The RTL's simulation checks (lane, partition_io, the    3456887
                top's result budget) wait for a reset and stay off in
                test mode. Both synthesized netlists are unchanged.
removal         The core reset synchronizer's second stage has its      8d6d29b
                removal check taken off, with a formal proof
                (tests/formal, make reset-release-proof) that its
                input holds the reset value at every edge next to a
                release.
structure       s_axi_awaddr[1:0] and s_axi_araddr[1:0] listed under    aefbe60
                [[allow]], as the interface ignores them.
ir              Denser grid above M7 and eleven bump columns: see 2.    54cb4bd
setup           The challenge and load registers' hold buffers move     636aa15
                in front of their data pins in the ECO stage.
sdc,            Fixed before T4's record (case analysis ahead of the    e721781
constrained     test clock's mean arrival).
==============  ======================================================  =========================

2 Power grid
============

Diagnosis. In T4 the worst drop sat on the partitions farthest from their
rail's bump columns: the ten columns put VDD 85 um from the east edge and
VSS 85 um from the west edge, and each rail had one 1.6 um M8 strap in
10.8 um to carry the current across to the next column of its rail, 100 um
away.

Change. M8 straps 1.0 um apart (each rail a third of M8), a band of seven
M9 straps on each bump column (three under the pad), and as many bump
columns as fit with the pad inside the die (eleven, VDD at both edges).
At a 3.2 um M9 spacing the grid generator left every other strap out, so
the band uses 4 um.

Estimate (make tile-ir-estimate, scripts/ir_estimate.tcl: each partition
at 54.51 mW, the top's cells at none, fed from the bumps; not a sign-off
figure):

==================  ==========  ==========
Grid                VDD         VSS
==================  ==========  ==========
T4 (flow run 24)    2.36%       2.43%
Denser M8, M9       1.34%       1.40%
and 11 columns      0.53%       0.68%
==================  ==========  ==========

3 Timing
========

Flow run 25 with the new grid and constraints: the quick sign-off
(``make tile-quick-signoff``) passed every slack item but one, setup at SS
of -2.3 ps from challenge_valid to u_challenge_port.value[28] (4
endpoints); removal and the reset clears to the outputs passed.

Diagnosis. Hold repair had put four hold buffers (105 ps at SS) on each
challenge bit's D net, which the wide enable from challenge_valid shares
with the short path from challenge_data that needed them. The routed ECO
had not mended it: the router's own timer reads the resets' port-to-port
paths 70 ps worse than sign-off (it takes the reference pin's latency late
at one end and early at the other), and its repair stopped on those.

Tries, each from the routed database of run 25 (about 3 minutes each):

- run 26: the port-to-port paths left out of the ECO session. Hold repair
  then delayed axi_rst_n's clear to the AXI readies by 80 ps in its own
  view, unseen by setup; taken back.
- run 27: 20 ps of setup margin and rounds for any gain: no change on the
  challenge paths.
- runs 28 to 30: the hold chains of the challenge (62 bits) and load (331
  bits) registers moved in front of the selecting gate's data pin, the
  touched nets rerouted. The router's timing then shows only the
  port-to-port paths; run 32 is run 30 without a clock uncertainty on
  u_part0's clock pin (run 26) or a check derate on u_part0 (run 31),
  which were tried for the flat hold below and changed nothing there.

Sign-off of run 30's layout, slack and electrical only: all 73 slack items
met (setup +37.8 ps, hold +9.6 ps).

Flat timing of run 32 (own script) reads hold in shift at FF 6.7 ps short
on u_round_sequencer.ld_data[159] to u_part0's load_data register, where
the partition's views leave it met: the top and u_part0 share slot clock 0
on different trees. Ten inputs of u_part0 have under 10 ps in flat timing
(flow/tile/part0_hold_pins.txt, from make tile-part0-hold-pins on run 32).
Run T6 gives each of them two delay buffers in the ECO stage.

4 Sign-off runs
===============

T5 (``signoff run signoff/gkr_tile.toml --record --out
build/signoff_tile_t5``, flow run 32): SIGNOFF FAIL, 25 passed. Every
slack item met (setup +37.8 ps, output setup on rst_n to challenge_ready
+38.3 ps, hold +9.6 ps at FF); clocks (port-register skew 21 ps of 44),
structure, drc, lvs, routing, equiv, rtl, bench, coverage and mutants
passed. Failed:

=============  ===================================================================
Check          Failing lines and what followed
=============  ===================================================================
gatesim        final netlist, every run from seed1: partition_io kind_spacing at
               1 ns. The checks armed on one cycle of a reset register's random
               start value; they now wait for seven low edges (4b6e268).
ir             VSS 2.76% at every partition, VDD 1.22% in the spine: the
               partitions' current entered down their centre lines; the
               abstract's supply straps are now in pieces (4a0c2c3).
sdc,           test_rst_n and scan_en in shift and capture: the tester's mean
constrained    arrival was taken before the slot clocks existed (9c3abf3).
levels         the partition's RTL files changed during the run.
=============  ===================================================================

T6 (``--out build/signoff_tile_t6``, flow run 33 with all of the above
and the hold ECO into u_part0): SIGNOFF FAIL, 29 passed, levels failed.
The partition's re-run P8 had failed record (two new bench figures), so no
partition run had judged its newly merged GDS; the tile's power then took
the partitions at their Liberty view's power, none, and its IR figures
(1.21% VDD, 1.19% VSS) do not count them. Slack, clocks, gatesim (24 of
24), drc, lvs, mutants (29 of 30, 15 of 20) and coverage (99.7% lines,
99.7% branches) passed.

T7 (``--record --out build/signoff_tile_t7``, the same layout, after the
partition's P8 run with ``--record`` passed): SIGNOFF PASS, 30 checks
passed (frozen, antenna, faults and record having nothing to judge; record
wrote the tile's figures). With the partitions counted at their own run's
54.51 mW (249.7 mW in all), IR drop is 1.25% on VDD and 1.26% on VSS
against 2.0%, worst in the spine; the partitions read 0.16% to 0.20%.
Setup +37.8 ps, hold +9.6 ps, port-register skew 21 ps of 44, mutants 29
of 30 and 15 of 20, coverage 99.7% of lines and branches. The check lines
are in runs/excerpts/t7_tile_signoff.txt.

The worst shift slot (make shift-slot-ir-tile on flow run 33, while the
partition had no passing run): power over one slot period 7.96 mW for the
top alone, drop 0.278% VDD and 0.340% VSS, bound 1.11% and 1.36% for the
top's cells; u_part0 at four times its period power (34.34 mW) on the
tile's grid adds 0.33% and 0.43% by the project's estimate, so the tile's
bound is 1.44% VDD and 1.79% VSS against 2.0%.
