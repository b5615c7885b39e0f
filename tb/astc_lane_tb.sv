`timescale 1ns/1ps

// Lane testbench: runs the model's candidate records as back-to-back rounds
module astc_lane_tb;

    localparam int RECORD_WORDS = 64;
    localparam int MAX_RECORDS = 4096;
    localparam int MAX_ROUNDS = 2 * MAX_RECORDS;
    localparam int GAP = 16;
    localparam int DONE_LATENCY = 12;
    localparam int DUMP_LATENCY = 2;
    localparam int PARTS = 4;
    localparam int MAX_ERRORS = 20;

    // Clock, reset and ports
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic tex_valid = 1'b0;
    logic tex_first = 1'b0;
    logic [1:0] tex_pass = 2'd0;
    logic [5:0] tex_index = 6'd0;
    logic [31:0] tex_texel = 32'd0;
    logic [2:0] tex_footprint = 3'd0;
    logic [3:0] tex_tag = 4'd0;
    logic cand_load = 1'b0;
    logic cand_live = 1'b0;
    logic [4:0] cand_index = 5'd0;
    logic [31:0] cand_word = 32'd0;
    logic [23:0] best_error = 24'hff_ffff;
    logic [3:0] best_tag = 4'd0;
    logic res_done;
    logic res_hit;
    logic [23:0] res_error;
    logic [4:0] res_index;
    logic [3:0] res_tag;
    logic [3:0] dump_addr = 4'd0;
    logic [31:0] dump_data;
    logic scan_en = 1'b0;
    logic [1:0] scan_in = 2'd0;
    logic [1:0] scan_out;

    astc_lane dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .tex_valid     (tex_valid),
        .tex_first     (tex_first),
        .tex_pass      (tex_pass),
        .tex_index     (tex_index),
        .tex_texel     (tex_texel),
        .tex_footprint (tex_footprint),
        .tex_tag       (tex_tag),
        .cand_load     (cand_load),
        .cand_live     (cand_live),
        .cand_index    (cand_index),
        .cand_word     (cand_word),
        .best_error    (best_error),
        .best_tag      (best_tag),
        .res_done      (res_done),
        .res_hit       (res_hit),
        .res_error     (res_error),
        .res_index     (res_index),
        .res_tag       (res_tag),
        .dump_addr     (dump_addr),
        .dump_data     (dump_data),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run options and clock
    int part = -1;
    real period_ns = 0.889;
    real high_ns = 0.444;

    initial begin
        if (!$value$plusargs("part=%d", part))
            part = -1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.889;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
    end

    always begin
        #(period_ns - high_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
    end

    // Failure reporting and watchdog
    int cycle = 0;
    int errors = 0;
    int watchdog_limit = 1000000;

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL: cycle %0d: %s", cycle, message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == watchdog_limit) begin
            fail("watchdog");
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    end

    // Records
    logic [31:0] words [0:RECORD_WORDS*MAX_RECORDS];
    int record_count = 0;

    function automatic logic [31:0] field(input int record, input int word);
        return words[1 + RECORD_WORDS * record + word];
    endfunction

    function automatic int footprint_of(input int record);
        return int'(field(record, 0)[2:0]);
    endfunction

    function automatic int texels_of(input int record);
        case (footprint_of(record))
            0: return 16;
            1: return 20;
            2: return 25;
            3: return 30;
            default: return 36;
        endcase
    endfunction

    function automatic logic [3:0] tag_of(input int record);
        return field(record, 0)[7:4];
    endfunction

    function automatic logic [4:0] index_of(input int record);
        return field(record, 0)[12:8];
    endfunction

    function automatic logic live_of(input int record);
        return field(record, 0)[16];
    endfunction

    function automatic logic hit_of(input int record);
        return field(record, 0)[20];
    endfunction

    function automatic logic [3:0] bus_tag_of(input int record);
        return field(record, 0)[24] ? tag_of(record) : tag_of(record) ^ 4'h5;
    endfunction

    // Round list: each round plays one record, with or without its descriptor load
    int round_record [0:MAX_ROUNDS-1];
    logic round_load [0:MAX_ROUNDS-1];
    logic round_vary [0:MAX_ROUNDS-1];
    int round_pause [0:MAX_ROUNDS-1];
    int round_count = 0;

    function automatic void add_round(input int record, input logic load, input logic vary, input int pause);
        round_record[round_count] = record;
        round_load[round_count] = load;
        round_vary[round_count] = vary;
        round_pause[round_count] = pause;
        round_count++;
    endfunction

    function automatic int round_length(input int record);
        return 3 * texels_of(record) + 2 * GAP;
    endfunction

    function automatic logic expected_hit(input int round);
        return round_load[round] && live_of(round_record[round]) && hit_of(round_record[round]);
    endfunction

    // Pseudo-random source, own generator so that every simulator gives the same sequence
    logic [31:0] random_state = 32'h2545_f491;

    function automatic logic [31:0] draw_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // Expected results, in round order
    int expect_due [0:MAX_ROUNDS-1];
    int expect_round [0:MAX_ROUNDS-1];
    int expect_written = 0;
    int expect_read = 0;

    // Best-error bus during pass 3. A changed value must leave the outcome as recorded: a
    // hit sees only values above its error or another tile's tag, and a round without a
    // result only values at or below its recorded best error.
    task automatic drive_best(input int round, input logic vary);
        int record;
        logic [31:0] draw;
        logic [23:0] error;
        logic [23:0] best;
        record = round_record[round];
        error = field(record, 3)[23:0];
        best = field(record, 2)[23:0];
        best_error = best;
        best_tag = bus_tag_of(record);
        if (!vary)
            return;
        draw = draw_random();
        if (expected_hit(round)) begin
            if (draw[24]) begin
                best_tag = tag_of(record) ^ 4'ha;
                best_error = draw[23:0];
            end else if (error != 24'hff_ffff) begin
                best_tag = tag_of(record);
                best_error = error + 24'd1 + (draw[23:0] % (24'hff_ffff - error));
            end
        end else if (field(record, 0)[24]) begin
            best_error = 24'(int'(draw[23:0]) % (int'(best) + 1));
        end else begin
            best_error = draw[23:0];
        end
    endtask

    task automatic drive_idle();
        logic [31:0] draw;
        draw = draw_random();
        tex_valid = 1'b0;
        tex_first = 1'b0;
        tex_index = draw[5:0];
        tex_texel = draw_random();
    endtask

    task automatic drive_no_load();
        logic [31:0] draw;
        draw = draw_random();
        cand_load = 1'b0;
        cand_live = draw[0];
        cand_index = draw[5:1];
        cand_word = draw_random();
    endtask

    task automatic drive_load(input int round);
        int record;
        record = round_record[round];
        cand_load = 1'b1;
        cand_live = live_of(record);
        cand_index = index_of(record);
        cand_word = field(record, 1);
    endtask

    // Load offset inside the previous round: its first cycle, its last, or in between
    function automatic int load_offset(input int round, input int length);
        case (round % 3)
            0: return 0;
            1: return length - 1;
            default: return (round * 37) % length;
        endcase
    endfunction

    task automatic play_rounds();
        int record;
        int texels;
        int length;
        int offset;
        int index;
        for (int r = 0; r < round_count; r++) begin
            record = round_record[r];
            texels = texels_of(record);
            length = round_length(record);
            offset = r + 1 < round_count ? load_offset(r + 1, length) : -1;
            for (int pause = 0; pause < round_pause[r]; pause++) begin
                @(negedge clk);
                drive_idle();
                drive_no_load();
                if (r > 0)
                    drive_best(r - 1, 1'b0);
            end
            for (int t = 0; t < length; t++) begin
                @(negedge clk);
                if (t == 0 && r > 0)
                    drive_best(r - 1, 1'b0);
                tex_footprint = 3'(footprint_of(record));
                tex_tag = tag_of(record);
                if (t < texels) begin
                    index = t;
                    tex_pass = 2'd1;
                end else if (t < texels + GAP) begin
                    index = -1;
                end else if (t < 2 * texels + GAP) begin
                    index = t - texels - GAP;
                    tex_pass = 2'd2;
                end else if (t < 2 * texels + 2 * GAP) begin
                    index = -1;
                end else begin
                    index = t - 2 * texels - 2 * GAP;
                    tex_pass = 2'd3;
                end
                if (index < 0) begin
                    drive_idle();
                end else begin
                    tex_valid = 1'b1;
                    tex_first = t == 0;
                    tex_index = 6'(index);
                    tex_texel = field(record, 4 + index);
                end

                if (t == texels)
                    drive_best(r, 1'b0);
                else if (t >= 2 * texels + 2 * GAP)
                    drive_best(r, round_vary[r]);

                if (t == offset && round_load[r + 1])
                    drive_load(r + 1);
                else
                    drive_no_load();

                if (t == length - 1) begin
                    expect_due[expect_written] = cycle + DONE_LATENCY;
                    expect_round[expect_written] = r;
                    expect_written++;
                end
            end
        end
        @(negedge clk);
        drive_best(round_count - 1, 1'b0);
        drive_idle();
        drive_no_load();
    endtask

    // Result port
    int hit_done = -1000;
    int previous_hit_done = -1000;
    int hit_record = -1;
    int previous_hit_record = -1;
    logic [15:0] words_checked = 16'hffff;
    int words_for_done = -1000;
    int results_checked = 0;
    int hits_checked = 0;

    always @(posedge clk) begin
        int round;
        int record;
        if (rst_n && expect_read < expect_written && expect_due[expect_read] < cycle) begin
            fail($sformatf("no res_done for round %0d", expect_round[expect_read]));
            expect_read <= expect_read + 1;
        end else if (rst_n && expect_read < expect_written && expect_due[expect_read] == cycle) begin
            round = expect_round[expect_read];
            record = round_record[round];
            expect_read <= expect_read + 1;
            results_checked <= results_checked + 1;
            if (!res_done)
                fail($sformatf("res_done low %0d cycles after the last texel of round %0d", DONE_LATENCY, round));
            if (res_hit !== expected_hit(round))
                fail($sformatf("round %0d record %0d: res_hit %b, expected %b", round, record, res_hit, expected_hit(round)));
            if (res_tag !== tag_of(record))
                fail($sformatf("round %0d: res_tag %h, expected %h", round, res_tag, tag_of(record)));
            if (round_load[round] && live_of(record) && res_index !== index_of(record))
                fail($sformatf("round %0d: res_index %0d, expected %0d", round, res_index, index_of(record)));
            if (expected_hit(round)) begin
                hits_checked <= hits_checked + 1;
                if (res_error !== field(record, 3)[23:0])
                    fail($sformatf("round %0d record %0d: res_error %0d, expected %0d", round, record, res_error, field(record, 3)[23:0]));
                if (hit_record >= 0 && (words_for_done != hit_done || words_checked != 16'hffff))
                    fail($sformatf("result words %b not read before round %0d wrote the register", words_checked, round));
                previous_hit_done <= hit_done;
                previous_hit_record <= hit_record;
                hit_done <= cycle;
                hit_record <= record;
            end
        end else if (rst_n && res_done) begin
            fail("res_done with no round ending");
        end
    end

    // Result register read-out. The address sweeps all sixteen words every sixteen cycles.
    // A read is checked four cycles late, so that a write that lands in the two cycles around
    // the read is known and the read can be skipped.
    logic [3:0] address_history [0:7];
    logic [31:0] data_history [0:7];

    always @(negedge clk) begin
        dump_addr = 4'(cycle * 7 + (cycle >> 4));
        address_history[cycle % 8] = dump_addr;
    end

    always @(posedge clk) begin
        int address_cycle;
        int address;
        logic [31:0] expected;
        logic known;
        if (cycle >= DUMP_LATENCY)
            data_history[(cycle - DUMP_LATENCY) % 8] <= dump_data;
        address_cycle = cycle - 4;
        address = int'(address_history[address_cycle % 8]);
        known = 1'b0;
        expected = 32'd0;
        if (hit_done <= address_cycle - 2 && hit_record >= 0) begin
            known = 1'b1;
            expected = field(hit_record, 40 + address);
        end else if (hit_done >= address_cycle + 4 && previous_hit_done <= address_cycle - 2 && previous_hit_record >= 0) begin
            known = 1'b1;
            expected = field(previous_hit_record, 40 + address);
        end
        if (hit_done != words_for_done) begin
            words_for_done <= hit_done;
            words_checked <= 16'd0;
        end else if (rst_n && address_cycle >= 8 && known) begin
            if (data_history[address_cycle % 8] !== expected)
                fail($sformatf("result word %0d: dump_data %h, expected %h", address, data_history[address_cycle % 8], expected));
            else if (hit_done <= address_cycle - 2)
                words_checked[address] <= 1'b1;
        end
    end

    // Sequence
    function automatic int find_record(input int footprint, input int first, input int last);
        for (int record = first; record < last; record++)
            if (footprint_of(record) == footprint && live_of(record) && hit_of(record))
                return record;
        for (int record = 0; record < record_count; record++)
            if (footprint_of(record) == footprint && live_of(record) && hit_of(record))
                return record;
        return -1;
    endfunction

    task automatic build_rounds();
        int first;
        int last;
        int wide;
        int narrow;
        first = part < 0 ? 0 : part * record_count / PARTS;
        last = part < 0 ? record_count : (part + 1) * record_count / PARTS;
        for (int record = first; record < last; record++) begin
            add_round(record, 1'b1, record % 3 == 1, record % 7 == 3 ? 5 : 0);
            if (record % 5 == 2)
                add_round(record, 1'b0, 1'b0, 0);
        end

        wide = find_record(4, first, last);
        narrow = find_record(0, first, last);
        if (wide < 0 || narrow < 0) begin
            fail("no 6x6 and 4x4 records with a result for the footprint change");
        end else begin
            add_round(wide, 1'b1, 1'b0, 0);
            add_round(narrow, 1'b1, 1'b0, 0);
        end
    endtask

    initial begin
        for (int i = 0; i < 8; i++) begin
            address_history[i] = 4'd0;
            data_history[i] = 32'd0;
        end
        for (int i = 0; i <= RECORD_WORDS * MAX_RECORDS; i++)
            words[i] = 32'd0;
        $readmemh("tests/cases/lane_candidates.hex", words);
        record_count = int'(words[0]);
        if (record_count < 1 || record_count > MAX_RECORDS) begin
            fail($sformatf("unusable record count %0d", record_count));
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
        build_rounds();
        $display("part %0d: %0d records, %0d rounds", part, record_count, round_count);
        watchdog_limit = 200 * round_count + 1000;

        drive_idle();
        drive_no_load();
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        drive_load(0);
        drive_best(0, 1'b0);
        @(negedge clk);
        drive_no_load();
        repeat (3) @(negedge clk);

        play_rounds();
        repeat (DONE_LATENCY + 40) @(negedge clk);

        if (expect_read != expect_written)
            fail($sformatf("%0d of %0d results arrived", expect_read, expect_written));
        if (hits_checked > 0 && words_checked != 16'hffff)
            fail($sformatf("result words %b of the last result not read", words_checked));
        $display("rounds checked: %0d, with a result: %0d", results_checked, hits_checked);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
