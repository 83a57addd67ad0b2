// ============================================================================
// axil_regs.sv : AXI4-Lite register file on clk_axi
// ============================================================================

module axil_regs (
    input  logic        clk,
    input  logic        reset_n,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        start_request,
    output logic        enable_set_request,
    output logic        enable_clear_request,
    output logic        error_clear_request,
    output logic [3:0]  error_clear_mask,
    output logic        chain,
    output logic [3:0]  shape_copy_bits,
    output logic [3:0]  shape_gate_bits,
    output logic [3:0]  shape_output_bits,

    input  logic        enabled,
    input  logic [18:0] status,
    input  logic [3:0]  error,
    input  logic [31:0] layers,
    input  logic [31:0] rounds,
    input  logic [15:0] round_cycles
);

    localparam logic [9:0] ADDRESS_ID           = 10'h000;
    localparam logic [9:0] ADDRESS_CTRL         = 10'h001;
    localparam logic [9:0] ADDRESS_SHAPE        = 10'h002;
    localparam logic [9:0] ADDRESS_STATUS       = 10'h003;
    localparam logic [9:0] ADDRESS_ERROR        = 10'h004;
    localparam logic [9:0] ADDRESS_LAYERS       = 10'h005;
    localparam logic [9:0] ADDRESS_ROUNDS       = 10'h006;
    localparam logic [9:0] ADDRESS_SCRATCH      = 10'h007;
    localparam logic [9:0] ADDRESS_ROUND_CYCLES = 10'h008;

    localparam logic [31:0] IDENTITY = 32'h474B_5202;
    localparam logic [1:0]  OKAY     = 2'b00;
    localparam logic [1:0]  SLVERR   = 2'b10;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    logic        address_held;
    logic        data_held;
    logic        address_held_next;
    logic        data_held_next;
    logic        write_now;
    logic        bvalid_next;
    logic        awready_q;
    logic        wready_q;
    logic        bvalid_q;
    logic [9:0]  write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [31:0] scratch;
    logic        write_mapped;

    // Handshake outputs drop with the reset synchronizer, so no transfer
    // completes on the edge where the register file reset arrives.
    assign s_axi_awready = awready_q && reset_n;
    assign s_axi_wready = wready_q && reset_n;
    assign s_axi_bvalid = bvalid_q && reset_n;

    assign write_now = address_held && data_held && !bvalid_q;
    assign address_held_next = (address_held && !write_now) || (s_axi_awvalid && s_axi_awready);
    assign data_held_next = (data_held && !write_now) || (s_axi_wvalid && s_axi_wready);
    assign bvalid_next = write_now || (bvalid_q && !s_axi_bready);

    always_comb begin
        case (write_address)
            ADDRESS_ID, ADDRESS_CTRL, ADDRESS_SHAPE, ADDRESS_STATUS, ADDRESS_ERROR,
            ADDRESS_LAYERS, ADDRESS_ROUNDS, ADDRESS_SCRATCH, ADDRESS_ROUND_CYCLES: write_mapped = 1'b1;
            default: write_mapped = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            bvalid_q <= 1'b0;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            s_axi_bresp <= OKAY;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            bvalid_q <= bvalid_next;
            awready_q <= !address_held_next && !bvalid_next;
            wready_q <= !data_held_next && !bvalid_next;
            if (write_now) begin
                s_axi_bresp <= write_mapped ? OKAY : SLVERR;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (s_axi_awvalid && s_axi_awready) begin
            write_address <= s_axi_awaddr[11:2];
        end
        if (s_axi_wvalid && s_axi_wready) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            start_request <= 1'b0;
            enable_set_request <= 1'b0;
            enable_clear_request <= 1'b0;
            error_clear_request <= 1'b0;
            chain <= 1'b0;
            shape_copy_bits <= '0;
            shape_gate_bits <= '0;
            shape_output_bits <= '0;
            scratch <= '0;
        end else begin
            start_request <= 1'b0;
            enable_set_request <= 1'b0;
            enable_clear_request <= 1'b0;
            error_clear_request <= 1'b0;
            if (write_now) begin
                case (write_address)
                    ADDRESS_CTRL: begin
                        if (write_strobe[0]) begin
                            enable_set_request <= write_data[0];
                            enable_clear_request <= !write_data[0];
                            start_request <= write_data[1];
                            chain <= write_data[2];
                        end
                    end
                    ADDRESS_SHAPE: begin
                        if (write_strobe[0]) begin
                            shape_copy_bits <= write_data[3:0];
                        end
                        if (write_strobe[1]) begin
                            shape_gate_bits <= write_data[11:8];
                        end
                        if (write_strobe[2]) begin
                            shape_output_bits <= write_data[19:16];
                        end
                    end
                    ADDRESS_ERROR: begin
                        error_clear_request <= write_strobe[0];
                    end
                    ADDRESS_SCRATCH: begin
                        for (int i = 0; i < 4; i++) begin
                            if (write_strobe[i]) begin
                                scratch[8 * i +: 8] <= write_data[8 * i +: 8];
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_now && write_address == ADDRESS_ERROR && write_strobe[0]) begin
            error_clear_mask <= write_data[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    logic        arready_q;
    logic        rvalid_q;
    logic        rvalid_next;
    logic        read_accept;
    logic [31:0] read_value;
    logic        read_mapped;

    assign s_axi_arready = arready_q && reset_n;
    assign s_axi_rvalid = rvalid_q && reset_n;
    assign read_accept = s_axi_arvalid && s_axi_arready;
    assign rvalid_next = read_accept || (rvalid_q && !s_axi_rready);

    always_comb begin
        read_mapped = 1'b1;
        case (s_axi_araddr[11:2])
            ADDRESS_ID:           read_value = IDENTITY;
            ADDRESS_CTRL:         read_value = {29'd0, chain, 1'b0, enabled};
            ADDRESS_SHAPE:        read_value = {12'd0, shape_output_bits, 4'd0, shape_gate_bits, 4'd0, shape_copy_bits};
            ADDRESS_STATUS:       read_value = {13'd0, status};
            ADDRESS_ERROR:        read_value = {28'd0, error};
            ADDRESS_LAYERS:       read_value = layers;
            ADDRESS_ROUNDS:       read_value = rounds;
            ADDRESS_SCRATCH:      read_value = scratch;
            ADDRESS_ROUND_CYCLES: read_value = {16'd0, round_cycles};
            default: begin
                read_value = '0;
                read_mapped = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            arready_q <= 1'b1;
            rvalid_q <= 1'b0;
        end else begin
            arready_q <= !rvalid_next;
            rvalid_q <= rvalid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (read_accept) begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_mapped ? OKAY : SLVERR;
        end
    end

endmodule
