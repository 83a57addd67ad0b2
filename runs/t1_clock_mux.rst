.. ============================================================================
.. t1_clock_mux.rst : tile placement and the behavioural clock mux
.. ============================================================================

================================================
Runs T1 and T2: Tile clock mux and reset budgets
================================================

T1 placed the top with the partitions as macros. WNS was -1,567 ps at SS,
on paths launched by test_clk and captured by clk in func. Synthesis had
dissolved the behavioural clock mux (``select ? clock_1 : clock_0``) into an
OA222 with the logic around it, so case analysis on test_mode no longer
separated the clocks and test_clk reached every register. The mux wrapper
now instantiates an inverter and an AO22 from the kit. With that change a
trial placement reached WNS +22 ps. At a 70 um spine the top's 29,000 cells
overflowed 3,000 to 4,000 global-route cells on M3 to M7. The spine was
widened to 90 um, and the channel between north and south partitions is
10.8 um, the largest step under 12 um that keeps the north partitions' pins
on track.

T2 is the first placement with the reset ports' own budgets (rst_n 200 ps,
axi_rst_n 445 ps) in place of the earlier 300 ps max-delay bounds, which
let the assertion reach the handshake outputs a cycle late. The reset path
misses by 8 ps with ideal clocks::

    200.00  200.00 v input external delay
    123.72  327.83 ^ u_clock_control.u_core_reset.reset_out_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     90.23  418.06 v _31413_/Y (NOR2x1_ASAP7_75t_L)
              -8.22   slack (VIOLATED)

The clear arc of the synchronizer register takes 124 ps and a NOR2x1 drives
the output. Repair after the clock tree is expected to size the gate.

=================  ===========  ===========
Figure             T1           T2
=================  ===========  ===========
WNS (ps)           -1,567       -8.2
Spine width (um)   70           90
Channel (um)       10.8         10.8
=================  ===========  ===========
