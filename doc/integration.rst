.. ============================================================================
.. integration.rst : notes for chip integration of gkr_tile
.. ============================================================================

=====================================
GKR Sumcheck Tile: Integration Notes
=====================================

1 Design
========

``gkr_tile`` runs the prover's side of every sumcheck round of one GKR
layer over GF(2^64) at 1.125 GHz in ASAP7, and the proving accelerator
places eight of them. Each tile holds four hardened partitions
``gkr_partition`` (``u_part0`` to ``u_part3``) around the top's spine. Its
function, ports and registers are specified in the Interface document.
These notes give what the chip needs beyond the views: placement, power,
clocks and resets, the test controller's sequence, the layer's command
sequence, and the checks behind each view.

2 Hand-off views
================

``make handoff`` builds both levels from a clean checkout, writes the views
into ``build/handoff`` and checks them. The views are built, not kept in the
repository. ``MANIFEST.md5`` in the folder lists every file with its
checksum. The views are given in the following table.

==============================  ============================================================
View                            Contents
==============================  ============================================================
gkr_tile.gds                    layout of the tile with the four partitions merged
gkr_tile.v                      final netlist, partitions as ``gkr_partition`` instances
gkr_tile.spef                   parasitics of the top, from the platform's only extraction
                                rules, which serve every corner
sdc/constraints/gkr_tile.*.sdc  constraints of the modes func, shift and capture, with every
                                file that they source
gkr_tile.lef                    abstract with every pin and its layer
gkr_tile_slow.lib,              timing of the tile in func mode at each corner, each
_typical.lib, _fast.lib         written in a session of its own
gkr_tile_shift_slow.lib,        timing of the tile in shift mode at each corner, each
_typical.lib, _fast.lib         written in a session of its own
gkr_tile_capture_slow.lib,      timing of the tile in capture mode at each corner, each
_typical.lib, _fast.lib         written in a session of its own
gkr_partition.lef,              abstract and timing views of the partition, as the tile was
gkr_partition_*.lib             built with them
gkr_partition.v, .spef          netlist and parasitics of the partition, for flat timing
gkr_tile_bumps.txt              centre and net of each supply bump
pin_order.txt                   south-edge pins, west to east, read from the tile's DEF
scan_chains.txt                 chain description for the chip's test controller
==============================  ============================================================

The tile's Liberty is written from the mode's constraints without their
driving cells, because a timing model counts a port's driving cell into
every arc of that port, the clock ports' too. The views carry no clock
uncertainty and no derate on their clock-to-output arcs and clock tree
paths. The chip applies its own. Setup and hold of the inputs include the
tile's derates. Each view is written with one corner and one mode
loaded, and the partitions enter it by their own views at that corner.

The test views are written from the shift and the capture constraints. A
timing view holds no clock generated inside the block, so the slot clocks
of section 6 do not appear in them: every arc of a test view is related to
test_clk, with the slot gate and the slot clock's tree inside the arc, and
test_clk's clock tree paths span test_clk and the four slot clocks. The
views do not tell which slot clocks a port, nor that each slot pulses once
in four test_clk cycles. Timed against test_clk alone, a scan input has
until the next rising edge of test_clk and a scan output must arrive by
the following one, where the test constraints allow the slot's own frame,
as ``scan_chains.txt`` gives it. The chip's test constraints must add
that relation where one test_clk period is not enough. The ports have the
following arcs in the test views.

==========================  =====================================  =====================================
Ports                       Shift                                  Capture
==========================  =====================================  =====================================
scan_in[*]                  setup and hold to test_clk             setup and hold to test_clk
scan_out[*]                 clock-to-output from test_clk          clock-to-output from test_clk
scan_en                     none, held at 1 by case analysis       setup and hold to test_clk
test_mode                   none, held at 1 by case analysis       none, held at 1 by case analysis
test_rst_n                  setup and hold to test_clk             setup and hold to test_clk
functional inputs           setup and hold to test_clk, through    setup and hold to test_clk, through
                            slot clock 0                           slot clock 0
functional outputs          clock-to-output from test_clk, and     clock-to-output from test_clk, and
                            from rst_n or axi_rst_n for the        from rst_n or axi_rst_n for the
                            handshakes                             handshakes
test_clk                    clock tree paths, pulse width, period  clock tree paths, pulse width, period
clk, axi_clk                none, deselected at every clock mux    none, deselected at every clock mux
==========================  =====================================  =====================================

test_mode has no arc in any view, functional mode holding it at 0. The
chip must keep it static in every mode, as the test sequence of section 6
does.

Each output's net carries its port alone: where the tile's own logic reads
an output, it reads it in front of the port's buffer, and the flow's final
stage fails otherwise. The load that the chip puts on an output therefore
changes only that output's clock-to-output arc, never the timing of the
tile's inputs or of its inner paths, and the Liberty's input arcs do not
depend on it.

The mode constraints need two things from the session that reads them.
They source the sign-off command's SDC procedures by their installed
path ``/opt/signoff/sdc.tcl``, of which ``sdc/opt/signoff/sdc.tcl`` is a
copy. Their port budgets count from a register's mean clock arrival,
which those procedures find only once ``::clock_tree_built`` is set to 1
and the clocks are propagated. Read them with ``sdc`` as the working folder.

3 Placement and abutment
========================

The tile's long south edge abuts the chip's network interface. Its 584
pins, the load, result and challenge words with their six handshakes, clk
and rst_n, sit at the spine's south end on M5 in the neighbor's order:
load word 0, result word 0, the challenge word, load word 1, result word 1,
and so on to word 3, each word with bit 0 at its west end, then the
handshakes, clk and rst_n. ``pin_order.txt`` gives this order
as the layout has it, pin by pin with its layer and centre. The AXI4-Lite
and test pins are on the east edge, around the mouth of the channel
between the north and south partitions.

The tile routes signals on M1 to M7, and its grid and bumps take M8 and
M9, so the LEF blocks every layer over the whole tile and chip routes go
around it. The Specification, section 6.2, plans the tile at
530.496 x 313.2 um. The size of the built layout is the LEF's.

The LEF's supply pins are the ends of the tile's straps on the die edge,
as the tile's DEF has them. Supply enters through the bump array of
section 4 and not through these pins.

4 Power
=======

4.1 Bumps
---------

Supply enters from bumps at 50 um pitch on M9, VDD and VSS alternating by
column, over the whole tile. The array has eleven columns of six rows,
centred on the die, with a VDD column at each die edge: 36 VDD and 30 VSS
bumps of 16 um. ``gkr_tile_bumps.txt`` lists the centre and net of each.
Each column has a band of seven 1.6 um M9 straps, of which the three
middle ones lie under the pad.

4.2 The tile's share of IR drop
-------------------------------

The tile's static IR drop limit is 3% per rail at 1.25 times the peak power
of each workload, which is 2.4% at the workload's own power. The tile
shares it out as 0.4% inside a partition and 2.0% at the top, measured from
the bump pads. Drop in the bumps and the package is outside the tile's
share. The workloads are the sustained sumcheck
run of the tile testbench and the worst shift slot (section 6).

The measured figures of release run R14 are given in the following
table. The sustained figures are the sign-off command's; the worst shift
slot has bounds of the project's own, because the command takes no power
window shorter than a whole cycle of the 10 ns shift clock (section 9).
A bound is four times the drop over one whole slot period, in which slot
0's group toggles once, and at the top it adds the partitions' drop by
the grid estimate with u_part0 at four times its period power.

===========================  ==================  =========================  ===========
Figure                       Limit               Measured                   Run
===========================  ==================  =========================  ===========
Partition, sustained         0.4%                0.24% VDD, 0.24% VSS       R14
Top, sustained               2.0%                1.21% VDD, 0.87% VSS       R14
Partition, worst shift slot  0.4%                bound 0.097% VDD,          R14, own
                                                 0.113% VSS                 check
Top, worst shift slot        2.0%                bound 1.48% VDD,           R14, own
                                                 1.27% VSS                  check
===========================  ==================  =========================  ===========

4.3 SRAM power behind the figures
---------------------------------

The sign-off configurations set no power per macro, so the IR analysis
counts each SRAM at the power that its typical Liberty view gives for the
simulated activity. The three macros have the same clock energy (1.345 pJ an
edge) and leakage (0.129 mW) in that view, which come to 3.16 mW at the core
clock. A bank counted 3.17 mW over the bench's workload run (run P5). In
shift a macro is disabled and clocked by one slot clock pulse every 10 ns,
which by the same view gives about 0.4 mW. Both lie above the
Specification's estimates, section 7, which are given in the following
table, so the IR figures of section 4.2 are on the safe side of them. They
remain estimates, because the SRAMs have a typical view only.

=================  =====  ==================  ==================
Macro              Count  Active (mW each)    Disabled (mW each)
=================  =====  ==================  ==================
fakeram_256x128    32     3.0                 0.2
fakeram_256x64     4      2.0                 0.2
fakeram7_256x32    1      1.2                 0.2
=================  =====  ==================  ==================

By these estimates the 37 SRAMs of a tile would draw 105.2 mW when active
and 7.4 mW when disabled, as in shift and capture.

5 Clocks and resets
===================

5.1 Clocks
----------

The chip provides the clocks in the following table.

===========  ==========  ===========================================================
Port         Rate        Phase
===========  ==========  ===========================================================
clk          1.125 GHz   888.889 ps period
axi_clk      562.5 MHz   clk divided by 2, in phase: every axi_clk rising edge lies
                         on a clk rising edge
test_clk     400 MHz     asynchronous to both, used in the test modes only
===========  ==========  ===========================================================

Every path between clk and axi_clk is timed inside the tile, so the chip
must keep their edges aligned as the constraints define them. The port
budgets outside the tile are 355 ps for the load and result ports and
445 ps for the challenge port against clk, and 890 ps for the AXI4-Lite
ports against axi_clk (Specification, section 8.2). The tile's clock
insertion delay at each corner is in its Liberty, as the clock tree path of
clk, and test_clk's in the test views, over the slot clocks.

5.2 Resets
----------

Each clock domain has its own active-low reset, which the chip launches
from the domain's clock while that clock runs. The resets' lengths and
launch are given in the following table (Interface, section 5).

============  ==============  ==================================================
Reset         Minimum length  Launch
============  ==============  ==================================================
rst_n         8 clk cycles    at most 200 ps after a clk rising edge
axi_rst_n     4 axi_clk       at most 445 ps after an axi_clk rising edge
              cycles
test_rst_n    4 test_clk      from a falling edge of test_clk
              cycles
============  ==============  ==================================================

The design needs no order between the three. At power-up, hold all three
for their minimum lengths with the clocks running, since each reset's
release passes a synchronizer. The register file takes an access from the
third axi_clk edge after axi_rst_n ends. axi_rst_n alone leaves the core
and a running layer as they are. rst_n alone leaves SHAPE, CTRL.CHAIN and
SCRATCH as they are.

5.3 After a core reset
----------------------

A core reset aborts the layer, clears ERROR, LAYERS, ROUNDS, ROUND_CYCLES
and the layer count of the result tag, and leaves the core disabled.
load_ready and challenge_ready stay 0 until the core is enabled again.
Software must then do the following:

#. have the load neighbor and the transcript engine withdraw every
   transfer that they had pending when the reset came;
#. read ERROR if the cause of the reset is wanted, since the reset cleared
   it;
#. set CTRL.ENABLE;
#. start the next layer unchained (CTRL.CHAIN = 0), with its claim on the
   load port, since a chained START with no completed layer since the core
   reset sets ERROR.CHAIN and does not start.

The banks hold nothing that survives the reset, and the next layer's load
fills them again.

6 Test
======

In the test modes (test_mode = 1) the slot generator divides test_clk into
four 100 MHz slot clocks, each high for 1.25 ns in its own quarter of a
10 ns frame. Partition k runs on slot clock k and the top's registers on
slot clock 0, so a tile shifts one quarter of its registers at a time. All
eight tiles on one test_clk and test_rst_n have the same slot phase, so the
chip's shift current peaks at eight times one slot's. Slot 0, with u_part0
and the top, is the worst slot. The SRAMs are disabled in the test modes
and are not covered by scan.

The 41 chains are listed in ``scan_chains.txt`` with their ports, slot
clock, length, inversions, and the times in the frame at which the slot
pulses, the tester changes scan_in and the tester samples scan_out. Every
scan register of ASAP7 has only an inverting output, so a chain of n
registers inverts n times. The tester drives scan_in, scan_en, test_mode
and test_rst_n within 250 ps of their test_clk falling edge, a tenth of
its period, as the test constraints allow.

The test controller's sequence is the following:

#. set test_mode to 1 and scan_en to 1, and keep test_mode static;
#. hold test_rst_n low for at least 4 test_clk cycles and release it from a
   falling edge; the rising edge R that first samples it high fixes the
   frame, which starts at rising edge R + 2;
#. in every frame, drive each slot's scan_in at the falling edge that ends
   its pulse and sample its scan_out at the rising edge one test_clk period
   before its next pulse, at the times that ``scan_chains.txt`` gives;
#. shift as many frames as the longest chain of the tile is long, so that
   every slot gets that many pulses;
#. drop scan_en at 8.75 ns of the frame of the last shift pulse, at the
   falling edge that ends slot 3's pulse; the next frame gives each slot
   one capture pulse;
#. raise scan_en at 8.75 ns of the capture frame and shift the response
   out while the next pattern shifts in.

7 Layer command sequence
========================

A layer has C = 2^c copies of G = 2^s input gates and 2^t output gates
(Interface, section 1.1). Its gates are NONE, PASS, ADD or MUL (product
gates) in any mix, and its claim gives the copy point z_p, two gate points
z0 and z1 and the combining element rho. The sequence is the following:

#. Software writes SHAPE (c, s, t) and then CTRL with ENABLE and START set,
   and CHAIN set for a chained layer.
#. A chained layer takes rho by a challenge transfer after START and before
   any load beat, and its z_p, z0 and z1 are the previous layer's r_p, r_x
   and r_y. A layer that is not chained gets its claim from the load port
   instead.
#. The load neighbor sends the claim (ceil((c + 2t + 1) / 4) beats, only
   when CHAIN is 0), the wiring list (ceil(2^t / 8) beats) and the values
   (C G / 4 beats).
#. The tile runs n = c + 2s rounds. Each ends with a result beat, and the
   transcript engine answers with the round's challenge once that beat is
   accepted.
#. After the challenge of round c + s - 1 the tile sends the claim beat
   with A(r_x), and after the last challenge the final beat with A(r_y) and
   A(r_x). No challenge follows either.

The verifier computes F~(r_x) and the MUL wiring value W(r_x, r_y) from the
wiring list itself (Interface, section 1.2). The rounds' lengths are given
in the following table, with the formulas of the Microarchitecture,
section 4.5, and the figures of its workload layer (c = 6, s = 7, t = 6,
half of the gates MUL), which takes 10,026 cycles from START to the
acceptance of its final beat.

===========================  =====  ===============================  ==============
Rounds                       Count  Cycles                           Workload layer
===========================  =====  ===============================  ==============
Copy rounds inside a lane    c - 4  3 (n_F + 2 n_M) h_k + G h_k      1,044 and 532
                                    + 20 each
Lane rounds                  4      D(3) + 5 (15 + 85) + 130 for     684
                                    the four
Gate phase 1                 s      5 G + 30 s for the phase         845
Gate phase 2                 s      5 G + 30 s for the phase         845
===========================  =====  ===============================  ==============

Each figure assumes that the result beat is accepted at once and that the
challenge is transferred on the clk edge after the beat's transfer
(Interface, section 3.5). A late challenge stalls the tile with no limit.
Between the load and the first round, and between the phases, the tile
builds its tables (Microarchitecture, section 4.5, steps 2 to 12), and K*
alone takes 16 (2 n_M + 94) cycles, or 1,088 in a layer without MUL gates. A
copy round with full banks keeps to 1,060 cycles under the conditions of the
Interface, section 3.5.

8 Checks of the views
=====================

``make handoff`` runs the checks in the following table while and after
writing the views, and fails if any of them fails. ``make
handoff-selftest`` runs each of them on a corrupted copy of its input,
where it must fail.

==========================  ===============================================  ==================
View                        Check                                            Corrupted input
==========================  ===============================================  ==================
gkr_tile.lef,               ``scripts/check_lef.py``: size against the       a tile pin moved
gkr_partition.lef           DEF's die, the same pins with the same           from M5 to M4
                            direction, every pin shape on its layer inside
                            the DEF's and of the same area
gkr_tile_slow.lib and       ``scripts/check_liberty.py`` against             the slow arcs
its corners,                ``scripts/liberty_arcs.tcl``: setup and hold     against the fast
gkr_partition_*.lib         of five inputs and the late and early            view
                            clock-to-output of five outputs (tile), five
                            ports (partition), each edge, timed by the
                            router on the final netlist with its
                            parasitics at the view's corner; each within
                            3 ps or 1%, whichever is larger
gkr_tile_shift_*.lib,       the same in the mode's constraints: setup and    the shift arcs
gkr_tile_capture_*.lib      hold of scan_in[0], [8], [16], [24] and [32]     against the
                            and test_rst_n, the late and early               functional view;
                            clock-to-output of scan_out[7], [15], [23],      a fast capture
                            [31] and [40], and test_clk's latest and         view with the
                            earliest clock insertion; capture adds           slow view's
                            scan_en, load_valid, s_axi_wdata[0],             test_clk
                            result_valid and s_axi_rdata[31]. Each arc is    insertion
                            timed from test_clk to every slot clock, and
                            the worst is compared
pin_order.txt               ``scripts/pin_order_view.py``: the south-edge    two pins swapped
                            pins of the tile's DEF, west to east, against    in the order
                            the order that the floorplan was given
scan_chains.txt             ``scripts/check_chains.py``: each chain's        one chain a
                            length, inversion, slot clock and times          register short;
                            against the tile's scan shift simulation, one    u_part1 and
                            run a slot on the final netlists, which          u_part2 in each
                            shifts every chain through the tile's ports      other's slot
                            from this file's times and checks every
                            register's bit and clock; and against the slot
                            clock simulation
sdc/                        ``scripts/collect_sdc.py``: every file that a    a mode file that
                            mode sources is there and copied                 sources a missing
                                                                             file
==========================  ===============================================  ==================

The following views have no check of the hand-off's own:

* gkr_tile.gds: the tile's sign-off run reads the same file in its DRC and
  LVS checks;
* gkr_tile.v and gkr_partition.v: the scan shift simulation runs on them,
  which checks the chains only;
* gkr_tile.spef and gkr_partition.spef: the Liberty check's timing reads
  them, and nothing compares them with another extraction;
* the constraints: the tile's sign-off run reads the same files, and the
  hand-off checks only that every sourced file is there;
* gkr_tile_bumps.txt: the tile's IR analysis in sign-off takes the feed
  points written from the same bumps.

The Liberty check compares each view with the timer that wrote it, on the
same layout. It shows a view of the wrong corner, mode, layout or
constraints, but not a fault that the timer shares. In the test modes the
partitions enter the views and the check alike by their own views, which
are written without case analysis on scan_en and test_mode, so neither
shows how the partitions' own netlists time in shift or capture. The test
views' pulse width and period of test_clk, and their other ports' arcs,
are not compared.

9 Open items
============

The open items at the time of writing are the following:

* the worst shift slot's IR drop through the sign-off command
  (``signoff/pending``): the command takes no power window shorter than a
  whole 10 ns cycle of the shift clocks and refused slot 0's 2.5 ns
  quarter. The project's own bound stands in, four times the drop over one
  whole slot period (section 4.2);
* the cell count against the plan: synthesis of the second revision gives
  37,348 cells a partition and 36,003 at the top, 185,348 in all against
  the plan's 125,000 (Specification, section 1; runs R12 to R14);
* the test views relate every arc to test_clk and do not carry the slot
  clocks' phases in the 10 ns frame, which the chip's test constraints
  must give (section 2);
* the LEF gives the supply as strap ends on the die edge, not as the bump
  pads of section 4.1;
* the router writes the abstracts' obstructions 0.023 um beyond the die on
  the north and south edges, and the LEF check does not judge
  obstructions. The south edge abuts the network interface, whose own
  abstract must leave that strip free.
