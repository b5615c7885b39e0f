// Probe pass 1: channel extremes, opacity and the split channel of a tile
module probe_statistics (
    input  wire         clk,
    input  wire         clear,
    input  wire         word_valid,
    input  wire         word_last,
    input  wire [3:0]   texel_valid,
    input  wire [127:0] texel_data,
    output reg          split_ready,
    output reg  [1:0]   split_channel,
    output reg  [8:0]   split_threshold,
    output reg  [1:0]   plane_channel,
    output reg          opaque
);

    // Unused lanes of the last word copy texel 0, which leaves the extremes
    // and the opacity unchanged.
    wire [31:0] texel [0:3];

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_texel
            assign texel[j] = texel_valid[j] ? texel_data[32 * j +: 32] : texel_data[31:0];
        end
    endgenerate

    function automatic [7:0] minimum(input [7:0] first, input [7:0] second);
        minimum = (second < first) ? second : first;
    endfunction

    function automatic [7:0] maximum(input [7:0] first, input [7:0] second);
        maximum = (second > first) ? second : first;
    endfunction

    // Extremes of four values from the six pairwise compares at once, to
    // keep the word stage to one compare deep. The minimum takes the first
    // smallest value and the maximum the last largest, so each select is
    // one-hot.
    function automatic [15:0] word_extremes(input [7:0] v0, input [7:0] v1, input [7:0] v2, input [7:0] v3);
        reg       le01;
        reg       le02;
        reg       le03;
        reg       le12;
        reg       le13;
        reg       le23;
        reg [3:0] low;
        reg [3:0] high;
        begin
            le01 = v0 <= v1;
            le02 = v0 <= v2;
            le03 = v0 <= v3;
            le12 = v1 <= v2;
            le13 = v1 <= v3;
            le23 = v2 <= v3;
            low[0] = le01 && le02 && le03;
            low[1] = !le01 && le12 && le13;
            low[2] = !le02 && !le12 && le23;
            low[3] = !le03 && !le13 && !le23;
            high[0] = !le01 && !le02 && !le03;
            high[1] = le01 && !le12 && !le13;
            high[2] = le02 && le12 && !le23;
            high[3] = le03 && le13 && le23;
            word_extremes[15:8] = ({8{low[0]}} & v0) | ({8{low[1]}} & v1) | ({8{low[2]}} & v2) | ({8{low[3]}} & v3);
            word_extremes[7:0] = ({8{high[0]}} & v0) | ({8{high[1]}} & v1) | ({8{high[2]}} & v2) | ({8{high[3]}} & v3);
        end
    endfunction

    // Extremes of the four texels of a word, then of the tile
    reg [7:0] word_minimum [0:3];
    reg [7:0] word_maximum [0:3];
    reg [7:0] tile_minimum [0:3];
    reg [7:0] tile_maximum [0:3];
    reg [7:0] channel_range [0:3];
    reg       word_opaque;
    reg       word_stage_valid;
    reg       word_stage_last;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            always @(posedge clk) begin
                {word_minimum[c], word_maximum[c]} <= word_extremes(texel[0][8 * c +: 8], texel[1][8 * c +: 8], texel[2][8 * c +: 8], texel[3][8 * c +: 8]);
            end

            always @(posedge clk) begin
                if (clear) begin
                    tile_minimum[c] <= 8'hff;
                    tile_maximum[c] <= 8'h00;
                end else if (word_stage_valid) begin
                    tile_minimum[c] <= minimum(tile_minimum[c], word_minimum[c]);
                    tile_maximum[c] <= maximum(tile_maximum[c], word_maximum[c]);
                end
            end

            always @(posedge clk) begin
                channel_range[c] <= tile_maximum[c] - tile_minimum[c];
            end
        end
    endgenerate

    always @(posedge clk) begin
        word_opaque <= (texel[0][31:24] == 8'hff) && (texel[1][31:24] == 8'hff) && (texel[2][31:24] == 8'hff) && (texel[3][31:24] == 8'hff);
    end

    always @(posedge clk) begin
        if (clear) begin
            word_stage_valid <= 1'b0;
            word_stage_last <= 1'b0;
        end else begin
            word_stage_valid <= word_valid;
            word_stage_last <= word_valid && word_last;
        end
    end

    reg tile_opaque;
    reg tile_final;
    reg range_final;

    always @(posedge clk) begin
        if (clear) begin
            tile_opaque <= 1'b1;
            tile_final <= 1'b0;
            range_final <= 1'b0;
        end else begin
            if (word_stage_valid)
                tile_opaque <= tile_opaque && word_opaque;
            tile_final <= word_stage_last;
            range_final <= tile_final;
        end
    end

    // Largest range, lowest channel on ties
    wire [1:0] pick_low = (channel_range[1] > channel_range[0]) ? 2'd1 : 2'd0;
    wire [7:0] best_low = (channel_range[1] > channel_range[0]) ? channel_range[1] : channel_range[0];
    wire [1:0] pick_high = (channel_range[3] > channel_range[2]) ? 2'd3 : 2'd2;
    wire [7:0] best_high = (channel_range[3] > channel_range[2]) ? channel_range[3] : channel_range[2];
    wire [1:0] pick_any = (best_high > best_low) ? pick_high : pick_low;
    wire [1:0] pick_color = (channel_range[2] > best_low) ? 2'd2 : pick_low;

    reg channel_final;

    always @(posedge clk) begin
        if (range_final) begin
            split_channel <= pick_any;
            plane_channel <= tile_opaque ? pick_color : 2'd3;
            opaque <= tile_opaque;
        end
    end

    always @(posedge clk) begin
        if (channel_final)
            split_threshold <= {1'b0, tile_minimum[split_channel]} + {1'b0, tile_maximum[split_channel]};
    end

    always @(posedge clk) begin
        if (clear) begin
            channel_final <= 1'b0;
            split_ready <= 1'b0;
        end else begin
            channel_final <= range_final;
            split_ready <= channel_final;
        end
    end

endmodule
