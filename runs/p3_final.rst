.. ============================================================================
.. p3_final.rst : routed partition and its whole sign-off run
.. ============================================================================

===========================================
Run P4: Partition final layout and sign-off
===========================================

P4 is the final partition layout (clock tree to views in about 3 minutes on
8 threads) and the whole sign-off run on it
(``signoff run signoff/gkr_partition.toml``, 17 minutes).

The flow's own figures after extraction are setup +40.1 ps at SS, hold
+29.1 ps at SS and +8.7 ps at FF, TNS 0, no global-route overflow, no
router violation and no slew, capacitance or fanout violation. The layout
holds 43,210 cells besides taps and fill, 25.4% LVT, 71.5% RVT and 3.1%
SLVT, on a core of 31,597 um2. The tree's latency is at most 338 ps at SS.

The sign-off run passed lock, placement, size, grid, structure, macros,
design, crossings, equiv, rtl, parasitics, electrical, slack, corners, lvs,
routing, drc, exceptions, constrained, clocks and sdc. Its slack figures
were setup +52.8 ps and hold +8.5 ps over func, shift and capture at SS and
FF. Antenna, rebuilt, frozen, levels, goals and faults had nothing to
judge.

The bench-based checks (bench, coverage, mutants, gatesim, power, ir)
failed to build, because the configuration named only the bank macro while
the partition's bench runs the whole tile::

    error run: the bench does not build: %Error-MODMISSING: rtl/sram_256x32.sv:16:5:
    Cannot find file containing module: 'fakeram7_256x32'

The configuration now names the top's memory models too. The partition's
IR drop was therefore not checked in this run. record failed because no
recorded figures existed yet.
