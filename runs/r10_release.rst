.. ============================================================================
.. r10_release.rst : release runs R8 to R12 of the second revision
.. ============================================================================

=====================================================
Runs R8 to R12: Release runs of the second revision
=====================================================

Each run is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder. ``--record`` writes the run's figures to
runs/signoff.csv, whose figures were still the first revision's.

1 Causes fixed before R8
========================

Run T9's tile sign-off had reported two more groups before the last
session stopped it. Its clocks check failed one item:

::

    FAIL  clocks       26 of 27 items passed
            fail port_skew/func/SS/clk: 0.046167 ns (at most 0.044444),
            u_clock_control.u_core_reset.reset_out_n$_DFF_PN0_/CLK at 0.5439,
            mean 0.5901; 2 of 928 port registers over

The core reset synchronizer's two registers take rst_n, so they are port
registers. The clock tree stage had aimed them 15 ps ahead of the mean and
chosen their buffer's feed with the buffer below the core's lower edge.
Legalisation then moved the buffer 36 um up, and at the end of the stage
the registers were already 39 ps ahead. The router's own timer on T9's
routed tile read them 49.6 ps ahead, within 4 ps of sign-off. Commit
1b6d97a legalises every detached group's buffer first, chooses its feed
twice from where it stands, and aims the synchronizer at the mean.

The tile's flat timing on T9 had read hold -1.2 ps on 213 scan paths
inside the partitions, where the partition's own sign-off read +9.9 ps.
The same commit repairs the partition's hold to 20 ps instead of 10. That
took 8,878 hold buffers in the partition's clock tree and global route
stages, against 4,483 in R7, and the partition's area from 18,444 to
18,768 um2 (58% to 59% of the core). The flow's final hold at the fast
corner went from +10.2 to +14.7 ps.

2 Run R8
========

R8 ran at commit 1b6d97a and built both layouts. While its partition
sign-off ran, a flat timing run was started by hand in the same build
folder with four threads instead of eight. The stages' stamps hold the
thread count, so that make rebuilt the partition's layout and the tile's
first stages under the running sign-off. R8 was stopped, and none of its
sign-off results counts. The partition's layout before the rebuild had
the same flow figures as R9's and R10's (setup +28.2 ps at slow, hold
+14.7 ps at fast).

3 Run R9
========

R9 ran at commit a5276be, which added a bank read probe to the tile bench
for an exact check of ROUND_CYCLES. The sign-off's design check refused
it:

::

    FAIL  design       13 of 14 items passed
            fail bench/inside: 1 places where the bench reaches inside the
            design: tb/gkr_tile_tb.sv:447 bind fakeram_256x128

Commit de325ea takes the probe out and keeps the shapes run's check that
ROUND_CYCLES grows by exactly one when each challenge comes a cycle later,
which still kills mutant 2. R9 was stopped in its partition sign-off. A
slack run on R9's tile (``--only clocks,slack``) passed 72 of 72 slack
items before it was stopped.

4 Run R10
=========

R10 ran at commit de325ea, with the same flow inputs as R9, so its
layouts are R9's.

The partition's sign-off ended in SIGNOFF PASS:

::

    SIGNOFF PASS gkr_partition

with 27 checks passed and the rest not applicable (frozen, antenna,
rebuilt, levels, goals, faults, and record, which wrote the 20 figures to
runs/signoff.csv without comparing them). Setup +58.72 ps, hold
+14.65 ps, power 51.20 mW, IR drop 0.231% VDD and 0.232% VSS against
0.4%, 37,348 synthesized and 50,705 placed cells, mutants 30 of 30 and 19
of 20 control (survivor 102), coverage 100% lines and branches, gate-level
simulation 24 of 24, DRC and LVS pass, copy round 1,045 cycles.

The tile's sign-off had passed lock, rebuilt, placement, size, structure,
design, grid, crossings, equivalence, parasitics, electrical, slack (72
of 72), corners and LVS when the machine was restarted, which ended every
run. Its clocks, power, IR, bench, mutants, gate-level simulation, DRC and
the own checks had not reported, and the build folder was lost with the
restart. R10 is therefore not a release run; its figures above are the
partition's only.

Before the restart, ``make THREADS=8 handoff`` had built every view on
R10's layouts. The LEF, pin order and chain checks passed, and the
Liberty check passed at every corner but one: the tile's slow view gives
result_ready a setup of -159.30 ps (rise) and -141.29 ps (fall), where the
router's timer on the same netlist reads -163.69 ps and -145.61 ps, 4.4 ps
apart against the check's 3 ps. Section 5 gives what was found on R11's
layouts.

5 Run R11
=========

R11 ran at commit a1be548, whose flow inputs are R10's, and rebuilt the
same layouts: the partition's final flow timing (setup +28.2 ps at slow,
hold +14.7 ps at fast) and the tile's (setup -32.2 ps at slow on the
reset port paths, hold +15.0 ps at fast in functional mode, -19.3 ps in
shift) equal R10's. The partition's sign-off ended in

::

    SIGNOFF PASS gkr_partition: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

R11's layouts were copied to a working folder for two looks while its
sign-off went on.

The hand-off's Liberty check failed as on R10, on the tile's slow view
only:

::

    LIBERTY FAIL result_ready         setup rise view   -159.30 ps, layout   -163.69 ps, difference   +4.39 ps (limit 3.00)
    LIBERTY FAIL result_ready         setup fall view   -141.29 ps, layout   -145.61 ps, difference   +4.32 ps (limit 3.00)
    LIBERTY FAIL: 2 of 40 arcs, build/handoff/gkr_tile_slow.lib

The router's timer reads the worst setup path from result_ready to
u_round_sequencer.layers[31], through a 32-load buffer. The same reading
from the final database instead of the netlist gives the same -163.69 ps,
and other input slews on the other ports leave it unchanged. A view
written in the same session without derates is 4.2 ps apart as well
(-205.58 ps against -209.76 ps), so the difference is not the derates.
Every other arc of the view is within 0.0 to 1.1 ps. The cause inside the
view writer was not found; the view is the more pessimistic side, by
4.4 ps on a setup of -159 ps. It stays a listed miss.

The own flat timing read hold -1.2 ps in shift and capture on 213 scan
paths inside the partitions, as on T9, although the partition's own hold
margin had gone from 10 to 20 ps. The worst path, from
u_part0/u_reduce.sum_valid to lanes[1].u_lane.emitted0[8]/SI, read
+33.7 ps in the partition alone, where the flat report showed a 0.0 ps
wire and a clock-to-output of 27.7 ps instead of 44.4 ps. A net on that
path had 6.377 fF of wire in the functional scenes and none in the test
modes' scenes:

::

    == shift_fast
     Wire capacitance: 0.000

Parasitics reach only the scenes that exist when the file is read, and
the flat script read them before it defined the shift and capture scenes.
Read after the scenes, the same path reads +33.7 ps flat too. The flow's
final report and its search for u_part0's short inputs in shift
(flow/tile/part0_hold.tcl) had the same order, so the flow's shift hold
of -19.3 ps was a reading on bare wires, which is why sign-off never saw
it. The ECO stage extracts after its scenes exist and was not affected.

The fix (flow/tile/scene_parasitics.tcl) reads each file once for each
scene after all scenes exist, in the flat timing, the hold pin search and
the final report, and checks in each of them that twenty nets of the top
and of each partition copy carry the same wire capacitance in every
scene, and more than none. The check was seen to fail on the old order:

::

    Error: flat_bad.tcl, 85 top has no wire capacitance in scene shift_slow:
    its parasitics do not apply there

With the fix, the flat timing of R11's layouts meets every path between
registers and macros:

::

    scene            setup_ps    hold_ps
    func_slow            28.8       34.0
    func_fast           383.4       14.7
    shift_slow         1793.8       34.0
    shift_fast         2129.5       14.7
    capture_slow       1793.8       34.0
    capture_fast       2129.5       14.7

The shift-slot window was tried again on R11's partition layout through
the sign-off command, which refused it as before (runs/excerpts,
shift_slot_window_retry.txt).

Before the fix, the ECO stage put four delay buffers on u_part0's
ld_data[132], [134], [139] and [140], which the bare-wire reading had
found 9.5 to -5.5 ps short in shift. With the wires, no input of u_part0
is under 10 ps, so the fix changes the tile's layout by those four
buffers. A build of the fix's commit in a working folder gave the tile
slack check 72 of 72 (setup +16.4 ps, hold +14.2 ps) before R11 was
stopped in its tile sign-off and the release run was started again at
the fix's commit (R12). By then R11's tile sign-off, on the layout with
the four buffers, had passed every check that had reported, all but
mutants and DRC: slack 72 of 72, clocks 27 of 27, gate-level simulation
24 of 24, IR drop 1.34% VDD against 2.0%.

6 Run R12: release 1.0
======================

R12 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean clone
at commit b535931 with an empty build folder, started at 01:39 and ended
at 04:05, own checks included. Its layouts equal those of the working folder's build of the
same commit, netlist for netlist.

Flow figures: the partition's final setup +28.2 ps at slow and hold
+14.7 ps at fast; the tile's setup -32.2 ps at slow (rst_n into the core
reset synchronizer, which sign-off reads at +403 ps; see the README's
open list) and hold +15.0 ps at fast in every mode, shift and
capture now on their wires.

Sign-off (verdict lines in runs/excerpts, r12_partition_signoff.txt and
r12_tile_signoff.txt):

::

    SIGNOFF PASS gkr_partition: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS gkr_tile: 30 passed; not applicable: frozen, antenna,
    faults, record

=================================  ==================  ==================
Figure                             gkr_partition       gkr_tile
=================================  ==================  ==================
Setup, worst (func, SS)            +58.7 ps            +16.4 ps
Hold, worst (FF)                   +14.7 ps            +14.2 ps
Port register skew                 28.8 ps             13.7 ps
Power, sustained workload          51.2 mW             239.1 mW
IR drop, VDD and VSS               0.23%, 0.23%        1.34%, 0.89%
Synthesized cells                  37,348              36,003
Placed cells                       50,705              54,198
Die                                213.084 x 151.2 um  530.496 x 313.2 um
Mutants, all and control           30/30, 19/20        28/30, 19/20
Lines and branches covered         100%, 100%          99.9%, 99.9%
Gate-level simulation              24 of 24            24 of 24
DRC violations                     0                   0
=================================  ==================  ==================

The own checks (``make own-checks``, run by ``make signoff`` on R12's
layouts) all passed (runs/excerpts, r12_own_checks.txt): scan shift
through the 8 partition chains and the 9 top chains on the final
netlists; SLVT share 2.68% in the partition and 4.21% in the tile with
its partitions; flat timing between registers and macros, setup +28.8 ps
and hold +14.7 ps, now on the wires in every scene; the four-state reset
check; the slot clocks in test mode; the partition bench with seeds 1
and 2; the reset release, a0 m load and source base proofs, each also
seen to fail on its relaxed case; and the worst shift slot's bounds,
0.141% VDD and 0.114% VSS in the partition against 0.4%, and 1.43% VDD
and 1.35% VSS at the top against 2.0%.

``make THREADS=8 handoff`` in the same clone built every view. Its
checks: LEF pass at both levels (tile 530.496 x 313.2 um, 780 pins;
partition 637 pins), pin order pass (584 south-edge pins), chain
description pass (41 chains), constraints pass (3 mode files, 5 sourced
files), Liberty pass at every corner of both levels but the tile's slow
view, which fails on result_ready's setup as on R10 and R11 (section 5).
``make -k handoff`` ran the chain checks after that failure, and
``make handoff-selftest`` in the same clone saw each view check fail on
its corrupted input (a LEF pin moved to M4, the slow arcs against the
fast view, two pins swapped in the order, a chain a register short, a
missing sourced SDC file).

``signoff run --release`` at each level, in the same clone after
``--record`` had written the figures (runs/excerpts,
r12_partition_release.txt and r12_tile_release.txt):

::

    SIGNOFF PASS gkr_partition: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF PASS gkr_tile: 31 passed; not applicable: frozen, antenna,
    faults

