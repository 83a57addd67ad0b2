.. ============================================================================
.. integration.rst : notes for chip integration of gkr_tile
.. ============================================================================

=====================================
GKR Sumcheck Tile: Integration Notes
=====================================

1 Hand-off views
================

``make handoff`` collects the views that chip integration takes into
``build/handoff``. They are listed in the following table.

==========================  ==================================================
View                        Contents
==========================  ==================================================
gkr_tile.gds                the tile's layout, with the four partitions merged
gkr_tile.v                  the tile's final netlist
gkr_tile.spef               the tile's parasitics, extracted by the flow
gkr_tile.func.sdc and       the tile's constraints in each mode, with the files
others                      they source
gkr_partition.lef           the partition's abstract
gkr_partition_*.lib         the partition's timing views at slow, typical and
                            fast, each written in a session of its own
gkr_partition.gds,          the partition's layout, netlist and parasitics
.v, .spef
pin_order.txt               the south-edge pin order, west to east
scan_chains.txt             the chain description for the test controller
==========================  ==================================================

The views are built by the flow from this repository and are not kept in
it. Where the tile is not signed off, the README says which checks are
open, and the views are those of the best routed database.

2 Placement and abutment
========================

The tile's long south edge abuts the chip's network interface. The load,
result and challenge pins lie at the spine's south end in the neighbor's
order: load word 0, result word 0, the challenge word, load word 1, result
word 1, and so on to word 3, each word with bit 0 at its west end, then the
six handshakes, clk and rst_n. The file ``pin_order.txt`` gives the order
pin by pin. AXI4-Lite and test pins are on the east edge around the mouth
of the channel between the north and south partitions.

The tile routes signals on M1 to M7. M8 and M9 carry power only. Supply
enters from bumps at 50 um pitch on M9, VDD and VSS alternating by column,
over the whole tile: eleven columns of six rows, centred on the die, with
VDD columns at both die edges (build/gkr_tile/bumps.txt lists each bump's
rail and centre; signoff/gkr_tile.bumps.toml its feed points).

3 Clocks and resets
===================

The chip provides clk at 1.125 GHz and axi_clk at half that rate, in phase
with clk (every axi_clk rising edge on a clk rising edge). The paths
between the two are timed inside the tile. test_clk at 400 MHz is
asynchronous to both.

The resets are launched from their own clocks at both edges: rst_n at most
200 ps after the clk edge, axi_rst_n at most 445 ps after the axi_clk edge
and test_rst_n from the falling edge of test_clk. These budgets are tighter
than those of the data ports, so that a reset's assertion reaches the
handshake outputs within the cycle. After a core reset the core is
disabled until software sets CTRL.ENABLE, and both neighbors must have
withdrawn their pending transfers before it does.

4 Test
======

In test modes (test_mode = 1) the slot generator divides test_clk into four
100 MHz slot clocks, one per partition, each pulsing in its own quarter of
the 10 ns period, and the top's registers share slot 0. Eight tiles shifting
together therefore draw one quarter of their registers' shift current at a
time. The tester's edges for scan_in, scan_en and scan_out are given in the
Interface document, section 7. The SRAMs are disabled in test modes and are
not covered by scan.

The 41 chains are listed with their slot, length and inversions in
``scan_chains.txt``. Every scan register of ASAP7 has only an inverting
output, so a chain of n registers inverts n times.

5 Power
=======

The tile's IR-drop limit of 3% at 1.25 times peak power is shared out as
0.4% in a partition and 2.0% at the top. The SRAM power figures used for IR
analysis are the estimates of the Specification, section 7, and figures
that rest on them are estimates.
