.. ============================================================================
.. microarchitecture.rst : partition interface, lane operations, top sequence
.. ============================================================================

======================================
GKR Sumcheck Tile: Microarchitecture
======================================

1 Lanes and banks
=================

The tile has 16 lanes, four in each partition. Lane l = 4k + i is lane i of
partition k. A lane holds the values of its copies in two 256x128 banks. A
bank word holds two 64-bit values, half 0 in bits [63:0] and half 1 in bits
[127:64]. The load writes bank 0. Each round reads one bank, and binding
writes the other.

With m inner copy bits left (m = c - 4 before the first round), a lane's
table has 2^m * G values at local index i = x * 2^m + q, where q is the
inner copy index. Value i is in word i / 2, half i mod 2. A word is therefore
the pair (q even, q odd) of one gate, which is the pair that the next inner
round binds. Binding words 2a and 2a + 1 gives the two halves of word a in
the other bank, which is again the pair of the next round. After the last
inner round the table holds G values A_l(x), in word x / 2, half x mod 2.

2 Partition ports
=================

The partition's ports are listed in the following table. All are on the
partition's port edge and synchronous to clk.

============  =====  =====  ====================================================
Port          Dir    Width  Use
============  =====  =====  ====================================================
clk           in     1      core clock in func, the partition's slot clock in test
rst_n         in     1      synchronous reset, active low, from the top
test_mode     in     1      disables the banks in test modes
scan_en       in     1      scan shift, test enable of the clock gates
scan_in       in     8      scan chain inputs
scan_out      out    8      scan chain outputs
ld_valid      in     1      bank load
ld_sel        in     1      lane pair: 0 for lanes 0 and 1, 1 for lanes 2 and 3
ld_addr       in     8      bank word
ld_data       in     256    [127:0] for the even lane, [255:128] for the odd lane
bc_valid      in     1      lane operation
bc_op         in     3      operation code
bc_last       in     1      last operation of a pass
bc_addr       in     8      bank word read
bc_addr_b     in     8      second bank word read, by PRODUCT
bc_bank       in     1      bank read (binding writes the other)
bc_half       in     1      half of the word, where the operation takes one value
bc_mask       in     4      lanes that act on the operation
bc_data       in     64     weight, coefficient or scale
ch_valid      in     1      challenge
ch_data       in     64     challenge element
sum_valid     out    1      reduced sums
sum_data0     out    64     sum of lane output 0
sum_data1     out    64     sum of lane output 1
sum_data2     out    64     sum of lane output 2
============  =====  =====  ====================================================

Every input is registered at the port, and every output comes from a
register. The partition's LANES parameter is 4 in the tile. With LANES = 2,
ld_sel = 1 and bc_mask bits 2 and 3 act on no lane. An operation takes
effect only in lanes whose bc_mask bit is set. An operation that emits makes
every lane emit, and lanes outside the mask emit zeros. The partition emits
the XOR of its four lanes' outputs on sum_data0 to sum_data2, with
sum_valid, after a fixed latency for each operation (section 3.2).

A challenge on ch_valid is used by every BIND operation that arrives on bc
in the same cycle or later. It is in every lane's r register 2 cycles after
it is on ch_valid.

3 Lane operations
=================

The operations are given in the following table. a0 and a1 are the halves
of word bc_addr of bank bc_bank, and a is half bc_half. b0 and b1 are the
halves of word bc_addr_b of the same bank. For a pair of values, x_alpha
is x0 + alpha * (x0 + x1), the line through x0 and x1 taken at alpha. coef
and r are lane registers. acc0, acc1 and acc2 are the lane's accumulators.

====  ========  =========================================================  ======
Code  Name      Action                                                     Rate
====  ========  =========================================================  ======
0     NOP       none                                                       any
1     EVAL      m = coef * bc_data, acc0 += a0 * m, acc1 += a1 * m,        1 in 3
                acc2 += a_alpha * m
2     BIND      b = a0 + r * (a0 + a1) is half (bc_addr mod 2) of word     1 in 1
                bc_addr / 2 of the other bank, written once both halves
                are formed
3     DOT       acc0 += a * bc_data                                        1 in 1
4     SCALE     emit (coef * a, 0, 0)                                      1 in 1
5     FLUSH     emit (acc0, acc1, acc2), clear the accumulators            1 in 1
6     COEF      coef = bc_data                                             1 in 1
7     PRODUCT   m = coef * bc_data, acc0 += (a0 * m) * b0,                 1 in 6
                acc1 += (a1 * m) * b1, acc2 += (a_alpha * m) * b_alpha
====  ========  =========================================================  ======

The rate is the least spacing, in cycles, between two operations of that
kind on bc. EVAL, DOT and PRODUCT with bc_last set emit the accumulators and
clear them once their own accumulation is done, with no FLUSH. EVAL and
PRODUCT may be mixed in one pass, and a pass may hold any number of them. A
BIND pass reads words 2a and 2a + 1 in consecutive cycles, with the same
bank and mask.

The read of a bank word by EVAL with bc_last set reaches the partition's
sum register in 7 cycles, and the read of word bc_addr_b by PRODUCT with
bc_last set in 9 cycles. A DOT pass whose sums are to be flushed lane by
lane must not set bc_last on its last DOT, because that clears the
accumulators.

3.1 Spacing rules
-----------------

The lane does one multiply a cycle on a 2-stage multiplier. EVAL and PRODUCT
issue their multiplies in the cycles given in the following table, counted
from the operation's first cycle in the lane, where s = (alpha + alpha^2) *
(a0 * m + a1 * m).

========  =============================================================
Name      Multiplies
========  =============================================================
EVAL      0 coef * bc_data, 2 a0 * m, 4 a1 * m
PRODUCT   0 coef * bc_data, 2 a0 * m, 3 a1 * m, 4 (a0 * m) * b0,
          5 (a1 * m) * b1, 7 (b0 + b1) * s
========  =============================================================

PRODUCT adds (1 + alpha) (a0 * m) b0 to acc2 in cycle 6, alpha (a1 * m) b1
in cycle 7 and (b0 + b1) s in cycle 9, which sum to (a_alpha * m) * b_alpha.
Word bc_addr is held for cycles 2 and 3, and word bc_addr_b for cycles 4 to
7.

Besides the rates above, the lanes need the following spacing on bc, ch and
ld. Each rule holds between an operation and every earlier one, and
partition_io checks each with an assertion.

=========================================================  ==================
Rule                                                       Spacing
=========================================================  ==================
An EVAL or PRODUCT after an EVAL                           3, or 5 or more
                                                           cycles
An EVAL or PRODUCT after a PRODUCT                         6, or 8 or more
                                                           cycles
An operation of another kind than the one before it        6 cycles or more
(NOP does not count, and EVAL and PRODUCT count as one
kind)
An operation other than EVAL and PRODUCT after a PRODUCT   12 cycles or more
A read of the bank that the last BIND wrote, after that    6 cycles or more
BIND
The BIND of word 2a + 1 after the BIND of word 2a          1 cycle
ch_valid after a BIND                                      not 1 or 2 cycles
A load after an operation, or an operation after a load    6 cycles or more
=========================================================  ==================

3.2 Latencies
-------------

The latencies are given in the following table, counted from edge P, the
edge that samples an operation at the partition's pins.

=============================================  ======
Event                                          Edge
=============================================  ======
EVAL, BIND and PRODUCT read of word bc_addr    P + 2
DOT bank read                                  P + 3
SCALE bank read, PRODUCT read of bc_addr_b     P + 4
r updated by ch_valid                          P + 1
Load written to bank 0                         P + 2
BIND write to the other bank                   P + 7
Sum register, for EVAL, DOT, SCALE and FLUSH   P + 9
Sum register, for PRODUCT                      P + 13
=============================================  ======

3.3 Reset
---------

A reset of the lanes stops the operations in flight and clears the
accumulators. An emission reaches sum_valid only if its sum register edge
comes no later than the first edge that samples rst_n low. The banks keep
their words. A BIND pair writes its word whole or not at all. The word is
written if rst_n is high at edge P of the pair's second BIND and at the five
edges after it, and otherwise keeps its old value. coef and r are undefined
after a reset. A load, operation or challenge may be sampled from the first
edge that samples rst_n high.

4 Top sequence
==============

4.1 Units
---------

The round sequencer runs the layer and issues every lane operation on bc.
The predicate unit holds the five memories, the two top multipliers and the
point registers. It builds the tables, runs the lane rounds and both gate
phases, and feeds the sequencer a stream of lane operations whose addresses
and weights come from its tables. A stream slot reads its tables and
delivers one operation to a queue of six entries, 4 cycles later for the
table passes and 6 cycles later for a copy round, whose weight needs a
second read that depends on the first. Slots start only while the queue
has room for every slot in flight. The sequencer issues from this queue or
from its own passes (BIND, FLUSH, the single COEF of 1, and the SCALE
gather), which need no table, and it holds every operation to the spacing
of section 3.1.

The point registers hold 29 elements, given in the following table. A
challenge replaces its variable's claim element once the layer no longer
needs it, so that the registers hold the next layer's claim at the end.

=========  ======================  ==========================
Slots      Loaded from the claim   Replaced by
=========  ======================  ==========================
0 to 11    z_p[0 .. c-1]           r_0 .. r_(c-1), that is r_p
12 to 19   z0[0 .. t-1]            r_x in gate phase 1
20 to 27   z1[0 .. t-1]            r_y in gate phase 2
28         rho                     rho of the next chained layer
=========  ======================  ==========================

4.2 Memories
------------

Each memory holds several tables in turn. The following table gives the
contents of each memory step by step, with the step numbers of section 4.3.

=============  ===================================================================
Memory         Contents in layer order
=============  ===================================================================
u_wiring       wiring list, entry g at g (steps 1 to 3), then the kept MUL gates,
               entry j at j (step 3 on)
u_weight       eq(z0, .) (step 2), w(g) at g (steps 2 and 3), then w of the kept
               MUL gates, W_j at j (step 3 on)
u_eq_aux       rho eq(z1, .) (step 2), F(x) at x (steps 3 to 12), Q = F + M1
               (steps 12 and 13), A(r_x) eq(r_x, .) (step 14)
u_lane_gather  list of the inputs with F(x) not 0, x_i at i (steps 4 to 7),
               T(l) at 16 l + 15 (step 8), K*(l, l') at 16 l + l' (steps 9 and
               10), M2 (steps 14 and 15)
u_gate_gather  lane table eq(z_lane, l) at l (step 5), suffix tables (steps 6
               and 7), A_l'(b_j) at j (step 9), lane suffix tables (step 10),
               eq(r_lane, l) at l (step 11), A(x) at x (steps 11 to 15)
=============  ===================================================================

A table of 2^m entries that is not built in place sits at addresses 2^m to
2^(m+1) - 1. The suffix table of inner round k, e_k(q') for q' < 2^(m-1)
with m = c - 4 - k, is therefore at 2^(m-1) + q', and the lane suffix table
of lane round j at 2^(3-j) + b. No table address needs an adder.

The MUL gates are compacted in place while F is built. Entry j of the kept
MUL gates is written to u_wiring and u_weight at j, after entry g >= j has
been read, so no entry is lost before it is used. F lives in u_eq_aux from
its build until it becomes Q, and is not built again.

4.3 Layer sequence
------------------

#. A chained layer first takes rho from the challenge port, which opens a
   cycle after START. The claim goes to the point registers, the wiring
   list to u_wiring one entry a cycle, and the values to bank 0 of the
   lanes, which runs on while steps 2 to 5 build the tables.
#. eq(z0, .) is built in u_weight and rho eq(z1, .) in u_eq_aux, both by
   doubling, the second from rho instead of 1. One pass then forms
   w(g) = eq(z0, g) + rho eq(z1, g) in u_weight, a read every 2 cycles and
   its write 3 cycles later.
#. F is cleared and built in u_eq_aux. For each wiring entry in turn, a PASS
   or ADD gate adds w(g) into F(a) and, for ADD, into F(b) by
   read-modify-write. A MUL gate is copied to entry j of u_wiring and
   u_weight. A gate with an input index of G or more in a field that its
   kind reads sets ERROR.WIRING and is left out whole.
#. The inputs with F(x) not 0 are listed in u_lane_gather, one read of F a
   cycle.
#. The lane table eq(z_lane, l) is built in u_gate_gather. Once the value
   load is done, 16 COEF operations give lane l its lambda_l.
#. The suffix tables are built in u_gate_gather.
#. Inner round k. The evaluation stream first has an EVAL for each listed
   input x and each q' < 2^(m-1), at word x 2^(m-1) + q' with weight
   e_k(q') F(x), 3 cycles apart. Then it has a PRODUCT for each kept MUL
   gate j and each q', at words a_j 2^(m-1) + q' and b_j 2^(m-1) + q' with
   weight e_k(q') W_j, 6 cycles apart and the first 3 cycles after the last
   EVAL. The last operation carries bc_last. A round with neither is a
   single FLUSH of all lanes. The reduced sums go straight to the result
   beat. The challenge goes to the lanes on ch, and a BIND pass over all
   words of the round follows at once, while the stream of the next round
   fills the queue.
#. T. A COEF of 1 to all lanes, a DOT pass over x < G with the weights F(x),
   and 16 FLUSH operations of one lane each, which write T(l) to
   u_lane_gather at 16 l + 15.
#. K*. For l' = 0 to 15, a SCALE pass of lane l' alone at b_j writes
   A_l'(b_j) to u_gate_gather at j. A DOT pass of all lanes at a_j follows,
   with the weight W_j A_l'(b_j) formed by the stream. Then 16 FLUSH
   operations, 3 cycles apart, write K(l, l') + T(l) to 16 l + l', with T(l)
   read from 16 l + 15 just before. The last pass, l' = 15, replaces T(l)
   itself.
#. Lane rounds on K* with the top's two multipliers, lane bit 0 first, each
   bound in place. The lane suffix tables are built first.
#. The lane table is built again from r_lane, 16 COEF operations give lane
   l its mu_l, and a SCALE pass over x < G writes A(x) to u_gate_gather.
#. M1. For each kept MUL gate, Q(a_j) += W_j A(b_j) in u_eq_aux.
#. Gate phase 1 on A and Q, bound in place. A(r_x) is kept in a register
   for the claim beat and the final beat.
#. A(r_x) eq(r_x, .) is built in u_eq_aux by doubling from A(r_x), so that
   M2 carries the factor A(r_x) with no multiply of its own. M2 is cleared
   in u_lane_gather and built as M2(b_j) += W_j A(r_x) eq(r_x, a_j). A is
   gathered again by a SCALE pass, with the coefficients mu_l still in the
   lanes.
#. Gate phase 2 on A and M2, bound in place, then the final beat. The
   chained claim is already in the point registers.

4.4 Schedules without conflicts
-------------------------------

The sequencer starts one job at a time and waits for its end. A stream runs
alone too, but for the challenge job, which uses no memory. Within a job or
a stream each memory access has a fixed slot in a fixed period, so each
memory has at most one user in a cycle. The predicate unit builds each
memory's request as an AND-OR selection, and a simulation check holds
every selection to one user a cycle. The read-modify-write builds are
ordered as follows.

* F build. One gate input at a time: F(a) is read, written 2 cycles later,
  and the read of F(b) follows that write. Two inputs of one ADD gate that
  are equal, or gates that share an input, therefore see each other's sums.
  An ADD gate with a = b adds w(g) twice, which leaves F(a) as it was, as
  the field requires.
* M1 and M2. One MUL gate every 3 cycles. The target entry is read 4 cycles
  after the gate's first read and written 2 cycles later, and the next
  gate's target read comes a cycle after that write. The write reaches the
  memory before any later read of the same entry.
* Compaction. Entry j of the MUL gates is written in the cycle after entry
  g >= j was decoded, and no later step reads an original entry below g.
* Doubling. In place, entry q is read and entries 2q and 2q + 1 written, with
  q descending, so no write meets an entry still to be read. A table that is
  not built in place reads and writes disjoint ranges.
* Binds. A gate phase bind reads entries 2a and 2a + 1 and writes entry a.
  A lane round bind reads K(2m + d, 2m' + d') and writes K(m, m') in row
  order. The entry that it writes is read only by output (m/2, m'/2), which
  comes earlier in row order, or is the output itself.
* K* table. T(l) is read at the emission of FLUSH l and K*(l, l') written 2
  cycles later. The FLUSH operations are 3 cycles apart, so the reduced sum
  holds in cross_reduce over both accesses.
* Streams. A slot reads u_lane_gather or u_wiring in its first cycle and
  u_gate_gather with u_eq_aux or u_weight two cycles later, so slots issued
  on consecutive cycles never meet on a memory.

4.5 Cycle counts
----------------

The cycle counts of the steps are given in the following table. C = 2^c,
G = 2^s and G_out = 2^t, ci = c - 4 is the number of inner rounds, h_k =
2^(ci - 1 - k) the pairs per input in inner round k, n_F the inputs with
F(x) not 0, n_M the kept MUL gates, n_P and n_A the kept PASS and ADD
gates, and n_O the other entries. D(L) = 3 2^L + 8 L + 2 is the length of a
doubling build of L levels. Constants are rounded to the cycle counts seen
in simulation, and the last column gives the workload layer of section
4.6.

=========================  ==============================================  ========
Step                       Cycles                                          Workload
=========================  ==============================================  ========
1 Claim and wiring load    ceil((c + 2t + 1) / 4) + G_out                  85
1 Value load               C G / 4, under steps 2 to 5                     2,048
2 eq tables and w          2 D(t) + 2 G_out + 12                           633
3 F build                  G + 3 n_M + 3 n_O + 5 n_P + 8 n_A               482
4 List of inputs           G + 12                                          140
5 Lane table and lambda    D(4) + 30                                       under the
                                                                           load
6 Suffix tables            D(ci - 1), for ci >= 2                          17
7 Inner round k            3 (n_F + 2 n_M) h_k + G h_k + 20                1,044
                                                                           and 532
8 T                        G + 45                                          173
9 K*                       16 (2 n_M + 94), 1,088 with n_M = 0             2,530
10 Lane rounds             D(3) + 5 (15 + 85) + 130                        684
11 mu and A                D(4) + G + 45                                   254
12 M1                      3 n_M + 12                                      107
13 Gate phase 1            5 G + 30 s                                      845
14 eq(r_x, .), M2 and A    D(s) + 2 G + 3 n_M + 30                         825
15 Gate phase 2            5 G + 30 s                                      845
=========================  ==============================================  ========

An inner round's figure runs from its first bank read to the next round's,
with the result accepted at once, the challenge transferred on the edge
after the beat's transfer (Interface, section 3.5) and a PRODUCT last (an
EVAL last takes one cycle less). The lane rounds and the gate phases include
the beats and their challenges under the same conditions. A whole layer
takes the sum of the rows, with the value load in place of steps 2 to 5
where it is the longer, and 5 cycles for each of the claim and final beats.
The workload layer takes 10,026 cycles from START to the acceptance of its
final beat.

The K* formation costs 16 (2 n_M + 94) cycles. Of the 94, 48 are the 16
FLUSH operations at 3 cycles apart, 12 the turns between SCALE, DOT and
FLUSH, and the rest the emission latency that each pass waits for before its
table is read. A layer without MUL gates issues no SCALE or DOT in this step
and takes 1,088 cycles, 68 a lane.

4.6 Copy round length
---------------------

The workload layer has c = 6, s = 7 and t = 6, and every input feeds one
gate, half MUL and half ADD. Round 0 has n_F = 64, n_M = 32 and h_0 = 2, so
its evaluation is 128 EVAL and 64 PRODUCT operations, 768 cycles of issue.
The table's formula gives 1,044 cycles. The RTL takes exactly that from the
first bank read to round 1's when each challenge is transferred on the edge
after its beat's transfer, the condition of Interface, section 3.5. That
figure comes from a copy of the bench whose challenges were moved to that
edge, a probe outside the committed checks. The sign-off
bench transfers each challenge two edges after its beat, so its workload run
(+test=workload +seed=1) measures 1,045 cycles, within the specification's
1,060, and ROUND_CYCLES reads the same 1,045. The bench draws 32 to 40 MUL
gates for this layer, which leaves round 0 as it is, because
n_F + 2 n_M = G.

4.7 Result and challenge paths
------------------------------

The result path and the challenge path are planned register by register
in the Specification, sections 8.3 and 8.4. The result reaches the port 12
cycles after the round's last bank read with a PRODUCT last, and 10 with an
EVAL last. A challenge reaches every lane's r register 3 cycles after its
transfer, and the first BIND of the round leaves bc a cycle after ch.
The multiplier's operand b register takes r at that BIND, 6 cycles after
the transfer, so the specification's 5 cycles hold at r and not at the
multiplier's pins.

Only a copy round's challenge goes to the lanes. The RTL asserts the
specification's 5 cycles in every bench run, in two parts that meet at the
partition's ch port, because some runs hold the top's RTL with a partition
netlist. The top allows 3 cycles from the transfer to ch at the
partitions' pins, of which the design uses 1 and the other two are left
for repeater registers on the spine. Each partition allows the 2 cycles
from ch to every lane's r, which its port register and r use in full. An
extra register inside the partition therefore fails the check even where
the whole path would still be within 5 cycles. make challenge-bound-check
runs the tile testbench on copies of the RTL with added stages, and sees
both parts fire.
