// ============================================================================
// gf_mult_tb.sv : field multiplier against a bit-serial reference
// ============================================================================

module gf_mult_tb;

    localparam int RANDOM_PAIRS = 20000;

    logic        clk;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] product;
    logic [63:0] alpha_product;
    int          errors = 0;
    int          checks = 0;

    gf_mult u_mult (
        .clk     (clk),
        .a       (a),
        .b       (b),
        .product (product)
    );

    gf_mul_x u_mul_x (
        .value   (a),
        .product (alpha_product)
    );

    initial clk = 1'b0;

    always #1 clk = ~clk;

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    function automatic logic [63:0] reference_multiply(input logic [63:0] x, input logic [63:0] y);
        logic [63:0] sum;
        sum = '0;
        for (int i = 63; i >= 0; i--) begin
            sum = {sum[62:0], 1'b0} ^ (sum[63] ? 64'h1B : 64'h0);
            if (y[i]) begin
                sum = sum ^ x;
            end
        end
        return sum;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus and check
    // ------------------------------------------------------------------------

    // Fixed pairs: units, alpha^63 * alpha, the top bits and all ones
    logic [63:0] fixed_a [6] = '{64'h1, 64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0123_4567_89AB_CDEF, 64'h0};
    logic [63:0] fixed_b [6] = '{64'hDEAD_BEEF_0BAD_F00D, 64'h2, 64'h8000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h1, 64'hFFFF_FFFF_FFFF_FFFF};
    logic [63:0] fixed_expected [6] = '{64'hDEAD_BEEF_0BAD_F00D, 64'h1B, 64'hC000_0000_0000_005A, 64'h5555_5555_5555_5513, 64'h0123_4567_89AB_CDEF, 64'h0};

    logic [63:0] expected [$];

    task automatic check_product;
        logic [63:0] want;
        want = expected.pop_front();
        checks++;
        if (product !== want) begin
            errors++;
            if (errors <= 10) begin
                $display("MISMATCH product %h expected %h", product, want);
            end
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        for (int i = 0; i < 6; i++) begin
            if (reference_multiply(fixed_a[i], fixed_b[i]) !== fixed_expected[i]) begin
                errors++;
                $display("REFERENCE wrong on fixed pair %0d", i);
            end
        end

        for (int i = 0; i < RANDOM_PAIRS + 6 + 2; i++) begin
            @(negedge clk);
            if (i >= 1) begin
                checks++;
                if (alpha_product !== reference_multiply(a, 64'h2)) begin
                    errors++;
                    $display("MISMATCH alpha * %h gave %h", a, alpha_product);
                end
            end
            if (i >= 2) begin
                check_product();
            end

            if (i < 6) begin
                a = fixed_a[i];
                b = fixed_b[i];
            end else begin
                a = {$urandom(), $urandom()};
                b = {$urandom(), $urandom()};
                if (i % 7 == 0) begin
                    a = a & {$urandom(), $urandom()} & {$urandom(), $urandom()};
                end
            end
            expected.push_back(reference_multiply(a, b));
        end

        $display("gf_mult checks %0d errors %0d", checks, errors);
        if (errors == 0 && checks > 2 * RANDOM_PAIRS) begin
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL");
        end
        $finish;
    end

endmodule
