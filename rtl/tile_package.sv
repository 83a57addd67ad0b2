// ============================================================================
// tile_package.sv : codes shared by the tile's top-level units
// ============================================================================

package tile_package;

    // ------------------------------------------------------------------------
    // Lane operations
    // ------------------------------------------------------------------------

    localparam logic [2:0] OP_NOP   = 3'd0;
    localparam logic [2:0] OP_EVAL  = 3'd1;
    localparam logic [2:0] OP_BIND  = 3'd2;
    localparam logic [2:0] OP_DOT   = 3'd3;
    localparam logic [2:0] OP_SCALE = 3'd4;
    localparam logic [2:0] OP_FLUSH = 3'd5;
    localparam logic [2:0] OP_COEF  = 3'd6;

    // ------------------------------------------------------------------------
    // Predicate unit jobs
    // ------------------------------------------------------------------------

    localparam logic [3:0] JOB_LAYER      = 4'd0;
    localparam logic [3:0] JOB_EQ_GATE    = 4'd1;
    localparam logic [3:0] JOB_FTABLE     = 4'd2;
    localparam logic [3:0] JOB_SUFFIX     = 4'd3;
    localparam logic [3:0] JOB_LANE_TABLE = 4'd4;
    localparam logic [3:0] JOB_MU         = 4'd5;
    localparam logic [3:0] JOB_COEFFS     = 4'd6;
    localparam logic [3:0] JOB_CHALLENGE  = 4'd7;
    localparam logic [3:0] JOB_LANE_EVAL  = 4'd8;
    localparam logic [3:0] JOB_LANE_BIND  = 4'd9;
    localparam logic [3:0] JOB_GATE_EVAL  = 4'd10;
    localparam logic [3:0] JOB_GATE_BIND  = 4'd11;
    localparam logic [3:0] JOB_FOLD       = 4'd12;
    localparam logic [3:0] JOB_FINAL      = 4'd13;

    // ------------------------------------------------------------------------
    // Weight stream sources
    // ------------------------------------------------------------------------

    localparam logic [1:0] WEIGHT_EVAL = 2'd0;
    localparam logic [1:0] WEIGHT_DOT  = 2'd1;
    localparam logic [1:0] WEIGHT_LANE = 2'd2;
    localparam logic [1:0] WEIGHT_MU   = 2'd3;

    // ------------------------------------------------------------------------
    // Destinations of the reduced sums
    // ------------------------------------------------------------------------

    localparam logic [1:0] SINK_NONE        = 2'd0;
    localparam logic [1:0] SINK_RESULT      = 2'd1;
    localparam logic [1:0] SINK_LANE_SUMS   = 2'd2;
    localparam logic [1:0] SINK_GATE_VALUES = 2'd3;

    // ------------------------------------------------------------------------
    // Round phases in the result tag and STATUS
    // ------------------------------------------------------------------------

    localparam logic [1:0] PHASE_COPY  = 2'd0;
    localparam logic [1:0] PHASE_LANE  = 2'd1;
    localparam logic [1:0] PHASE_GATE  = 2'd2;
    localparam logic [1:0] PHASE_FINAL = 2'd3;

    // ------------------------------------------------------------------------
    // Point register slots
    // ------------------------------------------------------------------------

    // Copy-bit elements sit in slots 0 to 11 and gate-bit elements from 12.
    localparam logic [4:0] GATE_SLOT_BASE = 5'd12;

endpackage
