`timescale 1ns/1ps

// Encoder testbench: plays a resolve stream from tests/cases and checks every block beat
module astc_encoder_tb;

    localparam int N_LANES = 12;
    localparam int RESET_DEPTH = 3;
    localparam int RESET_ACTED = 2 + RESET_DEPTH;
    localparam int FIRST_TRANSFER = 2 + RESET_DEPTH + 1;
    localparam int MAX_BEATS = 32768;
    localparam int MAX_BLOCKS = MAX_BEATS / 2;
    localparam int CREDIT = 128;
    localparam int TILE_SLOTS = 32;
    localparam int DRAIN_CYCLES = 1500;
    localparam int MAX_ERRORS = 20;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;

    // Clock, reset and ports
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic rsv_valid = 1'b0;
    logic [1:0] rsv_kind = 2'd0;
    logic [127:0] rsv_data = '0;
    logic rsv_ready;

    logic blk_valid;
    logic blk_last;
    logic [127:0] blk_data;
    logic blk_ready = 1'b0;

    logic scan_en = 1'b0;
    logic [2*N_LANES-1:0] scan_in = '0;
    logic [2*N_LANES-1:0] scan_out;

    astc_encoder dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rsv_valid (rsv_valid),
        .rsv_kind  (rsv_kind),
        .rsv_data  (rsv_data),
        .rsv_ready (rsv_ready),
        .blk_valid (blk_valid),
        .blk_last  (blk_last),
        .blk_data  (blk_data),
        .blk_ready (blk_ready),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run options
    string test = "workload";
    int unsigned seed = 1;
    real period_ns = 0.889;
    real high_ns = 0.444;

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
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
    int watchdog_limit = 1000000;
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL: cycle %0d: %s", cycle, message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    always @(posedge clk) begin
        if (cycle == watchdog_limit) begin
            fail("watchdog");
            finish_run();
        end
    end

    // Vectors
    logic [131:0] in_beats [0:MAX_BEATS-1];
    logic [131:0] out_beats [0:MAX_BEATS-1];
    int in_count = 0;
    int out_count = 0;

    task automatic load_case(input string name);
        string in_file;
        string out_file;
        in_file = {"tests/cases/", name, ".in.hex"};
        out_file = {"tests/cases/", name, ".out.hex"};
        for (int i = 0; i < MAX_BEATS; i++) begin
            in_beats[i] = '0;
            out_beats[i] = '0;
        end
        $readmemh(in_file, in_beats);
        $readmemh(out_file, out_beats);
        in_count = int'(in_beats[0]);
        out_count = int'(out_beats[0]);
        if (in_count < 1 || in_count >= MAX_BEATS || out_count < 2 || out_count >= MAX_BEATS || out_count % 2 != 0)
            fail($sformatf("case %s has unusable counts (%0d in, %0d out)", name, in_count, out_count));
        $display("case %s: %0d resolve beats, %0d block beats", name, in_count, out_count);
        watchdog_limit = cycle + 4 * watchdog_cycles() + 20000;
    endtask

    // Pseudo-random source, own generator so that every simulator gives the same sequence
    logic [31:0] random_state = 32'h1234_5678;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // Cycle count and reset tracking
    int cycles_in_reset = 0;
    int cycles_since_release = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            cycles_in_reset <= cycles_in_reset + 1;
            cycles_since_release <= 0;
        end else begin
            cycles_in_reset <= 0;
            cycles_since_release <= cycles_since_release + 1;
        end
    end

    // Resolve driver
    logic feed_enable = 1'b0;
    int gap_per_256 = 0;
    int in_position = 1;
    int tiles_sent = 0;
    logic restart_request = 1'b0;
    int first_accept_cycle = -1;

    always @(posedge clk) begin
        int position;
        logic [31:0] draw;
        draw = next_random(random_state);
        random_state <= draw;
        position = in_position;
        if (rsv_valid && rsv_ready) begin
            position = position + 1;
            if (rsv_kind == 2'd1)
                tiles_sent <= tiles_sent + 1;
            if (first_accept_cycle < 0 && rst_n)
                first_accept_cycle <= cycles_since_release + 1;
        end
        if (restart_request) begin
            position = 1;
            tiles_sent <= 0;
            first_accept_cycle <= -1;
        end
        in_position <= position;

        if (rsv_valid && !rsv_ready && !restart_request) begin
            rsv_valid <= 1'b1;
        end else if (feed_enable && !restart_request && position <= in_count && int'(draw[7:0]) >= gap_per_256) begin
            rsv_valid <= 1'b1;
            rsv_kind <= in_beats[position][129:128];
            rsv_data <= in_beats[position][127:0];
        end else begin
            rsv_valid <= 1'b0;
            rsv_kind <= draw[9:8];
            rsv_data <= {4{draw}};
        end
    end

    // Block port ready, optionally dropped right after a chosen beat
    int ready_mode = READY_HIGH;
    int ready_per_256 = 160;
    logic [31:0] ready_state = 32'h9e37_79b9;
    int hold_after_beat = 0;
    logic ready_held = 1'b0;

    always @(posedge clk) begin
        logic [31:0] draw;
        logic hold;
        draw = next_random(ready_state);
        ready_state <= draw;
        hold = ready_held || (blk_valid && blk_ready && out_position == hold_after_beat);
        ready_held <= hold && !restart_request;
        case (ready_mode)
            READY_HIGH: blk_ready <= !hold;
            READY_LOW: blk_ready <= 1'b0;
            default: blk_ready <= int'(draw[15:8]) < ready_per_256;
        endcase
    end

    // Block monitor
    logic monitor_enable = 1'b0;
    int out_position = 1;
    int beats_checked = 0;
    int blocks_seen = 0;
    int block_cycle [0:MAX_BLOCKS-1];
    int block_footprint [0:MAX_BLOCKS-1];
    logic stalled = 1'b0;
    logic [127:0] stalled_data = '0;
    logic stalled_last = 1'b0;

    always @(posedge clk) begin
        if (monitor_enable && rst_n) begin
            if (stalled && !blk_valid)
                fail("blk_valid fell before its beat was taken");
            if (stalled && blk_valid && (blk_data !== stalled_data || blk_last !== stalled_last))
                fail("blk_data or blk_last changed while blk_ready was low");
        end

        if (restart_request) begin
            out_position <= 1;
            blocks_seen <= 0;
            beats_checked <= 0;
        end else if (monitor_enable && blk_valid && blk_ready) begin
            if (out_position > out_count) begin
                fail($sformatf("extra block beat %h (last %b)", blk_data, blk_last));
            end else begin
                if (blk_last !== out_beats[out_position][128] || blk_data !== out_beats[out_position][127:0])
                    fail($sformatf("beat %0d: got last %b data %h, expected last %b data %h",
                                   out_position - 1, blk_last, blk_data,
                                   out_beats[out_position][128], out_beats[out_position][127:0]));
                if (!out_beats[out_position][128])
                    block_footprint[blocks_seen] <= int'(out_beats[out_position][39:37]);
                else begin
                    block_cycle[blocks_seen] <= cycle;
                    blocks_seen <= blocks_seen + 1;
                end
            end
            out_position <= out_position + 1;
            beats_checked <= beats_checked + 1;
        end

        stalled <= monitor_enable && rst_n && blk_valid && !blk_ready;
        stalled_data <= blk_data;
        stalled_last <= blk_last;
    end

    // Reset monitor: both ports idle once the internal reset has acted
    int first_ready_cycle = -1;

    always @(posedge clk) begin
        if (!rst_n)
            first_ready_cycle <= -1;
        else if (first_ready_cycle < 0 && rsv_ready)
            first_ready_cycle <= cycles_since_release + 1;
    end

    always @(posedge clk) begin
        if (!rst_n && cycles_in_reset >= RESET_ACTED) begin
            if (rsv_ready)
                fail("rsv_ready high during reset");
            if (blk_valid)
                fail("blk_valid high during reset");
        end
    end

    // Sequence helpers
    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic apply_reset(input int length);
        rst_n = 1'b0;
        wait_cycles(length);
        rst_n = 1'b1;
    endtask

    // rst_n rises half a cycle from the clock edges, so the synchronizer's two stages and the
    // reset stages open the port on exactly the FIRST_TRANSFER edge, never earlier
    task automatic check_first_transfer();
        int limit;
        limit = 0;
        while (first_accept_cycle < 0 && limit < 4 * FIRST_TRANSFER) begin
            @(negedge clk);
            limit++;
        end
        if (first_accept_cycle < 0 || first_accept_cycle > FIRST_TRANSFER)
            fail($sformatf("first transfer %0d cycles after reset release, later than %0d", first_accept_cycle, FIRST_TRANSFER));
        if (first_ready_cycle != FIRST_TRANSFER)
            fail($sformatf("rsv_ready first high %0d cycles after reset release, expected %0d", first_ready_cycle, FIRST_TRANSFER));
    endtask

    task automatic wait_for_blocks(input int limit_cycles);
        int start;
        start = cycle;
        while (out_position <= out_count) begin
            @(negedge clk);
            if (cycle - start > limit_cycles) begin
                fail($sformatf("watchdog: %0d of %0d block beats after %0d cycles, %0d of %0d resolve beats taken",
                               out_position - 1, out_count, cycle - start, in_position - 1, in_count));
                finish_run();
            end
        end
    endtask

    task automatic drain_and_finish();
        ready_mode = READY_HIGH;
        wait_cycles(DRAIN_CYCLES);
        if (in_position <= in_count)
            fail($sformatf("only %0d of %0d resolve beats were taken", in_position - 1, in_count));
        finish_run();
    endtask

    task automatic finish_run();
        $display("beats checked: %0d of %0d", beats_checked, out_count);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    function automatic int watchdog_cycles();
        return 100 * in_count + 10000;
    endfunction

    // Steady-state rate: least-squares slope of block times over the middle half of the longest
    // run of one footprint. Single blocks leave up to 15 cycles early or late, so a fit is used
    // rather than the first and last block of the window.
    task automatic report_rate(input int footprint, input string figure);
        int best_start;
        int best_length;
        int start;
        int first;
        int last;
        real count;
        real mean_index;
        real mean_cycle;
        real covariance;
        real variance;
        best_start = 0;
        best_length = 0;
        start = 0;
        for (int b = 0; b <= blocks_seen; b++) begin
            if (b == blocks_seen || block_footprint[b] != footprint) begin
                if (b - start > best_length) begin
                    best_start = start;
                    best_length = b - start;
                end
                start = b + 1;
            end
        end
        if (best_length < 8) begin
            fail($sformatf("too few blocks of footprint %0d for %s (%0d)", footprint, figure, best_length));
            return;
        end

        first = best_start + best_length / 4;
        last = best_start + (3 * best_length) / 4;
        count = real'(last - first + 1);
        mean_index = 0.0;
        mean_cycle = 0.0;
        for (int b = first; b <= last; b++) begin
            mean_index += real'(b) / count;
            mean_cycle += real'(block_cycle[b]) / count;
        end
        covariance = 0.0;
        variance = 0.0;
        for (int b = first; b <= last; b++) begin
            covariance += (real'(b) - mean_index) * (real'(block_cycle[b]) - mean_cycle);
            variance += (real'(b) - mean_index) * (real'(b) - mean_index);
        end
        $display("%s over blocks %0d to %0d: %.2f", figure, first, last, covariance / variance);
        $display("FIGURE %s %0d", figure, $rtoi(covariance / variance + 0.5));
    endtask

    // Test sequences
    task automatic start_run(input string name, input int gap, input int ready);
        load_case(name);
        gap_per_256 = gap;
        ready_mode = ready;
        apply_reset(8);
        monitor_enable = 1'b1;
        feed_enable = 1'b1;
        check_first_transfer();
    endtask

    task automatic run_plain(input string name, input int gap, input int ready);
        start_run(name, gap, ready);
        wait_for_blocks(watchdog_cycles());
        drain_and_finish();
    endtask

    task automatic run_workload();
        start_run("workload", 0, READY_HIGH);
        wait_for_blocks(watchdog_cycles());
        report_rate(4, "cycles_per_block_6x6");
        report_rate(0, "cycles_per_block_4x4");
        drain_and_finish();
    endtask

    // The resolve port must take tiles until all 32 tile slots hold one
    task automatic run_burst();
        int most_ahead;
        int ahead;
        start_run("burst", 0, READY_HIGH);
        most_ahead = 0;
        while (out_position <= out_count && cycle < watchdog_cycles()) begin
            @(negedge clk);
            ahead = tiles_sent - blocks_seen;
            if (ahead > most_ahead)
                most_ahead = ahead;
        end
        $display("tiles queued ahead of the block port, most: %0d", most_ahead);
        if (most_ahead < TILE_SLOTS)
            fail($sformatf("the burst queued at most %0d tiles, fewer than the %0d tile slots", most_ahead, TILE_SLOTS));
        wait_for_blocks(watchdog_cycles());
        drain_and_finish();
    endtask

    // Block port held low past the credit limit, then released
    task automatic run_backpressure();
        int quiet;
        int start;
        int tiles_at_stall;
        start_run("long", 0, READY_LOW);
        quiet = 0;
        start = cycle;
        while (quiet < 2000) begin
            @(negedge clk);
            if (rsv_valid && rsv_ready)
                quiet = 0;
            else
                quiet++;
            if (in_position > in_count) begin
                fail($sformatf("the stream ended after %0d tiles, before the queues were full (%0d blocks of credit and %0d tile slots)",
                               tiles_sent, CREDIT, TILE_SLOTS));
                ready_mode = READY_HIGH;
                wait_for_blocks(watchdog_cycles());
                drain_and_finish();
            end
            if (cycle - start > watchdog_cycles()) begin
                fail("watchdog: the resolve port never stopped with blk_ready low");
                finish_run();
            end
        end
        tiles_at_stall = tiles_sent;
        $display("resolve port stopped after %0d tiles with blk_ready low", tiles_at_stall);
        if (tiles_at_stall <= CREDIT)
            fail($sformatf("resolve port stopped after %0d tiles, before %0d blocks could queue", tiles_at_stall, CREDIT));
        if (!blk_valid)
            fail("no block offered while the output queue is full");
        for (int i = 0; i < 3000; i++) begin
            @(negedge clk);
            if (rsv_ready)
                fail("rsv_ready rose while the block port was stalled with the queues full");
        end
        if (beats_checked != 0)
            fail("a block beat was taken while blk_ready was low");
        ready_mode = READY_HIGH;
        wait_for_blocks(watchdog_cycles());
        drain_and_finish();
    endtask

    // Reset with both ports busy: the header of the fourth block has left and its block beat
    // is held by blk_ready, so the reset may drop it
    task automatic run_reset();
        int start;
        hold_after_beat = 7;
        start_run("mixed", 0, READY_HIGH);
        start = cycle;
        while (!ready_held) begin
            @(negedge clk);
            if (cycle - start > watchdog_cycles()) begin
                fail("watchdog: no blocks before the reset");
                finish_run();
            end
        end
        wait_cycles(2);
        if (in_position > in_count)
            fail("resolve stream ended before the reset");
        if (!blk_valid || !blk_last)
            fail("no block beat waiting when the reset starts");
        #(period_ns / 4.0);
        rst_n = 1'b0;
        @(negedge clk);
        wait_cycles(9);
        feed_enable = 1'b0;
        hold_after_beat = 0;
        $display("reset after %0d block beats, %0d tiles sent", beats_checked, tiles_sent);
        restart_request = 1'b1;
        @(negedge clk);
        restart_request = 1'b0;
        load_case("reset_post");
        feed_enable = 1'b1;
        rst_n = 1'b1;
        check_first_transfer();
        wait_for_blocks(watchdog_cycles());
        drain_and_finish();
    endtask

    initial begin
        wait_cycles(1);
        case (test)
            "workload": run_workload();
            "mixed": run_plain("mixed", 64, READY_HIGH);
            "rounds": run_plain("rounds", 0, READY_HIGH);
            "burst": run_burst();
            "stalls": begin
                random_state = 32'h1234_5678 ^ (seed * 32'h0101_0101);
                ready_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0003);
                run_plain("mixed", 64, READY_RANDOM);
            end
            "ready_high": run_plain("mixed", 0, READY_HIGH);
            "backpressure": run_backpressure();
            "reset": run_reset();
            "malformed": run_plain("malformed", 0, READY_HIGH);
            "lanes": run_plain("lanes", 0, READY_HIGH);
            default: begin
                fail($sformatf("unknown test %s", test));
                finish_run();
            end
        endcase
    end

endmodule
