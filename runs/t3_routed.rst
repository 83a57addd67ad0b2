.. ============================================================================
.. t3_routed.rst : first routed tile
.. ============================================================================

===================
Run T3: Routed tile
===================

T3 took the top from placement through clock tree, global and detailed
route, a scripted ECO stage, fill and the final extraction, with the routed
partition's views (flow runs 9 to 18 of the top). The whole sign-off was
not run on it. The figures below are the flow's own timing of the final
layout with extracted parasitics.

The clock tree detaches the SRAM clock pins, the slot clock gates and the
reset synchronizers, builds the register tree and hangs them on it at a
chosen arrival. clk_axi is delayed to clk's mean with buffers split on both
sides of the register-file clock mux, so that it stays aligned in func and
in shift. Every port that met logic directly took a port buffer (567). The
global route stops on any gcell edge over its adjusted capacity; the last
runs had no overflow in the channel or the spine.

===============================  ==================================
Figure                           T3
===============================  ==================================
Setup, func, SS                  -26.1 ps
Hold, func, FF                   -0.8 ps
Hold, shift and capture, FF      -30.1 ps
Router violations after ECO      0
===============================  ==================================

The worst setup path is the core reset's assertion to challenge_ready::

    200.0  788.4 v input external delay
     24.4  821.5 v port_buffer9277/Y (BUFx6f_ASAP7_75t_SL)
     80.4  901.9 ^ u_clock_control.u_core_reset.reset_out_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     ...
            964.3 v challenge_ready (out)
    -26.1   slack (VIOLATED)

The clear arc of the synchronizer register and the port buffers at both
ends leave no room within the 200 ps input and 445 ps output budgets. The
worst hold paths run from the top's operation and load registers into
u_part0 in capture at FF (slot 0 on both sides, on different trees), which
the plan names as the hold-critical paths of the test modes::

    Startpoint: u_round_sequencer.ld_data[2]$_DFFE_PP_
    Endpoint: u_part0 (rising edge-triggered flip-flop clocked by shift_clk_0)
    -30.1   slack (VIOLATED)

A quick sign-off run (slack, electrical, clocks, placement, routing) on
the previous routed layout (flow run 17, setup -76.1 ps by the flow) gave::

    FAIL electrical port_buffers: s_axi_wvalid meets logic without a buffer
    FAIL slack setup/func/SS -60.5 ps, 107 of 15,721 endpoints, TNS -2.018 ns
         (u_predicate_unit.use_double -> u_mult0.part_product_q[4][6])
    FAIL slack output_setup/func/SS -9.2 ps, rst_n -> challenge_ready
    FAIL routing rules/Metal_Spacing/M4: 3 router violations

with hold, removal and recovery passing in every mode and corner. Setup
repair had removed one port buffer, and the three M4 spacing violations
sat at the clock pins of SRAMs stacked in a column. Run 18 (the layout
above) keeps port buffers dont_touch, stands the SRAMs of a column 1.08 um
apart (0 router violations) and adds a repair stage on the extracted
routes between detailed route and fill, which took setup from -76.1 to
-26.1 ps.

Both remaining misses are open. Hold repair in the capture and shift scenes against the
partition's fast view, and a shorter clear path from rst_n to the
handshake outputs, are the next work.
