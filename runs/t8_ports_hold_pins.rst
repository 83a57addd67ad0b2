.. ============================================================================
.. t8_ports_hold_pins.rst : tile port budgets and hold pins on flow run 33
.. ============================================================================

==================================================
Run T8: Tile port budgets and hold pins of u_part0
==================================================

T8 timed the layout of flow run 33 (signed off in T7 and R3) with two
changes of the flow, each in a session of its own: the output budgets of
the flow's constraints, and the hold pins of u_part0 found on the layout
being built. The layout itself was read, not changed.

1 Reference register of the port budgets
========================================

Sign-off counts each port budget from one register near its clock's mean
arrival, chosen with one corner loaded. For clk at SS that is
u_predicate_unit.u_mult0.part_product_q[3][2], whose late arrival of
573.8 ps launches rst_n and captures challenge_ready alike. The flow's
session loads both corners and chose u_predicate_unit.weight_entry[1][15],
2.5 ps later at SS in the flow's extraction. That gap is small. The 69 ps
came from the capture: the router's timer takes the reference register's
late arrival (579.3 ps) for an input's launch but its early arrival
(510.1 ps) for an output's capture, where sign-off takes the late one at
both ends.

The flow's constraints now count each output's setup budget from the clock
edge less the reference register's late arrival at the slow corner, read
from the timer once the tree is built. The following table gives the worst
output setup slack at SS of each group of outputs on run 33's final layout:
sign-off's (T7), the flow's before and the flow's after the change.

==================  =========  ===========  ==========
Outputs             Sign-off   Flow before  Flow after
==================  =========  ===========  ==========
challenge_ready     +38.3 ps   -28.6 ps     +40.5 ps
s_axi_wready        +64.8 ps   +3.1 ps      +64.5 ps
s_axi_bvalid        +64.8 ps   +3.6 ps      +65.0 ps
s_axi_arready       +67.0 ps   +5.7 ps      +67.1 ps
s_axi_awready       +67.5 ps   +6.0 ps      +67.4 ps
result_valid        +80.4 ps   +12.3 ps     +81.4 ps
s_axi_rvalid        +81.2 ps   +19.6 ps     +81.0 ps
load_ready          +85.9 ps   +20.0 ps     +89.1 ps
scan_out            +160.4 ps  +113.9 ps    +168.1 ps
result_data         +219.2 ps  +191.0 ps    +212.0 ps
s_axi_rdata         +297.7 ps  +260.7 ps    +274.4 ps
==================  =========  ===========  ==========

The paths from the reset ports now read within 3.2 ps of sign-off. The
register-driven outputs differ by up to 23 ps either way, from the
extraction and the choice of register. Output hold is unchanged: at FF the
flow's timer reads it between 4.5 ps better and 48 ps worse than sign-off,
scan_out the most.

2 Hold pins of u_part0
======================

The tile's own session times u_part0 by the partition's fast timing view.
On run 33's routed layout before its ECO, that view reads 338 of u_part0's
426 inputs under 10 ps of hold in shift or capture, while flat timing with
the partition's netlist and parasitics reads 11 data inputs. The view is
worse than flat timing at most inputs, but better at 14, by up to 9.3 ps
on ld_data[159] (and 35 ps on clk, 17 ps on the scan inputs), so repair
against the view alone, which keeps 5 ps, would leave ld_data[159] about
4 ps short of hold by flat timing, and ld_data[184] with 7 ps.

The flow now finds the pins itself: the detailed route stage writes its
netlist and parasitics, a stage of its own (flow/tile/part0_hold.tcl,
make target build/gkr_tile/part0_hold_pins.txt) times them flat with the
partitions' netlist in shift and capture, and the ECO stage delays every
input under 10 ps. On run 33's routed layout that stage listed the ten
pins of the committed list, in the same order, and ld_data[145] at 9.96 ps.

The ECO, fill and final stages then ran again from run 33's routed layout
with that list and the constraints of run 33. The following table gives
the flow's own figures and flat timing (make tile-flat-timing's script).

======================================  ============  ============
Figure                                  Run 33        T8
======================================  ============  ============
Flow hold, shift and capture (views)    -28.5 ps      -28.5 ps
Flow setup and hold, func               same          same
Flat hold inside the tile, all scenes   +0.6 ps       +0.6 ps
Flat setup inside the tile              +23.5 ps      +23.5 ps
Router violations after the ECO         0             0
======================================  ============  ============

Flat timing passed (FLAT TIMING PASS). The -28.5 ps of the flow's own
test-mode hold is the view's reading that run 33 already had. The ECO
stage refuses a clock pin in the list (tried with u_part0/clk: it stopped
with an error). The tile was not rebuilt with both changes in this run, and
the tile's sign-off was not run on T8.

3 Output budgets taken back
===========================

The output budgets of section 1 were read once, when the constraints are
sourced. Run 33's final stage sources them after reading its parasitics,
which is where T8 measured them. The clock tree, global route and ECO
stages source them before their clock wires have parasitics, so there the
late arrival came out too early, and those stages read challenge_ready
190 to 250 ps short in release runs R5 and R6 (runs/r4_release.rst). Their
repair set that end apart and left a -22.7 ps path in the spine unrepaired.
Commit a8a94ef took the change back, so the outputs are captured against
the reference register as before, and the flow's reading of the reset port
paths, about 70 ps below sign-off's, stays open. The hold pins of section 2
are kept.

Commit ad5a6f4 took the change up again in another form: the flow keeps
the reference register and cuts only the budget, by the gap between its
late and early arrival, read again once each stage has its parasitics
(runs/r13_release.rst, section 2).
