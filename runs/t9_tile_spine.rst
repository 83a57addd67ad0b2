.. ============================================================================
.. t9_tile_spine.rst : tile of the second revision in a 100 um spine
.. ============================================================================

=========================================================
Run T9: Tile of the second revision in a 100 um spine
=========================================================

T9 built the tile's layout from release run R7's partition (the same
files, copied) with the spine widened from 90 to 100 um (commit e72acdc).
Every tile stage ran again from the floorplan. The make targets of commit
823418f then had nothing left to do on this build, so its content equals
what that commit builds.

1 Global route
==============

At 100 um the global route left 4 gcell edges over after repair, within
the stage's limit of 5 and none in the channels, and the detailed router
finished with no violation. The tile is 530.496 x 313.2 um, 1.69:1, and
the bump array keeps 36 VDD and 30 VSS bumps (signoff/gkr_tile.bumps.toml
written anew).

2 Timing
========

The first build kept 5 ps of hold in hand in the ECO stage. The sign-off
command's slack check (``--only slack,electrical``) then read:

::

    FAIL  slack        71 of 72 items passed
            fail hold/func/FF: -0.002108 ns (at least 0), load_data[50] to
            u_load_port.entry[1][50]$_DFFE_PP_/D; 2 of 19337 endpoints miss
    figures: setup_slack_ns=0.038023 hold_slack_ns=-0.002108

The ECO session had left those inputs at +5.5 ps by its own extraction,
and the final routes and fill took 7.6 ps from them. Commit 823418f keeps
15 ps in hand. The ECO, fill and final stages ran again, and the flow's
own functional hold at FF went from -5.5 to +4.9 ps. The flow's setup
misses are the reset ports' paths to the handshake outputs (rst_n to
challenge_ready -34.2 ps, axi_rst_n to s_axi_rvalid -20.9 ps), which the
router's timer reads about 70 ps below sign-off. Every path between
registers met in the flow.

3 Sign-off
==========

The whole tile sign-off ran on T9's layout in its clone, with R7's
partition run linked in as build/signoff/gkr_partition. It had not
finished when this record was written. The following lines are from its
log, with the worst slacks from its timing tables.

::

    PASS  rebuilt      (bump feed points equal to the committed file)
    PASS  equiv        6 of 6 items passed
    PASS  slack        72 of 72 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    ERROR power        0 of 1 items passed
            error run: macro.report: there is no file
            build/signoff/gkr_partition/report.json
    ERROR ir           0 of 1 items passed

==============================  ==================  =====================================
Scene                           Worst slack         Path
==============================  ==================  =====================================
func, SS, setup                 +38.0 ps            rst_n to challenge_ready
func, FF, hold                  +2.8 ps             load_data[14] to the load port
shift and capture, SS, setup    +301.6 ps           test_rst_n to a slot gate
shift and capture, FF, hold     +13.4 ps            a scan path in the round sequencer
==============================  ==================  =====================================

The power and IR checks read the partition's run through its report
file, which the link did not give them. A run of those two checks with
the partition report copied into T9's folder was started, and had not
finished either. Mutants, DRC and levels had not reported.

The project's own checks on T9's layouts passed scan shift through all 8
partition and 9 top chains, SLVT share (2.94% and 5.28%), four-state
reset, slot clocks and the reset release proof, and the partition's
worst-shift-slot bound (0.095% VDD, 0.114% VSS). Flat timing failed:

::

    Error: flat_timing.tcl, 213 flat timing misses inside the tile:
    shift_fast setup 2192.5 ps, hold -1.2 ps; capture_fast setup 2192.5 ps,
    hold -1.2 ps

The misses are scan paths inside the partitions, such as
u_part0/u_reduce.sum_valid to u_part0/lanes[1].u_lane.emitted0[8]/SI,
where a register's output feeds the next one's scan input with no cell
between. Read flat, the capture register's clock arrives 34 ps after the
launch's, against the partition's own analysis, and the 8 ps of hold
uncertainty is not covered. The partition's layout needs more hold margin
on its scan paths.
