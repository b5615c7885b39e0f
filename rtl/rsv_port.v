// Resolve port
// Every beat is captured straight from the pins, and rsv_ready comes from a
// flop, because the port leaves only a third of a cycle on each side. The
// decoder follows the open tile and turns each beat into at most one write
// per tile bank: a texel word, a header word in word 15 of the new slot, or a
// zero fill of the words that an early header left unwritten.
module rsv_port (
    input  wire         clk,
    input  wire         reset_root,
    input  wire         rsv_valid,
    input  wire [1:0]   rsv_kind,
    input  wire [127:0] rsv_data,
    output reg          rsv_ready,
    input  wire         write_room,
    output wire         close_valid,
    output wire [5:0]   close_tile,
    output wire [3:0]   close_word,
    output wire [3:0]   close_end,
    output wire         write_valid,
    output wire         write_header,
    output wire         write_last,
    output wire [5:0]   write_tile,
    output wire [3:0]   write_word,
    output wire [127:0] write_data
);

    // Reset, unit and local stages
    reg reset_next;
    reg reset;

    (* keep *)
    always @(posedge clk) begin
        reset_next <= reset_root;
    end

    (* keep *)
    always @(posedge clk) begin
        reset <= reset_next;
    end

    // Input register
    reg         beat_offered;
    reg         beat_ready;
    reg [1:0]   beat_kind;
    reg [127:0] beat_data;

    always @(posedge clk) begin
        beat_offered <= rsv_valid;
        beat_ready <= rsv_ready;
        beat_kind <= rsv_kind;
        beat_data <= rsv_data;
    end

    // rsv_ready follows reset_next, one stage ahead of reset, so that it is
    // low for exactly the cycles in which reset is asserted.
    always @(posedge clk) begin
        rsv_ready <= !reset_next && write_room;
    end

    wire beat_valid = beat_offered && beat_ready && !reset;
    wire is_texel = beat_valid && (beat_kind == 2'd0);
    wire is_header = beat_valid && (beat_kind == 2'd1);
    wire is_config = beat_valid && (beat_kind == 2'd2);

    // Configuration register
    reg [2:0] config_footprint;
    reg [5:0] config_length;

    wire [7:0] length_field = beat_data[15:8];
    wire       length_high = length_field > 8'd32;
    wire       length_zero = length_field == 8'd0;
    wire [5:0] length_clamped = length_zero ? 6'd1 : (length_high ? 6'd32 : length_field[5:0]);
    wire       config_legal = beat_data[2:0] <= 3'd4;

    always @(posedge clk) begin
        if (reset) begin
            config_footprint <= 3'd0;
            config_length <= 6'd12;
        end else if (is_config && config_legal) begin
            config_footprint <= beat_data[2:0];
            config_length <= length_clamped;
        end
    end

    // Last texel word of each footprint
    reg [3:0] config_end;

    always @* begin
        case (config_footprint)
            3'd0:    config_end = 4'd3;
            3'd1:    config_end = 4'd4;
            3'd2:    config_end = 4'd6;
            3'd3:    config_end = 4'd7;
            default: config_end = 4'd8;
        endcase
    end

    // Open tile
    reg       tile_open;
    reg [5:0] open_tile;
    reg [3:0] open_word;
    reg [3:0] open_end;
    reg [2:0] open_footprint;
    reg [5:0] next_tile;

    wire texel_accepted = is_texel && tile_open;
    wire texel_last = open_word == open_end;

    always @(posedge clk) begin
        if (reset) begin
            tile_open <= 1'b0;
            next_tile <= 6'd0;
        end else if (is_header) begin
            tile_open <= 1'b1;
            next_tile <= next_tile + 6'd1;
        end else if (texel_accepted && texel_last) begin
            tile_open <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (is_header) begin
            open_tile <= next_tile;
            open_word <= 4'd0;
            open_end <= config_end;
            open_footprint <= config_footprint;
        end else if (texel_accepted) begin
            open_word <= open_word + 4'd1;
        end
    end

    // Unused texels of the last beat are written as zero (one left at 5x5,
    // two at 6x5), so the slot holds nothing from an earlier tile.
    wire keep_1 = !texel_last || (open_footprint != 3'd2);
    wire keep_2 = !texel_last || (open_footprint != 3'd2 && open_footprint != 3'd3);
    wire [127:0] texel_mask = {{32{keep_2}}, {32{keep_2}}, {32{keep_1}}, {32'hffffffff}};

    // Header word: x, y, footprint and shortlist length
    wire [127:0] header_word = {82'd0, config_length, 5'd0, config_footprint, beat_data[31:0]};

    // Decoded writes
    assign close_valid = is_header && tile_open;
    assign close_tile = open_tile;
    assign close_word = open_word;
    assign close_end = open_end;

    // The write fields choose on the beat's kind alone. They only matter
    // with write_valid, and this keeps the reset out of the 128-bit data path
    // into the write queues.
    wire header_kind = beat_kind == 2'd1;

    assign write_valid = is_header || texel_accepted;
    assign write_header = header_kind;
    assign write_last = !header_kind && texel_last;
    assign write_tile = header_kind ? next_tile : open_tile;
    assign write_word = header_kind ? 4'd15 : open_word;
    assign write_data = header_kind ? header_word : (beat_data & texel_mask);

endmodule
