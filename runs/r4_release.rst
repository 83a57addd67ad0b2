.. ============================================================================
.. r4_release.rst : release runs of the second revision
.. ============================================================================

=====================================================
Runs R4 to R7: Release runs of the second revision
=====================================================

Each run is ``make THREADS=8 signoff`` in a fresh clone of the repository
with an empty build folder, so synthesis and both layouts are built anew.
The second revision adds product gates (commit 124e575 and after).

1 Starts that were stopped early
================================

Two starts were stopped in the partition's layout, before any figure
counted. The first, at 3eda434, would have stitched the top's 8,633
registers into 7 chains of about 1,231, 23% longer than the partitions'
998: commit a1ff7e1 gives the top 9 chains (41 scan ports). The second, at
a1ff7e1, would have failed the tile's rebuilt check: the partition grew
from 149.04 to 151.20 um, so the bump array, centred on the die, moved by
2.16 um, and commit 6bd4bf5 writes the committed bump file anew.

2 Run R4
========

R4 ran at commit 6bd4bf5. The partition's layout met timing in the flow
(setup +28.5 ps, hold +10.2 ps) and routed with no violation, and its
sign-off passed every check that had reported (lock, placement, size,
structure, grid, design, electrical, parasitics, corners, slack, crossings
and lvs) when the run was stopped. The tile's flow read one setup miss at
SS, from the shape register through the STATUS phase decode to the
register file's read data, with seven hold buffers on that input:

::

    -29.4 Startpoint: u_round_sequencer.gate_bits[3]
          Endpoint:   u_axil_regs.s_axi_rdata[16]   (clk_axi)

Commit 1408bae gives the register file a registered copy of every STATUS
field, one cycle behind, in the core's clock domain. The bench passed the
axi, reset_core, workload, kinds and chain runs on it, and the four-state
reset and slot clock checks passed.

3 Run R5
========

R5 ran at commit 1408bae. The STATUS path met (clk_axi +30.9 ps), but the
tile's flow ended with a miss in the spine:

::

    -22.7 Startpoint: u_predicate_unit.job[2]
          Endpoint:   u_predicate_unit.u_mult0.part_product_q[13][8]

The ECO stage's log showed why its repair had left it. Before repair the
session read -151.2 ps on challenge_ready, and the clock tree and global
route stages read -250 and -213 ps. The repair set that end apart and
undid its rounds for too little gain. The flow's constraints count each
output's budget from the reference register's late arrival, which they
read once when the constraints are sourced, and these stages source them
before they propagate their clocks. They therefore took an ideal arrival
and timed every output a clock latency short. The final stage, which
propagates first, read the outputs as met. Commit b641d72 propagates the
clocks in the constraints before the arrival is read.

4 Run R6
========

R6 ran at commit b641d72. Its clock tree and global route stages read the
same figures as R5's, to the picosecond (-250.0 and -190.9 ps on
challenge_ready). Propagating the clocks was not enough, because those
stages source the constraints before their clock wires have parasitics, so
the arrival read at that moment is still too early. R6 was stopped in its
ECO stage. Commit a8a94ef takes the late-arrival budgets back, so the
outputs are captured against the reference register as in release run R3.

5 Run R7
========

R7 ran at commit a8a94ef. The partition's layout (from an empty folder)
met timing in the flow and routed with no violation, with the outline of
the second revision's netlist at 53%: core 212.004 x 151.20 um, 52.7%.
The tile's global route stopped the run:

::

    Global route overflow after a new route: 9 gcell edges
    Error: global_route.tcl, 97 9 gcell edges overflow after repair, 0 of
    them in the channels

The overflow lay on M2 to M5 in the spine at the west spine SRAMs' pin
edge (tightest gcell at 241.7, 179.0 um, 121% of what the detailed router
can fill), with the spine's layers at about 60%. The top's 36,026 cells
are 25% more than the first revision's, in the same 90 um spine. Commit
e72acdc widens the spine to 100 um (run T9, runs/t9_tile_spine.rst).

R7's partition was signed off on its own (``signoff run
signoff/gkr_partition.toml`` in R7's clone, after ``make partition-gds``).
The following lines are from its log.

::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload,seed=1: fails from seed1, ones:
            Assertion failed in gkr_tile_tb.dut.u_predicate_unit.lane_one_user
    FAIL  record       15 of 21 items passed
    figures: setup_slack_ns=0.060756 hold_slack_ns=0.009857 power_mw=50.98
    SIGNOFF FAIL gkr_partition (not signed off): 26 passed; failed: gatesim, record

The gate-level runs start the top's RTL from random or all-ones registers,
and the predicate unit's new schedule checks judged from the first edge,
before the reset synchronizer had cleared. Commit cc84c2a arms them after
a core reset, as the lanes' checks are. The bench run axi then passed
from a random start, where it had failed on the same assertion before.
The record check failed because runs/signoff.csv held the first
revision's figures (36,073 cells, 54.51 mW); a run with ``--record``
writes them anew.

The partition's IR drop is 0.231% on VDD and 0.233% on VSS (1.63 mV at
bank_clock_buffer_0), against 0.390% and 0.365% in R3, from the grid of
run P10. Its power is 50.98 mW.
