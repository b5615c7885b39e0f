// Select unit
// Each round's reduced result arrives from the spine and meets the round
// record that came east along the spine from the round's start. A round
// winner that beats the tile's best so far becomes the new best on the
// best-error bus and is read out of its lane, sixteen words, into the tile's
// winner buffer. After the tile's last round the buffer and the tile record go
// to the packer, and the next tile writes the other buffer.
module select (
    input  wire         clk,
    input  wire         reset_root,
    input  wire         scan_en,
    input  wire         round_start,
    input  wire [3:0]   round_tag,
    input  wire         round_first,
    input  wire         round_last,
    input  wire [15:0]  round_x,
    input  wire [15:0]  round_y,
    input  wire [2:0]   round_footprint,
    input  wire         result_done,
    input  wire         result_hit,
    input  wire [23:0]  result_error,
    input  wire [3:0]   result_lane,
    output reg  [23:0]  best_error,
    output reg  [3:0]   best_tag,
    output reg          dump_read,
    output reg  [3:0]   dump_addr,
    output reg  [3:0]   dump_lane,
    input  wire         dump_valid,
    input  wire [31:0]  dump_data,
    output reg          pack_valid,
    input  wire         pack_ready,
    output wire [511:0] pack_result,
    output reg  [23:0]  pack_error,
    output reg  [15:0]  pack_x,
    output reg  [15:0]  pack_y,
    output reg  [2:0]   pack_footprint,
    output reg          tile_handed
);

    // Reset, unit and local stages
    reg reset_unit;
    reg reset;

    (* keep *)
    always @(posedge clk) begin
        reset_unit <= reset_root;
    end

    (* keep *)
    always @(posedge clk) begin
        reset <= reset_unit;
    end

    // Results and read-out words are registered as they leave the last spine
    // stage, so that the long wire from that stage carries no logic.
    reg        arrived_done;
    reg        arrived_hit;
    reg [23:0] arrived_error;
    reg [3:0]  arrived_lane;
    reg        arrived_dump_valid;
    reg [31:0] arrived_dump_data;

    always @(posedge clk) begin
        if (reset) begin
            arrived_done <= 1'b0;
            arrived_dump_valid <= 1'b0;
        end else begin
            arrived_done <= result_done;
            arrived_dump_valid <= dump_valid;
        end
    end

    always @(posedge clk) begin
        arrived_hit <= result_hit;
        arrived_error <= result_error;
        arrived_lane <= result_lane;
        arrived_dump_data <= dump_data;
    end

    // Round records, at most two rounds between record and result
    reg        queue_first [0:1];
    reg        queue_last [0:1];
    reg [3:0]  queue_tag [0:1];
    reg [15:0] queue_x [0:1];
    reg [15:0] queue_y [0:1];
    reg [2:0]  queue_footprint [0:1];
    reg        queue_head;
    reg        queue_tail;

    always @(posedge clk) begin
        if (round_start) begin
            queue_first[queue_tail] <= round_first;
            queue_last[queue_tail] <= round_last;
            queue_tag[queue_tail] <= round_tag;
            queue_x[queue_tail] <= round_x;
            queue_y[queue_tail] <= round_y;
            queue_footprint[queue_tail] <= round_footprint;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
        end else begin
            if (round_start)
                queue_tail <= !queue_tail;
            if (arrived_done)
                queue_head <= !queue_head;
        end
    end

    wire round_is_first = queue_first[queue_head];
    wire round_is_last = queue_last[queue_head];

    // Tile state
    reg        tile_found;
    reg        tile_finishing;
    reg [15:0] tile_x;
    reg [15:0] tile_y;
    reg [2:0]  tile_footprint;
    reg        write_buffer;
    reg        pack_buffer;
    reg        receiving;
    reg [3:0]  receive_word;

    wire improve = arrived_hit && (round_is_first || !tile_found || arrived_error < best_error);
    wire finish = tile_finishing && !receiving && !pack_valid;


    always @(posedge clk) begin
        if (reset) begin
            tile_found <= 1'b0;
            tile_finishing <= 1'b0;
            best_error <= 24'hffffff;
            best_tag <= 4'd0;
        end else if (arrived_done) begin
            tile_finishing <= round_is_last;
            best_tag <= queue_tag[queue_head];
            if (improve) begin
                tile_found <= 1'b1;
                best_error <= arrived_error;
            end else if (round_is_first) begin
                tile_found <= 1'b0;
                best_error <= 24'hffffff;
            end
        end else if (finish) begin
            tile_finishing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (arrived_done && round_is_first) begin
            tile_x <= queue_x[queue_head];
            tile_y <= queue_y[queue_head];
            tile_footprint <= queue_footprint[queue_head];
        end
    end

    // Winner read-out, one word per cycle
    always @(posedge clk) begin
        if (reset) begin
            dump_read <= 1'b0;
        end else if (arrived_done && improve) begin
            dump_read <= 1'b1;
            dump_addr <= 4'd0;
            dump_lane <= arrived_lane;
        end else if (dump_read) begin
            dump_read <= dump_addr != 4'd15;
            dump_addr <= dump_addr + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            receiving <= 1'b0;
            receive_word <= 4'd0;
        end else if (arrived_done && improve) begin
            receiving <= 1'b1;
            receive_word <= 4'd0;
        end else if (arrived_dump_valid) begin
            receiving <= receive_word != 4'd15;
            receive_word <= receive_word + 4'd1;
        end
    end

    // Hand-over to the packer, and its notice to the sequencer, which goes
    // west along the spine
    always @(posedge clk) begin
        if (reset)
            tile_handed <= 1'b0;
        else
            tile_handed <= finish;
    end

    always @(posedge clk) begin
        if (reset) begin
            pack_valid <= 1'b0;
            write_buffer <= 1'b0;
            pack_buffer <= 1'b0;
        end else if (finish) begin
            pack_valid <= 1'b1;
            pack_buffer <= write_buffer;
            write_buffer <= !write_buffer;
        end else if (pack_ready) begin
            pack_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (finish) begin
            pack_error <= best_error;
            pack_x <= tile_x;
            pack_y <= tile_y;
            pack_footprint <= tile_footprint;
        end
    end

    // Winner buffers, one clock gate per word. A tile without any result is
    // handed over with its buffer cleared and the error all ones.
    wire clear = finish && !tile_found;
    wire [31:0] buffer_data = clear ? 32'd0 : arrived_dump_data;
    wire [1023:0] buffer_words;

    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : gen_word
            localparam       BUFFER = w / 16;
            localparam       WORD = w % 16;

            wire       word_clk;
            reg [31:0] word;
            wire       selected = write_buffer == BUFFER[0];
            wire       written = arrived_dump_valid && receive_word == WORD[3:0];

            clock_gate u_gate (
                .clk         (clk),
                .enable      (selected && (written || clear)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= buffer_data;
            end

            assign buffer_words[32*w +: 32] = word;
        end
    endgenerate

    assign pack_result = pack_buffer ? buffer_words[1023:512] : buffer_words[511:0];

endmodule
