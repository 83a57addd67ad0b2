.. ============================================================================
.. design_review.rst : review findings on the plan and what covers them
.. ============================================================================

==================================
GKR Sumcheck Tile: Design Review
==================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it and who worked concrete cases through it. A second set of cases was
later found by reading the plan and the requirements. Each finding is given
in the following table with its severity, the fix or the reason for none,
and the test or run that covers it. Run names are those of the tile
testbench (``+test=NAME``) and of the flow's make targets.

====  ============================================  ========  ============================================  ==========================================
Id    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==========================================
R1    One 32-bit wiring entry per wire holds only   serious   One entry per output gate with its kind and   bench run shapes (s = 8, t = 8, 256 ADD
      half of a layer of 256 two-input gates                  both inputs                                   gates), compared with the model
R2    A 3-stage multiplier and a remote c(X)        serious   2-stage gf_mult, cross_reduce beside the      RTL assertion on every round (result
      product gave 15 cycles from the last bank               predicate unit, register table of the         within 14 cycles of the last read), in
      read to the result port                                 Specification, section 8.3                    every bench run, and placed timing
R3    A port could accept a transfer on the edge    serious   Each reset_sync asserts asynchronously and    bench runs reset_core, reset_axi,
      where its reset arrives                                 gates its domain's handshake outputs          reset_all
R4    The north-south channel was 4 um, with no     serious   12 um channel with the top's rows and rails,  floorplan check of every channel, and the
      rows for about 190 crossing nets                        tile of about 498 x 286 um                    top's global route congestion
R5    Point feeds could not meet the top's share    serious   Bumps fed as pad footprints on wide M9        sign-off ir check at both levels, for
      of IR drop                                              straps, dense M7 over partitions, split       both workloads (first full pass)
                                                              2.0% top and 0.4% partition
R6    One eq table over the inner copy bits does    minor     Suffix tables, built once per layer, in one   bench run shapes (c from 6 to 12),
      not give each round's weight                            256x64                                        compared with the model every round
R7    Four top chains would be 650 to 1,250         minor     Chain counts follow trial synthesis, seven    chain description and the scan shift
      registers long                                          at the top (977 registers, against 980 in a   simulation
                                                              partition chain)
R8    Hold buffers at SRAM inputs were not in the   minor     Placed count reported beside the planned      run table in runs/
      cell budget                                             count, SRAM channels leave room
R9    clk and clk_axi were undefined in the test    minor     Both defined in all modes, each reset_sync    early sign-off run in shift and capture
      modes                                                   after its clock mux
R10   The throughput figure was thought not to be   rejected  None: every FIGURE line becomes a figure      bench run workload
      read by sign-off
C1    Lane and gate rounds dropped the eq factor    serious   Each round's polynomial is defined from the   every bench run checks each round
      of the bound copy bits, so a correct layer              multilinear extensions, and the top carries   against the previous one at its
      was rejected                                            the product P of bound eq factors into the    challenge, and the first against S
                                                              lane and gate rounds                          computed directly
C2    The layer sum is linear in V, so no           serious   None in this design: product gates are        listed as open in the Specification,
      product gate can be proved                              reported with ERROR.KIND and need an          section 10, and the README
                                                              architecture change and its own review
C3    After a core reset an old challenge or load   serious   After a core reset the core is disabled,      bench runs reset_core and reset_all
      beat was taken into the new layer                       and load_ready and challenge_ready stay 0
                                                              until software enables it
C4    Asynchronous reset assertion could reach      serious   Reset ports are launched from their own       reset port delays and timed reset paths in
      running logic inside its setup window                   domain's clock with that interface's input    the SDC of every mode, judged by the early
                                                              delay, and the paths through reset_sync are   sign-off run
                                                              timed
C5    The slot phase after test_rst_n release was   serious   test_rst_n is launched from test_clk, and     bench run reset_test, and the scan shift
      not known to the tester                                 slot 0 pulses a fixed two edges after its     simulation (first full pass)
                                                              release is sampled
====  ============================================  ========  ============================================  ==========================================

2 Runs that cover the findings
==============================

R5 was covered for the sustained workload by the sign-off ir check at both
levels: 0.390% (VDD) and 0.365% (VSS) in the partition (run P8) against
0.4%, and 1.25% and 1.26% at the top (run T7) against 2.0%. For the worst
shift slot the sign-off command refuses the slot's 2.5 ns window, and the
project's own bound stands in (README, and signoff/pending): 0.302% and
0.213% in the partition, 1.44% and 1.79% at the top. R4's channel was
checked by the floorplan check and the top's global route, and R9 by the
early sign-off in shift and capture, which the continuous integration
runs.
