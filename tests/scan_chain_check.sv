// ============================================================================
// scan_chain_check.sv : shifts patterns through described scan chains
// ============================================================================

module scan_chain_check #(
    parameter int WIDTH = 8,
    parameter int FLOPS = 1
) (
    input  logic             shift_clock,
    input  logic             start,
    output logic [WIDTH-1:0] scan_in,
    input  logic [WIDTH-1:0] scan_out,
    input  logic [FLOPS-1:0] flop_state,
    output logic             done
);

    localparam int  MAX_CHAINS    = 64;
    localparam int  MIN_OVERLAP   = 32;
    localparam int  ORDER_PULSES  = 32;
    localparam int  WALK_LENGTH   = 8;
    localparam real LENGTH_SPREAD = 0.10;

    // ------------------------------------------------------------------------
    // Chain description
    // ------------------------------------------------------------------------

    string chain_file;
    string order_file;
    int    expected_chains;
    int    margin;
    int    seed;
    int    chains = 0;
    int    chain_id [MAX_CHAINS];
    int    in_bit [MAX_CHAINS];
    int    out_bit [MAX_CHAINS];
    string clock_name [MAX_CHAINS];
    int    length [MAX_CHAINS];
    int    inversions [MAX_CHAINS];
    int    failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("SCAN %s", message);
    endtask

    task automatic read_description();
        int    file;
        int    fields;
        string line;
        string scan_in_name;
        string scan_out_name;
        int    row = 0;

        file = $fopen(chain_file, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", chain_file));
            return;
        end
        while ($fgets(line, file) != 0) begin
            row++;
            if (line.len() > 0 && line[line.len() - 1] == "\n") begin
                line = line.substr(0, line.len() - 2);
            end
            if (line.len() == 0 || line[0] == "#" || line.substr(0, 4) == "chain") begin
                continue;
            end
            if (chains == MAX_CHAINS) begin
                fail($sformatf("%s:%0d: more than %0d chains", chain_file, row, MAX_CHAINS));
                break;
            end
            fields = $sscanf(line, "%d %s %s %s %d %d", chain_id[chains], scan_in_name, scan_out_name,
                             clock_name[chains], length[chains], inversions[chains]);
            if (fields != 6
                    || $sscanf(scan_in_name, "scan_in[%d]", in_bit[chains]) != 1
                    || $sscanf(scan_out_name, "scan_out[%d]", out_bit[chains]) != 1) begin
                fail($sformatf("%s:%0d: unparsed line '%s'", chain_file, row, line));
                continue;
            end
            if (in_bit[chains] < 0 || in_bit[chains] >= WIDTH || out_bit[chains] < 0 || out_bit[chains] >= WIDTH) begin
                fail($sformatf("%s:%0d: port bit outside scan_in[%0d:0]", chain_file, row, WIDTH - 1));
                continue;
            end
            if (length[chains] < 1) begin
                fail($sformatf("%s:%0d: chain %0d has length %0d", chain_file, row, chain_id[chains], length[chains]));
                continue;
            end
            chains++;
        end
        $fclose(file);
        if (chains != expected_chains) begin
            fail($sformatf("%s lists %0d chains, %0d expected", chain_file, chains, expected_chains));
        end
    endtask

    // Row k of the order file is bit k of flop_state.
    int    order_chain [FLOPS];
    int    order_position [FLOPS];
    int    order_inversions [FLOPS];
    string order_name [FLOPS];

    function automatic int chain_index(input int id);
        for (int c = 0; c < chains; c++) begin
            if (chain_id[c] == id) begin
                return c;
            end
        end
        return -1;
    endfunction

    task automatic read_order();
        int    file;
        int    id;
        int    rows = 0;
        int    row = 0;
        int    seen [MAX_CHAINS][];
        string line;

        file = $fopen(order_file, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", order_file));
            return;
        end
        for (int c = 0; c < chains; c++) begin
            seen[c] = new[length[c]];
        end
        while ($fgets(line, file) != 0) begin
            row++;
            if (line.len() <= 1 || line[0] == "#") begin
                continue;
            end
            if (rows == FLOPS) begin
                rows++;
                break;
            end
            if ($sscanf(line, "%d %d %s %d", id, order_position[rows], order_name[rows],
                        order_inversions[rows]) != 4) begin
                fail($sformatf("%s:%0d: unparsed line '%s'", order_file, row, line));
                continue;
            end
            order_chain[rows] = chain_index(id);
            if (order_chain[rows] < 0) begin
                fail($sformatf("%s:%0d: chain %0d is not described", order_file, row, id));
            end else if (order_position[rows] < 0 || order_position[rows] >= length[order_chain[rows]]) begin
                fail($sformatf("%s:%0d: position %0d outside chain %0d", order_file, row, order_position[rows], id));
            end else begin
                seen[order_chain[rows]][order_position[rows]]++;
            end
            rows++;
        end
        $fclose(file);
        if (rows > FLOPS) begin
            fail($sformatf("%s has more rows than the %0d registers that the bench probes", order_file, FLOPS));
        end else if (rows < FLOPS) begin
            fail($sformatf("%s has %0d rows, the bench probes %0d registers", order_file, rows, FLOPS));
        end
        for (int c = 0; c < chains; c++) begin
            for (int j = 0; j < length[c]; j++) begin
                if (seen[c][j] != 1) begin
                    fail($sformatf("%s lists position %0d of chain %0d %0d times", order_file, j, chain_id[c],
                                   seen[c][j]));
                    break;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Each chain gets its own pattern: a walking one in its first bits,
    // placed by chain number so that swapped outputs show, then random bits.
    typedef bit    pattern_t [];
    typedef logic  sample_t [];

    pattern_t pattern [MAX_CHAINS];
    sample_t  observed [MAX_CHAINS];
    int       pulses;

    task automatic shift_all();
        int longest = 0;
        for (int c = 0; c < chains; c++) begin
            longest = length[c] > longest ? length[c] : longest;
        end
        pulses = longest + margin;

        for (int c = 0; c < chains; c++) begin
            pattern[c] = new[pulses];
            observed[c] = new[pulses];
            for (int i = 0; i < pulses; i++) begin
                pattern[c][i] = i < WALK_LENGTH ? (i == chain_id[c] % WALK_LENGTH) : bit'($urandom());
            end
        end

        // Bits go in and come out at the falling edge that ends a pulse.
        scan_in = 'x;
        for (int c = 0; c < chains; c++) begin
            scan_in[in_bit[c]] = pattern[c][0];
        end
        for (int i = 0; i < pulses; i++) begin
            @(posedge shift_clock);
            @(negedge shift_clock);
            for (int c = 0; c < chains; c++) begin
                observed[c][i] = scan_out[out_bit[c]];
                if (i + 1 < pulses) begin
                    scan_in[in_bit[c]] = pattern[c][i + 1];
                end
            end
            if (i >= pulses - ORDER_PULSES) begin
                probe_registers(i);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Measurement
    // ------------------------------------------------------------------------

    // After pulse i (from 0), a chain of n registers with inversion p shows
    // bit i - n + 1 of its pattern, inverted when p is 1.
    function automatic bit shows_pattern(input int c, input int n, input bit p);
        for (int i = n - 1; i < pulses; i++) begin
            if (observed[c][i] !== (pattern[c][i - n + 1] ^ p)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic int first_known(input int c);
        for (int i = 0; i < pulses; i++) begin
            if (!$isunknown(observed[c][i])) begin
                return i + 1;
            end
        end
        return 0;
    endfunction

    int measured_length [MAX_CHAINS];
    int measured_inversion [MAX_CHAINS];

    task automatic measure(input int c);
        int found = 0;
        int n_found;
        bit p_found;
        string name;

        name = $sformatf("chain %0d (scan_in[%0d] to scan_out[%0d], %s)", chain_id[c], in_bit[c], out_bit[c],
                         clock_name[c]);
        for (int n = 1; n <= pulses - MIN_OVERLAP; n++) begin
            for (int p = 0; p < 2; p++) begin
                if (shows_pattern(c, n, p)) begin
                    found++;
                    n_found = n;
                    p_found = p;
                end
            end
        end

        if (found == 0) begin
            measured_length[c] = 0;
            fail($sformatf("%s: pattern not seen at scan_out in %0d pulses (first known output after pulse %0d)",
                           name, pulses, first_known(c)));
        end else if (found > 1) begin
            measured_length[c] = 0;
            fail($sformatf("%s: pattern seen at %0d lengths", name, found));
        end else begin
            measured_length[c] = n_found;
            measured_inversion[c] = p_found;
            $display("SCAN %s: length %0d, inversion %0d (described %0d, %0d inversions)", name, n_found, p_found,
                     length[c], inversions[c]);
            if (n_found != length[c]) begin
                fail($sformatf("%s: measured length %0d, described %0d", name, n_found, length[c]));
            end
            if (p_found != inversions[c] % 2) begin
                fail($sformatf("%s: measured inversion %0d, described %0d inversions", name, p_found, inversions[c]));
            end
        end
    endtask

    // After pulse i (from 0), the register at position j holds pattern bit
    // i - j, inverted as often as the path from scan_in inverts. It is
    // checked after each of the last pulses, so that two registers listed
    // in each other's place are told apart even where their bits agree.
    bit flop_wrong [FLOPS];

    task automatic probe_registers(input int i);
        int c;
        int j;
        bit expected;
        for (int k = 0; k < FLOPS; k++) begin
            c = order_chain[k];
            j = order_position[k];
            expected = pattern[c][i - j] ^ ((inversions[c] - order_inversions[k]) % 2);
            if (flop_state[k] !== expected) begin
                flop_wrong[k] = 1'b1;
            end
        end
    endtask

    task automatic check_order();
        int wrong [MAX_CHAINS];
        int first [MAX_CHAINS];
        int c;

        for (c = 0; c < chains; c++) begin
            wrong[c] = 0;
            first[c] = -1;
        end
        for (int k = 0; k < FLOPS; k++) begin
            c = order_chain[k];
            if (flop_wrong[k]) begin
                wrong[c]++;
                if (first[c] < 0 || order_position[k] < order_position[first[c]]) begin
                    first[c] = k;
                end
            end
        end
        for (c = 0; c < chains; c++) begin
            if (wrong[c] == 0) begin
                $display("SCAN chain %0d: all %0d registers hold their bits in the listed order", chain_id[c],
                         length[c]);
            end else begin
                fail($sformatf("chain %0d: %0d of %0d registers differ from the listed order, first at position %0d (%s)",
                               chain_id[c], wrong[c], length[c], order_position[first[c]], order_name[first[c]]));
            end
        end
    endtask

    task automatic compare_lengths();
        int shortest = 0;
        int longest = 0;
        for (int c = 0; c < chains; c++) begin
            if (measured_length[c] == 0) begin
                return;
            end
            shortest = c == 0 || measured_length[c] < shortest ? measured_length[c] : shortest;
            longest = measured_length[c] > longest ? measured_length[c] : longest;
        end
        $display("SCAN lengths %0d to %0d", shortest, longest);
        if (longest > shortest * (1.0 + LENGTH_SPREAD)) begin
            fail($sformatf("longest chain %0d exceeds the shortest %0d by more than %0.0f%%", longest, shortest,
                           100.0 * LENGTH_SPREAD));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        done = 1'b0;
        scan_in = 'x;
        if (!$value$plusargs("chains=%s", chain_file)) begin
            chain_file = "";
        end
        if (!$value$plusargs("order=%s", order_file)) begin
            order_file = "";
        end
        if (!$value$plusargs("chain_count=%d", expected_chains)) begin
            expected_chains = 0;
        end
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 64;
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if (margin < MIN_OVERLAP) begin
            fail($sformatf("margin %0d is below %0d", margin, MIN_OVERLAP));
        end

        read_description();
        if (failures == 0) begin
            read_order();
        end
        if (failures == 0) begin
            wait (start === 1'b1);
            shift_all();
            for (int c = 0; c < chains; c++) begin
                measure(c);
            end
            check_order();
            compare_lengths();
        end

        if (failures == 0) begin
            $display("SCAN PASS: %0d chains of %s, %0d pulses", chains, chain_file, pulses);
        end else begin
            $display("SCAN FAIL: %0d findings", failures);
            $error("scan shift failed");
        end
        done = 1'b1;
    end

endmodule
