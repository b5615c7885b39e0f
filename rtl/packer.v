// Block packer
// The packer builds the header beat and the 128-bit ASTC block of a tile
// from its winner's result words and the tile record. A walker reads the
// color values, the weights and the channel selector one per cycle into a
// five-entry window, so that a whole trit or quint group is in view when its
// first value is encoded. Each value's bits are then ORed into the block at a
// running bit pointer, and the weights use the bit-reversed view of the block
// so that they grow down from bit 127.
module packer (
    input  wire         clk,
    input  wire         reset_root,
    input  wire         pack_valid,
    output wire         pack_ready,
    input  wire [511:0] pack_result,
    input  wire [23:0]  pack_error,
    input  wire [15:0]  pack_x,
    input  wire [15:0]  pack_y,
    input  wire [2:0]   pack_footprint,
    output wire         fifo_write,
    output wire [128:0] fifo_write_data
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

    localparam [1:0] TAG_NONE     = 2'd0;
    localparam [1:0] TAG_COLOR    = 2'd1;
    localparam [1:0] TAG_WEIGHT   = 2'd2;
    localparam [1:0] TAG_SELECTOR = 2'd3;

    localparam [1:0] KIND_BITS  = 2'd0;
    localparam [1:0] KIND_TRIT  = 2'd1;
    localparam [1:0] KIND_QUINT = 2'd2;

    // Integer sequence shape of a range: {kind, bits}
    function automatic [5:0] range_shape(input [4:0] range_index);
        case (range_index)
            5'd0:    range_shape = {KIND_BITS, 4'd1};
            5'd1:    range_shape = {KIND_TRIT, 4'd0};
            5'd2:    range_shape = {KIND_BITS, 4'd2};
            5'd3:    range_shape = {KIND_QUINT, 4'd0};
            5'd4:    range_shape = {KIND_TRIT, 4'd1};
            5'd5:    range_shape = {KIND_BITS, 4'd3};
            5'd6:    range_shape = {KIND_QUINT, 4'd1};
            5'd7:    range_shape = {KIND_TRIT, 4'd2};
            5'd8:    range_shape = {KIND_BITS, 4'd4};
            5'd9:    range_shape = {KIND_QUINT, 4'd2};
            5'd10:   range_shape = {KIND_TRIT, 4'd3};
            5'd11:   range_shape = {KIND_BITS, 4'd5};
            5'd12:   range_shape = {KIND_QUINT, 4'd3};
            5'd13:   range_shape = {KIND_TRIT, 4'd4};
            5'd14:   range_shape = {KIND_BITS, 4'd6};
            5'd15:   range_shape = {KIND_QUINT, 4'd4};
            5'd16:   range_shape = {KIND_TRIT, 4'd5};
            5'd17:   range_shape = {KIND_BITS, 4'd7};
            5'd18:   range_shape = {KIND_QUINT, 4'd5};
            5'd19:   range_shape = {KIND_TRIT, 4'd6};
            default: range_shape = {KIND_BITS, 4'd8};
        endcase
    endfunction

    // Control
    reg state_run;
    reg state_header;
    reg state_block;

    wire state_idle = !(state_run || state_header || state_block);
    wire start = state_idle && pack_valid;
    wire head_last;

    always @(posedge clk) begin
        if (reset) begin
            state_run <= 1'b0;
            state_header <= 1'b0;
            state_block <= 1'b0;
        end else begin
            state_run <= start || (state_run && !head_last);
            state_header <= state_run && head_last;
            state_block <= state_header;
        end
    end

    assign pack_ready = state_header && !reset;

    // Descriptor and result word 1
    wire [31:0] descriptor = pack_result[31:0];
    wire [31:0] result_info = pack_result[63:32];

    wire [10:0] block_mode;
    wire [6:0]  weight_count;

    packer_block_mode u_block_mode (
        .footprint    (pack_footprint),
        .grid         (descriptor[12:11]),
        .wrange       (descriptor[16:13]),
        .dual         (descriptor[18]),
        .block_mode   (block_mode),
        .weight_count (weight_count)
    );

    wire [3:0]  cem_code = descriptor[17] ? 4'd12 : 4'd8;
    wire [28:0] config_field = descriptor[0] ? {cem_code, 2'b00, descriptor[10:1], 2'b01, block_mode} : {12'd0, cem_code, 2'b00, block_mode};

    // Block settings
    reg       two_partitions;
    reg       cem_rgba;
    reg       dual_plane;
    reg [1:0] channel;
    reg [6:0] weight_total;
    reg [1:0] color_kind;
    reg [3:0] color_bits;
    reg [1:0] weight_kind;
    reg [3:0] weight_bits;

    always @(posedge clk) begin
        if (start) begin
            two_partitions <= descriptor[0];
            cem_rgba <= descriptor[17];
            dual_plane <= descriptor[18];
            channel <= descriptor[20:19];
            weight_total <= weight_count;
            {color_kind, color_bits} <= range_shape(result_info[9:5]);
            {weight_kind, weight_bits} <= range_shape({1'b0, descriptor[16:13]});
        end
    end

    // Value walker
    wire [7:0] color_values [0:15];
    wire [4:0] weight_values [0:63];

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_color
            assign color_values[k] = pack_result[64 + 8 * k +: 8];
        end
        for (k = 0; k < 64; k = k + 1) begin : g_weight
            assign weight_values[k] = pack_result[192 + 5 * k +: 5];
        end
    endgenerate

    reg [1:0] walk_tag;
    reg [5:0] walk_index;
    reg [7:0] walk_value;
    reg [3:0] walk_bits;

    always @* begin
        case (walk_tag)
            TAG_COLOR: begin
                walk_value = color_values[walk_index[3:0]];
                walk_bits = color_bits;
            end
            TAG_WEIGHT: begin
                walk_value = {3'd0, weight_values[walk_index]};
                walk_bits = weight_bits;
            end
            TAG_SELECTOR: begin
                walk_value = {6'd0, channel[0], channel[1]};
                walk_bits = 4'd2;
            end
            default: begin
                walk_value = 8'd0;
                walk_bits = 4'd0;
            end
        endcase
    end

    wire [7:0] walk_low = walk_value & ~(8'hff << walk_bits);
    wire [7:0] walk_high = walk_value >> walk_bits;

    // Colors run byte 8p + v for v below 6 (CEM 8) or 8 (CEM 12)
    wire color_partition_end = walk_index[2:0] == (cem_rgba ? 3'd7 : 3'd5);
    wire color_end = color_partition_end && (walk_index[3] == two_partitions);
    wire weight_end = {1'b0, walk_index} == weight_total - 7'd1;

    always @(posedge clk) begin
        if (reset) begin
            walk_tag <= TAG_NONE;
        end else if (start) begin
            walk_tag <= TAG_COLOR;
            walk_index <= 6'd0;
        end else begin
            case (walk_tag)
                TAG_COLOR: begin
                    if (color_end) begin
                        walk_tag <= TAG_WEIGHT;
                        walk_index <= 6'd0;
                    end else if (color_partition_end) begin
                        walk_index <= 6'd8;
                    end else begin
                        walk_index <= walk_index + 6'd1;
                    end
                end
                TAG_WEIGHT: begin
                    if (weight_end)
                        walk_tag <= dual_plane ? TAG_SELECTOR : TAG_NONE;
                    else
                        walk_index <= walk_index + 6'd1;
                end
                default: begin
                    walk_tag <= TAG_NONE;
                end
            endcase
        end
    end

    // Lookahead window, entry 0 is encoded next
    reg [1:0] window_tag [0:4];
    reg [7:0] window_low [0:4];
    reg [2:0] window_digit [0:4];

    always @(posedge clk) begin
        if (reset)
            window_tag[4] <= TAG_NONE;
        else
            window_tag[4] <= walk_tag;
    end

    always @(posedge clk) begin
        window_low[4] <= walk_low;
        window_digit[4] <= walk_high[2:0];
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_window
            always @(posedge clk) begin
                if (reset)
                    window_tag[k] <= TAG_NONE;
                else
                    window_tag[k] <= window_tag[k + 1];
            end

            always @(posedge clk) begin
                window_low[k] <= window_low[k + 1];
                window_digit[k] <= window_digit[k + 1];
            end
        end
    endgenerate

    // Head entry
    wire [1:0] head_tag = window_tag[0];
    wire       head_active = head_tag != TAG_NONE;

    assign head_last = head_active && (window_tag[1] == TAG_NONE);

    reg [1:0] head_kind;
    reg [3:0] head_bits;

    always @* begin
        case (head_tag)
            TAG_COLOR: begin
                head_kind = color_kind;
                head_bits = color_bits;
            end
            TAG_WEIGHT: begin
                head_kind = weight_kind;
                head_bits = weight_bits;
            end
            default: begin
                head_kind = KIND_BITS;
                head_bits = 4'd2;
            end
        endcase
    end

    // Group digits, zero past the end of the sequence
    wire [2:0] group_digit [0:4];

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_digit
            assign group_digit[k] = (window_tag[k] == head_tag) ? window_digit[k] : 3'd0;
        end
    endgenerate

    wire [7:0] group_packed;

    packer_ise_group u_ise_group (
        .quint       (head_kind == KIND_QUINT),
        .digit_0     (group_digit[0]),
        .digit_1     (group_digit[1]),
        .digit_2     (group_digit[2]),
        .digit_3     (group_digit[3]),
        .digit_4     (group_digit[4]),
        .packed_bits (group_packed)
    );

    reg [2:0] group_position;
    reg [7:0] group_held;

    wire [7:0] group_bits = (group_position == 3'd0) ? group_packed : group_held;

    // Packed bits that follow the value
    reg [2:0] trailing;
    reg [1:0] trailing_length;

    always @* begin
        trailing = 3'd0;
        trailing_length = 2'd0;
        if (head_kind == KIND_TRIT) begin
            case (group_position)
                3'd0: {trailing, trailing_length} = {1'b0, group_bits[1:0], 2'd2};
                3'd1: {trailing, trailing_length} = {1'b0, group_bits[3:2], 2'd2};
                3'd2: {trailing, trailing_length} = {2'b00, group_bits[4], 2'd1};
                3'd3: {trailing, trailing_length} = {1'b0, group_bits[6:5], 2'd2};
                default: {trailing, trailing_length} = {2'b00, group_bits[7], 2'd1};
            endcase
        end else if (head_kind == KIND_QUINT) begin
            case (group_position)
                3'd0: {trailing, trailing_length} = {group_bits[2:0], 2'd3};
                3'd1: {trailing, trailing_length} = {1'b0, group_bits[4:3], 2'd2};
                default: {trailing, trailing_length} = {1'b0, group_bits[6:5], 2'd2};
            endcase
        end
    end

    wire group_last = (head_kind == KIND_BITS) || (head_kind == KIND_TRIT && group_position == 3'd4) || (head_kind == KIND_QUINT && group_position == 3'd2);

    always @(posedge clk) begin
        if (reset) begin
            group_position <= 3'd0;
        end else if (!head_active || group_last || window_tag[1] != head_tag) begin
            group_position <= 3'd0;
        end else begin
            group_position <= group_position + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (group_position == 3'd0)
            group_held <= group_packed;
    end

    wire [7:0] chunk = window_low[0] | ({5'd0, trailing} << head_bits);
    wire [3:0] chunk_length = head_bits + {2'b00, trailing_length};

    // Bit pointers, the weight pointer counting down from bit 127
    reg [6:0] color_pointer;
    reg [6:0] weight_pointer;

    always @(posedge clk) begin
        if (start) begin
            color_pointer <= descriptor[0] ? 7'd29 : 7'd17;
            weight_pointer <= 7'd0;
        end else if (head_active && head_tag == TAG_COLOR) begin
            color_pointer <= color_pointer + {3'd0, chunk_length};
        end else if (head_active) begin
            weight_pointer <= weight_pointer + {3'd0, chunk_length};
        end
    end

    // Placement
    reg       place_valid;
    reg [7:0] place_chunk;
    reg [6:0] place_pointer;
    reg       place_reversed;

    always @(posedge clk) begin
        if (reset)
            place_valid <= 1'b0;
        else
            place_valid <= head_active;
    end

    always @(posedge clk) begin
        place_chunk <= chunk;
        place_pointer <= (head_tag == TAG_COLOR) ? color_pointer : weight_pointer;
        place_reversed <= head_tag != TAG_COLOR;
    end

    wire [127:0] place_shifted = {120'd0, place_chunk} << place_pointer;
    reg  [127:0] place_bits;

    integer b;

    always @* begin
        for (b = 0; b < 128; b = b + 1)
            place_bits[b] = place_reversed ? place_shifted[127 - b] : place_shifted[b];
    end

    reg [127:0] block;

    always @(posedge clk) begin
        if (start)
            block <= {99'd0, config_field};
        else if (place_valid)
            block <= block | place_bits;
    end

    // Output beats
    wire [63:0] header = {pack_error, pack_footprint, result_info[4:0], pack_y, pack_x};

    assign fifo_write = (state_header || state_block) && !reset;
    assign fifo_write_data = state_header ? {65'd0, header} : {1'b1, block};

endmodule
