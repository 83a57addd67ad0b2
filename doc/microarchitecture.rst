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
register. An operation takes effect only in lanes whose bc_mask bit is set.
An operation that emits makes every lane emit, and lanes outside the mask
emit zeros. The partition emits the XOR of its four lanes' outputs on
sum_data0 to sum_data2, with sum_valid, after a fixed latency that is the
same for every emitting operation.

A challenge on ch_valid is used by every BIND operation that arrives on bc
in the same cycle or later.

3 Lane operations
=================

The operations are given in the following table. a0 and a1 are the halves of
word bc_addr of bank bc_bank, and a is half bc_half. coef and r are lane
registers. acc0, acc1 and acc2 are the lane's accumulators.

====  ========  =========================================================  ======
Code  Name      Action                                                     Rate
====  ========  =========================================================  ======
0     NOP       none                                                       any
1     EVAL      m = coef * bc_data, acc0 += a0 * m, acc1 += a1 * m,        1 in 3
                acc2 += a0 * m + alpha * (a0 * m + a1 * m)
2     BIND      b = a0 + r * (a0 + a1) is half (bc_addr mod 2) of word     1 in 1
                bc_addr / 2 of the other bank, written once both halves
                are formed
3     DOT       acc0 += a * bc_data                                        1 in 1
4     SCALE     emit (coef * a, 0, 0)                                      1 in 1
5     FLUSH     emit (acc0, acc1, acc2), clear the accumulators            1 in 1
6     COEF      coef = bc_data                                             1 in 1
7     NOP       none                                                       any
====  ========  =========================================================  ======

The rate is the least spacing, in cycles, between two operations of that
kind on bc. EVAL and DOT with bc_last set emit the accumulators and clear
them once their own accumulation is done, with no FLUSH. The lane does one
multiply a cycle on a 2-stage multiplier, which sets the rates. A BIND pass
always reads an even number of words, words 2a and 2a + 1 in that order.

The read of a bank word by EVAL with bc_last set reaches the partition's
sum register in 7 cycles. A DOT pass whose sums are to be flushed lane by
lane must not set bc_last on its last DOT, because that clears the
accumulators.

3.1 Spacing rules
-----------------

Besides the rates above, the lanes need the following spacing on bc, ch and
ld. partition_io checks each rule with an assertion.

=========================================================  ==============
Rule                                                       Least spacing
=========================================================  ==============
An operation of another kind than the one before it        6 cycles
(NOP does not count)
A read of the bank that the last BIND wrote, after that    6 cycles
BIND
ch_valid after a BIND                                      not 1 or 2
                                                           cycles
A load after an operation, or an operation after a load    6 cycles
=========================================================  ==============

An EVAL that would meet the multiplier in a busy cycle starts one cycle
later. The emission latency does not change, so EVAL at any spacing of 3
or more is accepted.

3.2 Latencies
-------------

The latencies are given in the following table, counted from edge P, the
edge that samples an operation at the partition's pins.

===========================================  ======
Event                                        Edge
===========================================  ======
EVAL and BIND bank read                      P + 2
DOT bank read                                P + 3
SCALE bank read                              P + 4
r updated by ch_valid                        P + 1
Load written to bank 0                       P + 2
BIND write to the other bank                 P + 7
Sum register, for every emitting operation   P + 9
===========================================  ======

4 Top sequence
==============

4.1 Memories
------------

The top holds five SRAMs, given in the following table.

=============  ==========  ===============================================
Instance       Macro       Contents
=============  ==========  ===============================================
u_wiring       256x32      wiring list, entry g at address g
u_eq_gate      256x64      eq(z_g, g) at address g
u_ftable       256x64      F(x) at address x, bound in place in gate rounds
u_suffix       256x64      suffix eq tables of the inner copy bits
u_gather       256x64      lane tables E and T, then A(r_p, x)
=============  ==========  ===============================================

Suffix tables. For inner round j (0 <= j < c - 4) with m = c - 5 - j inner
bits above bit j, e_j(q) = eq((z_p[j+1], ..., z_p[c-5]), q) for q < 2^m, at
address 2^m - 1 + q. e_(c-5) = 1 at address 0. e_j is built from e_(j+1) as
e_j(2q + b) = e_(j+1)(q) * eq(z_p[j+1], b).

Lane tables. E(l) = eq((z_p[c-4], ..., z_p[c-1]), l) at address l, and
T(l) at address 16 + l.

4.2 Layer sequence
------------------

#. Load the claim point into registers, the wiring list into u_wiring, and
   the values into the lanes' bank 0.
#. Build eq(z_g, .) in u_eq_gate by doubling, clear u_ftable, and add
   eq(z_g, g) into F(in0(g)) and F(in1(g)) by read-modify-write, one input
   at a time. Build the suffix tables and E. Send E(l) to lane l as its
   coefficient (COEF with a one-hot mask).
#. Inner round j: EVAL pass over words a < 2^(c-5-j) * G, with weight
   u = e_j(a mod 2^m) * F(a / 2^m), one operation every 3 cycles, the last
   with bc_last. The three sums are multiplied by P * (1 + z_p[j]),
   P * z_p[j] and P * (1 + z_p[j] + alpha), where P is the product of
   eq(z_p[i], r_i) over the rounds done. Send the beat, take r_j, update P,
   send r_j on ch, BIND pass over the same words, swap banks.
#. Gather: DOT pass over x < G with weight F(x), then 16 FLUSH operations
   with one lane in the mask each, writing T(l) to u_gather.
#. Lane rounds: product sumcheck of E and T over four bits in u_gather,
   bound in place, with each round's sums multiplied by P. P is then
   multiplied by the single entry of E left after the last bind.
#. Gate rounds: COEF mu_l = eq(r_lane, l) to lane l, SCALE pass over x < G,
   writing the reduced stream A(r_p, x) to u_gather. Product sumcheck of
   F and A over s bits, bound in place, with each round's sums multiplied
   by P.
#. Final beat: A and F at address 0 after the last bind, and P.
