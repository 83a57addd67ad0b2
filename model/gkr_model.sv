// ============================================================================
// gkr_model.sv : reference model of one GKR sumcheck layer
// ============================================================================

package gkr_model;

  typedef bit [63:0]  gf_t;
  typedef bit [255:0] beat_t;

  localparam gf_t ALPHA          = 64'h2;
  localparam gf_t REDUCTION_TAPS = 64'h1B;

  localparam int MAX_C      = 12;
  localparam int MAX_S      = 8;
  localparam int MAX_T      = 8;
  localparam int MAX_ROUNDS = 13;
  localparam int MAX_VALUES = 8192;
  localparam int MAX_GATES  = 256;

  localparam bit [1:0] KIND_NONE = 2'd0;
  localparam bit [1:0] KIND_PASS = 2'd1;
  localparam bit [1:0] KIND_ADD  = 2'd2;
  localparam bit [1:0] KIND_MUL  = 2'd3;

  localparam bit [1:0] PHASE_COPY  = 2'd0;
  localparam bit [1:0] PHASE_LANE  = 2'd1;
  localparam bit [1:0] PHASE_GATE  = 2'd2;
  localparam bit [1:0] PHASE_FINAL = 2'd3;

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================

  function automatic gf_t gf_mul_alpha(gf_t a);
    return {a[62:0], 1'b0} ^ (a[63] ? REDUCTION_TAPS : 64'h0);
  endfunction

  // Loops run on the data, not to a constant, so that the simulator does not unroll them
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    gf_t product;
    gf_t shifted;
    gf_t multiplier;
    product    = '0;
    shifted    = a;
    multiplier = b;
    while (multiplier != 0) begin
      if (multiplier[0])
        product ^= shifted;
      shifted    = gf_mul_alpha(shifted);
      multiplier = multiplier >> 1;
    end
    return product;
  endfunction

  // Inverse as a^(2^64 - 2)
  function automatic gf_t gf_inv(gf_t a);
    gf_t result;
    gf_t power;
    gf_t exponent;
    result   = 64'h1;
    power    = a;
    exponent = 64'hFFFF_FFFF_FFFF_FFFE;
    while (exponent != 0) begin
      if (exponent[0])
        result = gf_mul(result, power);
      power    = gf_mul(power, power);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  // eq(z, b) = 1 + z + b, for a bit and for its extension alike
  function automatic gf_t eq_term(gf_t z, gf_t b);
    return 64'h1 ^ z ^ b;
  endfunction

  // g(point) from g(0), g(1) and g(alpha) of a polynomial of degree 2 or less
  function automatic gf_t interpolate(gf_t at_zero, gf_t at_one, gf_t at_alpha, gf_t point);
    gf_t linear;
    gf_t quadratic;
    linear    = at_zero ^ at_one;
    quadratic = gf_mul(at_zero ^ at_alpha ^ gf_mul_alpha(linear),
                       gf_inv(ALPHA ^ gf_mul_alpha(ALPHA)));
    return at_zero ^ gf_mul(linear, point) ^ gf_mul(quadratic, gf_mul(point, point ^ 64'h1));
  endfunction

  function automatic gf_t random_element();
    int pick;
    pick = $urandom_range(0, 63);
    if (pick == 0)
      return 64'h0;
    if (pick == 1)
      return 64'h1;
    if (pick == 2)
      return ALPHA;
    return {$urandom, $urandom};
  endfunction

  // ==========================================================================
  // Shapes and tags
  // ==========================================================================

  function automatic bit legal_shape(int c, int s, int t);
    return c >= 4 && s >= 1 && s <= MAX_S && t >= 1 && t <= MAX_T && c + s <= 13;
  endfunction

  function automatic bit [1:0] phase_of(int c, int s, int k);
    if (k < c - 4)
      return PHASE_COPY;
    if (k < c)
      return PHASE_LANE;
    if (k < c + s)
      return PHASE_GATE;
    return PHASE_FINAL;
  endfunction

  function automatic bit [63:0] make_tag(int round, bit [1:0] phase, bit error, int layer);
    bit [63:0] tag;
    tag        = '0;
    tag[7:0]   = round[7:0];
    tag[9:8]   = phase;
    tag[10]    = error;
    tag[47:32] = layer[15:0];
    return tag;
  endfunction

  // ==========================================================================
  // Layer
  // ==========================================================================

  class gkr_layer;

    int c;
    int s;
    int t;
    bit chain;

    gf_t      zp    [MAX_C];
    gf_t      zg    [MAX_T];
    bit [7:0] in0   [MAX_GATES];
    bit [7:0] in1   [MAX_GATES];
    bit [1:0] kind  [MAX_GATES];
    gf_t      value [MAX_VALUES];
    gf_t      challenge [MAX_ROUNDS];

    // Unused load fields, which the tile ignores
    bit [13:0] reserved_bits [MAX_GATES];
    beat_t     filler;

    // Results
    gf_t wiring [MAX_GATES];
    bit  wiring_error;
    bit  kind_error;
    gf_t layer_sum;
    gf_t at_zero  [MAX_ROUNDS];
    gf_t at_one   [MAX_ROUNDS];
    gf_t at_alpha [MAX_ROUNDS];
    gf_t final_value;
    gf_t final_wiring;
    gf_t final_eq;

    // Tables bound round by round
    gf_t table_eq    [MAX_VALUES];
    gf_t table_wire  [MAX_VALUES];
    gf_t table_value [MAX_VALUES];

    function new(int c_bits = 4, int s_bits = 1, int t_bits = 1);
      c = c_bits;
      s = s_bits;
      t = t_bits;
      chain = 1'b0;
      filler = '0;
      for (int i = 0; i < MAX_C; i++)
        zp[i] = '0;
      for (int i = 0; i < MAX_T; i++)
        zg[i] = '0;
      for (int g = 0; g < MAX_GATES; g++) begin
        in0[g] = '0;
        in1[g] = '0;
        kind[g] = KIND_NONE;
        reserved_bits[g] = '0;
      end
      for (int i = 0; i < MAX_VALUES; i++)
        value[i] = '0;
      for (int k = 0; k < MAX_ROUNDS; k++)
        challenge[k] = '0;
    endfunction

    function int rounds();
      return c + s;
    endfunction

    function int copies();
      return 1 << c;
    endfunction

    function int gates();
      return 1 << s;
    endfunction

    function int outputs();
      return 1 << t;
    endfunction

    // 512 values in each of the 16 lanes
    function bit full_banks();
      return copies() * gates() == MAX_VALUES;
    endfunction

    function int load_beats();
      return (chain ? 0 : (c + t + 3) / 4) + (outputs() + 7) / 8 + copies() * gates() / 4;
    endfunction

    // ------------------------------------------------------------------------
    // Random contents
    // ------------------------------------------------------------------------

    function void randomize_point();
      for (int i = 0; i < c; i++)
        zp[i] = random_element();
      for (int i = 0; i < t; i++)
        zg[i] = random_element();
    endfunction

    // Inputs that a kind does not read may point past the gates
    function void randomize_wiring(int add_percent, int pass_percent);
      int roll;
      for (int g = 0; g < outputs(); g++) begin
        roll = $urandom_range(0, 99);
        kind[g] = roll < add_percent ? KIND_ADD
                : roll < add_percent + pass_percent ? KIND_PASS : KIND_NONE;
        in0[g] = 8'($urandom_range(0, gates() - 1));
        in1[g] = 8'($urandom_range(0, gates() - 1));
        if (kind[g] == KIND_NONE)
          in0[g] = 8'($urandom_range(0, 255));
        if (kind[g] != KIND_ADD)
          in1[g] = 8'($urandom_range(0, 255));
        reserved_bits[g] = 14'($urandom);
      end
    endfunction

    function void randomize_values();
      for (int i = 0; i < copies() * gates(); i++)
        value[i] = random_element();
    endfunction

    function void randomize_challenges();
      for (int k = 0; k < rounds(); k++)
        challenge[k] = random_element();
    endfunction

    function void randomize_filler();
      for (int i = 0; i < 8; i++)
        filler[32 * i +: 32] = $urandom;
    endfunction

    function void randomize_all(int add_percent, int pass_percent);
      randomize_point();
      randomize_wiring(add_percent, pass_percent);
      randomize_values();
      randomize_challenges();
      randomize_filler();
    endfunction

    // ------------------------------------------------------------------------
    // Chaining
    // ------------------------------------------------------------------------

    // The claim point of a chained layer is the challenge point of the last one
    function void chain_from(gkr_layer previous);
      chain = 1'b1;
      c = previous.c;
      t = previous.s;
      for (int i = 0; i < c; i++)
        zp[i] = previous.challenge[i];
      for (int i = 0; i < t; i++)
        zg[i] = previous.challenge[c + i];
    endfunction

    // Output value of gate g in copy p, with an input past the gates counted as 0
    function gf_t gate_output(int p, int g);
      gf_t first;
      gf_t second;
      first  = int'(in0[g]) < gates() ? value[p + (int'(in0[g]) << c)] : 64'h0;
      second = int'(in1[g]) < gates() ? value[p + (int'(in1[g]) << c)] : 64'h0;
      case (kind[g])
        KIND_PASS: return first;
        KIND_ADD:  return first ^ second;
        default:   return 64'h0;
      endcase
    endfunction

    // Makes this layer's values the outputs of the layer below it
    function void take_outputs_of(gkr_layer below);
      for (int p = 0; p < copies(); p++)
        for (int x = 0; x < gates(); x++)
          value[p + (x << c)] = below.gate_output(p, x);
    endfunction

    // ------------------------------------------------------------------------
    // Wiring predicate and layer sum
    // ------------------------------------------------------------------------

    function gf_t gate_eq(int g);
      gf_t product;
      product = 64'h1;
      for (int i = 0; i < t; i++)
        product = gf_mul(product, eq_term(zg[i], {63'h0, g[i]}));
      return product;
    endfunction

    function gf_t copy_eq(int p);
      gf_t product;
      product = 64'h1;
      for (int i = 0; i < c; i++)
        product = gf_mul(product, eq_term(zp[i], {63'h0, p[i]}));
      return product;
    endfunction

    function void build_wiring();
      gf_t weight;
      wiring_error = 1'b0;
      kind_error   = 1'b0;
      for (int x = 0; x < gates(); x++)
        wiring[x] = '0;
      for (int g = 0; g < outputs(); g++) begin
        weight = gate_eq(g);
        if (kind[g] == KIND_MUL)
          kind_error = 1'b1;
        if (kind[g] == KIND_PASS || kind[g] == KIND_ADD) begin
          if (int'(in0[g]) < gates())
            wiring[in0[g]] ^= weight;
          else
            wiring_error = 1'b1;
        end
        if (kind[g] == KIND_ADD) begin
          if (int'(in1[g]) < gates())
            wiring[in1[g]] ^= weight;
          else
            wiring_error = 1'b1;
        end
      end
    endfunction

    // S from its definition, independent of the round arithmetic
    function gf_t direct_sum();
      gf_t sum;
      gf_t weight;
      sum = '0;
      for (int p = 0; p < copies(); p++) begin
        weight = copy_eq(p);
        for (int x = 0; x < gates(); x++)
          sum ^= gf_mul(weight, gf_mul(wiring[x], value[p + (x << c)]));
      end
      return sum;
    endfunction

    // The output layer's extension at (z_p, z_g), which S must equal
    function gf_t output_sum();
      gf_t sum;
      gf_t weight;
      sum = '0;
      for (int p = 0; p < copies(); p++) begin
        weight = copy_eq(p);
        for (int g = 0; g < outputs(); g++)
          sum ^= gf_mul(weight, gf_mul(gate_eq(g), gate_output(p, g)));
      end
      return sum;
    endfunction

    // ------------------------------------------------------------------------
    // Rounds
    // ------------------------------------------------------------------------

    function void evaluate();
      int  size;
      gf_t eq_copy [1 << MAX_C];
      gf_t e0, e1, ea;
      gf_t f0, f1, fa;
      gf_t v0, v1, va;
      gf_t r;

      build_wiring();
      layer_sum = direct_sum();

      for (int p = 0; p < copies(); p++)
        eq_copy[p] = copy_eq(p);
      size = copies() * gates();
      for (int j = 0; j < size; j++) begin
        table_eq[j]    = eq_copy[j & (copies() - 1)];
        table_wire[j]  = wiring[j >> c];
        table_value[j] = value[j];
      end

      for (int k = 0; k < rounds(); k++) begin
        size = size / 2;
        at_zero[k]  = '0;
        at_one[k]   = '0;
        at_alpha[k] = '0;
        r = challenge[k];
        for (int j = 0; j < size; j++) begin
          e0 = table_eq[2 * j];
          e1 = table_eq[2 * j + 1];
          f0 = table_wire[2 * j];
          f1 = table_wire[2 * j + 1];
          v0 = table_value[2 * j];
          v1 = table_value[2 * j + 1];
          ea = e0 ^ gf_mul_alpha(e0 ^ e1);
          fa = f0 ^ gf_mul_alpha(f0 ^ f1);
          va = v0 ^ gf_mul_alpha(v0 ^ v1);
          at_zero[k]  ^= gf_mul(gf_mul(e0, f0), v0);
          at_one[k]   ^= gf_mul(gf_mul(e1, f1), v1);
          at_alpha[k] ^= gf_mul(gf_mul(ea, fa), va);
          table_eq[j]    = e0 ^ gf_mul(r, e0 ^ e1);
          table_wire[j]  = f0 ^ gf_mul(r, f0 ^ f1);
          table_value[j] = v0 ^ gf_mul(r, v0 ^ v1);
        end
      end

      final_value  = table_value[0];
      final_wiring = table_wire[0];
      final_eq     = table_eq[0];
    endfunction

    // ------------------------------------------------------------------------
    // Verifier rules on the model's own results
    // ------------------------------------------------------------------------

    function string check_rules();
      gf_t claim;
      gf_t point_eq;
      gf_t direct_value;
      gf_t direct_wiring;
      gf_t weight;

      claim = layer_sum;
      for (int k = 0; k < rounds(); k++) begin
        if ((at_zero[k] ^ at_one[k]) != claim)
          return $sformatf("round %0d: g(0) + g(1) = %h, claim %h", k, at_zero[k] ^ at_one[k], claim);
        claim = interpolate(at_zero[k], at_one[k], at_alpha[k], challenge[k]);
      end
      if (claim != gf_mul(final_eq, gf_mul(final_wiring, final_value)))
        return $sformatf("final check: g(r) = %h, product %h", claim,
                         gf_mul(final_eq, gf_mul(final_wiring, final_value)));

      // Final values from their definitions
      point_eq = 64'h1;
      for (int i = 0; i < c; i++)
        point_eq = gf_mul(point_eq, eq_term(zp[i], challenge[i]));
      direct_value  = '0;
      direct_wiring = '0;
      for (int x = 0; x < gates(); x++) begin
        weight = 64'h1;
        for (int i = 0; i < s; i++)
          weight = gf_mul(weight, eq_term(challenge[c + i], {63'h0, x[i]}));
        direct_wiring ^= gf_mul(weight, wiring[x]);
        for (int p = 0; p < copies(); p++) begin
          gf_t copy_weight;
          copy_weight = 64'h1;
          for (int i = 0; i < c; i++)
            copy_weight = gf_mul(copy_weight, eq_term(challenge[i], {63'h0, p[i]}));
          direct_value ^= gf_mul(gf_mul(weight, copy_weight), value[p + (x << c)]);
        end
      end
      if (point_eq != final_eq)
        return "final eq(z_p, r_p) differs from its product";
      if (direct_wiring != final_wiring)
        return "final F(r_x) differs from its sum";
      if (direct_value != final_value)
        return "final V(r_p, r_x) differs from its sum";
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------

    function beat_t round_beat(int k, int layer_number, bit error);
      return {make_tag(k, phase_of(c, s, k), error, layer_number), at_alpha[k], at_one[k], at_zero[k]};
    endfunction

    function beat_t final_beat(int layer_number, bit error);
      return {make_tag(rounds(), PHASE_FINAL, error, layer_number), final_eq, final_wiring, final_value};
    endfunction

    function void load_stream(ref beat_t beats[$]);
      beat_t beat;
      int    inner;
      int    lane;
      int    index;
      int    copy;
      int    gate;

      beats.delete();

      // Claim point
      if (!chain) begin
        for (int b = 0; b < (c + t + 3) / 4; b++) begin
          beat = filler;
          for (int w = 0; w < 4; w++) begin
            if (4 * b + w < c)
              beat[64 * w +: 64] = zp[4 * b + w];
            else if (4 * b + w < c + t)
              beat[64 * w +: 64] = zg[4 * b + w - c];
          end
          beats.push_back(beat);
        end
      end

      // Wiring list
      for (int b = 0; b < (outputs() + 7) / 8; b++) begin
        beat = filler;
        for (int w = 0; w < 8; w++) begin
          gate = 8 * b + w;
          if (gate < outputs())
            beat[32 * w +: 32] = {reserved_bits[gate], kind[gate], in1[gate], in0[gate]};
        end
        beats.push_back(beat);
      end

      // Values, lane l = p / 2^(c-4) at local index x * 2^(c-4) + p mod 2^(c-4)
      inner = 1 << (c - 4);
      for (int b = 0; b < copies() * gates() / 4; b++) begin
        for (int part = 0; part < 4; part++) begin
          lane  = 2 * (b % 8) + part / 2;
          index = 2 * (b / 8) + part % 2;
          gate  = index / inner;
          copy  = lane * inner + index % inner;
          beat[64 * part +: 64] = value[copy + (gate << c)];
        end
        beats.push_back(beat);
      end
    endfunction

  endclass

  // ==========================================================================
  // Self-test
  // ==========================================================================

  function automatic string self_test(int c, int s, int t);
    gkr_layer layer;
    gkr_layer below;
    gf_t      a;
    gf_t      b;
    gf_t      power;
    string    message;

    // Known products
    if (gf_mul(64'h8000_0000_0000_0000, ALPHA) != 64'h1B)
      return "x^63 * x is not x^4 + x^3 + x + 1";
    if (gf_mul(64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000) != 64'hC000_0000_0000_005A)
      return "x^63 * x^63 is wrong";
    if (gf_mul(64'h0000_0001_0000_0000, 64'h0000_0001_0000_0000) != 64'h1B)
      return "x^32 * x^32 is wrong";

    // Inverses, commutativity, distributivity and the Frobenius map
    for (int i = 0; i < 4; i++) begin
      a = {$urandom, $urandom} | 64'h1;
      b = {$urandom, $urandom};
      if (gf_mul(a, gf_inv(a)) != 64'h1)
        return $sformatf("inverse of %h fails", a);
      if (gf_mul(a, b) != gf_mul(b, a))
        return "product is not commutative";
      if (gf_mul(a, b ^ ALPHA) != (gf_mul(a, b) ^ gf_mul_alpha(a)))
        return "product is not distributive";
      power = a;
      for (int j = 0; j < 64; j++)
        power = gf_mul(power, power);
      if (power != a)
        return $sformatf("a^(2^64) != a for %h", a);
    end

    // Interpolation of a known quadratic
    a = {$urandom, $urandom};
    b = {$urandom, $urandom};
    power = {$urandom, $urandom};
    if (interpolate(a, a ^ b ^ power, a ^ gf_mul(b, ALPHA) ^ gf_mul(power, gf_mul(ALPHA, ALPHA)), 64'h5)
        != (a ^ gf_mul(b, 64'h5) ^ gf_mul(power, gf_mul(64'h5, 64'h5))))
      return "interpolation fails";

    // A random layer on top of another, checked three ways
    layer = new(c, s, t);
    layer.randomize_all(40, 30);
    below = new(c, 2, s);
    below.randomize_all(40, 30);
    layer.take_outputs_of(below);
    layer.evaluate();
    message = layer.check_rules();
    if (message != "")
      return message;
    if ((layer.at_zero[0] ^ layer.at_one[0]) != layer.layer_sum)
      return "g_0(0) + g_0(1) differs from S";
    if (layer.layer_sum != layer.output_sum())
      return "S differs from the outputs' extension";

    // The next layer's sum is the claim that this one passes on
    below.chain_from(layer);
    below.evaluate();
    message = below.check_rules();
    if (message != "")
      return message;
    if (below.layer_sum != layer.final_value)
      return "a chained layer's S differs from the last V(r_p, r_x)";
    return "";
  endfunction

endpackage
