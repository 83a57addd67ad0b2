.. ============================================================================
.. design_review.rst : review findings on the plan and what covers them
.. ============================================================================

==================================
GKR Sumcheck Tile: Design Review
==================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it and who worked concrete cases through it. A second set of cases (C1 to
C5) was later found by reading the plan and the requirements. The second
revision, which adds product gates, was reviewed in the same way, and its
findings are R11 to R16. The findings on release 1.1 are L1 to L5. Each
finding is given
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
      read to the result port                                 Specification, section 8.3                    every bench run, placed timing, and
                                                                                                            make result-bound-check sees it fire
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
C2    The layer sum is linear in V, so no           serious   Fixed by the second revision (R11): the       as R11
      product gate can be proved: an output gate              first revision reported MUL with an error
      V(p,0) V(p,1) with inputs (1,0) and (0,1)               bit and listed the case as open
      forces F(0) = F(1) = 0, and inputs (1,1)
      then give 0 where 1 is due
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
R11   Layer sum without products (case C2)          serious   Second revision: gates NONE, PASS, ADD and    every bench run checks each round against
                                                              MUL, copy rounds that send h_k with the       the previous one at its challenge, round 0
                                                              current bit's eq factor left out, lane        against y from the output values, the last
                                                              rounds on the 16 x 16 table K*, two gate      with the bench's own wiring value; runs
                                                              phases, chained layers with two claims        kinds (every mix), shapes and chain (five
                                                              combined by rho                               chained layers)
R12   With s = 2, g0 = ADD(0,1) and g1 =            serious   The verifier computes F~(r_x) and the final   bench verifier computes both from the
      MUL(2,3), F is overwritten before                       wiring value from the wiring list and w;      wiring list; run errors corrupts beats and
      F~(r_x) is sent, and sending it would be                the tile sends neither                        must see them rejected
      unsound
R13   A pass over gates reads 512 words on a        serious   Linear gates through the per-input pass       bench run workload: copy_round_cycles
      layer with c = 6, s = t = 7 and inputs                  with weight e_k(q') F(x), once a word, MUL    (limit 1,060) on a layer
      feeding two gates, about 1,820 cycles a                 gates through a per-gate pass: 3 (n_F + 2     with every input feeding one gate, and
      round, and all-ADD layers of that shape                 n_M) 2^(m-1) cycles of evaluation             copy_round_cycles_wide on a constant-width
      regress from 768 cycles of evaluation                                                                 half-MUL layer (reported, no limit)
R14   The figure's workload allowed c = 5, whose    minor     c >= 6                                        bench run workload (c = 6)
      next round is a lane round that reads no
      bank
R15   The cell count re-baseline was silent:        minor     Planned sizes follow the measured ones with   synthesized cell table of every unit at
      about 173,000 cells against 125,000                     LANES = 4; README and Specification state     both levels (Specification, section 3)
                                                              the difference and its cause
R16   Symbols were reused (h for the copy-round     minor     The gate-phase tables are M1 and M2           Specification and Interface, section 1.2
      polynomial and a phase-1 table, k for a
      round and a table)
L1    The own flat timing's port paths read         minor     Ports timed against the top's own registers,  make tile-flat-timing judges them in every
      -38.5 ps at slow and were not judged, since             outputs captured as sign-off captures them,   scene; make flat-timing-selftest sees the
      outputs were captured at the reference's                one session a mode and corner                 port check fail on a tightened output
      early arrival                                                                                         budget (runs/flat_ports.rst)
L2    The challenge bound of 5 cycles stood on      minor     RTL assertion in two parts that meet at the   every bench run (1 + 2 of the 3 + 2 cycles
      the register plan alone, with no check                  partition's ch port: 3 cycles from the        allowed); make challenge-bound-check sees
                                                              transfer to ch at the top, 2 from ch to       each part fire on added register stages
                                                              every lane's r in the partition
L3    The layout stages cut every functional        minor     The fast corner's scene has a constraints     flow's fast output setup on R13's layout:
      scene's output budgets by the slow scene's              mode of its own, and each scene's budgets     +114.9 ps against sign-off's +112 ps
      clock gap, optimistic at the fast corner                are cut by its own gap                        (commit a53116f); release run R14
L4    The tile's timing views covered functional    minor     Views of shift and capture at each corner,    make handoff checks their arcs against the
      mode only, so the scan ports and test_clk               their arcs related to test_clk                layout; make handoff-selftest sees the check
      could not be timed at the chip                                                                        fail (runs/test_mode_views.rst)
L5    Partition mutant 102 survived with a          minor     None needed: the mutant is equivalent under   make lane-write-address-proof, which also
      written reason and no proof                             the BIND pair rule and the load spacing       fails with the pair rule relaxed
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
