.. ============================================================================
.. interface.rst : ports, transfers and registers of gkr_tile
.. ============================================================================

=================================
GKR Sumcheck Tile: Interface
=================================

1 Function
==========

The tile runs the prover's side of the sumcheck protocol for one layer of a
data-parallel GKR proof over GF(2^64). Field elements are 64-bit words, a
polynomial basis with reduction polynomial x^64 + x^4 + x^3 + x + 1. Addition
is XOR. The element written 0x2 (the polynomial x) is called alpha below.

1.1 Layer
---------

A layer has C = 2^c copies of G = 2^s input gates and G_out = 2^t output
gates, with 4 <= c, 1 <= s <= 8, 1 <= t <= 8 and C * G <= 8192. V(p, x) is
the value of input gate x in copy p. Output gate g has a kind and two input
indices a(g) and b(g), the same in every copy. The kinds are given in the
following table.

=====  ======  ====================================================
Code   Kind    Output value of gate g in copy p
=====  ======  ====================================================
0      NONE    0
1      PASS    V(p, a(g))
2      ADD     V(p, a(g)) + V(p, b(g))
3      MUL     V(p, a(g)) * V(p, b(g))
=====  ======  ====================================================

A layer's claim has a copy point z_p (c elements), two output gate points
z0 and z1 (t elements each) and a combining element rho. For a bit b and an
element z, eq(z, b) = 1 + z + b, and for a bit vector eq is the product over
the bits. The weight of output gate g is

    w(g) = eq(z0, g) + rho * eq(z1, g),

and the tile proves

    y = sum over p of eq(z_p, p) * H(p),   H(p) = sum over g of w(g) * out_g(p),

where out_g(p) is the output value of gate g in copy p and V is taken as
its multilinear extension in the copy bits. y is the output layer's
multilinear extension at (z_p, z0) plus rho times its value at (z_p, z1).
A layer whose claim comes from the load port may give one gate point, with
z1 any value and rho = 0.

1.2 Rounds
----------

A layer has n = c + 2s rounds. The first c rounds bind the copy bits p[0]
to p[c-1], the next s (gate phase 1) the first input's bits x[0] to
x[s-1], and the last s (gate phase 2) the second input's bits y[0] to
y[s-1]. r_k is the challenge of round k, r_p = (r_0, ..., r_(c-1)),
r_x = (r_c, ..., r_(c+s-1)) and r_y = (r_(c+s), ..., r_(n-1)). Each round
sends three values h(0), h(1) and h(alpha) of a polynomial h of degree at
most 2, and h(r) below is the value at r of the polynomial through them.

Copy round k. Let H~ be H with V replaced by its multilinear extension in
the copy bits. Then

    h_k(X) = sum over b in {0,1}^(c-k-1) of eq(z_p[k+1..c-1], b) * H~(r_0, ..., r_(k-1), X, b).

The round's polynomial in the usual form is P_k (1 + z_p[k] + X) h_k(X),
where P_k is the product of eq(z_p[i], r_i) for i < k. The verifier keeps
P_k and checks (1 + z_p[k]) h_k(0) + z_p[k] h_k(1) = h_(k-1)(r_(k-1)), and
against y in round 0.

Gate phase 1. Let A(x) = V~(r_p, x), the extension of V at the copy point
r_p, and let::

    F(x)  = sum over PASS gates with a(g) = x of w(g)
            + sum over ADD gates of w(g) * ([a(g) = x] + [b(g) = x]),
    M1(x) = sum over MUL gates with a(g) = x of w(g) * A(b(g)),
    Q(x)  = F(x) + M1(x).

Round c + j sends h(X) = sum over b in {0,1}^(s-j-1) of
A~(r_c, ..., r_(c+j-1), X, b) * Q~(r_c, ..., r_(c+j-1), X, b). The verifier
checks h(0) + h(1) against the previous round's h at its challenge, which
for the first gate round is h_(c-1)(r_(c-1)). After the challenge of the
last phase 1 round the tile sends a claim beat with A(r_x).

Gate phase 2. With A as before,

    M2(y) = A(r_x) * sum over MUL gates with b(g) = y of w(g) * eq(r_x, a(g)).

Round c + s + j sends the same form of h with M2 in place of Q and the
challenges of phase 2. The first round is checked against the last phase 1
round's h at its challenge plus A(r_x) F~(r_x), where the verifier computes
F~(r_x), the extension of F at r_x, from the wiring list and w. A layer
without MUL gates runs phase 2 with M2 = 0. After the last challenge the
tile sends a final beat with A(r_y) and A(r_x). The verifier checks

    h_(n-1)(r_(n-1)) = A(r_y) * A(r_x) * W(r_x, r_y),
    W(r_x, r_y)      = sum over MUL gates of w(g) * eq(r_x, a(g)) * eq(r_y, b(g)).

The tile sends neither F~(r_x) nor W. The verifier must compute both from
the wiring list itself, because a prover that lied in an earlier round could
choose them so that a later check passes.

1.3 Chained layers
------------------

The layer ends with two claims, V~(r_p, r_x) and V~(r_p, r_y). A layer
started with CTRL.CHAIN set takes its claim from the previous layer instead
of the load port: z_p = r_p, z0 = r_x and z1 = r_y of that layer, and rho
from its first challenge transfer, which the tile takes after START and
before the layer's load beats. Its y is V~(r_p, r_x) + rho V~(r_p, r_y).
Its t must equal the previous layer's s, and its c the previous c. A chained
start with other shapes, or with no completed layer since the core reset,
sets ERROR.CHAIN and does not start.

2 Ports
=======

All ports are listed in the following table. Every port except the clocks
and resets is synchronous to the clock named in its row.

==================  =====  =====  ==========  ===========================================
Port                Dir    Width  Clock       Use
==================  =====  =====  ==========  ===========================================
clk                 in     1                  core clock, 1.125 GHz
rst_n               in     1      clk         core reset, active low
axi_clk             in     1                  register clock, clk divided by 2, in phase
axi_rst_n           in     1      axi_clk     register file reset, active low
test_clk            in     1                  test clock, 400 MHz, asynchronous
test_rst_n          in     1      test_clk    slot generator reset, active low
test_mode           in     1      static      1 in scan shift and capture
scan_en             in     1      test_clk    1 in scan shift
scan_in             in     41     slot        scan chain inputs
scan_out            out    41     slot        scan chain outputs
load_data           in     256    clk         load beat
load_valid          in     1      clk         load handshake
load_ready          out    1      clk         load handshake
result_data         out    256    clk         result beat
result_valid        out    1      clk         result handshake
result_ready        in     1      clk         result handshake
challenge_data      in     64     clk         challenge element
challenge_valid     in     1      clk         challenge handshake
challenge_ready     out    1      clk         challenge handshake
s_axi_awaddr        in     12     axi_clk     AXI4-Lite write address
s_axi_awvalid       in     1      axi_clk
s_axi_awready       out    1      axi_clk
s_axi_wdata         in     32     axi_clk     AXI4-Lite write data
s_axi_wstrb         in     4      axi_clk
s_axi_wvalid        in     1      axi_clk
s_axi_wready        out    1      axi_clk
s_axi_bresp         out    2      axi_clk     AXI4-Lite write response
s_axi_bvalid        out    1      axi_clk
s_axi_bready        in     1      axi_clk
s_axi_araddr        in     12     axi_clk     AXI4-Lite read address
s_axi_arvalid       in     1      axi_clk
s_axi_arready       out    1      axi_clk
s_axi_rdata         out    32     axi_clk     AXI4-Lite read data
s_axi_rresp         out    2      axi_clk
s_axi_rvalid        out    1      axi_clk
s_axi_rready        in     1      axi_clk
==================  =====  =====  ==========  ===========================================

A transfer takes place on a rising clock edge at which valid and ready are
both 1. A valid, once raised, holds with its data until the transfer or a
reset of its clock domain (section 5). The tile keeps to this on its own
outputs and expects it of its neighbors. A ready may rise and fall at any
time.

3 Operation
===========

3.1 Starting a layer
--------------------

Software writes SHAPE, then CTRL with ENABLE and START set (and CHAIN as
wanted). The tile latches the shape at START. A START is judged in this
order, and only the first rule that applies acts: while BUSY it sets
ERROR.BUSY, while disabled it is ignored and sets no bit, with an illegal
shape it sets ERROR.SHAPE, and a chained START against section 1.3 sets
ERROR.CHAIN. A START that meets none of these rules is taken, and any other
is not.

After START the tile accepts the layer's load beats, builds its tables, and
runs the rounds. STATUS.BUSY is 1 from START until the final beat has been
accepted.

3.2 Load beats
--------------

A layer's load is a fixed sequence of 256-bit beats, in three parts. The
number of beats follows from the shape, and no beat carries a header.

=============  ===================================  ================================
Part           Beats                                Present
=============  ===================================  ================================
Claim          ceil((c + 2t + 1) / 4)               only when CHAIN is 0
Wiring list    ceil(2^t / 8)                        always
Values         C * G / 4                            always
=============  ===================================  ================================

Claim. Element k of the list z_p[0], ..., z_p[c-1], z0[0], ..., z0[t-1],
z1[0], ..., z1[t-1], rho is in beat k / 4, bits [64w+63:64w] with
w = k mod 4. Unused words of the last beat are ignored.

Wiring list. The entry of output gate g is in beat g / 8, bits
[32w+31:32w] with w = g mod 8. Unused entries of the last beat are ignored.
An entry is laid out as follows.

=======  =========  ==========================================
Bits     Field      Meaning
=======  =========  ==========================================
7:0      a          first input gate a(g)
15:8     b          second input gate b(g)
17:16    kind       gate kind (section 1.1)
31:18    reserved   ignored
=======  =========  ==========================================

PASS reads a, and ADD and MUL read a and b. An input index of G or more,
in an entry whose kind reads it, sets ERROR.WIRING, and the gate counts as
NONE. A layer that set ERROR.WIRING still runs to its end and counts as
completed, and its beats from the one in which the error was found carry
the tag's error bit.

Values. V(p, x) is held by lane l = p / 2^(c-4) at local index
i = x * 2^(c-4) + (p mod 2^(c-4)), which is word w = i / 2, half h = i mod 2
of the lane's bank. It is carried in beat b = 8w + l / 2, at bits
[128(l mod 2) + 64h + 63 : 128(l mod 2) + 64h].

load_ready is 0 outside a layer's load, while the core is not enabled and
while the core is in reset. The tile may hold load_ready low for any number
of cycles within a load. A beat offered when no load is open waits.

3.3 Result beats
----------------

Each round ends with one result beat. Gate phase 1 is followed by a claim
beat, and the layer ends with a final beat. Their words are given in the
following table.

=========  ====================  ===============  ==================
Bits       Round beat            Claim beat       Final beat
=========  ====================  ===============  ==================
63:0       h(0)                  V~(r_p, r_x)     V~(r_p, r_y)
127:64     h(1)                  0                V~(r_p, r_x)
191:128    h(alpha)              0                0
255:192    tag                   tag              tag
=========  ====================  ===============  ==================

The tag word is laid out as follows.

=======  ==========  ==================================================
Bits     Field       Meaning
=======  ==========  ==================================================
7:0      round       k (claim beat: c + s, final beat: n)
10:8     phase       0 copy bit inside a lane, 1 lane bit, 2 gate phase 1,
                     3 gate phase 2, 4 claim, 5 final
11       error       the layer set ERROR.WIRING
31:12    reserved    0
47:32    layer       layers started since the core reset, this one
                     included, modulo 2^16
63:48    reserved    0
=======  ==========  ==================================================

result_valid holds with the beat until result_ready. The round's last read
of a bank reaches the result register at most 14 cycles before result_valid
rises.

3.4 Challenges
--------------

After the result beat of round k has been accepted, the tile takes r_k with
the next challenge transfer. challenge_ready is 1 from the edge that accepts
the round's beat until that transfer, while the core is enabled. Outside a
chained layer's rho it is 0 at all other times, so a challenge offered early
waits at the port, and a late challenge stalls the tile with no limit. A
challenge reaches every lane at most 5 cycles after its transfer. No
challenge follows the claim beat or the final beat. After r_(c+s-1) the
claim beat is sent, and after r_(n-1) the final beat. A chained layer also
takes rho with a challenge transfer (section 1.3).

3.5 Throughput
--------------

A copy round inside a lane with full banks (512 values a lane) takes at most
1,060 cycles from its first bank read to the first bank read of the next
round, when the result is accepted at once and the challenge is transferred
on the clk edge after the result beat's transfer. The core counts this
length for round 0 of every layer whose lanes hold 512 values each, up to
the next bank read after round 0's binding (round 1's), and ROUND_CYCLES
holds the count of the last such layer (0 before the first). When c = 5 the
count ends at the issue of the lane sums' DOT, whose bank read follows one
cycle later, so ROUND_CYCLES is one less than the interval between the bank
reads. Ending there makes the count 8 cycles longer than the inner round's
row of Microarchitecture, section 4.5. The limit applies to a layer with
c >= 6 in which every input feeds exactly one gate, so that each bank word
is read once in a round's evaluation. A round whose inputs feed both a
linear and a MUL gate reads those words twice and takes longer
(Specification, section 8.5).

4 Registers
===========

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. It takes one
read and one write at a time. A write needs its address and data, in either
order or together. Byte strobes are honoured for RW fields, and a write to
ERROR clears bits only with byte 0 strobed. Unmapped addresses answer
SLVERR, and reads from them return 0. Reserved bits read 0. Address bits 1:0
are ignored.

=======  ============  ======  =======================================================
Offset   Name          Access  Fields
=======  ============  ======  =======================================================
0x000    ID            RO      [31:0] 0x474B5202
0x004    CTRL          RW      [0] ENABLE, [1] START (reads 0), [2] CHAIN
0x008    SHAPE         RW      [3:0] c, [11:8] s, [19:16] t
0x00C    STATUS        RO      [0] BUSY, [1] LOADING, [2] ENABLED, [15:8] round,
                               [18:16] phase
0x010    ERROR         W1C     [0] SHAPE, [1] BUSY, [2] CHAIN, [3] WIRING
0x014    LAYERS        RO      [31:0] layers completed since the core reset
0x018    ROUNDS        RO      [31:0] challenges taken since the core reset
0x01C    SCRATCH       RW      [31:0] no effect on the core
0x020    ROUND_CYCLES  RO      [15:0] length of the last round 0 of a layer with
                               full banks, in clk cycles modulo 2^16
                               (section 3.5)
=======  ============  ======  =======================================================

CTRL.ENABLE. Writing 1 enables the core, writing 0 disables it. The write
takes effect in the core within 4 clk cycles. Reads return the core's state
(STATUS.ENABLED too). A core reset disables the core. A register file reset
leaves it as it was. While disabled, load_ready and challenge_ready are 0,
and a running layer stalls at its next load or challenge transfer.

CTRL.START. Writing 1 starts a layer (section 3.1) with the CHAIN bit of the
same write. START and ENABLE in one write act in the order ENABLE, START.
A START acts in the core on the third clk edge after its write's address and
data have both been taken, before the write's response, and is taken if that
edge follows the one that accepts the final beat of the layer before.

STATUS.round and STATUS.phase hold the tag fields of the beat under way
while BUSY is 1, which are those of the final beat (round n, phase 5) while
it waits, and read 0 while BUSY is 0. Between a round's challenge and the
next beat they show that round or the next. LOADING is 1 from START (for a
chained layer, from its rho transfer) until the layer's last load beat has
been accepted. ROUNDS counts every challenge transfer, rho included.
ROUND_CYCLES is cleared by a core reset. A write to a read-only register
answers OKAY and changes nothing.

STATUS, ERROR, LAYERS, ROUNDS and CTRL.ENABLE follow the transfer or write
that changes them within 4 clk cycles, counted from the transfer or from the
edge that takes the write's address and data. STATUS.LOADING is the one
exception, and rises 5 clk cycles after the write of a START without CHAIN.
ROUND_CYCLES takes its count before the result beat of round 1 is offered.

SHAPE, CTRL.CHAIN and SCRATCH keep their values until written or until the
register file reset. A write to SHAPE during a layer takes effect at the next
START only. ERROR bits are set by the core and cleared by writing 1. A bit
that is set by the core in the cycle of its clearing stays set.

5 Resets
========

Each clock domain has its own active-low reset. Each is launched by its
neighbor from the domain's clock at both edges: rst_n at most 200 ps after
the clk edge, axi_rst_n at most 445 ps after the axi_clk edge, and
test_rst_n from the falling edge of test_clk. Their minimum lengths and
effects are given in the following table.

============  ==============  =============================================================
Reset         Minimum length  Effect
============  ==============  =============================================================
rst_n         8 clk cycles    Aborts the layer. Clears the lanes, the tables' control, the
                              ports' buffers, ERROR, LAYERS, ROUNDS and ENABLED.
                              Register file contents are kept.
axi_rst_n     4 axi_clk       Ends the AXI transaction under way with no response. Resets
              cycles          SHAPE, CTRL.CHAIN and SCRATCH to 0. The core, ENABLED and a
                              running layer are not affected.
test_rst_n    4 test_clk      Stops and restarts the slot generator.
              cycles
============  ==============  =============================================================

From the edge on which a reset is asserted, the handshake outputs of its
domain are 0: load_ready, result_valid and challenge_ready for rst_n, and
s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready and s_axi_rvalid
for axi_rst_n. No transfer completes on that edge or while the reset is
asserted.

After rst_n ends, the core is idle and disabled. load_ready and
challenge_ready stay 0 until software enables the core, so a transfer that
a neighbor left pending across the reset is not taken as part of a new
layer. Both neighbors must withdraw their pending transfers before software
enables the core. After axi_rst_n ends, the register file accepts an access
from the third axi_clk edge on.

6 Ordering where requests meet
==============================

The outcome where two requests meet on one resource is given in the
following table.

====================================================  =========================================
Case                                                  Outcome
====================================================  =========================================
Load beat while no load is open                       Waits (load_ready 0)
Challenge before its round's result beat is accepted  Waits (challenge_ready 0)
Result beat not accepted                              The tile waits, with no limit
START while BUSY                                      Ignored, ERROR.BUSY set
SHAPE written during a layer                          Used by the next START only
CTRL.ENABLE written 0 during a layer                  The layer stalls at its next load or
                                                      challenge transfer, and resumes when
                                                      enabled again
ERROR written 1 in the cycle the core sets the bit    The bit stays set
Read of STATUS, LAYERS, ROUNDS during a layer         Returns a value that the core held in one
                                                      cycle within the read (order free)
AXI write and read at the same time                   Order free, each completes
CTRL write that meets the end of rst_n                Acts whole or is lost whole. It acts if
                                                      its address and data are taken no
                                                      earlier than the clk edge before the
                                                      first one that samples rst_n high
rst_n during any transfer                             Section 5
axi_rst_n during an AXI transaction                   The transaction is dropped, the core
                                                      continues
====================================================  =========================================

7 Test
======

The modes are set by test_mode and scan_en as follows.

==========  =========  =======  ===========================================
Mode        test_mode  scan_en  Clocks
==========  =========  =======  ===========================================
func        0          0        clk, clk_axi
shift       1          1        shift_clk_0 .. shift_clk_3
capture     1          0        shift_clk_0 .. shift_clk_3
==========  =========  =======  ===========================================

In test modes the slot generator divides test_clk into four 100 MHz slot
clocks, each high for 1.25 ns in its own quarter of a 10 ns period.
Partition k (u_part0 to u_part3) is clocked by slot clock k, and the top's
registers by slot clock 0. The SRAMs are disabled in test modes.

test_rst_n is launched from the falling edge of test_clk. When it is first
sampled high at a rising edge R, slot clock 0 pulses at rising edge R + 2,
slot clock k at R + 2 + k, and each again every 4 edges. The tester changes
scan_in of slot k's chains and scan_en at the falling test_clk edge that ends
a pulse of slot k, and samples scan_out of slot k's chains at the rising
edge before slot k's next pulse. scan_en falls after slot 3's last shift
pulse and rises after the capture pulse of slot 3.

The 41 chains are given in the following table. Chain lengths and
inversions are in the chain description that the flow writes.

==============  =====================  ==========
Chains          Registers              Slot clock
==============  =====================  ==========
0 to 7          u_part0                0
8 to 15         u_part1                1
16 to 23        u_part2                2
24 to 31        u_part3                3
32 to 40        top                    0
==============  =====================  ==========
