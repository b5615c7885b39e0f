`timescale 1ns/1ps

// Four-state check: control outputs known once reset has acted, from an unknown start
module astc_encoder_xcheck_tb;

    localparam N_LANES = 12;
    localparam RESET_ACTED = 2 + 3 + 1;
    localparam TILES = 4;
    localparam CYCLES = 1200;

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg rsv_valid = 1'b0;
    reg [1:0] rsv_kind = 2'd0;
    reg [127:0] rsv_data = 128'd0;
    reg blk_ready = 1'b0;
    wire rsv_ready;
    wire blk_valid;
    wire blk_last;
    wire [127:0] blk_data;
    wire [2*N_LANES-1:0] scan_out;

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
        .scan_en   (1'b0),
        .scan_in   ({2*N_LANES{1'b0}}),
        .scan_out  (scan_out)
    );

    always #0.4445 clk = ~clk;

    // SRAM write fix
    // The kit's SRAM models OR a write into the old word, so a word that starts unknown
    // would stay unknown. A quarter cycle after every write the word is set to the written
    // data, as the macro itself does.
    `define WRITE_FIX(MACRO) \
        always @(posedge clk) \
            if (MACRO.ce_in === 1'b1 && MACRO.we_in === 1'b1 && ^MACRO.addr_in !== 1'bx) \
                MACRO.mem[MACRO.addr_in] <= #0.2 MACRO.wd_in;

    `WRITE_FIX(dut.u_tile_buffer.gen_bank[0].u_bank.u_macro)
    `WRITE_FIX(dut.u_tile_buffer.gen_bank[1].u_bank.u_macro)
    `WRITE_FIX(dut.u_probe.u_shortlist.g_bank[0].u_bank.u_macro)
    `WRITE_FIX(dut.u_probe.u_shortlist.g_bank[1].u_bank.u_macro)
    `WRITE_FIX(dut.u_out_fifo.u_macro.u_macro)

    // Checks
    integer cycle = 0;
    integer reset_cycles = 0;
    integer errors = 0;
    integer beats = 0;
    reg armed = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n)
            reset_cycles <= reset_cycles + 1;
        if (!rst_n && reset_cycles >= RESET_ACTED)
            armed <= 1'b1;
        if (armed) begin
            if (^{rsv_ready, blk_valid, blk_last} === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: cycle %0d: rsv_ready %b blk_valid %b blk_last %b", cycle, rsv_ready, blk_valid, blk_last);
            end
            if (blk_valid === 1'b1 && blk_ready && ^blk_data === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL: cycle %0d: block beat with unknown bits %h", cycle, blk_data);
            end
            if (blk_valid === 1'b1 && blk_ready)
                beats <= beats + 1;
        end
    end

    // Stimulus: reset, then a few 4x4 tiles and an uneven blk_ready
    integer tile;
    integer beat;

    task send;
        input [1:0] kind;
        input [127:0] data;
        begin
            rsv_valid = 1'b1;
            rsv_kind = kind;
            rsv_data = data;
            @(posedge clk);
            while (rsv_ready !== 1'b1)
                @(posedge clk);
            #0.1;
            rsv_valid = 1'b0;
            rsv_kind = 2'd0;
            rsv_data = 128'd0;
        end
    endtask

    always @(negedge clk)
        blk_ready = (cycle % 7) != 3;

    initial begin
        repeat (2) @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        for (tile = 0; tile < TILES; tile = tile + 1) begin
            send(2'd1, {96'd0, 16'(tile), 16'(3 * tile)});
            for (beat = 0; beat < 4; beat = beat + 1)
                send(2'd0, {4{8'hff - 8'(16 * beat), 8'(40 * tile + beat), 8'(17 * beat + 5), 8'(64 * tile)}});
        end
    end

    initial begin
        #(CYCLES * 0.889);
        if (beats < 2 * TILES) begin
            errors = errors + 1;
            $display("XCHECK FAIL: %0d of %0d block beats in %0d cycles", beats, 2 * TILES, CYCLES);
        end
        if (errors == 0)
            $display("XCHECK PASS: %0d cycles, %0d block beats", cycle, beats);
        else
            $display("XCHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
