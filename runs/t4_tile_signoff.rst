.. ============================================================================
.. t4_tile_signoff.rst : first whole sign-off run of the tile
.. ============================================================================

===========================
Run T4: Tile whole sign-off
===========================

T4 is the whole sign-off run of the routed tile (flow run 23, with the
partition of P6 as its hardened block), ``signoff run signoff/gkr_tile.toml
--out build/signoff_tile_full``. It ended in SIGNOFF FAIL, with 24 checks
passed, levels among them, and 7 failed.

=============  ===================================================================
Check          Failing lines
=============  ===================================================================
slack          setup/func/SS -13.2 ps, rst_n to u_round_sequencer.layers[31]
               (19 endpoints); output_setup/func/SS -12.8 ps, rst_n to
               challenge_ready; removal at u_core_reset.reset_out_n -25.9 ps SS,
               -19.4 ps TT, -18.0 ps FF
ir             VDD 3.36%, VSS 3.21% against the top's 2.0%, over u_part2 and
               u_part3 at the north end
gatesim        every run on both netlists, from random and all-ones starts:
               lane.sv:439 multiplier_one_user in u_part1's lane 0
structure      s_axi_araddr[1:0] and s_axi_awaddr[1:0] are never read
sdc            test_rst_n not timed: its clock did not reach the reference pin
constrained    6,844 scan enable pins unconstrained in capture (same cause)
record         no recorded figures for the tile yet
=============  ===================================================================

Diagnosis. The setup misses run through the core reset synchronizer's
clear arc and the port buffers at both ends. The removal miss is a
conflict: rst_n's -min 0 input delay asks the synchronizer to be clocked
about 55 ps ahead of the mean, while the port-register skew limit allows
about 44 ps. The gatesim failure is in the lane RTL that the tile simulates
for its hardened block: the lane's operation stage registers have no
reset, so from a random start the hazard assertion sees more than one
multiplier user after reset (with zero initial values the same runs pass).
The sdc and constrained failures came from taking the test clock's mean
arrival before each mode's case analysis; the mode files now set case
analysis first, and the tile's early sign-off passes with them. The IR drop
needs a denser top grid over the partitions.

Flat timing of T4 (own script, ``make tile-flat-timing``) gave setup
-78.8 ps and hold -54.6 ps in func at SS, against -76.7 and -25.7 ps by the
partition's views; the hold figures are the removal check above. None of
these misses is closed.
