.. ============================================================================
.. p10_partition_grid.rst : partition power grid at the IR hot spots
.. ============================================================================

=====================================
Run P10: Partition grid at hot spots
=====================================

1 Cause
=======

In run R3 (layout of P8) the partition's static drop was 0.390% on VDD and
0.365% on VSS against 0.4%. The worst nodes lay on the M1 and M2 rails, at
two kinds of place:

- the west ends of the rows in the port strip, beside the east edge of
  lane 0's bank 1, and the ends of the channel rows beside the banks. A
  bank cuts these rows, and the first M2 to M5 stack of the 5.4 um grid
  stood 3 to 4 um in from the cut end, so the end was fed from one side;
- large clock buffers between two stacks: the BUFx12 bank clock buffers on
  the top row of each channel and the tree buffers in the logic rows
  (2.2 mV at clkbuf_2_1_0_clk).

Rails 0.018 um wide on M1 and M2 give about 28 ohm/um together, so the run
along the rail to the nearest stack sets the drop. The M5 straps, the
stacks and the M6 pins add little.

2 Grid options
==============

Each option was built by the router's grid generator on P8's routed
layout, in place of P8's grid, and its drop computed by OpenROAD's static
analysis with P8's sign-off powers of every instance, sign-off's sheet and
via resistances and the M6 pins as sources. On P8's own grid this analysis
gives the sign-off figures exactly. These are estimates for choosing a
grid, not sign-off figures.

=====================================  ============  ============
M5 straps                              VDD           VSS
=====================================  ============  ============
5.4 um pitch (P8)                      0.390%        0.365%
5.4 um pitch, cut ends fed             0.31%         0.31%
3.6 um pitch, cut ends fed             0.22%         0.25%
2.7 um pitch                           0.22%         0.22%
2.7 um pitch, cut ends fed             0.21%         0.22%
=====================================  ============  ============

Feeding the cut ends alone (an M5 strap pair wherever a rail runs more
than half a pitch past its last strap) removes the first kind of hot spot
but leaves the clock buffers at 0.31%. Halving the M5 pitch brings every
cell within 1.35 um of a stack and every cut end within 2.7 um, and leaves
the fed ends nothing to add. The grid has M5 pairs every 2.7 um
(flow/partition/pdn.tcl). The M6 pins keep their 5.4 um pitch, so the top's
grid is unchanged. The abstract now cuts each M6 pin at the midpoints
between the M5 straps that cross it, read from the grid, in place of a
fixed 5.4 um pitch: 4,424 pieces, twice as many as before.

A first build with the cut ends fed as well read 0.211% and 0.217% in
sign-off, with its slack, routing and grid checks passed. The ends were
fed by an option that the flow's layout scripts may not use, so that build
was replaced by P10, and its drc check was stopped unfinished.

3 Layout
========

The whole partition flow ran from synthesis in a build folder of its own,
with a netlist equal to P8's. The following table compares it with P8;
flow figures are the final stage's reports.

=====================================  ============  ============
Figure                                 P8            P10
=====================================  ============  ============
Global route overflow (gcell edges)    3             9
Router violations                      0             0
M5 routing resource                    778,204       700,241
M3 routing resource                    712,100       684,018
Wire length                            524,002 um    524,515 um
Flow setup, SS                         +40.1 ps      +51.0 ps
Flow hold, FF                          +8.7 ps       +9.0 ps
=====================================  ============  ============

The global router left 9 gcell edges over (3 in P8), and the detailed
router cleared them. The layout is the same file for file when built with
one thread or four.

4 Sign-off checks
=================

The sign-off command ran its power and ir checks on P10's layout
(``--only power,ir``), and then its grid, routing, antenna, slack and drc
checks (``--only drc,slack,routing,grid,antenna``). The following table
gives its figures beside those of R3 (P8's layout).

=====================================  ===================  ===================
Figure                                 R3 (P8)              P10
=====================================  ===================  ===================
Power, workload peak window            54.51 mW             54.56 mW
Drop on VDD                            0.390% (2.73 mV)     0.214% (1.49 mV)
Drop on VSS                            0.365% (2.55 mV)     0.218% (1.53 mV)
Setup, func, SS                        +52.8 ps             +60.2 ps
Hold, func, FF                         +8.5 ps              +9.2 ps
grid, routing, slack                   pass                 pass
drc                                    pass                 pass
=====================================  ===================  ===================

The drc check found no violation in its 66 windows. Its markers in the ten
rules that stock blocks also break, which it does not judge, rose from
25,361 to 39,069, most of them in the via rules of the M2 to M5 stacks
(V2.M3.AUX.2 from 3,950 to 7,802, V4.M5.AUX.2 from 8,406 to 16,720), as the
stacks doubled.

The worst nodes are now the bank clock buffers on the channels' top row
(bank_clock_buffer_3 and bank_clock_buffer_0). The west ends of the port
strip's rows, 2.73 mV in R3, read 1.05 mV at most. The figures rest on the
banks' typical-only Liberty, as before.

The rest of the whole sign-off (equivalence, gate-level simulation, LVS,
mutants and the other checks) was not run on P10, and the tile was not
rebuilt on P10's abstract.
