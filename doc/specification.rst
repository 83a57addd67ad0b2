.. ============================================================================
.. specification.rst : plan of the tile, floorplan, clocking and budgets
.. ============================================================================

======================================
GKR Sumcheck Tile: Specification
======================================

1 Design
========

The tile is the prover's sumcheck engine for one layer at a time of a
data-parallel GKR proof over GF(2^64), reduction polynomial
x^64 + x^4 + x^3 + x + 1. A proving accelerator carries eight such tiles.
The tile holds up to 8,192 per-copy gate values in 16 lanes, runs every round
of a layer, returns each round's three evaluations on the result port and
takes each challenge from the neighboring transcript engine on the challenge
port. It runs at 1.125 GHz in ASAP7.

The tile is built in two levels. The partition ``gkr_partition`` holds four
lanes with their eight bank SRAMs, is hardened once and is placed four times
(``u_part0`` to ``u_part3``). The top ``gkr_tile`` holds the round sequencer,
the wiring predicate unit with its five SRAMs, the cross-partition reduction,
the ports and the AXI4-Lite register file.

The requirements estimate 27,000 cells for a partition and 17,000 for the
top, 125,000 in all. With the sizing parameter LANES at 4, which gives the
37 SRAMs and the four lane rounds, synthesis of the second revision gives
the figures in the following table. They are the planned sizes from now
on.

=================  ===================  ===========  ============  ================
Level              Instances            Requirement  Synthesized   SRAMs
=================  ===================  ===========  ============  ================
gkr_partition      u_part0 to u_part3   27,000 each  37,356 each   8 x 256x128
gkr_tile (own)     1                    17,000       36,026        1 x 256x32,
                                                                   4 x 256x64
Tile               1                    125,000      185,450       37
=================  ===================  ===========  ============  ================

The sign-off command counts the same netlists at 37,348 and 36,003 cells
(185,348 in all, release runs R12 to R14); the differences of 8 and 23 cells
include the SRAM macros, 8 and 5. The tile is 48% over the requirements'
estimate. The first revision came to
36,073 and 28,846 cells (173,138 in all). A lane's multiplier alone is about
4,070 cells, and the registers that the clock needs around 64-bit
datapaths make up a fifth to a quarter of the cells (7,980 in a
partition, 8,633 at the top). The second revision adds the product pass to
the lanes (1,283 cells a partition) and, at the top, the MUL gate list, the
K* formation, the claim registers of two points and rho, and the second
gate phase (7,180 cells). Two lanes a partition would give 21 SRAMs and half
the capacity, so LANES stays at 4. Section 3 gives the cells of every unit.

The external behaviour (function, ports, formats, registers, resets and
ordering) is specified in the Interface document. The partition ports, the
lane operations and the top's layer sequence are in the Microarchitecture
document.

2 Function
==========

2.1 Layer sum and rounds
------------------------

The tile proves y = sum over p of eq(z_p, p) H(p) for one layer, where
H(p) is the sum of w(g) times the output value of every output gate g in
copy p, and w(g) = eq(z0, g) + rho eq(z1, g) combines the two claims that
the previous layer left (Interface, section 1.1). Gates are NONE, PASS, ADD
or MUL, so H has degree 2 in each copy bit once V is taken as its
multilinear extension. The c copy bits are bound first (the c - 4 bits
inside a lane, then the four lane bits), then the s bits of the first
input (gate phase 1) and the s bits of the second input (gate phase 2).
Each round's polynomial is defined in the Interface document, section 1.2,
directly from the multilinear extensions, so that the result does not
depend on how the tile splits the work.

In GF(2^64) eq(z, b) = 1 + z + b for a bit b, because z b + (1 + z)(1 + b)
= 1 + z + b in characteristic 2. The copy bits' eq factors out of every
copy round:

    eq(z_p, p) = P_k * eq(z_p[k], X) * eq(z_rest, rest)

where P_k is the product of eq(z_p[i], r_i) over the bits already bound.
A copy round's beat therefore carries the degree-2 factor h_k at 0, 1 and
alpha, and the verifier keeps P_k and the factor of bit k itself. The tile
never multiplies a copy round's sums, so they go from the reduction trees
straight to the result port.

The two gate phases are product sumchecks of two tables of G entries at the
top: A = V~(r_p, .) with Q = F + M1 in phase 1, and A again with M2 in
phase 2. F holds the linear gates' weights by input, M1 the MUL gates'
weights times their second input's value by first input, and M2 the MUL
gates' weights times eq(r_x, a(g)) by second input, times A(r_x). The tile
sends A(r_x) after phase 1 and A(r_y) at the end. F~(r_x) and the MUL
wiring value at (r_x, r_y) are computed by the verifier from the wiring
list, because a prover could otherwise choose them to make a false claim
pass.

2.2 Lanes
---------

With the inner copy bits after bit k bound to their suffix table e_k and
lambda_l = eq(z_p[lane bits], l) held in lane l as its coefficient, an inner
copy round is

    h_k(X) = sum over l, q' of lambda_l e_k(q') [ sum over x of F(x) a_X(x, q')
             + sum over MUL gates of w(g) a_X(a(g), q') a_X(b(g), q') ]

where a_X = a0 + X (a0 + a1) for the pair (a0, a1) of one input and two
copies that differ only in bit k. A pair sits in one bank word. Each lane
makes two passes. In the linear pass the lane reads the word of every input
x with F(x) /= 0 once, takes the weight u = e_k(q') F(x) from the
broadcast, forms m = lambda_l u, then a0 m and a1 m, and adds a0 m, a1 m
and a0 m + alpha (a0 m + a1 m) to its three accumulators (operation EVAL,
three multiplier cycles). In the product pass the lane reads the two words
of every MUL gate with u = e_k(q') w(g), forms m, a0 m and a1 m as before,
and then (a0 m) b0, (a1 m) b1 and (a_x m) b_x, with
b_x = b0 + alpha (b0 + b1) (operation PRODUCT, six multiplier cycles).
Binding writes a0 + r (a0 + a1) with one multiply a pair, and packs two
bound values into one word of the other bank, so that each written word is
the next round's pair.

After the inner rounds lane l holds A_l(x), its table bound to the inner
challenges. The four lane rounds pair values of different lanes, so they
run at the top on the 16 x 16 table

    K*(l, l') = T(l) + sum over MUL gates of w(g) A_l(a(g)) A_l'(b(g)),
    T(l)      = sum over x of F(x) A_l(x),

because H at a lane point lam is the sum over l and l' of eq(lam, l)
eq(lam, l') K*(l, l') (the eq weights of the lane bits sum to 1). The lanes
form T by one DOT pass with the weights F(x), and K by a SCALE gather of
A_l'(b(g)) from lane l' alone, which the top multiplies by w(g) and
broadcasts in a DOT pass against each lane's own A_l(a(g)), for each l'.
The lane rounds then bind K* in both indices, from 256 entries to 64, 16,
4 and 1. The gate phases work on A(x) = V~(r_p, x), which the reduction
trees form from each lane's values scaled by mu_l = eq(r_lane, l).

2.3 Field multiplier
--------------------

``gf_mult`` forms the 127-bit carry-less product of two 64-bit words and
reduces it, over two pipeline stages. The product is split by two Karatsuba
levels (64 to 32 to 16 terms) into nine 16-term products. NIST Circuit
Complexity, List of circuits, section "Circuits for multiplying two n-terms
polynomials", gives a 16-term product of 144 AND and 205 XOR gates at AND
depth 1 and gate depth 8. The base product here reaches the same AND count
with two further Karatsuba levels over a 4-term schoolbook product, with
209 XOR gates. The whole multiplier has 1,296 AND, 2,690 XOR and 469
registers, with its first register rank after the 27 eight-term products.
The reduction is the fixed linear map from 127 to 64 bits given by the
polynomial, written as two folds by x^4 + x^3 + x + 1.

2.4 Gate kinds
--------------

The four kinds of Interface, section 1.1, are supported in any mix. This
is the second revision of the design. The first revision's layer sum was
linear in V, so it proved only PASS and ADD gates and reported MUL with an
error bit. The change reopened the RTL freeze declared at commit e3d743b
(section 10).

3 Units
=======

The RTL units are listed in the following table. Each is one module in one
file.

=====================  =========  ==========================================================
Unit                   Level      Contents
=====================  =========  ==========================================================
gf_mult                both       64 x 64 carry-less product and reduction, 2 stages
gf_mul_x               both       product by alpha
lane                   partition  two banks, bank control, operand registers, one gf_mult,
                                  two gf_mul_x, three accumulators, write packing
partition_reduce       partition  four-lane XOR tree for three sums, registered
partition_io           partition  port registers, operation and challenge fan-out
round_sequencer        top        layer and round control, operation stream
predicate_unit         top        eq, w, F, Q, M2, K* and suffix tables, weights, lane and
                                  gate rounds, two gf_mult
cross_reduce           top        four-partition XOR tree, registered
load_port              top        load valid/ready with skid buffer, bank load stream
result_port            top        result valid/ready with skid buffer
challenge_port         top        challenge valid/ready with skid buffer
axil_regs              top        AXI4-Lite register file on clk_axi
clock_control          top        slot generator, clock muxes, reset synchronizers
sram_256x128           both       wrapper of fakeram_256x128
sram_256x64            top        wrapper of fakeram_256x64
sram_256x32            top        wrapper of fakeram7_256x32
clock_gate             both       wrapper of the integrated clock gate cell
clock_mux              top        static clock select
reset_sync             top        asynchronous assertion, synchronous release
=====================  =========  ==========================================================

The partition has one sizing parameter, LANES (2 or 4). Four lanes give the
37 SRAMs and the four lane rounds of this specification.

The synthesized cells of each unit are given in the following table. Each
unit was synthesized on its own with the flow's settings, so that its count
includes no logic of the units around it. The sums of such runs differ from
the flat synthesis of the level, which optimizes across unit boundaries, by
up to 6% (partition 39,707 against 37,356, top 35,703 against 36,026).

=====================  =========  ============  ============
Unit                   Level      Revision 1    Revision 2
=====================  =========  ============  ============
lane (x4), without     partition  19,579        21,757
its multiplier
gf_mult (x4)           partition  16,707        16,277
partition_io           partition  836           850
partition_reduce       partition  772           772
gkr_partition, flat    partition  36,073        37,356
predicate_unit         top        21,990        27,077
round_sequencer        top        3,009         3,425
cross_reduce           top        1,742         1,742
load_port              top        1,890         1,890
result_port            top        778           778
challenge_port         top        205           205
axil_regs              top        551           542
clock_control          top        44            44
gkr_tile own, flat     top        28,846        36,026
=====================  =========  ============  ============

4 Memories
==========

Every memory is an ASAP7 platform macro behind a wrapper. The shipped
simulation models OR a write into the old word, so the project's own
behavioural model of each macro (in ``rtl/models``) is used in simulation
and named in the sign-off configuration. The memories are listed in the
following table.

=================  ================  =====  ==============  =====================================
Instance           Macro             Count  Size (um)       Roles in layer order
=================  ================  =====  ==============  =====================================
u_bank0, u_bank1   fakeram_256x128   32     16.72 x 84.0    load (bank 0), EVAL, PRODUCT, BIND,
(in every lane)                                             DOT, SCALE
u_wiring           fakeram7_256x32   1      8.36 x 42.0     wiring list, entry g at address g,
                                                            then the MUL gates, compacted
u_weight           fakeram_256x64    1      16.72 x 42.0    eq(z0, .), w, then w of the MUL
                                                            gates, compacted
u_eq_aux           fakeram_256x64    1      16.72 x 42.0    rho eq(z1, .) while w is formed, F
                                                            from its build, Q in phase 1,
                                                            A(r_x) eq(r_x, .) in phase 2
u_lane_gather      fakeram_256x64    1      16.72 x 42.0    list of the inputs with F(x) /= 0 in
                                                            the inner rounds, T, K* in the lane
                                                            rounds, M2 in phase 2
u_gate_gather      fakeram_256x64    1      16.72 x 42.0    lane eq table, suffix tables,
                                                            A_l'(b(g)) while K* is formed,
                                                            eq(r_lane, .), A in phase 1 and
                                                            again in phase 2
=================  ================  =====  ==============  =====================================

Each memory has one port, and its users follow each other in the layer
sequence. Microarchitecture, section 4.4, gives the argument phase by
phase. The roles differ from the plan's in three ways. F is built once, in
u_eq_aux, and stays there until it becomes Q, so it is not built a second
time after K* has been written. The MUL gates are compacted into u_wiring
and u_weight while F is built, so that the product pass and the K*
formation read only MUL gates. The suffix tables sit in u_gate_gather,
where the list of the inputs with F(x) /= 0 leaves room in u_lane_gather
during the inner rounds. The builds of F, Q and M2 are read-modify-writes
of one entry at a time, with the write done before the next read of the
same entry, so two gates that share an input add into it in turn. A
doubling step writes no entry that a later read of the same step needs,
and a bind writes entry a only after it has read entries 2a and 2a + 1. In
a lane, the load writes only while no operation runs, and a BIND pass
writes the bank that the same pass does not read.

Reads return 218 ps after the clock in the typical-only view, which
sign-off derates by 10%, and every read goes straight into a register.

5 Clocks, resets and modes
==========================

The clocks are listed in the following table, with their SDC names.

===================  ==========================================  ==========  ===================
Clock                Source                                      Period      Modes
===================  ==========================================  ==========  ===================
clk                  port clk                                    888.889 ps  all
clk_axi              port axi_clk, clk divided by 2, in phase    1,777.8 ps  all
test_clk             port test_clk, asynchronous                 2.5 ns      shift, capture
shift_clk_0 to 3     test_clk through the slot clock gates       10 ns       shift, capture
===================  ==========================================  ==========  ===================

In test modes the clock mux of partition k selects shift_clk_k, and the
top's core and register file muxes select shift_clk_0. At the partition
level the clock on port clk is named clk in func and shift_clk in shift and
capture. Every clock gate's test enable is scan_en, so gated trees run free
in shift.

clk and clk_axi are related, and every path between them is timed, so the
register file needs no synchronizer. Events from the register file to the
core (START, ENABLE set and clear) are one clk_axi cycle long and are turned
into single events by edge detection in the core. test_clk is asynchronous
to both, and no functional path crosses to it.

Each domain has its own reset, which enters through a reset_sync after the
domain's clock mux, asserts asynchronously and releases after two edges.
Its output also gates the domain's handshake outputs after their
registers. Each reset port is launched by the neighbor from the domain's
clock, with that clock's interface input delay, so the assertion reaches
the synchronously reset registers and the handshake outputs at a timed
phase, and the SDC times those paths. The core reset reaches the partitions
through two registers on each side of the boundary. Its minimum length of 8
clk cycles covers the synchronizer (2), the partitions' reset pipeline (3)
and one edge for the last registers, with a margin of 2.

6 Floorplan
===========

6.1 Partition
-------------

A partition holds eight 256x128 banks of 16.72 x 84.0 um (11,236 um2 in
all) and 37,356 synthesized cells of 5,665 um2. The eight banks stand in
one row along the north edge, in pairs mirrored to face a shared pin
channel of 14.04 um (the macros' pins are all on one edge, on M4), which
also holds the hold buffers of the bank inputs. The core's width is the
bank row plus a strip of 22.08 um of rows on the port edge, 212.004 um.
Its height gives 53% utilization for the cell and macro area of the
synthesized netlist, in steps of 2.16 um that keep the bank pins on the
M4 tracks: 151.20 um, for 52.7%. The die adds 0.54 um on the west and east
sides, where the rails end, so it is 213.084 x 151.20 um (32,218 um2) with
a core of 32,055 um2. Each lane's logic sits under its pair of banks, lane
0 nearest the port edge. The distribution and reduction registers run
along the south edge to the port edge. Every port is on the east edge,
which faces the top's spine. The partition routes on M1 to M6 and its
supply pins are on M6.

6.2 Tile
--------

Two partitions stand on each side of the spine, the top's placement
region, upright on the west and mirrored left to right on the east, so each
port edge faces the spine: u_part0 south-west, u_part1 south-east, u_part2
north-west, u_part3 north-east. The spine is 100 um wide. The first
revision's top overflowed a 70 um spine's vertical layers in a trial global
route and fitted at 90 um. The second revision's 36,026 cells left nine
gcell edges over at 90 um beside the west spine SRAMs' pin edge (release
run R7), and four at 100 um, which the detailed router cleared (run T9).
The width is 2 x 213.084 + 100.008 + 4.32 = 530.496 um, where the last
4.32 um are the strip between the east partitions and the die edge in
which the east pins spread. The height is 2 x 151.2 + 10.8 = 313.2 um, and
the tile is 166,151 um2, 1.69:1.

The channel between the north and south partitions is 10.8 um, the
largest multiple of the 2.16 um that keeps the north partitions' pins on
the top's tracks within the limit of 12 um. It has the top's rows and
rails, since its wires need repeaters. On the east side it carries the
AXI4-Lite and test signals (about 190 nets) from their east-edge pins to
the spine. 10.8 um holds 300 tracks on M2, 225 on M4 and 168 on M6, about
345 after half are set aside for rails and vias, so the channel is filled
to a little over half. Partitions block M1 to M6, so the top crosses them only on
M7, which is vertical.

The 584 south pins (load, result and challenge words, six handshakes, clk
and rst_n) sit at the spine's south end, because no horizontal top layer
crosses the partitions. Across the spine's 100 um they are about 0.17 um
apart, three and a half M5 tracks (pitch 0.048 um). The port registers sit at the
spine's south end beside the pins. The predicate unit, its five SRAMs and
cross_reduce are at the spine's centre, so the operation stream is equally
far from all four partitions. axil_regs sits near the mid-height channel.

7 Power
=======

Supply enters from bumps at 50 um pitch over the whole tile, VDD and VSS
alternating by column, on M9. The array holds as many columns and rows as
fit with each 16 um pad inside the die: on the 530.5 x 313.2 um tile that
is eleven columns (VDD at both die edges) of six rows, 36 VDD and 30 VSS
bumps, so that no part of the die lies a whole column pitch from a column
of each rail. Each rail has about one bump per 5,000 um2. M8 and M9 carry
power only. Each bump column has a band of seven 1.6 um M9 straps, 4 um
apart, whose three middle straps lie under the pad; M8 straps are 1.6 um
wide and 1.0 um apart (a third of each rail's width); M7 straps are dense
over the partitions and sparse in the spine. The spine and the channel
have M1 and M2 rails. A partition's grid ends on M6. Its M5 straps run
every 2.7 um over the logic and the banks, where they reach the banks' M4
supply pins. At that pitch every cell lies within 1.35 um of a stack from
the rails to M5, and a row that a bank cuts short within 2.7 um, because
the drop inside a partition is set by the thin M1 and M2 rails between a
cell and its nearest stack (run P10).

The static IR drop limit is 3% per rail at 1.25 times the peak power of
each workload, which is 3% / 1.25 = 2.4% at the workload's own power. It is
shared out as 0.4% inside a partition and 2.0% at the top, since the drops
of the two levels add. Each bump is given to sign-off as its pad footprint
on the M9 straps, because a point source per bump reads about twice the
drop of the footprint on ASAP7's thin M9.

The two workloads are the testbench's sustained sumcheck run and the worst
shift slot. The worst shift slot is slot 0 (u_part0 and the top's
registers), with those registers and their clock tree toggling at 50% at
400 MHz and the rest quiet. SRAM power for IR analysis, estimated per macro
at the core clock, is 3.0 mW (256x128), 2.0 mW (256x64) and 1.2 mW
(256x32), and 0.2 mW when disabled, as in shift.

8 Timing
========

8.1 Corners and margins
-----------------------

Setup is signed off at SS 0.63 V 100 C and hold at FF, with 25 ps setup
and 8 ps hold uncertainty and 5% derates on cells and nets, early and late,
in all three modes. The SRAMs have only a typical view and take a 10%
derate.

8.2 Port budgets
----------------

The port budgets are given in the following table.

==================================  ===========================================
Path                                Budget
==================================  ===========================================
load and result ports               355 ps outside the tile, against clk
challenge port                      445 ps outside the tile, against clk
AXI4-Lite ports                     890 ps outside the tile, against clk_axi
reset ports                         as their domain's interface
partition ports                     444 ps outside the partition for setup;
                                    for hold, the data inputs (ld, bc, ch) take
                                    30 ps of the top's launch and wires, the
                                    others none
last bank read to result register   14 cycles
challenge port to lane multipliers  5 cycles
==================================  ===========================================

8.3 Result path
---------------

A copy round's sums go from the lanes through partition_reduce and
cross_reduce to the result port with no product at the top. The path is
planned register by register in the following table, with a PRODUCT as the
round's last operation and the read of its second word at edge 0.

=====  ===================================================================
Edge   Register
=====  ===================================================================
0      bank read of the PRODUCT's second word (address at the bank)
4      first product with the second word leaves the lane's multiplier
8      accumulators hold the totals
9      partition_reduce, the partition's output port register
10     top-side boundary register in cross_reduce
11     cross_reduce sum at the spine's centre
12     result port register at the spine's south end
=====  ===================================================================

This leaves two cycles for repeater registers on the spine's longest leg.
With an EVAL last the accumulators hold the totals 6 cycles after its read,
and the result port register comes at edge 10. The testbench asserts the
limit of 14 cycles in every round of every run.

8.4 Challenge path
------------------

A challenge is captured in the challenge port's register at its transfer
(edge 0), passes the sequencer's challenge register on the top side of the
partition boundary (1) and the partition's port register (2), and reaches
the lane's r register (3), which feeds the multiplier. That is within the
limit of 5 cycles, which the RTL asserts in every bench run
(Microarchitecture, section 4.7).

8.5 Copy round
--------------

An inner copy round takes 3 (n_F + 2 n_M) 2^(m-1) cycles of evaluation,
where n_F is the number of inputs with F(x) /= 0, n_M the number of MUL
gates and 2^(m-1) the number of pairs that one input has in each lane
(m inner bits left). Binding takes one cycle a word, G 2^(m-1) in all, and
the round trip of the result beat and the challenge adds about 20 cycles.
Microarchitecture, section 4.5, gives the length of every other step of a
layer.

The limit of 1,060 cycles applies to a full-bank layer (512 values a lane,
c >= 6) in which every input feeds exactly one gate, so that
n_F + 2 n_M = G and each bank word is read once: 768 cycles of evaluation,
256 of binding and the round trip. The testbench's workload run measures
it on a layer with c = 6, s = 7, t = 6 and half of its gates MUL. A layer in
which inputs feed both a linear and a MUL gate reads those words twice. A
constant-width layer (t = s) with half of its gates MUL therefore takes
about 1,440 to 1,820 cycles a round, as its wiring decides. The testbench
reports that figure as copy_round_cycles_wide, which has no limit.

9 Test
======

Every register except those of the reset synchronizers and the slot
generator is a scan register. ASAP7's scan register has only an inverted
output, so chains invert between registers. Each partition has 8 chains on
its own slot clock and the top has 9 on slot 0, 41 in all. No chain crosses
a partition boundary. The chains are stitched by location after the first
global placement, and their lengths are set to lie within 10% of each
other. In the second revision a partition's 7,980 registers give 8 chains
of 997 or 998, and the top's 8,633, less its synchronizers, give 9 chains
of about 958. Seven top chains, as in the first revision (6,840 registers
in chains of 977), would have been about 1,231 long, 23% longer than the
partitions' chains. Paths between the top and u_part0 share slot 0 on
different trees
and are closed for hold at the fast corner. Paths between different slots
have at least 2.5 ns of offset. The chain description lists each chain's
ports, slot, length and inversions for the chip's test controller.

The slot generator and the tester's timing are specified in the Interface
document, section 7. test_rst_n is launched from test_clk, so the slots'
phase after its release is fixed and the same on every tile.

10 Open items
=============

The open items are listed in the README with their figures, and the
misses of the sign-off in ``signoff/pending``. Two follow from this
specification. The cell counts are 48% over the requirements' estimate
(section 1). The worst shift slot's IR drop cannot be run through the
sign-off command, which takes no window shorter than a whole cycle of the
slot clock, so the project's own bound from a whole slot period stands in
(section 7).
