.. ============================================================================
.. r13_release.rst : output ports and output capture, run T10, release run R13
.. ============================================================================

=====================================================================
Runs T10 and R13: Output ports, output capture and release run R13
=====================================================================

Release 1.0 (run R12) left two items open that concern the tile's ports:
its slow timing view read result_ready's setup 4.4 ps worse than the
layout, and the router's timer read the reset port paths about 70 ps below
sign-off. Both causes were found on R12's final layout, fixed in the flow
at commit ad5a6f4, tried in run T10 and built from a clean clone in
release run R13.

1 The view of result_ready
==========================

The tile's slow view gives result_ready a setup of -159.29 ps (rise); the
router's timer reads -163.68 ps for the same arc on R12's layout, with the
outputs unloaded, as the Liberty check times them. The gap stayed at
4.2 ps with every derate taken off, so it was not a derate. Its worst
path, to u_round_sequencer.layers[31], passes _41457_ (AND2x4), whose
other input is the net of the output port result_valid: the port's buffer
drove the port and that gate. Timed again with result_valid's load set by
hand, the arc reads:

=======================  =============
Load on result_valid     Setup (rise)
=======================  =============
0, 4.0 and 6.65 fF       -163.68 ps
20 fF                    -163.33 ps
184 fF                   -159.07 ps
=======================  =============

The view writer characterizes the inputs with the outputs at the largest
load of its output tables (184.32 fF), so the load that the chip puts on
result_valid reached result_ready's arc through the top's own logic. A
timing view cannot carry such a dependence, and the chip's load slows the
tile's paths. On R12's final netlist 132 of the 341 outputs fed the top's
logic from their port nets (challenge_ready, result_valid, the AXI
handshakes and 120 result_data bits, whose registers read their own value
back). None of the partition's 201 outputs does.

The flow's port buffering now moves every pin of the top's logic on an
output's net in front of the port's buffer (flow/tile/port_buffers.tcl),
and the final stage fails while an output's net has another load. That
check failed on R12's final layout (132 outputs listed) and passed once
the 141 pins had been moved in the same session.

2 Output capture
================

The flow's constraints take each port budget from a reference register.
The router's timer launches an input at that register's late clock
arrival, as sign-off does, but captures an output at its early arrival,
where sign-off takes the late one (runs/t8_ports_hold_pins.rst, section
1). Commit a8a94ef had taken back a first fix, which gave the outputs
fixed numbers read once when the constraints were sourced, before the
clock wires had parasitics.

The flow's constraints now record each group of outputs with its budget
and reference (constraints/gkr_tile.flow.sdc), and each stage cuts the
setup budget by the gap between the reference's late and early arrival at
the slow scene, read again once its parasitics are in place
(align_output_capture, flow/tile/timing.tcl). The reference keeps moving
with the tree, so only the gap, about a tenth of the clock latency, can
be stale, and only between a stage's start and its parasitics. Output
hold keeps the early capture, which is the safe side of sign-off.

On R12's final layout, with its parasitics, the gap read 75.3 ps for clk
and 65.7 ps for clk_axi, and the worst output setup paths read as
follows:

==========================  ============  ===========  ===========
Output (from)               Flow before   Flow after   Sign-off
==========================  ============  ===========  ===========
challenge_ready (rst_n)     -32.2 ps      +41.9 ps     +41.9 ps
s_axi_arready (axi_rst_n)   -9.6 ps       +56.1 ps     +56.8 ps
result_valid (rst_n)        +15.3 ps      +88.2 ps     +89.0 ps
==========================  ============  ===========  ===========

("Flow before" is R12's final report; "sign-off" is R12's tile sign-off
at SS; "flow after" was timed with the output pins of section 1 moved.)

3 Run T10
=========

T10 built the tile again in the working folder at commit ad5a6f4 with
THREADS=8, from R12's partition. Synthesis and placement came out file
for file equal to R12's; the clock tree stage moved 151 pins in front of
their output buffers, and the global route stage none.

=======================================  ============  ============
Flow figure                              R12           T10
=======================================  ============  ============
Clock tree stage, setup at slow, clk     -46.2 ps      +5.8 ps
Clock tree stage, setup, clk_axi         -24.8 ps      +24.1 ps
Clock tree stage, setup TNS              -161.9 ps     0
Final setup at slow                      -32.2 ps      +20.6 ps
Final hold at fast, every mode           +15.0 ps      +15.0 ps
Inputs of u_part0 delayed for hold       0             0
Router violations after the ECO          0             0
=======================================  ============  ============

The tile's timing views of T10, written and checked as ``make handoff``
does (flow/tile/abstract.tcl, scripts/liberty_arcs.tcl,
scripts/check_liberty.py, with the same settings, into a scratch folder)
passed at every corner: 40 of 40 arcs each, result_ready within 0.01 ps,
and no arc more than 1.14 ps from the layout.

4 Release run R13
=================

R13 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean clone
at commit ad5a6f4 with an empty build folder, started at 05:01 and ended
at 07:34, own checks included. Its synthesized netlists and its whole
partition layout (netlist, DEF, parasitics) equal R12's file for file, and
its tile layout equals T10's (DEF and netlist).

Flow figures: the partition's as in R12 (setup +28.2 ps at slow, hold
+14.7 ps at fast); the tile's final setup +20.6 ps at slow and hold
+15.0 ps at fast in every mode.

Sign-off (verdict lines in runs/excerpts, r13_partition_signoff.txt and
r13_tile_signoff.txt):

::

    SIGNOFF PASS gkr_partition: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS gkr_tile: 30 passed; not applicable: frozen, antenna,
    faults, record

The partition's figures are R12's, its layout being the same. The tile's:

=================================  ==================  ==================
Figure                             R12                 R13
=================================  ==================  ==================
Setup, worst (func, SS)            +16.4 ps            +26.3 ps
Output setup, worst (func, SS)     +41.9 ps            +27.5 ps
                                   (rst_n to           (rst_n to
                                   challenge_ready)    challenge_ready)
Setup, shift and capture (SS)      +405.8 ps           +328.8 ps
Hold, worst (FF)                   +14.2 ps            +13.8 ps
Port register skew                 13.7 ps             17.4 ps
Power, sustained workload          239.1 mW            239.0 mW
IR drop, VDD and VSS               1.34%, 0.89%        1.41%, 0.90%
Placed cells                       54,198              53,702
Mutants, all and control           28/30, 19/20        28/30, 19/20
Lines and branches covered         99.9%, 99.9%        99.9%, 99.9%
Gate-level simulation              24 of 24            24 of 24
DRC violations                     0                   0
=================================  ==================  ==================

The worst setup path is now challenge_data[50] into the challenge
register. The path from rst_n to challenge_ready, which the flow no
longer reads 70 ps short, kept +27.5 ps in sign-off where R12's flow had
repaired it to +41.9 ps.

The own checks (``make own-checks``) all passed (runs/excerpts,
r13_own_checks.txt): scan shift through the 8 partition and 9 top chains
on the final netlists; SLVT share 2.68% in the partition and 3.55% in the
tile with its partitions; flat timing between registers and macros, setup
+20.6 ps and hold +14.7 ps; the four-state reset check; the slot clocks;
the partition bench with seeds 1 and 2; the three proofs, each also seen
to fail on its relaxed case; and the worst shift slot's bounds, 0.141%
VDD and 0.114% VSS in the partition against 0.4%, and 1.46% VDD and 1.41%
VSS at the top against 2.0%. The flat timing's table with the port paths,
which the check does not judge, reads setup -38.5 ps at slow (R12:
-27.3 ps): that session's timer still captures an output at the
reference's early arrival, and sign-off's output setup is now 14 ps
lower than R12's.

``make THREADS=8 handoff`` in the same clone built every view, and each
check passed (runs/excerpts, r13_handoff.txt): LEF at both levels (tile
530.496 x 313.2 um, 780 pins; partition 637 pins), pin order (584
south-edge pins), chain description (41 chains), constraints (3 mode
files, 5 sourced files), and Liberty at every corner of both levels, 120
arcs of the tile within 1.14 ps and 60 of the partition within 0.30 ps of
the layout's timing. ``make handoff-selftest`` in the same clone saw each
check fail on its corrupted input.

``signoff run --release`` at each level (``-j 4``), in the same clone
after ``--record`` had written the figures: the partition's gave

::

    SIGNOFF PASS gkr_partition: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

and the tile's, started at 07:40 and ended at 10:15,

::

    SIGNOFF PASS gkr_tile: 31 passed; not applicable: frozen, antenna,
    faults

(runs/excerpts, r13_partition_release.txt and r13_tile_release.txt).

5 The worst shift slot through sign-off
=======================================

The pending row was tried again on R12's partition layout with sign-off
version 1.6d, slot 0's quarter as the power window (runs/excerpts,
shift_slot_window_retry.txt). The command refused it as before: "the
workload's window, 1216.24 to 1218.74 ns, holds no whole cycle". The row
stays, and the own bounds of section 4 stand in.
