.. ============================================================================
.. flat_ports.rst : flat timing of the tile's port paths on R13's layout
.. ============================================================================

=====================================================
Flat timing of the tile's port paths on R13's layout
=====================================================

The own flat timing (``make tile-flat-timing``) times the tile with each
partition by its routed netlist and parasitics. Up to release run R13 it
judged only the paths between registers and macros; its port paths read
setup -38.5 ps at slow and were not judged. From commit 6d25670 it times
the port paths as sign-off does and judges them too. This run took R13's
final layouts as built and compared the new figures with R13's tile
sign-off.

1 How the ports are timed
=========================

Each mode is timed at each corner in a session of its own, six scenes in
all, as sign-off times one mode and corner a session. Every session reads
the parasitics before the constraints, and while the constraints are read
the procedure that takes the clocks' mean arrival sees only the top's own
registers, as sign-off sees them with the partitions as blocks. Inputs are
launched at the reference register's late arrival for setup and its early
arrival for hold, which the router's timer does alike. The timer captures
an output at the reference's early arrival for setup and its late one for
hold, where sign-off takes the late one for setup and the early one for
hold, so every output delay with a reference register is moved by the gap
between the two arrivals in the scene. The port paths are timed without
reconvergence credit, since sign-off times both ends of them on the same
side of the clock arrivals. Paths between registers and macros keep the
credit and are timed with the ports cut, as before.

scripts/flat_summary.tcl gathers the six scenes and fails with its own line
for each miss, ``flat timing misses at the ports:`` for a port path and
``flat timing misses inside the tile:`` for the others. A path from an
input to an output counts as an input path and as an output path.

2 Cause of the old port figures
===============================

The old session loaded both corners and every mode, and read the
constraints before the parasitics. Its reference registers were chosen on
bare wires and among the partitions' registers too, its outputs were
captured at the early arrival for setup and at the late one for hold, and
register-launched outputs got reconvergence credit for the tree shared
with the reference. The following table gives the worst slack over all
paths by scene before and after, on the same files.

==============  ==================  ==================
Scene           Before, setup/hold  After, setup/hold
==============  ==================  ==================
func_slow       -38.5 / -26.0 ps    +20.3 / +34.2 ps
func_fast       +74.3 / -27.0 ps    +114.8 / +14.7 ps
shift_slow      +318.3 / +34.2 ps   +318.3 / +34.2 ps
shift_fast      +648.2 / +14.7 ps   +648.2 / +14.7 ps
capture_slow    +318.3 / -52.5 ps   +318.3 / +34.2 ps
capture_fast    +648.2 / -45.9 ps   +648.2 / +14.7 ps
==============  ==================  ==================

The paths between registers and macros read the same as before in every
scene, and so does the hold of each of u_part0's 434 inputs in the test
modes.

3 Port figures against sign-off
===============================

The next table gives the worst port slacks of the flat timing by scene and,
after the bar, R13's tile sign-off at the matching corner (SS for slow, FF
for fast). Sign-off lists each endpoint's worst path only, so its input
figure is the worst over the endpoints whose worst path starts at an
input; its output figures are exact.

==============  ================  ================  ================  ================
Scene           Input setup       Input hold        Output setup      Output hold
==============  ================  ================  ================  ================
func_slow       20.3 | 26.3       49.0 | 52.6       32.0 | 27.5       102.5 | 104.6
func_fast       114.8 | 112.0     17.9 | 17.2       114.8 | 112.0     51.5 | 51.9
shift_slow      318.3 | 328.8     1168.5 | 1192.5   5567.9 | 5539.4   80.1 | 92.1
shift_fast      648.2 | 651.8     1167.0 | 1181.0   5773.5 | 5757.0   40.9 | 48.9
capture_slow    318.3 | 328.8     1068.2 | 1072.6   5567.9 | 5539.4   80.1 | 92.1
capture_fast    648.2 | 651.8     1143.3 | 1146.9   5773.5 | 5757.0   40.9 | 48.9
==============  ================  ================  ================  ================

(ps; the worst output setup is rst_n to challenge_ready in both at func,
+32.0 against +27.5 ps at slow and +114.8 against +112.0 ps at fast.)

The paths between registers and macros read +20.6 ps setup and +34.2 ps
hold at func_slow and +14.7 ps hold at func_fast; sign-off's endpoints
whose worst path is internal read +27.9, +33.2 and +13.8 ps.

4 Remaining differences
=======================

Sign-off extracts the top afresh with its own via resistances, and the flat
session reads the flow's parasitics of the top. To separate that from the
method, func and shift were timed again in scratch folders with sign-off's
extraction of the top (parasitics/SS.spef of R13's sign-off, which equals
its FF.spef) in place of the flow's. The following table gives those
figures beside sign-off's.

==============  ================  ================  ================  ================
Scene           Input setup       Input hold        Output setup      Output hold
==============  ================  ================  ================  ================
func_slow       25.6 | 26.3       49.3 | 52.6       27.5 | 27.5       104.6 | 104.6
func_fast       112.0 | 112.0     17.2 | 17.2       112.0 | 112.0     52.0 | 51.9
shift_slow      328.8 | 328.8     1171.1 | 1192.5   5570.6 | 5539.4   92.2 | 92.1
shift_fast      651.8 | 651.8     1168.2 | 1181.0   5773.4 | 5757.0   49.5 | 48.9
==============  ================  ================  ================  ================

On sign-off's extraction each of the 309 outputs that a register of the
top drives agrees with sign-off within 0.3 ps at func_slow and shift_slow
(1.0 ps in hold at func_fast), the 8 outputs fed from an input agree
exactly at func, and the reference registers of clk_axi are sign-off's
own (u_axil_regs.scratch[20] at SS, write_data[23] at FF). The paths
between registers and macros then read +25.7 / +33.2 ps at func_slow and
+371.8 / +13.8 ps at func_fast, against sign-off's +27.9 / +33.2 and
+371.9 / +13.8 ps. What remains is listed here.

- The extraction. On the flow's parasitics single outputs differ from
  sign-off by up to 35 ps (s_axi_bresp[0], setup 390.0 against 425.4 ps
  at func_slow), and one internal path by 20 ps (point_value[53] to
  part_product_q[16][8], +20.6 against +41.1 ps). At func the worst
  figures of section 3 lie within 6 ps of sign-off's, and the flat one is
  the higher for output setup (+4.5 and +2.8 ps, rst_n to
  challenge_ready) and for input hold at func_fast (+0.7 ps). Output hold
  in the test modes reads 8 to 12 ps lower on the flow's parasitics.
- The partitions. Outputs driven from a partition's scan chain and inputs
  into a partition are timed here on its netlist and in sign-off on its
  timing view, and differ by up to 28 ps (scan_out[11], hold 828.5
  against 857.1 ps at shift_slow, on sign-off's extraction). Input hold
  in the test modes, whose worst paths end inside u_part2, reads up to
  24 ps lower here for the same reason.
- The reference register of clk. It is chosen among registers within
  0.5 ps of the mean, so a change of extraction picks another one
  (u_predicate_unit.r_square[53] here, lane_value[25] in sign-off at SS),
  at no more than 0.4 ps of arrival.
- Launches on the falling edge of shift_clk_0. In shift and capture the
  functional inputs are launched on that edge at the reference. Every
  output fed from such an input (the reset ports to the handshake
  outputs, 8 ports) reads 31.2 ps more setup slack here than in sign-off
  at shift_slow, on sign-off's extraction too, while the falling arrivals
  of the two reference registers differ by 2.4 ps. The cause was not
  found. The smallest of these slacks is 5.5 ns.

5 Corners in one session
========================

The sign-off command's notes say that with several corners loaded, a
generated clock's latency mixes them. With slow and fast loaded together,
as the old session had them, the arrivals of shift_clk_0 and shift_clk_1
at a top register, at u_part0/clk and at a register inside u_part1 in
scene shift_fast equalled those of a session with shift_fast alone, to
the 0.001 ps printed (shift_clk_0 at u_predicate_unit.quad_cross[40],
rising 258.188 to 297.899 ps in both). The figures that do not depend on
the reference registers (every internal figure and every u_part0 input
hold) came out the same in both layouts of the sessions. The session for
each scene is kept, because at_mean_arrival takes the register nearest the
mean at every loaded corner at once, and sign-off takes it at one.

6 Self-test
===========

``make flat-timing-selftest`` times func_slow alone with
tests/cases/flat_tight_output.sdc read after the functional constraints,
which raises challenge_ready's setup budget by 60 ps, and must see the
port check fail. On R13 the verdict read

::

    flat timing misses at the ports: func_slow input setup -28.0 ps, rst_n
    to challenge_ready; func_slow output setup -28.0 ps, rst_n to
    challenge_ready

and the paths between registers and macros still passed. The same target
sees the verdict fail on a scene that left no result
(``func_fast/result.txt does not exist``).

7 What was run
==============

The build folder held copies of R13's gkr_tile and gkr_partition folders.
Its stamps hold the router's command with its thread count, so
``make THREADS=4 tile-flat-timing`` would have rebuilt both layouts from
the floorplan (R13 was built with THREADS=8). The recipes of
tile-flat-timing and flat-timing-selftest were therefore run as
``make -n THREADS=4`` prints them with the final checkpoints named by
``-o``, in the environment that the Makefile exports. The six scenes took
77 to 92 s in three runs (17 to 22 s a scene, 4 threads) and the
self-test 12 to 15 s. The last run was at commit 26cd7e9, with the figures
above.

The run read these files of R13: build/gkr_tile/6_final.v and
6_final.spef, build/gkr_partition/6_final.v and 6_final.spef, and
build/gkr_tile/reports/6_final/summary.rpt (the views columns), all in
the copy. From R13's tile sign-off it read report.json,
timing/{func,shift,capture}/{SS,FF}/sta.tsv, setup.rpt and hold.rpt, and
for section 4 only parasitics/SS.spef and SS.tcl. The port-by-port
comparisons of section 4 were made by scratch scripts from each scene's
port_slacks.txt and sign-off's sta.tsv, and are not part of the check.
The TT corner, which sign-off also times, has no flat scene, and capture
was not timed on sign-off's extraction.
