.. ============================================================================
.. test_mode_views.rst : timing views of shift and capture on R13's layout
.. ============================================================================

=================================================
Timing views of the test modes on R13's layout
=================================================

Release 1.1 handed the chip a Liberty view of functional mode only, so the
scan ports, scan_en and test_clk had no timing for shift and capture. The
flow now writes a view of each test mode at each corner
(``gkr_tile_shift_slow.lib`` to ``gkr_tile_capture_fast.lib``), each mode
and corner in a session of its own from the mode's constraints, with the
partitions by their views at the same corner and without port drivers. The
hand-off checks them against the final layout as it checks the functional
views. The views were built and checked at commit 6cccca9 on a copy of
release run R13's build folder.

1 Arcs through the slot clocks
==============================

A timing view holds no clock generated inside the block. The writer relates
every arc of the test views to test_clk and puts the slot gate and the slot
clock's tree inside it. Setup and hold are those of test_clk's edge at the
port, with no clock path common to launch and capture, and test_clk's clock
tree paths are the latest and earliest arrival over test_clk and the four
slot clocks, the latency inside the partitions included and without
derates.

A scan input timed from its own slot clock (one path report of the slow
capture session, read by hand) counts the slot clock's source latency into
its data and gets a reconvergence credit for the clock path that launch
and capture share, so that scan_in[8] read 134.8 ps above the view. The
check launches every input from the port's clock instead, times it to
each clock generated from that clock (ARC_DERIVED) and keeps the worst, as
the view does. Each output is timed from each slot clock's launching edge.
The clock insertion is read from the timer's clock latency report over the
same clocks, with the partitions' internal latency.

===============================================  ============  ============  ==========
scan_in[8], setup (rise), capture, slow          Layout        View          Difference
===============================================  ============  ============  ==========
Launched from shift_clk_1                        107.78 ps     -26.99 ps     -134.77 ps
Launched from test_clk, captured by shift_clk_1  -26.99 ps     -26.99 ps     0.00 ps
===============================================  ============  ============  ==========

2 Arcs checked
==============

Shift checks the setup and hold of scan_in[0], [8], [16] and [24], one
chain of each slot clock, scan_in[32], the top's first chain, and
test_rst_n, the late and early clock-to-output of scan_out[7], [15], [23],
[31] and [40], and test_clk's latest and earliest insertion, each edge:
48 arcs. Capture adds scan_en, load_valid, s_axi_wdata[0], result_valid
and s_axi_rdata[31]: 68 arcs. Each arc is allowed 3 ps or 1%, whichever
is larger, as in the functional check. The results are given in the
following table.

=======  =======  ====  ===============  =========================  ==========================
Mode     Corner   Arcs  Largest diff.    Arc                        test_clk insertion (rise)
=======  =======  ====  ===============  =========================  ==========================
shift    slow     48    +1.49 ps         scan_out[23], late, fall   112.4 to 660.6 ps
shift    typical  48    +1.41 ps         scan_out[23], late, rise   88.4 to 498.7 ps
shift    fast     48    +1.20 ps         scan_out[15], late, rise   74.6 to 405.2 ps
capture  slow     68    +1.49 ps         scan_out[23], late, fall   112.4 to 660.6 ps
capture  typical  68    +1.41 ps         scan_out[23], late, rise   88.4 to 498.7 ps
capture  fast     68    +1.20 ps         scan_out[15], late, rise   74.6 to 405.2 ps
=======  =======  ====  ===============  =========================  ==========================

Every setup, hold, early clock-to-output and insertion arc is within
0.01 ps of the layout. The late clock-to-output arcs read 0.7 to 1.5 ps
later in the view than in the layout, as they do in the functional views
(up to 1.14 ps, in this run as in R13). The arcs that both modes check
read the same in both. At the slow corner the latest insertion is slot
clock 2's, into u_part2, and the earliest test_clk's own, at the slot
generator's reset synchronizer. Some report lines (runs/excerpts,
test_mode_views_handoff.txt):

::

    LIBERTY ok scan_in[8]           setup      rise view    -26.99 ps, layout    -26.99 ps, difference   -0.00 ps (limit 3.00)
    LIBERTY ok scan_out[23]         late       fall view   1217.26 ps, layout   1215.77 ps, difference   +1.49 ps (limit 12.16)
    LIBERTY ok test_clk             tree_late  rise view    660.57 ps, layout    660.57 ps, difference   +0.00 ps (limit 6.61)
    LIBERTY ok scan_en              setup      rise view    128.78 ps, layout    128.78 ps, difference   +0.00 ps (limit 3.00)

``make handoff-selftest`` saw the new check fail twice: the slow shift arcs
against the functional slow view (the scan inputs have no arc from
test_clk there), and the fast capture view with the slow view's latest
test_clk insertion put in (660.57 ps in the view against 405.19 ps in the
layout, rise).
Every earlier check failed on its own corrupted input as before.

3 What was run
==============

The stamps of the layout stages hold the router's command line, thread
count included. A first ``make -n THREADS=4 handoff`` on the copy showed
every stage of both levels from the floorplan on as changed against
R13's stamps, which were written with THREADS=8, while the same stamps at
THREADS=8 were unchanged. The run therefore named the final checkpoints
and the partition's view stamp as old, so that make took the copied
layout as built:

::

    make THREADS=4 -o build/gkr_partition/6_final.odb -o build/gkr_partition/abstract.md5 \
        -o build/gkr_tile/6_final.odb -o build/gkr_tile/3_2_detail_place.odb handoff
    make THREADS=4 handoff-selftest

No synthesis or layout stage ran, and no GDS was streamed again. The first
run, on the scripts of commit 9046d70, wrote the tile's nine views (the
functional three again, the abstract script having changed), every arc
file, and the bump feed points again, whose script is newer than R13's
output in a new checkout. It took 2 min 17 s. The run at commit 6cccca9,
whose abstract script differs only in a comment, wrote the nine views
again and took 1 min 29 s with the scan simulations; the self-test took
4 s. The functional views, the tile's LEF and the partition's views came
out byte for byte as R13's hand-off, and so did the functional arc files
of both levels.

A probe wrote the fast shift view in one session with both corners loaded
and the fast corner named to the writer. It passed all 48 arcs, the
insertion included, so the mixing that the sign-off command's notes
describe was not seen in this probe; without a corner named, the writer
refused the session. The flow keeps one corner and mode a session.

4 Not represented and not checked
=================================

The following is not in the views or not compared:

* the slot clocks themselves: the views do not say which slot clocks a
  port nor that each slot pulses once in four test_clk cycles, so the
  chip's test constraints must give the slot relation where one test_clk
  period is not enough;
* test_mode, held by case analysis in every mode, and scan_en in shift,
  have no arc in any view;
* the partitions enter the views and the check alike by their own views,
  written without case analysis on scan_en and test_mode, so neither shows
  how the partitions' netlists time in the test modes, and no flat timing
  was compared;
* test_clk's pulse width and period in the test views, the functional
  ports other than the four listed, and every other arc of the views;
* the difference of the late clock-to-output arcs, up to 1.49 ps, was not
  traced to its cause;
* the sign-off command was not run, as no layout changed.
