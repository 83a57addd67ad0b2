// ============================================================================
// gkr_model.sv : reference prover and verifier of one layer
// ============================================================================

package gkr_model;

  typedef bit [63:0]  gf_t;
  typedef bit [255:0] beat_t;

  localparam gf_t ALPHA          = 64'h2;
  localparam gf_t REDUCTION_TAPS = 64'h1B;

  localparam int MAX_C      = 12;
  localparam int MAX_S      = 8;
  localparam int MAX_T      = 8;
  localparam int MAX_ROUNDS = 21;
  localparam int MAX_VALUES = 8192;
  localparam int MAX_GATES  = 256;

  localparam bit [1:0] KIND_NONE = 2'd0;
  localparam bit [1:0] KIND_PASS = 2'd1;
  localparam bit [1:0] KIND_ADD  = 2'd2;
  localparam bit [1:0] KIND_MUL  = 2'd3;

  localparam bit [2:0] PHASE_INNER  = 3'd0;
  localparam bit [2:0] PHASE_LANE   = 3'd1;
  localparam bit [2:0] PHASE_FIRST  = 3'd2;
  localparam bit [2:0] PHASE_SECOND = 3'd3;
  localparam bit [2:0] PHASE_CLAIM  = 3'd4;
  localparam bit [2:0] PHASE_FINAL  = 3'd5;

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

  function automatic gf_t bit_element(int index, int position);
    return {63'h0, index[position]};
  endfunction

  // Value at X of the line through (0, at_zero) and (1, at_one)
  function automatic gf_t line_at(gf_t at_zero, gf_t at_one, gf_t point);
    return at_zero ^ gf_mul(point, at_zero ^ at_one);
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

  function automatic gf_t random_nonzero();
    gf_t element;
    do
      element = {$urandom, $urandom};
    while (element == 0);
    return element;
  endfunction

  // ==========================================================================
  // Shapes and tags
  // ==========================================================================

  function automatic bit legal_shape(int c, int s, int t);
    return c >= 4 && s >= 1 && s <= MAX_S && t >= 1 && t <= MAX_T && c + s <= 13;
  endfunction

  function automatic bit [2:0] phase_of(int c, int s, int k);
    if (k < c - 4)
      return PHASE_INNER;
    if (k < c)
      return PHASE_LANE;
    if (k < c + s)
      return PHASE_FIRST;
    return PHASE_SECOND;
  endfunction

  function automatic bit [63:0] make_tag(int round, bit [2:0] phase, bit error, int layer);
    bit [63:0] tag;
    tag        = '0;
    tag[7:0]   = round[7:0];
    tag[10:8]  = phase;
    tag[11]    = error;
    tag[47:32] = layer[15:0];
    return tag;
  endfunction

  // ==========================================================================
  // Layer and prover
  // ==========================================================================

  class gkr_layer;

    int c;
    int s;
    int t;
    bit chain;

    // Claim
    gf_t zp  [MAX_C];
    gf_t z0  [MAX_T];
    gf_t z1  [MAX_T];
    gf_t rho;

    // Wiring, values and the verifier's challenges
    bit [7:0] in0       [MAX_GATES];
    bit [7:0] in1       [MAX_GATES];
    bit [1:0] kind      [MAX_GATES];
    gf_t      value     [MAX_VALUES];
    gf_t      challenge [MAX_ROUNDS];

    // Load fields that the tile ignores
    bit [13:0] reserved_bits [MAX_GATES];
    beat_t     filler;

    // Prover's results
    bit  wiring_error;
    bit  counted     [MAX_GATES];
    gf_t weight      [MAX_GATES];
    gf_t layer_sum;
    gf_t at_zero     [MAX_ROUNDS];
    gf_t at_one      [MAX_ROUNDS];
    gf_t at_alpha    [MAX_ROUNDS];
    gf_t value_at_x;
    gf_t value_at_y;

    // Tables folded round by round
    gf_t fold        [MAX_VALUES];
    gf_t point_value [3][MAX_GATES];
    gf_t first_table [MAX_GATES];
    gf_t other_table [MAX_GATES];
    gf_t input_value [MAX_GATES];

    function new(int c_bits = 4, int s_bits = 1, int t_bits = 1);
      c = c_bits;
      s = s_bits;
      t = t_bits;
      chain  = 1'b0;
      rho    = '0;
      filler = '0;
      for (int i = 0; i < MAX_C; i++)
        zp[i] = '0;
      for (int i = 0; i < MAX_T; i++) begin
        z0[i] = '0;
        z1[i] = '0;
      end
      for (int g = 0; g < MAX_GATES; g++) begin
        in0[g]  = '0;
        in1[g]  = '0;
        kind[g] = KIND_NONE;
        reserved_bits[g] = '0;
      end
      for (int i = 0; i < MAX_VALUES; i++)
        value[i] = '0;
      for (int k = 0; k < MAX_ROUNDS; k++)
        challenge[k] = '0;
    endfunction

    function int rounds();
      return c + 2 * s;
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

    function int claim_beats();
      return chain ? 0 : (c + 2 * t + 1 + 3) / 4;
    endfunction

    function int load_beats();
      return claim_beats() + (outputs() + 7) / 8 + copies() * gates() / 4;
    endfunction

    // Beats in layer order: rounds 0 .. c+s-1, CLAIM, rounds c+s .. n-1, FINAL
    function int beat_count();
      return rounds() + 2;
    endfunction

    function int claim_index();
      return c + s;
    endfunction

    function int round_of_beat(int index);
      return index <= c + s ? index : index - 1;
    endfunction

    function bit is_round_beat(int index);
      return index != claim_index() && index != beat_count() - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Random contents
    // ------------------------------------------------------------------------

    function void randomize_claim(bit two_claims = 1'b1);
      for (int i = 0; i < c; i++)
        zp[i] = random_element();
      for (int i = 0; i < t; i++) begin
        z0[i] = random_element();
        z1[i] = random_element();
      end
      rho = two_claims ? random_nonzero() : 64'h0;
    endfunction

    // Inputs that a kind does not read may point past the gates
    function void randomize_wiring(int mul_percent, int add_percent, int pass_percent);
      int roll;
      for (int g = 0; g < outputs(); g++) begin
        roll = $urandom_range(0, 99);
        kind[g] = roll < mul_percent ? KIND_MUL
                : roll < mul_percent + add_percent ? KIND_ADD
                : roll < mul_percent + add_percent + pass_percent ? KIND_PASS : KIND_NONE;
        in0[g] = 8'($urandom_range(0, gates() - 1));
        in1[g] = 8'($urandom_range(0, gates() - 1));
        if (kind[g] == KIND_NONE)
          in0[g] = 8'($urandom_range(0, 255));
        if (kind[g] == KIND_NONE || kind[g] == KIND_PASS)
          in1[g] = 8'($urandom_range(0, 255));
        reserved_bits[g] = 14'($urandom);
      end
    endfunction

    function void shuffle_inputs(output int order [MAX_GATES]);
      int pick;
      int held;
      for (int i = 0; i < gates(); i++)
        order[i] = i;
      for (int i = gates() - 1; i > 0; i--) begin
        pick = $urandom_range(0, i);
        held = order[i];
        order[i] = order[pick];
        order[pick] = held;
      end
    endfunction

    // Each input feeds exactly one gate, so G = 2 G_out and every gate reads two inputs
    function void wire_each_input_once(int mul_gates);
      int order [MAX_GATES];
      int chosen;
      shuffle_inputs(order);
      for (int g = 0; g < outputs(); g++) begin
        kind[g] = KIND_ADD;
        in0[g]  = 8'(order[2 * g]);
        in1[g]  = 8'(order[2 * g + 1]);
        reserved_bits[g] = 14'($urandom);
      end
      chosen = 0;
      while (chosen < mul_gates) begin
        int g;
        g = $urandom_range(0, outputs() - 1);
        if (kind[g] != KIND_MUL) begin
          kind[g] = KIND_MUL;
          chosen++;
        end
      end
    endfunction

    // G_out = G, half ADD and half MUL gates, each input read by one of each
    function void wire_linear_and_product();
      int linear_order  [MAX_GATES];
      int product_order [MAX_GATES];
      int gate_order    [MAX_GATES];
      int g;
      shuffle_inputs(linear_order);
      shuffle_inputs(product_order);
      shuffle_inputs(gate_order);
      for (int i = 0; i < outputs(); i++) begin
        g = gate_order[i];
        if (i < outputs() / 2) begin
          kind[g] = KIND_ADD;
          in0[g]  = 8'(linear_order[2 * i]);
          in1[g]  = 8'(linear_order[2 * i + 1]);
        end else begin
          kind[g] = KIND_MUL;
          in0[g]  = 8'(product_order[2 * (i - outputs() / 2)]);
          in1[g]  = 8'(product_order[2 * (i - outputs() / 2) + 1]);
        end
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

    function void randomize_all(int mul_percent, int add_percent, int pass_percent);
      randomize_claim($urandom_range(0, 3) != 0);
      randomize_wiring(mul_percent, add_percent, pass_percent);
      randomize_values();
      randomize_challenges();
      randomize_filler();
    endfunction

    // ------------------------------------------------------------------------
    // Chaining
    // ------------------------------------------------------------------------

    // The claim of a chained layer is the challenge point of the last one, with rho from the port
    function void chain_from(gkr_layer previous, gf_t second_weight);
      chain = 1'b1;
      c = previous.c;
      t = previous.s;
      for (int i = 0; i < c; i++)
        zp[i] = previous.challenge[i];
      for (int i = 0; i < t; i++) begin
        z0[i] = previous.challenge[c + i];
        z1[i] = previous.challenge[c + previous.s + i];
      end
      rho = second_weight;
    endfunction

    // ------------------------------------------------------------------------
    // Gates
    // ------------------------------------------------------------------------

    function bit reads_first(int g);
      return kind[g] != KIND_NONE;
    endfunction

    function bit reads_second(int g);
      return kind[g] == KIND_ADD || kind[g] == KIND_MUL;
    endfunction

    // A gate that reads an input past the gates is left out whole
    function bit gate_faulty(int g);
      return (reads_first(g) && int'(in0[g]) >= gates())
          || (reads_second(g) && int'(in1[g]) >= gates());
    endfunction

    function bit gate_counts(int g);
      return kind[g] != KIND_NONE && !gate_faulty(g);
    endfunction

    function gf_t gate_of(gf_t first, gf_t second, int g);
      case (kind[g])
        KIND_PASS: return first;
        KIND_ADD:  return first ^ second;
        KIND_MUL:  return gf_mul(first, second);
        default:   return 64'h0;
      endcase
    endfunction

    function gf_t gate_output(int p, int g);
      gf_t first;
      gf_t second;
      if (!gate_counts(g))
        return 64'h0;
      first  = int'(in0[g]) < gates() ? value[p + (int'(in0[g]) << c)] : 64'h0;
      second = int'(in1[g]) < gates() ? value[p + (int'(in1[g]) << c)] : 64'h0;
      return gate_of(first, second, g);
    endfunction

    // Makes this layer's values the outputs of the layer below it
    function void take_outputs_of(gkr_layer below);
      for (int p = 0; p < copies(); p++)
        for (int x = 0; x < gates(); x++)
          value[p + (x << c)] = below.gate_output(p, x);
    endfunction

    function bit any_faulty();
      for (int g = 0; g < outputs(); g++)
        if (gate_faulty(g))
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Point weights
    // ------------------------------------------------------------------------

    function gf_t copy_eq(int p);
      gf_t product;
      product = 64'h1;
      for (int i = 0; i < c; i++)
        product = gf_mul(product, eq_term(zp[i], bit_element(p, i)));
      return product;
    endfunction

    function gf_t output_eq(bit second, int g);
      gf_t product;
      product = 64'h1;
      for (int i = 0; i < t; i++)
        product = gf_mul(product, eq_term(second ? z1[i] : z0[i], bit_element(g, i)));
      return product;
    endfunction

    // w(g) = eq(z0, g) + rho eq(z1, g)
    function gf_t gate_weight(int g);
      return output_eq(1'b0, g) ^ gf_mul(rho, output_eq(1'b1, g));
    endfunction

    // eq of the s challenges from round first on, at input x
    function gf_t input_eq(int first, int x);
      gf_t product;
      product = 64'h1;
      for (int i = 0; i < s; i++)
        product = gf_mul(product, eq_term(challenge[first + i], bit_element(x, i)));
      return product;
    endfunction

    // The layer's claim from the outputs: their extension at (z_p, z0) plus rho at (z_p, z1)
    function gf_t output_sum();
      gf_t sum;
      gf_t inner;
      gf_t output_weight [MAX_GATES];
      for (int g = 0; g < outputs(); g++)
        output_weight[g] = gate_weight(g);
      sum = '0;
      for (int p = 0; p < copies(); p++) begin
        inner = '0;
        for (int g = 0; g < outputs(); g++)
          inner ^= gf_mul(output_weight[g], gate_output(p, g));
        sum ^= gf_mul(copy_eq(p), inner);
      end
      return sum;
    endfunction

    // V~(r_p, point) from its definition, with the point's s challenges from round first on
    function gf_t direct_value(int first);
      gf_t sum;
      gf_t copy_weight;
      sum = '0;
      for (int p = 0; p < copies(); p++) begin
        copy_weight = 64'h1;
        for (int i = 0; i < c; i++)
          copy_weight = gf_mul(copy_weight, eq_term(challenge[i], bit_element(p, i)));
        for (int x = 0; x < gates(); x++)
          sum ^= gf_mul(gf_mul(copy_weight, input_eq(first, x)), value[p + (x << c)]);
      end
      return sum;
    endfunction

    // ------------------------------------------------------------------------
    // Rounds
    // ------------------------------------------------------------------------

    // H~ at the three points of one copy pair, summed over the gates
    function void gate_sums(output gf_t sums [3]);
      gf_t output_value;
      for (int j = 0; j < 3; j++) begin
        sums[j] = '0;
        for (int g = 0; g < outputs(); g++) begin
          if (counted[g]) begin
            output_value = gate_of(point_value[j][in0[g]], point_value[j][in1[g]], g);
            sums[j] ^= gf_mul(weight[g], output_value);
          end
        end
      end
    endfunction

    // Copy round k over the copies left, fold[x * left + q] with bit 0 of q the variable k
    function void copy_round(int k);
      int  left;
      gf_t copy_weight;
      gf_t sums [3];
      gf_t v0;
      gf_t v1;

      left = copies() >> k;
      at_zero[k]  = '0;
      at_one[k]   = '0;
      at_alpha[k] = '0;
      for (int b = 0; b < left / 2; b++) begin
        copy_weight = 64'h1;
        for (int i = k + 1; i < c; i++)
          copy_weight = gf_mul(copy_weight, eq_term(zp[i], bit_element(b, i - k - 1)));
        for (int x = 0; x < gates(); x++) begin
          v0 = fold[x * left + 2 * b];
          v1 = fold[x * left + 2 * b + 1];
          point_value[0][x] = v0;
          point_value[1][x] = v1;
          point_value[2][x] = line_at(v0, v1, ALPHA);
        end
        gate_sums(sums);
        at_zero[k]  ^= gf_mul(copy_weight, sums[0]);
        at_one[k]   ^= gf_mul(copy_weight, sums[1]);
        at_alpha[k] ^= gf_mul(copy_weight, sums[2]);
      end

      for (int x = 0; x < gates(); x++)
        for (int b = 0; b < left / 2; b++)
          fold[x * (left / 2) + b] = line_at(fold[x * left + 2 * b], fold[x * left + 2 * b + 1], challenge[k]);
    endfunction

    // Product sumcheck of first_table and other_table over s variables from round first on
    function void product_rounds(int first);
      int  size;
      gf_t a0;
      gf_t a1;
      gf_t b0;
      gf_t b1;
      size = gates();
      for (int j = 0; j < s; j++) begin
        at_zero[first + j]  = '0;
        at_one[first + j]   = '0;
        at_alpha[first + j] = '0;
        size = size / 2;
        for (int i = 0; i < size; i++) begin
          a0 = first_table[2 * i];
          a1 = first_table[2 * i + 1];
          b0 = other_table[2 * i];
          b1 = other_table[2 * i + 1];
          at_zero[first + j]  ^= gf_mul(a0, b0);
          at_one[first + j]   ^= gf_mul(a1, b1);
          at_alpha[first + j] ^= gf_mul(line_at(a0, a1, ALPHA), line_at(b0, b1, ALPHA));
          first_table[i] = line_at(a0, a1, challenge[first + j]);
          other_table[i] = line_at(b0, b1, challenge[first + j]);
        end
      end
    endfunction

    function void evaluate();
      gf_t entry;

      wiring_error = any_faulty();
      for (int g = 0; g < outputs(); g++) begin
        counted[g] = gate_counts(g);
        weight[g]  = gate_weight(g);
      end
      layer_sum = output_sum();

      // Copy rounds
      for (int i = 0; i < copies() * gates(); i++)
        fold[i] = value[i];
      for (int k = 0; k < c; k++)
        copy_round(k);
      for (int x = 0; x < gates(); x++)
        input_value[x] = fold[x];

      // Gate phase 1: A and Q = F + M1
      for (int x = 0; x < gates(); x++) begin
        first_table[x] = input_value[x];
        other_table[x] = '0;
      end
      for (int g = 0; g < outputs(); g++) begin
        if (gate_counts(g)) begin
          case (kind[g])
            KIND_PASS: other_table[in0[g]] ^= weight[g];
            KIND_ADD: begin
              other_table[in0[g]] ^= weight[g];
              other_table[in1[g]] ^= weight[g];
            end
            KIND_MUL: other_table[in0[g]] ^= gf_mul(weight[g], input_value[in1[g]]);
            default: ;
          endcase
        end
      end
      product_rounds(c);
      value_at_x = first_table[0];

      // Gate phase 2: A and M2
      for (int x = 0; x < gates(); x++) begin
        first_table[x] = input_value[x];
        other_table[x] = '0;
      end
      for (int g = 0; g < outputs(); g++) begin
        if (gate_counts(g) && kind[g] == KIND_MUL) begin
          entry = gf_mul(weight[g], input_eq(c, in0[g]));
          other_table[in1[g]] ^= gf_mul(value_at_x, entry);
        end
      end
      product_rounds(c + s);
      value_at_y = first_table[0];
    endfunction

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------

    function beat_t round_beat(int k, int layer_number, bit error);
      return {make_tag(k, phase_of(c, s, k), error, layer_number), at_alpha[k], at_one[k], at_zero[k]};
    endfunction

    function beat_t claim_beat(int layer_number, bit error);
      return {make_tag(c + s, PHASE_CLAIM, error, layer_number), 64'h0, 64'h0, value_at_x};
    endfunction

    function beat_t final_beat(int layer_number, bit error);
      return {make_tag(rounds(), PHASE_FINAL, error, layer_number), 64'h0, value_at_x, value_at_y};
    endfunction

    function beat_t beat_of(int index, int layer_number, bit error);
      if (index == claim_index())
        return claim_beat(layer_number, error);
      if (index == beat_count() - 1)
        return final_beat(layer_number, error);
      return round_beat(round_of_beat(index), layer_number, error);
    endfunction

    function void load_stream(ref beat_t beats[$]);
      beat_t beat;
      gf_t   element;
      int    inner;
      int    lane;
      int    index;
      int    copy;
      int    gate;

      beats.delete();

      // Claim: z_p, z0, z1 and rho
      for (int b = 0; b < claim_beats(); b++) begin
        beat = filler;
        for (int w = 0; w < 4; w++) begin
          index = 4 * b + w;
          if (index < c)
            element = zp[index];
          else if (index < c + t)
            element = z0[index - c];
          else if (index < c + 2 * t)
            element = z1[index - c - t];
          else
            element = rho;
          if (index <= c + 2 * t)
            beat[64 * w +: 64] = element;
        end
        beats.push_back(beat);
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
  // Verifier
  // ==========================================================================

  // Checks a layer's beats one by one from the public data alone: shape, claim,
  // wiring and the challenges it sends. It never reads the prover's tables.
  class gkr_verifier;

    gkr_layer layer;
    int       index;
    gf_t      claim;
    gf_t      claimed_value;
    string    verdict;

    function void begin_layer(gkr_layer subject, gf_t layer_claim);
      layer = subject;
      index = 0;
      claim = layer_claim;
      claimed_value = '0;
      verdict = "";
    endfunction

    function gf_t gate_weight(int g);
      gf_t first;
      gf_t second;
      first  = 64'h1;
      second = 64'h1;
      for (int i = 0; i < layer.t; i++) begin
        first  = gf_mul(first, eq_term(layer.z0[i], bit_element(g, i)));
        second = gf_mul(second, eq_term(layer.z1[i], bit_element(g, i)));
      end
      return first ^ gf_mul(layer.rho, second);
    endfunction

    // eq(r, x) over the s challenges from round first on
    function gf_t point_eq(int first, int x);
      gf_t product;
      product = 64'h1;
      for (int i = 0; i < layer.s; i++)
        product = gf_mul(product, eq_term(layer.challenge[first + i], bit_element(x, i)));
      return product;
    endfunction

    // F~(r_x)
    function gf_t linear_wiring();
      gf_t sum;
      gf_t term;
      sum = '0;
      for (int g = 0; g < layer.outputs(); g++) begin
        if (!layer.gate_counts(g))
          continue;
        term = '0;
        if (layer.kind[g] == KIND_PASS || layer.kind[g] == KIND_ADD)
          term = point_eq(layer.c, layer.in0[g]);
        if (layer.kind[g] == KIND_ADD)
          term ^= point_eq(layer.c, layer.in1[g]);
        sum ^= gf_mul(gate_weight(g), term);
      end
      return sum;
    endfunction

    // W(r_x, r_y)
    function gf_t product_wiring();
      gf_t sum;
      sum = '0;
      for (int g = 0; g < layer.outputs(); g++)
        if (layer.gate_counts(g) && layer.kind[g] == KIND_MUL)
          sum ^= gf_mul(gate_weight(g), gf_mul(point_eq(layer.c, layer.in0[g]),
                                               point_eq(layer.c + layer.s, layer.in1[g])));
      return sum;
    endfunction

    // Takes the next beat of the layer. Returns "" when it passes, else the failed check.
    function string take_beat(beat_t beat);
      gf_t   word [3];
      gf_t   sum;
      gf_t   expected;
      gf_t   z;
      int    k;
      string message;

      for (int w = 0; w < 3; w++)
        word[w] = beat[64 * w +: 64];
      message = "";

      if (index >= layer.beat_count()) begin
        message = "beat after the final beat";
      end else if (index == layer.claim_index()) begin
        claimed_value = word[0];
        if (word[1] != 0 || word[2] != 0)
          message = $sformatf("CLAIM beat words 1 and 2 read %h %h, not 0", word[1], word[2]);
      end else if (index == layer.beat_count() - 1) begin
        expected = gf_mul(gf_mul(word[0], word[1]), product_wiring());
        if (word[1] != claimed_value)
          message = $sformatf("FINAL V(r_p, r_x) %h differs from the CLAIM beat's %h", word[1], claimed_value);
        else if (word[2] != 0)
          message = $sformatf("FINAL beat word 2 reads %h, not 0", word[2]);
        else if (claim != expected)
          message = $sformatf("final check: h(r) = %h, V(r_p, r_y) V(r_p, r_x) W(r_x, r_y) = %h", claim, expected);
      end else begin
        k = layer.round_of_beat(index);
        if (k < layer.c) begin
          z   = layer.zp[k];
          sum = gf_mul(z ^ 64'h1, word[0]) ^ gf_mul(z, word[1]);
          expected = claim;
        end else begin
          sum = word[0] ^ word[1];
          expected = claim;
          if (k == layer.c + layer.s)
            expected ^= gf_mul(claimed_value, linear_wiring());
        end
        if (sum != expected)
          message = $sformatf("round %0d: sum over the round's bit %h, claim %h", k, sum, expected);
        claim = interpolate(word[0], word[1], word[2], layer.challenge[k]);
      end

      index++;
      if (message != "" && verdict == "")
        verdict = message;
      return message;
    endfunction

  endclass

  // ==========================================================================
  // Self-test
  // ==========================================================================

  function automatic string check_transcript(gkr_layer layer, gf_t layer_claim, int corrupt_index, int corrupt_word);
    gkr_verifier verifier;
    beat_t       beat;
    verifier = new();
    verifier.begin_layer(layer, layer_claim);
    for (int i = 0; i < layer.beat_count(); i++) begin
      beat = layer.beat_of(i, 1, 1'b0);
      if (i == corrupt_index)
        beat[64 * corrupt_word +: 64] ^= random_nonzero();
      void'(verifier.take_beat(beat));
    end
    return verifier.verdict;
  endfunction

  // The word of a beat whose corruption the verifier must reject: h(0) of a round whose check
  // weighs it, else h(1), and V(r_p, r_x) in the CLAIM and FINAL beats
  function automatic int corruption_word(gkr_layer layer, int index);
    int k;
    if (index == layer.claim_index())
      return 0;
    if (index == layer.beat_count() - 1)
      return 1;
    k = layer.round_of_beat(index);
    return k < layer.c && layer.zp[k] == 64'h1 ? 1 : 0;
  endfunction

  function automatic string layer_self_test(int c, int s, int t, int mul_percent, int add_percent,
                                            int pass_percent);
    gkr_layer upper;
    gkr_layer lower;
    string    message;
    int       corrupt_index;
    int       corrupt_word;

    upper = new(c, s, t);
    upper.randomize_all(mul_percent, add_percent, pass_percent);
    upper.rho = random_nonzero();
    lower = new(c, s, s);
    lower.randomize_all(mul_percent, add_percent, pass_percent);
    upper.take_outputs_of(lower);
    upper.evaluate();

    message = check_transcript(upper, upper.layer_sum, -1, 0);
    if (message != "")
      return $sformatf("c %0d s %0d t %0d: %s", c, s, t, message);
    if (upper.value_at_x != upper.direct_value(c))
      return "V(r_p, r_x) differs from its definition";
    if (upper.value_at_y != upper.direct_value(c + s))
      return "V(r_p, r_y) differs from its definition";

    for (int i = 0; i < 3; i++) begin
      corrupt_index = $urandom_range(0, upper.beat_count() - 1);
      corrupt_word  = corruption_word(upper, corrupt_index);
      if (check_transcript(upper, upper.layer_sum, corrupt_index, corrupt_word) == "")
        return $sformatf("c %0d s %0d t %0d: word %0d of beat %0d corrupted and accepted", c, s, t,
                         corrupt_word, corrupt_index);
    end
    if (check_transcript(upper, upper.layer_sum ^ 64'h1, -1, 0) == "")
      return "a wrong layer claim is accepted";

    // The next layer proves the two values of this one's final beat
    lower.chain_from(upper, random_nonzero());
    lower.evaluate();
    if (lower.layer_sum != (upper.value_at_x ^ gf_mul(lower.rho, upper.value_at_y)))
      return "a chained layer's claim differs from V(r_p, r_x) + rho V(r_p, r_y)";
    message = check_transcript(lower, lower.layer_sum, -1, 0);
    if (message != "")
      return {"chained layer: ", message};
    return "";
  endfunction

  function automatic string self_test();
    gf_t   a;
    gf_t   b;
    gf_t   power;
    string message;
    int    mixes [5][3] = '{'{100, 0, 0}, '{0, 100, 0}, '{0, 0, 60}, '{40, 30, 20}, '{50, 50, 0}};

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

    // Small layers of every kind mix: all MUL, all ADD, PASS and NONE, and two mixes
    foreach (mixes[i]) begin
      message = layer_self_test($urandom_range(4, 5), $urandom_range(1, 3), $urandom_range(1, 3),
                                mixes[i][0], mixes[i][1], mixes[i][2]);
      if (message != "")
        return message;
    end
    return "";
  endfunction

endpackage
