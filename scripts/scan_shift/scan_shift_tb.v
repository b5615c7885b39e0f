// Scan shift through every chain, then a functional reset
//
// Each chain gets its own stream: a walking one at the chain's index in a
// field of zeros, alternating bits in the chain's own phase, then zeros
// again, so that the netlist is quiet for most of the run. The stream must
// come out of scan_out after exactly the traced length, inverted where the
// chain inverts, so a short, long, crossed or open chain shows up as a
// mismatch or an unknown.
`timescale 1ns/10ps

module scan_shift_tb;

    parameter CHAINS = 2;
    parameter ALTERNATING = 32;
    parameter RESET_CYCLES = 8;
    parameter CHECK_FROM = 6;
    parameter RELEASE_CYCLES = 4;
    parameter MAX_REPORTS = 5;

    localparam HEAD = CHAINS + 8;

    // The first clock edge is a falling one, so that cycle n of the loop
    // below starts after exactly n rising edges.
    reg clk = 1'b1;
    reg rst_n = 1'b1;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    wire [1:0] control;

`ifdef ENCODER
    localparam CONTROL_0 = "rsv_ready";
    localparam CONTROL_1 = "blk_valid";

    astc_encoder dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rsv_valid (1'b0),
        .rsv_kind  (2'd0),
        .rsv_data  (128'd0),
        .rsv_ready (control[0]),
        .blk_valid (control[1]),
        .blk_last  (),
        .blk_data  (),
        .blk_ready (1'b1),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    localparam CONTROL_0 = "res_done";
    localparam CONTROL_1 = "res_hit";

    astc_lane dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .tex_valid     (1'b0),
        .tex_first     (1'b0),
        .tex_pass      (2'd0),
        .tex_index     (6'd0),
        .tex_texel     (32'd0),
        .tex_footprint (3'd0),
        .tex_tag       (4'd0),
        .cand_load     (1'b0),
        .cand_live     (1'b0),
        .cand_index    (5'd0),
        .cand_word     (32'd0),
        .best_error    (24'd0),
        .best_tag      (4'd0),
        .res_done      (control[0]),
        .res_hit       (control[1]),
        .res_error     (),
        .res_index     (),
        .res_tag       (),
        .dump_addr     (4'd0),
        .dump_data     (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    // 100 MHz
    always #5 clk = !clk;

    integer length [0:CHAINS-1];
    reg inverting [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer longest;
    integer failures;
    reg chains_ok;

    function stream_bit(input integer chain, input integer cycle);
        begin
            if (cycle < HEAD)
                stream_bit = (cycle == chain);
            else if (cycle < HEAD + ALTERNATING)
                stream_bit = (cycle + chain) % 2;
            else
                stream_bit = 1'b0;
        end
    endfunction

    // Chain table from the trace, one line per chain: index, length, inversion
    task read_chains;
        reg [8*1024-1:0] path;
        integer file;
        integer count;
        integer index;
        integer value;
        integer polarity;
        integer k;
        begin
            chains_ok = 1'b1;
            longest = 0;
            count = 0;
            for (k = 0; k < CHAINS; k = k + 1)
                length[k] = -1;
            file = 0;
            if ($value$plusargs("chains=%s", path))
                file = $fopen(path, "r");
            if (file == 0) begin
                $display("FAIL: no chain table (+chains=FILE)");
                chains_ok = 1'b0;
            end else begin
                while ($fscanf(file, "%d %d %d\n", index, value, polarity) == 3) begin
                    if (index < 0 || index >= CHAINS || value < 1) begin
                        $display("FAIL: bad chain entry %0d %0d %0d", index, value, polarity);
                        chains_ok = 1'b0;
                    end else begin
                        length[index] = value;
                        inverting[index] = polarity;
                    end
                    count = count + 1;
                end
                $fclose(file);
            end
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (length[k] < 0)
                    chains_ok = 1'b0;
                else if (length[k] > longest)
                    longest = length[k];
            end
            if (count != CHAINS) begin
                $display("FAIL: %0d chain entries for %0d chains", count, CHAINS);
                chains_ok = 1'b0;
            end
        end
    endtask

    // Control outputs must be low while the reset holds, and known after it
    task check_control(input integer cycle, input must_be_low);
        begin
            if (^control === 1'bx) begin
                $display("FAIL: reset cycle %0d: %0s = %b, %0s = %b, unknown",
                         cycle, CONTROL_0, control[0], CONTROL_1, control[1]);
                failures = failures + 1;
            end else if (must_be_low && control !== 2'b00) begin
                $display("FAIL: reset cycle %0d: %0s = %b, %0s = %b, expected low",
                         cycle, CONTROL_0, control[0], CONTROL_1, control[1]);
                failures = failures + 1;
            end
        end
    endtask

    integer cycle;
    integer k;
    integer position;
    reg expected;

    task shift;
        begin
            for (k = 0; k < CHAINS; k = k + 1)
                mismatches[k] = 0;

            // After cycle rising edges, the last flop of chain k holds the
            // bit applied at cycle - length[k].
            for (cycle = 0; cycle <= longest + HEAD + ALTERNATING; cycle = cycle + 1) begin
                @(negedge clk);
                for (k = 0; k < CHAINS; k = k + 1) begin
                    position = cycle - length[k];
                    if (position >= 0) begin
                        expected = stream_bit(k, position) ^ inverting[k];
                        if (scan_out[k] !== expected) begin
                            if (mismatches[k] < MAX_REPORTS)
                                $display("FAIL: chain %0d cycle %0d: scan_out = %b, expected %b (stream bit %0d)",
                                         k, cycle, scan_out[k], expected, position);
                            mismatches[k] = mismatches[k] + 1;
                        end
                    end
                    scan_in[k] = stream_bit(k, cycle);
                end
            end

            for (k = 0; k < CHAINS; k = k + 1) begin
                $display("chain %2d: length %5d, %0s, %0d mismatches",
                         k, length[k], inverting[k] ? "inverting" : "true", mismatches[k]);
                failures = failures + mismatches[k];
            end
        end
    endtask

    task functional_reset;
        begin
            @(negedge clk);
            scan_en = 1'b0;
            rst_n = 1'b0;
            for (cycle = 1; cycle <= RESET_CYCLES; cycle = cycle + 1) begin
                @(negedge clk);
                if (cycle >= CHECK_FROM)
                    check_control(cycle, 1'b1);
            end

            rst_n = 1'b1;
            for (cycle = RESET_CYCLES + 1; cycle <= RESET_CYCLES + RELEASE_CYCLES; cycle = cycle + 1) begin
                @(negedge clk);
                check_control(cycle, 1'b0);
            end
            $display("reset: %0s = %b, %0s = %b, %0d cycles after release",
                     CONTROL_0, control[0], CONTROL_1, control[1], RELEASE_CYCLES);
        end
    endtask

    initial begin
        failures = 0;
        read_chains;
        if (!chains_ok) begin
            $display("SCAN SHIFT FAIL: chain table");
        end else begin
            shift;
            functional_reset;
            if (failures == 0)
                $display("SCAN SHIFT PASS: %0d chains, longest %0d", CHAINS, longest);
            else
                $display("SCAN SHIFT FAIL: %0d errors", failures);
        end
        $finish;
    end

endmodule
