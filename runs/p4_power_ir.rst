.. ============================================================================
.. p4_power_ir.rst : partition power and static IR drop
.. ============================================================================

===================================
Run P5: Partition power and IR drop
===================================

P5 ran the sign-off command's power and ir checks on the final partition
layout of P4 (``signoff run signoff/gkr_partition.toml --only power,ir``),
once the configuration named the top's memory models, so that the tile
testbench that holds the partition could build. The activity is that of the
bench's workload run on the final netlist, at the typical corner.

=========================  ===============
Figure                     P5
=========================  ===============
Power                      40.7 mW
of which banks             25.3 mW
Clock power                2.9 mW
Leakage                    1.1 mW
Drop on VDD                0.344% (2.41 mV)
Drop on VSS                0.327% (2.29 mV)
Limit                      0.4%
=========================  ===============

The worst drop is at a bank clock buffer beside the north bank row, where
the M5 straps over the banks meet the M6 supply pins. The banks' power is
what their typical-only Liberty gives on the workload, 3.17 mW a bank
against the 3.0 mW estimate of the specification, so no power was added per
macro. The figures are estimates, since the bank model is typical-only.
The window was the whole workload run, not its peak, and the worst shift
slot was not run; both are open.
