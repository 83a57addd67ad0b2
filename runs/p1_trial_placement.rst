.. ============================================================================
.. p1_trial_placement.rst : first synthesis and placement of the partition
.. ============================================================================

===============================================
Run P1: Partition trial synthesis and placement
===============================================

The partition was synthesized at full size with four lanes and placed on
the designed floorplan (``make partition-place``, 8 threads).

Synthesis gave 36,081 cells, 7,840 registers and 16,473 um2, of which the
eight banks are 11,008 um2. The plan is 27,000 cells. Two lanes gave
18,354 cells in a trial synthesis of the partition alone. Four lanes were
kept, because they give the 16 lanes, 37 SRAMs and four lane rounds that the
interface is built on, and two lanes would halve the tile's capacity. The
count is therefore reported off the plan, not met. The outline at 53%
utilization came out 212 x 149 um (plan 212 x 137 um).

Placement with lane fences for the first global placement reached WNS
+53.0 ps, TNS 0 at SS with 5% derates and ideal clocks. Without the fences
lanes 2 and 3 drifted one bank pair east and WNS was about +21 ps. The
slowest path runs in each lane from the operand select registers (fanout
about 66) through the operand multiplexer into the multiplier's first stage.

The floorplan check, the proof against the RTL (scan_en held at 0) and the
early sign-off in all three modes passed on this placement.

=================  ===========  ===========
Figure             Plan         P1
=================  ===========  ===========
Cells              27,000       36,081
Registers          n/a          7,840
Outline (um)       212 x 137    212 x 149
Utilization        53%          52.9%
WNS (ps)           -44 or more  +53.0
=================  ===========  ===========
