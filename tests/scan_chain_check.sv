// ============================================================================
// scan_chain_check.sv : shifts patterns through described scan chains
// ============================================================================

`timescale 1ns/1ps

// A chain pulses once a FRAME, and its clock can change only at multiples
// of STEP into the frame. Chain files without times in the frame take
// RISE to SCAN_OUT, which are slot 0's times in the tile.
module scan_chain_check #(
    parameter int      WIDTH    = 8,
    parameter int      FLOPS    = 1,
    parameter realtime FRAME    = 10.0,
    parameter realtime STEP     = 1.25,
    parameter realtime RISE     = 0.0,
    parameter realtime FALL     = 1.25,
    parameter realtime SCAN_IN  = 1.25,
    parameter realtime SCAN_OUT = 7.5
) (
    input  logic             frame,
    input  logic             start,
    output logic [WIDTH-1:0] scan_in,
    input  logic [WIDTH-1:0] scan_out,
    input  logic [FLOPS-1:0] flop_state,
    input  logic [FLOPS-1:0] flop_clock,
    output logic             done
);

    localparam int  MAX_CHAINS    = 64;
    localparam int  MIN_OVERLAP   = 32;
    localparam int  ORDER_PULSES  = 32;
    localparam int  WALK_LENGTH   = 8;
    localparam real LENGTH_SPREAD = 0.10;
    localparam int  STEPS         = int'(FRAME / STEP);

    // The tester drives its inputs within 250 ps of its edge, here at the
    // latest. It strobes 10 ps ahead of its edge, where a netlist without
    // delays shows the value that the edge finds.
    localparam realtime DRIVE_DELAY = 0.25;
    localparam realtime SAMPLE_LEAD = 0.01;

    // ------------------------------------------------------------------------
    // Chain description
    // ------------------------------------------------------------------------

    string   chain_file;
    string   order_file;
    int      expected_chains;
    int      slot;
    int      margin;
    int      seed;
    int      chains = 0;
    int      chain_id [MAX_CHAINS];
    int      in_bit [MAX_CHAINS];
    int      out_bit [MAX_CHAINS];
    string   owner [MAX_CHAINS];
    string   clock_name [MAX_CHAINS];
    int      length [MAX_CHAINS];
    int      inversions [MAX_CHAINS];
    realtime rise_at [MAX_CHAINS];
    realtime fall_at [MAX_CHAINS];
    realtime in_at [MAX_CHAINS];
    realtime out_at [MAX_CHAINS];
    int      failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("SCAN %s", message);
    endtask

    // Rows of a chain file have 6 fields: chain, scan_in, scan_out, clock,
    // length and inversions. Rows of the tile's description have 11, with
    // the registers' owner before the clock and four times after the
    // inversions. With +slot=N only the rows on shift_clk_N are taken.
    task automatic read_description();
        int      file;
        int      fields;
        int      id;
        int      row_length;
        int      row_inversions;
        string   line;
        string   scan_in_name;
        string   scan_out_name;
        string   row_owner;
        string   row_clock;
        realtime times [4];
        int      row = 0;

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
            fields = $sscanf(line, "%d %s %s %s %s %d %d %f %f %f %f", id, scan_in_name, scan_out_name, row_owner,
                             row_clock, row_length, row_inversions, times[0], times[1], times[2], times[3]);
            if (fields != 11) begin
                fields = $sscanf(line, "%d %s %s %s %d %d", id, scan_in_name, scan_out_name, row_clock, row_length,
                                 row_inversions);
                fields = fields == 6 ? 6 : 0;
                row_owner = "-";
                times = '{RISE, FALL, SCAN_IN, SCAN_OUT};
            end
            if (fields == 0) begin
                fail($sformatf("%s:%0d: unparsed line '%s'", chain_file, row, line));
                continue;
            end
            if (slot >= 0 && row_clock != $sformatf("shift_clk_%0d", slot)) begin
                continue;
            end
            if (chains == MAX_CHAINS) begin
                fail($sformatf("%s:%0d: more than %0d chains", chain_file, row, MAX_CHAINS));
                break;
            end
            if ($sscanf(scan_in_name, "scan_in[%d]", in_bit[chains]) != 1
                    || $sscanf(scan_out_name, "scan_out[%d]", out_bit[chains]) != 1) begin
                fail($sformatf("%s:%0d: unparsed line '%s'", chain_file, row, line));
                continue;
            end
            if (in_bit[chains] < 0 || in_bit[chains] >= WIDTH || out_bit[chains] < 0 || out_bit[chains] >= WIDTH) begin
                fail($sformatf("%s:%0d: port bit outside scan_in[%0d:0]", chain_file, row, WIDTH - 1));
                continue;
            end
            if (row_length < 1) begin
                fail($sformatf("%s:%0d: chain %0d has length %0d", chain_file, row, id, row_length));
                continue;
            end
            if (times[0] < 0 || times[1] < 0 || times[2] < 0 || times[3] < 0
                    || times[0] >= FRAME || times[1] >= FRAME || times[2] >= FRAME || times[3] >= FRAME) begin
                fail($sformatf("%s:%0d: times outside the %0.2f ns frame", chain_file, row, FRAME));
                continue;
            end
            chain_id[chains] = id;
            owner[chains] = row_owner;
            clock_name[chains] = row_clock;
            length[chains] = row_length;
            inversions[chains] = row_inversions;
            rise_at[chains] = times[0];
            fall_at[chains] = times[1];
            in_at[chains] = times[2];
            out_at[chains] = times[3];
            chains++;
        end
        $fclose(file);
        if (chains != expected_chains) begin
            fail($sformatf("%s lists %0d chains%s, %0d expected", chain_file, chains,
                           slot >= 0 ? $sformatf(" on shift_clk_%0d", slot) : "", expected_chains));
        end
    endtask

    // Row k of the order file is bit k of flop_state and flop_clock.
    int    order_chain [FLOPS];
    int    order_position [FLOPS];
    int    order_inversions [FLOPS];
    string order_name [FLOPS];
    int    chain_rows [MAX_CHAINS][$];
    int    first_row [MAX_CHAINS];
    int    last_row [MAX_CHAINS];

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
                chain_rows[order_chain[rows]].push_back(rows);
                if (order_position[rows] == 0) begin
                    first_row[order_chain[rows]] = rows;
                end
                if (order_position[rows] == length[order_chain[rows]] - 1) begin
                    last_row[order_chain[rows]] = rows;
                end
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
    realtime  origin;
    int       driven_high [MAX_CHAINS];
    int       sampled_high [MAX_CHAINS];

    task automatic wait_until(input realtime moment);
        if (moment > $realtime) begin
            #(moment - $realtime);
        end
    endtask

    // Time from one point of the frame to the next time the frame reaches
    // another, more than 0 and at most one frame
    function automatic realtime frame_offset(input realtime from, input realtime to);
        realtime offset = to - from;
        while (offset <= 0) begin
            offset += FRAME;
        end
        while (offset > FRAME) begin
            offset -= FRAME;
        end
        return offset;
    endfunction

    // Pulse i of a chain is its first pulse in frame i. The bit for the next
    // pulse goes in at the chain's scan_in time after it, and scan_out is
    // read at the chain's scan_out time after it, which for slots 1 to 3
    // lies in the next frame.
    task automatic shift_chain(input int c);
        realtime pulse;
        realtime drive;
        realtime sample;
        for (int i = 0; i < pulses; i++) begin
            pulse = origin + i * FRAME + rise_at[c];
            drive = pulse + frame_offset(rise_at[c], in_at[c]) + DRIVE_DELAY;
            sample = pulse + frame_offset(rise_at[c], out_at[c]) - SAMPLE_LEAD;
            if (drive < sample) begin
                wait_until(drive);
                drive_bit(c, i);
                wait_until(sample);
                sample_bit(c, i);
            end else begin
                wait_until(sample);
                sample_bit(c, i);
                wait_until(drive);
                drive_bit(c, i);
            end
        end
    endtask

    task automatic drive_bit(input int c, input int i);
        if (flop_clock[first_row[c]] !== 1'b0) begin
            driven_high[c]++;
        end
        if (i + 1 < pulses) begin
            scan_in[in_bit[c]] = pattern[c][i + 1];
        end
    endtask

    task automatic sample_bit(input int c, input int i);
        observed[c][i] = scan_out[out_bit[c]];
        if (flop_clock[last_row[c]] !== 1'b0) begin
            sampled_high[c]++;
        end
        if (i >= pulses - ORDER_PULSES) begin
            probe_registers(c, i);
        end
    endtask

    task automatic shift_all();
        int longest = 0;
        for (int c = 0; c < chains; c++) begin
            longest = length[c] > longest ? length[c] : longest;
        end
        pulses = longest + margin;

        for (int c = 0; c < chains; c++) begin
            pattern[c] = new[pulses];
            observed[c] = new[pulses];
            driven_high[c] = 0;
            sampled_high[c] = 0;
            for (int i = 0; i < pulses; i++) begin
                pattern[c][i] = i < WALK_LENGTH ? (i == chain_id[c] % WALK_LENGTH) : bit'($urandom());
            end
        end

        scan_in = 'x;
        for (int c = 0; c < chains; c++) begin
            scan_in[in_bit[c]] = pattern[c][0];
        end
        @(posedge frame);
        origin = $realtime;
        fork
            watch_clocks();
        join_none
        for (int c = 0; c < chains; c++) begin
            fork
                automatic int k = c;
                shift_chain(k);
            join_none
        end
        wait fork;
    endtask

    // ------------------------------------------------------------------------
    // Clocks at the registers
    // ------------------------------------------------------------------------

    // In each of the last frames the clock pin of every register is read
    // just before each STEP of the frame ends. A chain's registers must
    // all show the same level there, the same in every frame.
    int clock_high [MAX_CHAINS][STEPS];
    int clock_low [MAX_CHAINS][STEPS];

    task automatic watch_clocks();
        int high;
        int low;
        for (int c = 0; c < chains; c++) begin
            for (int s = 0; s < STEPS; s++) begin
                clock_high[c][s] = 0;
                clock_low[c][s] = 0;
            end
        end
        for (int i = pulses - ORDER_PULSES; i < pulses; i++) begin
            for (int s = 0; s < STEPS; s++) begin
                wait_until(origin + i * FRAME + (s + 1) * STEP - SAMPLE_LEAD);
                for (int c = 0; c < chains; c++) begin
                    high = 0;
                    low = 0;
                    for (int n = 0; n < chain_rows[c].size(); n++) begin
                        if (flop_clock[chain_rows[c][n]] === 1'b1) begin
                            high++;
                        end else if (flop_clock[chain_rows[c][n]] === 1'b0) begin
                            low++;
                        end
                    end
                    clock_high[c][s] += high == length[c];
                    clock_low[c][s] += low == length[c];
                end
            end
        end
    endtask

    // The tester must drive and strobe a chain while its clock is low, from
    // the falling edge on, and never on the chain's own rising edge.
    function automatic bit in_low_phase(input realtime fall, input realtime rise, input realtime moment);
        realtime offset = frame_offset(fall, moment);
        return offset == FRAME || offset < frame_offset(fall, rise);
    endfunction

    task automatic check_clock(input int c);
        int      level [STEPS];
        int      rises = 0;
        int      rise_step = 0;
        int      fall_step = 0;
        realtime rise;
        realtime fall;
        string   name;

        name = $sformatf("chain %0d", chain_id[c]);
        for (int s = 0; s < STEPS; s++) begin
            level[s] = clock_high[c][s] == ORDER_PULSES ? 1 : clock_low[c][s] == ORDER_PULSES ? 0 : -1;
            if (level[s] < 0) begin
                fail($sformatf("%s: clock pins differ between registers or frames from %0.2f ns of the frame",
                               name, s * STEP));
                return;
            end
        end
        for (int s = 0; s < STEPS; s++) begin
            if (level[s] == 1 && level[(s + STEPS - 1) % STEPS] == 0) begin
                rises++;
                rise_step = s;
            end
            if (level[s] == 0 && level[(s + STEPS - 1) % STEPS] == 1) begin
                fall_step = s;
            end
        end
        if (rises != 1) begin
            fail($sformatf("%s: clock at the registers rises %0d times a frame", name, rises));
            return;
        end
        rise = rise_step * STEP;
        fall = fall_step * STEP;
        $display("SCAN %s timing: clock high %0.2f to %0.2f ns at all %0d registers, scan_in at %0.2f ns, scan_out at %0.2f ns of the frame",
                 name, rise, fall, length[c], in_at[c], out_at[c]);
        if (rise != rise_at[c] || fall != fall_at[c]) begin
            fail($sformatf("%s: clock at the registers high %0.2f to %0.2f ns of the frame, described %0.2f to %0.2f ns",
                           name, rise, fall, rise_at[c], fall_at[c]));
        end
        if (!in_low_phase(fall, rise, in_at[c])) begin
            fail($sformatf("%s: scan_in at %0.2f ns of the frame, outside the clock's low phase %0.2f to %0.2f ns",
                           name, in_at[c], fall, rise));
        end
        if (!in_low_phase(fall, rise, out_at[c])) begin
            fail($sformatf("%s: scan_out at %0.2f ns of the frame, outside the clock's low phase %0.2f to %0.2f ns",
                           name, out_at[c], fall, rise));
        end
        if (driven_high[c] > 0) begin
            fail($sformatf("%s: scan_in changed %0d times while the first register's clock was not low", name,
                           driven_high[c]));
        end
        if (sampled_high[c] > 0) begin
            fail($sformatf("%s: scan_out read %0d times while the last register's clock was not low", name,
                           sampled_high[c]));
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

    task automatic probe_registers(input int c, input int i);
        int k;
        bit expected;
        for (int n = 0; n < chain_rows[c].size(); n++) begin
            k = chain_rows[c][n];
            expected = pattern[c][i - order_position[k]] ^ ((inversions[c] - order_inversions[k]) % 2);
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

    string run_name;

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
        if (!$value$plusargs("slot=%d", slot)) begin
            slot = -1;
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
        if (STEPS * STEP != FRAME || RISE >= FRAME || FALL >= FRAME || SCAN_IN >= FRAME || SCAN_OUT >= FRAME) begin
            fail($sformatf("frame %0.2f ns is no whole number of %0.2f ns steps, or a default time lies outside it",
                           FRAME, STEP));
        end
        run_name = slot >= 0 ? $sformatf("slot %0d of %s", slot, chain_file) : chain_file;

        read_description();
        if (failures == 0) begin
            read_order();
        end
        if (failures == 0) begin
            for (int c = 0; c < chains; c++) begin
                if (owner[c] != "-") begin
                    $display("SCAN chain %0d: registers of %s", chain_id[c], owner[c]);
                end
            end
            wait (start === 1'b1);
            shift_all();
            for (int c = 0; c < chains; c++) begin
                measure(c);
            end
            check_order();
            for (int c = 0; c < chains; c++) begin
                check_clock(c);
            end
            compare_lengths();
        end

        if (failures == 0) begin
            $display("SCAN PASS: %0d chains of %s, %0d pulses", chains, run_name, pulses);
        end else begin
            $display("SCAN FAIL: %0d findings in %s", failures, run_name);
            $error("scan shift failed");
        end
        done = 1'b1;
    end

endmodule
