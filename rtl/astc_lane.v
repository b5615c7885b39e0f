// Candidate lane: tries one ASTC candidate per round on three passes of the texel stream.
// Pass 1 sums per-partition moments, gap 1 finds each partition's principal
// axis, pass 2 projects the texels and keeps the extremes, gap 2 quantizes the
// endpoints and weights, and pass 3 decodes the tile and sums the squared error.
// Gap 2 and pass 3 run from their own copy of the round's context, so the next
// round's pass 1 can follow the last pass-3 texel directly.
module astc_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tex_valid,
    input  wire        tex_first,
    input  wire [1:0]  tex_pass,
    input  wire [5:0]  tex_index,
    input  wire [31:0] tex_texel,
    input  wire [2:0]  tex_footprint,
    input  wire [3:0]  tex_tag,
    input  wire        cand_load,
    input  wire        cand_live,
    input  wire [4:0]  cand_index,
    input  wire [31:0] cand_word,
    input  wire [23:0] best_error,
    input  wire [3:0]  best_tag,
    output reg         res_done,
    output reg         res_hit,
    output reg  [23:0] res_error,
    output reg  [4:0]  res_index,
    output reg  [3:0]  res_tag,
    input  wire [3:0]  dump_addr,
    output reg  [31:0] dump_data,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    assign scan_out = 2'b00;

    function automatic [5:0] last_texel(input [2:0] footprint);
        case (footprint)
            3'd0: last_texel = 6'd15;
            3'd1: last_texel = 6'd19;
            3'd2: last_texel = 6'd24;
            3'd3: last_texel = 6'd29;
            default: last_texel = 6'd35;
        endcase
    endfunction

    function automatic [5:0] texel_position(input [5:0] index, input [2:0] footprint);
        reg [2:0] y;
        reg [2:0] x;
        begin
            case (footprint)
                3'd0: begin y = 3'(index / 6'd4); x = 3'(index - {y, 2'b00}); end
                3'd1, 3'd2: begin y = 3'(index / 6'd5); x = 3'(index - y * 3'd5); end
                default: begin y = 3'(index / 6'd6); x = 3'(index - y * 3'd6); end
            endcase
            texel_position = {x, y};
        end
    endfunction

    // Input registers
    reg        reset_n_q;
    reg        in_valid;
    reg        in_first;
    reg [1:0]  in_pass;
    reg [5:0]  in_index;
    reg [31:0] in_texel;
    reg [2:0]  in_footprint;
    reg [3:0]  in_tag;
    reg        in_load;
    reg        in_live;
    reg [4:0]  in_cand_index;
    reg [31:0] in_word;
    reg [23:0] in_best_error;
    reg [3:0]  in_best_tag;
    reg [3:0]  in_dump_addr;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
        in_valid <= tex_valid;
        in_first <= tex_first;
        in_pass <= tex_pass;
        in_index <= tex_index;
        in_texel <= tex_texel;
        in_footprint <= tex_footprint;
        in_tag <= tex_tag;
        in_load <= cand_load;
        in_live <= cand_live;
        in_cand_index <= cand_index;
        in_word <= cand_word;
        in_best_error <= best_error;
        in_best_tag <= best_tag;
        in_dump_addr <= dump_addr;
    end

    wire reset = !reset_n_q;
    wire texel_in = in_valid && !reset;
    wire round_start = texel_in && in_first && in_pass == 2'd1;
    wire pass_1_in = texel_in && in_pass == 2'd1;
    wire pass_2_in = texel_in && in_pass == 2'd2;
    wire pass_3_in = texel_in && in_pass == 2'd3;
    wire last_in = in_index == last_texel(in_footprint);
    wire load_in = in_load && !reset;

    // Descriptors: the next one and the running one
    reg        next_live;
    reg [4:0]  next_index;
    reg [31:0] next_word;
    reg        run_live;
    reg [4:0]  run_index;
    reg [31:0] run_word;
    reg [2:0]  run_footprint;
    reg [3:0]  run_tag;

    always @(posedge clk) begin
        if (reset) begin
            next_live <= 1'b0;
            run_live <= 1'b0;
        end else begin
            if (load_in)
                next_live <= in_live;
            else if (round_start)
                next_live <= 1'b0;
            if (round_start)
                run_live <= next_live;
        end
    end

    wire next_clk;
    wire run_clk;

    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (load_in),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always @(posedge next_clk) begin
        next_index <= in_cand_index;
        next_word <= in_word;
    end

    clock_gate u_run_gate (
        .clk         (clk),
        .enable      (round_start),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    always @(posedge run_clk) begin
        run_index <= next_index;
        run_word <= next_word;
        run_footprint <= in_footprint;
        run_tag <= in_tag;
    end

    // Mode decode
    // The decode's five stages only change in the five cycles after a new
    // descriptor is taken, and nothing reads them before the round's pass 2.
    reg [4:0] mode_update;
    wire      modes_clk;

    always @(posedge clk) begin
        mode_update <= {mode_update[3:0], round_start};
    end

    clock_gate u_modes_gate (
        .clk         (clk),
        .enable      (|mode_update),
        .test_enable (scan_en),
        .gated_clk   (modes_clk)
    );

    wire       mode_valid;
    wire [4:0] color_range;
    wire [7:0] color_top;
    wire [3:0] color_bits;
    wire       color_trit;
    wire       color_quint;
    wire [4:0] weight_top;
    wire [2:0] weight_bits;
    wire       weight_trit;
    wire       weight_quint;
    wire [2:0] block_width;
    wire [2:0] block_height;
    wire [2:0] grid_width;
    wire [2:0] grid_height;
    wire [3:0] active;

    lane_modes u_modes (
        .clk          (modes_clk),
        .word         (run_word),
        .footprint    (run_footprint),
        .valid        (mode_valid),
        .color_range  (color_range),
        .color_top    (color_top),
        .color_bits   (color_bits),
        .color_trit   (color_trit),
        .color_quint  (color_quint),
        .weight_top   (weight_top),
        .weight_bits  (weight_bits),
        .weight_trit  (weight_trit),
        .weight_quint (weight_quint),
        .block_width  (block_width),
        .block_height (block_height),
        .grid_width   (grid_width),
        .grid_height  (grid_height),
        .active       (active)
    );

    wire run_valid = run_live && mode_valid;
    wire two_partitions = run_word[0];
    wire [1:0] channel = run_word[20:19];

    // Pass 1
    // The moments wait three stages for the seed hash, which starts with the round.
    reg       p1_valid [1:4];
    reg       p1_last [1:4];
    reg [5:0] p1_index [1:4];
    reg [5:0] p1_position [1:3];
    reg [31:0] p1_texel [1:2];
    reg [31:0] p1_texel_4;
    reg [31:0] product_texel;
    integer   s;

    wire pass_1_live = pass_1_in && (round_start ? next_live : run_live);

    always @(posedge clk) begin
        if (reset) begin
            for (s = 1; s <= 4; s = s + 1)
                p1_valid[s] <= 1'b0;
        end else begin
            p1_valid[1] <= pass_1_live;
            for (s = 2; s <= 4; s = s + 1)
                p1_valid[s] <= p1_valid[s-1];
        end
    end

    wire pass_1_busy = pass_1_live || p1_valid[1] || p1_valid[2] || p1_valid[3] || p1_valid[4];
    wire pass_1_clk;

    clock_gate u_pass_1_gate (
        .clk         (clk),
        .enable      (pass_1_busy),
        .test_enable (scan_en),
        .gated_clk   (pass_1_clk)
    );

    always @(posedge pass_1_clk) begin
        p1_last[1] <= last_in;
        p1_index[1] <= in_index;
        p1_position[1] <= texel_position(in_index, in_footprint);
        p1_texel[1] <= in_texel;
        p1_texel[2] <= p1_texel[1];
        p1_texel_4 <= product_texel;
        for (s = 2; s <= 4; s = s + 1) begin
            p1_last[s] <= p1_last[s-1];
            p1_index[s] <= p1_index[s-1];
        end
        p1_position[2] <= p1_position[1];
        p1_position[3] <= p1_position[2];
    end

    wire hashed_partition;

    lane_partition u_partition (
        .clk            (clk),
        .start_clk      (run_clk),
        .scan_en        (scan_en),
        .round_start    (round_start),
        .two_partitions (two_partitions),
        .seed           (next_word[10:1]),
        .small_block    (run_footprint != 3'd4),
        .texel_x        (p1_position[3][5:3]),
        .texel_y        (p1_position[3][2:0]),
        .partition      (hashed_partition)
    );

    // Channel products
    // The color quantization of pass 2 shares the multipliers of pass 1, so
    // their input register is stage 3 of pass 1 and stage 7 of pass 2.
    reg        p2_valid [1:13];
    reg        p2_first [1:12];
    reg        p2_last [1:13];
    reg [5:0]  p2_index [1:12];
    reg        p2_partition [1:12];
    reg [31:0] p2_texel [1:6];
    reg [31:0] p2_late [8:10];
    reg [7:0]  p2_channel [11:12];

    reg          product_pass_2;
    wire         product_input_clk;
    wire         products_clk;
    wire [159:0] products;

    always @(posedge clk) begin
        product_pass_2 <= p2_valid[6];
    end

    clock_gate u_product_input_gate (
        .clk         (clk),
        .enable      (p1_valid[2] || p2_valid[6]),
        .test_enable (scan_en),
        .gated_clk   (product_input_clk)
    );

    always @(posedge product_input_clk) begin
        product_texel <= p1_valid[2] ? p1_texel[2] : p2_texel[6];
    end

    clock_gate u_products_gate (
        .clk         (clk),
        .enable      (p1_valid[3] || p2_valid[7]),
        .test_enable (scan_en),
        .gated_clk   (products_clk)
    );

    lane_products u_products (
        .clk             (products_clk),
        .quantize        (product_pass_2),
        .texel           (product_texel),
        .levels_less_one (color_top),
        .products        (products)
    );

    // Moments and texel partitions
    wire         partition_clk;
    wire [11:0]  moment_count;
    wire [111:0] moment_sums;
    wire [439:0] moment_products;
    reg  [35:0]  partition_bits;

    lane_moments u_moments (
        .clk       (clk),
        .scan_en   (scan_en),
        .clear     (round_start && next_live),
        .valid     (p1_valid[4]),
        .partition (hashed_partition),
        .texel     (p1_texel_4),
        .products  (products),
        .count     (moment_count),
        .sums      (moment_sums),
        .moments   (moment_products)
    );

    clock_gate u_partition_gate (
        .clk         (clk),
        .enable      (p1_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (partition_clk)
    );

    always @(posedge partition_clk) begin
        partition_bits[p1_index[4]] <= hashed_partition;
    end

    // Gap 1 and projections
    // The moments change with every texel of pass 1, while the axis unit only
    // reads them from the end of pass 1 to the end of pass 2. They reach its
    // dot units through logic alone, so they are held at zero in between to
    // keep the multipliers still. The hold bit has a copy for each slice of
    // 71 moment bits, since one flop for all 564 needs two buffer stages
    // ahead of the dot units.
    wire [563:0] moments = {moment_products, moment_sums, moment_count};
    wire [563:0] moments_held;

    genvar h;
    generate
        for (h = 0; h < 8; h = h + 1) begin : g_moments_hold
            localparam LOW = 71 * h;
            localparam WIDTH = (h == 7) ? 564 - LOW : 71;
            reg moments_final;

            (* keep *)
            always @(posedge clk) begin
                if (reset)
                    moments_final <= 1'b0;
                else if (p1_valid[4] && p1_last[4])
                    moments_final <= 1'b1;
                else if (round_start)
                    moments_final <= 1'b0;
            end

            assign moments_held[LOW +: WIDTH] = moments[LOW +: WIDTH] & {WIDTH{moments_final}};
        end
    endgenerate

    wire        axis_busy;
    wire        axis_clk;
    wire [24:0] projection;

    clock_gate u_axis_gate (
        .clk         (clk),
        .enable      (axis_busy && run_valid),
        .test_enable (scan_en),
        .gated_clk   (axis_clk)
    );

    lane_axis u_axis (
        .clk               (clk),
        .reset             (reset),
        .gap_clk           (axis_clk),
        .scan_en           (scan_en),
        .live              (run_valid),
        .start             (p1_valid[4] && p1_last[4]),
        .active            (active),
        .count             (moments_held[11:0]),
        .sums              (moments_held[123:12]),
        .products          (moments_held[563:124]),
        .project_next      (p2_valid[9]),
        .project_partition (p2_partition[9]),
        .project_texel     (p2_late[9]),
        .busy              (axis_busy),
        .projection        (projection)
    );

    // Pass 2
    // Projections wait ten stages for the second partition's axis, which gap 1
    // writes at the end of its 22nd cycle.
    always @(posedge clk) begin
        if (reset) begin
            for (s = 1; s <= 13; s = s + 1)
                p2_valid[s] <= 1'b0;
        end else begin
            p2_valid[1] <= pass_2_in && run_valid;
            for (s = 2; s <= 13; s = s + 1)
                p2_valid[s] <= p2_valid[s-1];
        end
    end

    reg  pass_2_tail;
    wire pass_2_busy = pass_2_in || pass_2_tail;
    wire pass_2_clk;

    always @(posedge clk) begin
        if (reset)
            pass_2_tail <= 1'b0;
        else
            pass_2_tail <= pass_2_in || (pass_2_tail && !(p2_valid[13] && p2_last[13]));
    end

    clock_gate u_pass_2_gate (
        .clk         (clk),
        .enable      (pass_2_busy && run_valid),
        .test_enable (scan_en),
        .gated_clk   (pass_2_clk)
    );

    always @(posedge pass_2_clk) begin
        p2_first[1] <= in_index == 6'd0;
        p2_last[1] <= last_in;
        p2_index[1] <= in_index;
        p2_partition[1] <= partition_bits[in_index];
        p2_texel[1] <= in_texel;
        for (s = 2; s <= 12; s = s + 1) begin
            p2_first[s] <= p2_first[s-1];
            p2_index[s] <= p2_index[s-1];
            p2_partition[s] <= p2_partition[s-1];
        end
        for (s = 2; s <= 13; s = s + 1)
            p2_last[s] <= p2_last[s-1];
        for (s = 2; s <= 6; s = s + 1)
            p2_texel[s] <= p2_texel[s-1];
        p2_late[8] <= product_texel;
        p2_late[9] <= p2_late[8];
        p2_late[10] <= p2_late[9];
        p2_channel[11] <= p2_late[10][8*channel +: 8];
        p2_channel[12] <= p2_channel[11];
    end

    wire [31:0] color_codes;
    wire [31:0] color_values;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_color
            lane_color u_color (
                .clk         (pass_2_clk),
                .product     (c == 3 ? products[95:80] : products[16*(c+1) +: 16]),
                .top         (color_top),
                .bits        (color_bits),
                .trit        (color_trit),
                .quint       (color_quint),
                .encoded     (color_codes[8*c +: 8]),
                .unquantized (color_values[8*c +: 8])
            );
        end
    endgenerate

    wire [1:0]   seen;
    wire [49:0]  lowest;
    wire [49:0]  highest;
    wire [63:0]  low_encoded;
    wire [63:0]  high_encoded;
    wire [63:0]  low_unquantized;
    wire [63:0]  high_unquantized;
    wire [7:0]   channel_low;
    wire [7:0]   channel_high;
    wire [7:0]   channel_low_encoded;
    wire [7:0]   channel_high_encoded;
    wire [7:0]   channel_low_unquantized;
    wire [7:0]   channel_high_unquantized;
    wire [899:0] kept_projection;
    wire [287:0] kept_channel;

    lane_extremes u_extremes (
        .clk                      (clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .valid                    (p2_valid[12]),
        .first                    (p2_first[12]),
        .index                    (p2_index[12]),
        .partition                (p2_partition[12]),
        .projection               (projection),
        .channel_value            (p2_channel[12]),
        .channel                  (channel),
        .encoded                  (color_codes),
        .unquantized              (color_values),
        .seen                     (seen),
        .lowest                   (lowest),
        .highest                  (highest),
        .low_encoded              (low_encoded),
        .high_encoded             (high_encoded),
        .low_unquantized          (low_unquantized),
        .high_unquantized         (high_unquantized),
        .channel_low              (channel_low),
        .channel_high             (channel_high),
        .channel_low_encoded      (channel_low_encoded),
        .channel_high_encoded     (channel_high_encoded),
        .channel_low_unquantized  (channel_low_unquantized),
        .channel_high_unquantized (channel_high_unquantized),
        .kept_projection          (kept_projection),
        .kept_channel             (kept_channel)
    );

    // Gap 2 and pass 3 context
    wire       context_load = pass_2_in && last_in;
    reg        hold_valid;
    reg [31:0] hold_word;
    reg [4:0]  hold_index;
    reg [3:0]  hold_tag;
    reg [4:0]  hold_color_range;
    reg [4:0]  hold_weight_top;
    reg [2:0]  hold_weight_bits;
    reg        hold_weight_trit;
    reg        hold_weight_quint;
    reg [2:0]  hold_block_width;
    reg [2:0]  hold_block_height;
    reg [2:0]  hold_grid_width;
    reg [2:0]  hold_grid_height;
    reg [3:0]  hold_second_plane;

    always @(posedge clk) begin
        if (reset)
            hold_valid <= 1'b0;
        else if (context_load)
            hold_valid <= run_valid;
    end

    always @(posedge clk) begin
        if (context_load) begin
            hold_word <= run_word;
            hold_index <= run_index;
            hold_tag <= run_tag;
            hold_color_range <= color_range;
            hold_weight_top <= weight_top;
            hold_weight_bits <= weight_bits;
            hold_weight_trit <= weight_trit;
            hold_weight_quint <= weight_quint;
            hold_block_width <= block_width;
            hold_block_height <= block_height;
            hold_grid_width <= grid_width;
            hold_grid_height <= grid_height;
            hold_second_plane <= run_word[18] ? 4'b0001 << run_word[20:19] : 4'b0000;
        end
    end

    wire       hold_two_partitions = hold_word[0];
    wire       hold_cem_rgba = hold_word[17];
    wire       hold_dual = hold_word[18];
    wire [1:0] hold_channel = hold_word[20:19];

    // Gap 2
    wire         weights_start = p2_valid[13] && p2_last[13];
    wire         weights_busy;
    wire         weights_clk;
    wire [1:0]   swapped;
    wire [127:0] endpoint_colors;
    wire [127:0] endpoint_codes;
    wire [319:0] weights;

    clock_gate u_weights_gate (
        .clk         (clk),
        .enable      (hold_valid && weights_busy),
        .test_enable (scan_en),
        .gated_clk   (weights_clk)
    );

    lane_weights u_weights (
        .clk                      (clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .weight_clk               (weights_clk),
        .live                     (hold_valid),
        .start                    (weights_start),
        .two_partitions           (hold_two_partitions),
        .cem_rgba                 (hold_cem_rgba),
        .dual                     (hold_dual),
        .second_plane             (hold_second_plane),
        .block_width              (hold_block_width),
        .block_height             (hold_block_height),
        .grid_width               (hold_grid_width),
        .grid_height              (hold_grid_height),
        .weight_top               (hold_weight_top),
        .weight_bits              (hold_weight_bits),
        .weight_trit              (hold_weight_trit),
        .weight_quint             (hold_weight_quint),
        .seen                     (seen),
        .lowest                   (lowest),
        .highest                  (highest),
        .low_encoded              (low_encoded),
        .high_encoded             (high_encoded),
        .low_unquantized          (low_unquantized),
        .high_unquantized         (high_unquantized),
        .channel_low              (channel_low),
        .channel_high             (channel_high),
        .channel_low_encoded      (channel_low_encoded),
        .channel_high_encoded     (channel_high_encoded),
        .channel_low_unquantized  (channel_low_unquantized),
        .channel_high_unquantized (channel_high_unquantized),
        .kept_projection          (kept_projection),
        .kept_channel             (kept_channel),
        .partitions               (partition_bits),
        .busy                     (weights_busy),
        .swapped                  (swapped),
        .endpoint_colors          (endpoint_colors),
        .endpoint_codes           (endpoint_codes),
        .weights                  (weights)
    );

    // Pass 3
    reg [23:0] bound;

    always @(posedge clk) begin
        bound <= (in_best_tag == hold_tag) ? in_best_error : 24'hFFFFFF;
    end

    wire        error_busy;
    wire        error_clk;
    wire [23:0] total;
    wire        aborted;

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      ((error_busy && hold_valid && !aborted) || (context_load && run_valid)),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    lane_error u_error (
        .clk             (clk),
        .reset           (reset),
        .error_clk       (error_clk),
        .clear           (context_load && run_valid),
        .valid           (pass_3_in),
        .index           (in_index),
        .texel           (in_texel),
        .partitions      (partition_bits),
        .block_width     (hold_block_width),
        .block_height    (hold_block_height),
        .grid_width      (hold_grid_width),
        .grid_height     (hold_grid_height),
        .dual            (hold_dual),
        .channel         (hold_channel),
        .weight_bits     (hold_weight_bits),
        .weight_trit     (hold_weight_trit),
        .weight_quint    (hold_weight_quint),
        .endpoint_colors (endpoint_colors),
        .weights         (weights),
        .bound           (bound),
        .busy            (error_busy),
        .total           (total),
        .aborted         (aborted)
    );

    // Round end
    reg [9:0] finish;

    always @(posedge clk) begin
        if (reset)
            finish <= 10'd0;
        else
            finish <= {finish[8:0], pass_3_in && last_in};
    end

    wire round_end = finish[9];
    wire round_hit = hold_valid && !aborted;

    always @(posedge clk) begin
        if (reset) begin
            res_done <= 1'b0;
            res_hit <= 1'b0;
        end else begin
            res_done <= round_end;
            if (round_end)
                res_hit <= round_hit;
        end
    end

    wire result_fields_clk;

    clock_gate u_result_fields_gate (
        .clk         (clk),
        .enable      (round_end),
        .test_enable (scan_en),
        .gated_clk   (result_fields_clk)
    );

    always @(posedge result_fields_clk) begin
        res_error <= round_hit ? total : 24'd0;
        res_index <= hold_index;
        res_tag <= hold_tag;
    end

    // Result register
    wire         result_write = round_end && round_hit;
    wire         result_clk;
    reg  [511:0] result;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_write),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result <= {weights, endpoint_codes, 20'd0, swapped, hold_color_range, hold_index, hold_word};
    end

    wire [31:0] result_word [0:15];

    genvar r;
    generate
        for (r = 0; r < 16; r = r + 1) begin : g_word
            assign result_word[r] = result[32*r +: 32];
        end
    endgenerate

    always @(posedge clk) begin
        dump_data <= result_word[in_dump_addr];
    end

endmodule
