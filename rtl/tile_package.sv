// ============================================================================
// tile_package.sv : codes shared by the tile's top-level units
// ============================================================================

package tile_package;

    // ------------------------------------------------------------------------
    // Lane operations
    // ------------------------------------------------------------------------

    localparam logic [2:0] OP_NOP     = 3'd0;
    localparam logic [2:0] OP_EVAL    = 3'd1;
    localparam logic [2:0] OP_BIND    = 3'd2;
    localparam logic [2:0] OP_DOT     = 3'd3;
    localparam logic [2:0] OP_SCALE   = 3'd4;
    localparam logic [2:0] OP_FLUSH   = 3'd5;
    localparam logic [2:0] OP_COEF    = 3'd6;
    localparam logic [2:0] OP_PRODUCT = 3'd7;

    // ------------------------------------------------------------------------
    // Predicate unit jobs
    // ------------------------------------------------------------------------

    localparam logic [4:0] JOB_LAYER       = 5'd0;
    localparam logic [4:0] JOB_EQ_FIRST    = 5'd1;
    localparam logic [4:0] JOB_EQ_SECOND   = 5'd2;
    localparam logic [4:0] JOB_WEIGHTS     = 5'd3;
    localparam logic [4:0] JOB_FTABLE      = 5'd4;
    localparam logic [4:0] JOB_LINEAR_LIST = 5'd5;
    localparam logic [4:0] JOB_LANE_TABLE  = 5'd6;
    localparam logic [4:0] JOB_SUFFIX      = 5'd7;
    localparam logic [4:0] JOB_LANE_SUFFIX = 5'd8;
    localparam logic [4:0] JOB_CHALLENGE   = 5'd9;
    localparam logic [4:0] JOB_LANE_EVAL   = 5'd10;
    localparam logic [4:0] JOB_LANE_BIND   = 5'd11;
    localparam logic [4:0] JOB_GATE_EVAL   = 5'd12;
    localparam logic [4:0] JOB_GATE_BIND   = 5'd13;
    localparam logic [4:0] JOB_FIRST_MUL   = 5'd14;
    localparam logic [4:0] JOB_EQ_POINT    = 5'd15;
    localparam logic [4:0] JOB_SECOND_MUL  = 5'd16;
    localparam logic [4:0] JOB_CLAIM       = 5'd17;
    localparam logic [4:0] JOB_FINAL       = 5'd18;

    // ------------------------------------------------------------------------
    // Operation streams read from the tables
    // ------------------------------------------------------------------------

    localparam logic [2:0] STREAM_COEFS    = 3'd0;
    localparam logic [2:0] STREAM_EVALUATE = 3'd1;
    localparam logic [2:0] STREAM_DOT_F    = 3'd2;
    localparam logic [2:0] STREAM_SCALE_B  = 3'd3;
    localparam logic [2:0] STREAM_DOT_A    = 3'd4;

    // ------------------------------------------------------------------------
    // Destinations of the reduced sums
    // ------------------------------------------------------------------------

    localparam logic [2:0] SINK_NONE        = 3'd0;
    localparam logic [2:0] SINK_RESULT      = 3'd1;
    localparam logic [2:0] SINK_LANE_SUMS   = 3'd2;
    localparam logic [2:0] SINK_GATE_VALUES = 3'd3;
    localparam logic [2:0] SINK_MUL_VALUES  = 3'd4;
    localparam logic [2:0] SINK_PAIR_TABLE  = 3'd5;

    // ------------------------------------------------------------------------
    // Phases in the result tag and STATUS
    // ------------------------------------------------------------------------

    localparam logic [2:0] PHASE_COPY   = 3'd0;
    localparam logic [2:0] PHASE_LANE   = 3'd1;
    localparam logic [2:0] PHASE_FIRST  = 3'd2;
    localparam logic [2:0] PHASE_SECOND = 3'd3;
    localparam logic [2:0] PHASE_CLAIM  = 3'd4;
    localparam logic [2:0] PHASE_FINAL  = 3'd5;

    // ------------------------------------------------------------------------
    // Point register slots
    // ------------------------------------------------------------------------

    // z_p and then r_p in slots 0 to 11, z0 and then r_x from slot 12, z1
    // and then r_y from slot 20, rho in slot 28
    localparam logic [4:0] FIRST_SLOT_BASE  = 5'd12;
    localparam logic [4:0] SECOND_SLOT_BASE = 5'd20;
    localparam logic [4:0] RHO_SLOT         = 5'd28;

endpackage
