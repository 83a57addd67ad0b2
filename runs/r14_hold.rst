.. ============================================================================
.. r14_hold.rst : hold repair by class, trials T11 to T13, release run R14
.. ============================================================================

==========================================================
Runs T11 to T13 and R14: Hold Repair at Its Causes
==========================================================

Release 1.1 (run R13) carried 8,886 hold buffers in each partition, 35,544
in its four copies, and 6,198 in the top, against 37,348 synthesized cells
a partition. This record classes those buffers by the paths that they
serve, traces each large class to its cause on R13's layouts, and gives the
changes that followed with their trials and release run R14.

1 Hold buffers of release 1.1 by class
======================================

``make partition-hold-classes`` and ``make tile-hold-classes``
(scripts/hold_classes.tcl) read a routed level at the fast corner in the
three sign-off modes, each mode with its own scene and parasitics. Each
buffer that hold repair inserted is classed by the worst hold path through
it, by where that path starts and ends. The tables give the buffers, their
area, the endpoints they serve, the worst hold slack of those paths, the
same slack less the delay of the hold buffers on the path ("without"), and
the buffers whose path would miss hold at zero margin without them
("needed"). "Without" keeps the loads as they are, so it is an estimate.
The reports of R13 and R14 are in runs/excerpts
(r13_partition_hold_classes.txt to r14_tile_hold_classes.txt).

The classes of R13's partition:

==================================  =======  =========  =========  =======  ========  ======
Class                               Buffers  Area um2   Endpoints  Worst    Without   Needed
==================================  =======  =========  =========  =======  ========  ======
Register to register scan input     5,253    395.0      4,811      +19.5    -23.1     524
Input port to register data         1,951    167.7      419        +31.3    -39.9     1,942
Register to bank input              1,466    123.1      359        +35.0    -72.9     1,315
Register to register data           195      15.0       160        +24.0    -2.8      9
Input port to register scan input   8        0.8        4          +33.6    -16.9     6
Untimed in every mode               13       1.2        13         n/a      n/a       0
Total                               8,886    702.7
==================================  =======  =========  =========  =======  ========  ======

The classes of R13's top (the partitions by their fast timing view):

==================================  =======  =========  =========  =======  ========  ======
Class                               Buffers  Area um2   Endpoints  Worst    Without   Needed
==================================  =======  =========  =========  =======  ========  ======
Partition to register data          2,398    199.3      577        +25.2    -50.3     2,023
Register to register scan input     1,782    134.9      1,546      +15.3    -62.1     186
Input port to register data         1,135    97.9       441        +17.9    -42.7     1,128
Register to partition               517      40.9       283        +30.4    +9.6      0
Register to register data           265      21.7       77         +16.1    -44.9     78
Register to bank input              76       5.5        76         +18.7    +3.1      0
Input port to register scan input   12       0.9        1          +139.5   -2.3      12
Input port to register scan enable  11       0.9        3          +1182.7  +1100.2   0
Register to output port             2        0.2        2          +17.4    +2.4      0
Total                               6,198    502.0
==================================  =======  =========  =========  =======  ========  ======

Slacks are in ps. The "untimed" buffers sit on pins that case analysis
holds in every sign-off mode; the flow's constraints leave the test
controls free, which is where they were inserted.

2 Margins and the gaps they cover
=================================

The partition repaired hold to 20 ps in its tree and global route stages
since commit 1b6d97a, which answered the tile's flat timing reading
-1.2 ps on 213 scan paths of run T9. Run R10 traced that reading to
parasitics read before the test modes' scenes existed, so the margin
answered a reading that no longer stands. On R13, after the 20 ps repair,
the partition's own sign-off read +14.7 ps at the fast corner and the
tile's flat timing read +14.7 ps inside the partitions: no gap between the
partition alone and the partition in the tile. Only 524 of the 5,253 scan
shift buffers and 9 of the 195 register path buffers served a path that
would miss hold at zero margin.

The margin went to 10 ps in trial T11 and then to 5 ps in T12. T11's
partition read +9.4 ps in its flow's final stage, +9.2 ps in sign-off and
+9.4 ps in flat timing. T12's margin of 5 ps left the count at 1,748
against T11's 1,728, and the flow's final hold at +9.5 ps: below 10 ps the
margin no longer sets the count, which is then set by the paths of
sections 3 and 4 and by the size of the smallest buffer (about 12 ps at the
fast corner). A trial T13 that repaired hold on the global routes only, and
not on the placement after the tree, took 1,988 buffers, and was dropped.

The top repaired hold to 10 ps in its tree and global route stages and to
15 ps in the routed ECO, whose comment cited run T9, where the test modes'
scenes had no parasitics. On R13 the ECO's final hold read +15.0 ps and
sign-off +13.8 ps, a gap of 1.2 ps. The top now repairs to 5 ps before
routing and to 8 ps in the ECO.

3 Bank clocks
=============

The flow clocks each lane's bank pair from a buffer beside its clock pins,
fed from the net of the free tree whose arrival comes nearest to an aim of
20 ps before the registers' mean at the fast corner. The search took only
nets whose driver lay within 150 um. R13's log:

::

    Free tree: 62 buffers, bank clock aimed at 165.0 ps at the fast corner
    Lane 3 banks: clock at 253.8 ps at the fast corner
    Lane 2 banks: clock at 155.9 ps at the fast corner
    Lane 1 banks: clock at 192.5 ps at the fast corner
    Lane 0 banks: clock at 153.1 ps at the fast corner

Lane 3's banks lie in the corner farthest from the root, where no early
net was within reach, and were clocked 84 ps after the registers' mean;
lane 1's were 27 ps late. Their inputs need 50 ps of hold, which took most
of the class's 1,466 buffers (worst -72.9 ps without them, at lane 1's
write data). The bank inputs' worst setup had 121 ps in hand at the slow
corner (an address bit of lane 3), and the read paths 350 ps.

Every net of the free tree is now tried, and the aim is 80 ps ahead. The
nearest that any net brings the banks is the root net, 135 to 167 ps at
the fast corner, 18 to 50 ps ahead of the mean, and the class fell to 42
buffers, none of them needed at zero margin.

4 Partition data input budgets
==============================

The partition's input hold budgets were -min 0 against its reference
register, which assumes that the top's data change at that register's
clock edge. The top launches them from its own registers, through the
spine's buffers and wires. ``scripts/partition_input_context.tcl`` reads
the tile in flat timing at the fast corner, each copy by its own netlist
and parasitics, and gives the earliest data at each copy's inputs less the
mean early clock arrival of that copy's registers (u_part0 alone in the
test modes, since only it shares slot clock 0 with the top; reports in
runs/excerpts, r13_partition_inputs.txt and r14_partition_inputs.txt):

====================  ======================  ======================
Input group           R13, functional         R13, u_part0 in test
                      (least over copies)     modes
====================  ======================  ======================
Load (ld_*)           +94.3 ps                -5.9 ps
Broadcast (bc_*)      +82.7 ps                +16.5 ps
Challenge (ch_*)      +97.2 ps                +3.4 ps
Reset and test        +86.1 ps                +16.2 ps
====================  ======================  ======================

The data inputs now take 30 ps of the top's launch for hold, in every mode
(constraints, gkr_partition.common.sdc, and the sign-off's port entry).
The reset and test inputs keep 0. In the test modes u_part0 has less than
30 ps from the top, so the top's own hold repair, which times u_part0 by
its timing view, delays those inputs, and the flat timing of the own
checks judges the result. That moves the test-mode hold delay of the data
inputs from the four partition copies to one place at the top.

The input class fell to 743 buffers in T12, none of them needed at zero
margin, whose paths read +25.2 ps at worst with them. The budget is
counted from the reference register at the mean, but the input registers
(u_io) sit on the free tree about 29 ps after the lanes' gated trees (T12,
u_io.load_data[206]: reference at 159.8 ps, capture at 189.0 ps), and the
repairs before and after routing each added a whole buffer. That skew
between the free and the gated trees stays, and is listed.

5 The top's classes
===================

The top's inputs from the chip keep their budget of -min 0, which is the
tile's interface (Integration Notes). Nearly all of the class's buffers
are needed at zero margin, since the capturing registers sit up to 44 ps
after the reference register (R13, load_data[148]: reference at 337.5 ps,
u_load_port.entry[1][148] at 381.7 ps), within the port-register skew that
sign-off allows. The class stays, as R13 and T12 show.

Partition outputs are captured by the top's registers, which the tree
builder balances against the partitions' internal registers through the
insertion delay of their views, at the slow corner. At the fast corner the
top's registers then come about 55 ps after the partitions' (R13,
u_cross_reduce.boundary_sum2[0][51]: u_part0's clock pin at 142.3 ps, the
capture register at 382.0 ps, the partition's clock-to-output 201.3 ps).
Clocking the partitions later would trade this against the top's data into
u_part0 in the test modes (section 4) and against the partitions' output
setup (+80 ps at the slow corner on R13), and was not tried.

The class "register to partition" grew from 517 buffers to 1,638 in T12,
since the top now carries u_part0's test-mode input delay (section 4).

6 Trials
========

The trials ran in the working build at 8 threads, each from the stage that
its change touched. The figures are the flow's and, where named, the
sign-off command's slack check alone (``--only slack,electrical,clocks``).

The trials' figures, with R13's for comparison (hold buffers as
scripts/hold_classes.tcl counts them; slack in ps, sign-off where named):

===============================  ==========  ==========  ==========  ==========
Figure                           R13         T11         T12         T13
===============================  ==========  ==========  ==========  ==========
Partition margin, before and     20, 20      10, 10      5, 5        none, 5
on the global routes (ps)
Partition hold buffers           8,886       1,728       1,748       1,988
Top hold buffers                 6,198       6,179       5,038       n/a
Partition setup (sign-off, SS)   +58.7       +67.1       +40.2       +39.5 (flow)
Partition hold (sign-off, FF)    +14.7       +9.2        +9.4        +9.4 (flow)
Tile setup (sign-off, SS)        +26.3       +23.7       +13.6       n/a
Tile output setup (sign-off)     +27.5       +42.3       +43.8       n/a
Tile hold (sign-off, FF)         +13.8       +8.9        +8.2        n/a
Flat timing, worst hold          +14.7       +9.4        n/a         n/a
===============================  ==========  ==========  ==========  ==========

T11 carries every change of sections 2 to 4 and the top's margins. Its flat
timing (``make tile-flat-timing``, with the port paths judged) passed in
every scene: paths between registers and macros +32.0 ps setup at slow and
+9.4 ps hold at fast, port paths +21.1 ps input setup and +12.2 ps input
hold at fast. T12's lower partition margin gave no fewer buffers and less
setup at both levels, and T13 more buffers, so T11's settings went into
the release (commit 9da0a46). T11's classes, against R13's above:

==================================  =========  =========  ==========  ==========
Class                               Partition  Partition  Top, R13    Top, T11
                                    R13        T11
==================================  =========  =========  ==========  ==========
Register to register scan input     5,253      986        1,782       1,306
Input port to register data         1,951      690        1,135       1,223
Register to bank input              1,466      42         76          115
Register to register data           195        0          265         294
Partition to register data          n/a        n/a        2,398       1,412
Register to partition               n/a        n/a        517         1,811
Other                               21         10         25          18
Total                               8,886      1,728      6,198       6,179
==================================  =========  =========  ==========  ==========

In the tile's flat timing of T11 the top delivers its data at least
48.4 ps after the mean clock of the partitions' registers in functional
mode, and, at u_part0 in the test modes, 5.4 ps on the load inputs and
41.0 and 44.9 ps on broadcast and challenge (``make
tile-partition-inputs``). The load inputs get less than the 30 ps budget
there; their hold in flat timing still has room, since the flat check
passed with +9.4 ps at worst, but the budget is not what the top delivers
at those pins, and this is listed.

7 Release run R14
=================

R14 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean clone
at commit a93a3cd with an empty build folder, started at 15:45 and ended
at 17:41, own checks included, followed by ``make THREADS=8 handoff``,
``make THREADS=8 handoff-selftest`` and ``signoff run --release`` at each
level (``-j 4``) in the same clone. Its synthesized netlists equal R13's
and T11's, and its final layouts (DEF and netlist) equal T11's, file for
file: the RTL changes since R13 are simulation checks that synthesis does
not read.

Sign-off (verdict lines in runs/excerpts, r14_partition_signoff.txt and
r14_tile_signoff.txt):

::

    SIGNOFF PASS gkr_partition: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS gkr_tile: 30 passed; not applicable: frozen, antenna,
    faults, record

The outline goals of the lock passed at both levels (partition die
32,218.3 um2, tile 166,151.3 um2). Figures against R13, from the sign-off
reports (power on the sustained workload at the typical corner; the
tile's power counts its partitions):

==============================  ==============  ==============  ==============  ==============
Figure                          Partition R13   Partition R14   Top R13         Top R14
==============================  ==============  ==============  ==============  ==============
Hold buffers                    8,886           1,728           6,198           6,179
Placed cells                    50,705          43,523          53,702          53,573
Standard-cell area (um2)        7,385.2         6,829.3         7,622.9         7,624.1
Power (mW)                      51.20           50.81           239.03          237.51
Leakage (mW)                    1.084           1.083           0.738           0.754
Setup, func SS (ps)             +58.7           +67.1           +26.3           +23.7
Setup, shift and capture (ps)   +4,614          +4,699          +328.8          +333.9
Hold, FF (ps)                   +14.7           +9.2            +13.8           +8.9
Port register skew (ps)         28.8            5.4             17.4            16.4
IR drop, VDD and VSS            0.23%, 0.23%    0.24%, 0.24%    1.41%, 0.90%    1.21%, 0.87%
==============================  ==============  ==============  ==============  ==============

With its four partitions the tile went from 41,742 hold buffers to 13,091,
from 256,522 placed cells to 227,665 and from 37,164 to 34,941 um2 of
standard cells. The power fell by 0.8% at the partition and 0.6% at the
tile: the hold buffers were regular-Vt buffers, whose share of the
typical-corner power was small. The partition's hold slack is 5.5 ps
lower and the tile's 4.9 ps, the margins having gone from 20 to 10 ps and
from 10 and 15 to 5 and 8 ps.

The own checks all passed (runs/excerpts, r14_own_checks.txt), among them
the flat timing with the port paths judged (paths between registers and
macros +32.0 ps setup and +9.4 ps hold; port paths +21.1 ps setup and
+12.2 ps hold), its self-test, the challenge budget's self-test and the
four proofs. The worst shift slot's bounds read 0.097% VDD and 0.113% VSS
in the partition, 1.48% and 1.27% at the top. The hand-off built every
view, the test modes' among them, and every check passed (runs/excerpts,
r14_handoff.txt): 120 functional, 144 shift and 204 capture arcs of the
tile, none more than 1.39 ps from the layout, and 60 arcs of the
partition, none more than 0.41 ps.

``signoff run --release`` at each level (``-j 4``), in the same clone once
the figures were recorded, ended at 19:33 (runs/excerpts,
r14_partition_release.txt and r14_tile_release.txt):

::

    SIGNOFF PASS gkr_partition: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS gkr_tile: 31 passed; not applicable: frozen, antenna,
    faults

The partition's release run counts 18 of 20 control mutants: it does not
run the partition bench, which catches mutant 90 (lane 1's write_valid
kept through reset) in the normal run, as in R13.

The tool row (signoff/pending) was tried again on T11's partition
layout, the same as R14's, with sign-off version 1.6d, and refused as
before (runs/excerpts, shift_slot_window_retry.txt).
