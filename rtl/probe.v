// Probe: ranked candidate descriptors for each tile
// The probe reads every complete tile twice through the tile buffer. Pass 1
// gives the channel extremes and opacity, pass 2 the split mask on the
// channel with the largest range, and the mask is then scored against the 16
// seeds of the seed table. The ranked seeds, the second-plane channel and the
// CEM go to the writer, which fills the tile's shortlist slot from the
// template rows while the next tile is analysed.
module probe (
    input  wire         clk,
    input  wire         reset_root,
    input  wire         scan_en,
    input  wire         probe_tile_valid,
    output wire         probe_tile_ready,
    input  wire [2:0]   probe_tile_footprint,
    input  wire [5:0]   probe_tile_length,
    output wire         probe_read_request,
    output wire [8:0]   probe_read_address,
    input  wire         probe_read_grant,
    input  wire [127:0] probe_read_data,
    output wire         list_done,
    input  wire         list_release,
    input  wire         descriptor_read,
    input  wire [8:0]   descriptor_read_address,
    output wire [31:0]  descriptor_read_data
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

    `include "astc_tables.vh"

    // Seed ranks that the template rows use
    function automatic integer template_rank_count(input integer unused);
        integer footprint_code;
        integer row_index;
        reg [11:0] row;
        begin
            template_rank_count = 1;
            for (footprint_code = 0; footprint_code < 5; footprint_code = footprint_code + 1) begin
                for (row_index = 0; row_index < 32; row_index = row_index + 1) begin
                    row = template_row(footprint_code[2:0], row_index[4:0]);
                    if (row[0] && {28'd0, row[11:8]} >= template_rank_count)
                        template_rank_count = {28'd0, row[11:8]} + 1;
                end
            end
        end
    endfunction

    localparam RANKS = template_rank_count(0);

    // Analysis states
    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_PASS1 = 3'd1;
    localparam [2:0] STATE_PASS2 = 3'd2;
    localparam [2:0] STATE_SCORE = 3'd3;
    localparam [2:0] STATE_DONE  = 3'd4;

    reg  [2:0] state;
    reg  [4:0] tile_number;
    reg  [4:0] lists_held;
    wire       writer_busy;
    wire       split_ready;
    reg        mask_last;
    reg        score_final;

    // Every accepted tile holds a shortlist slot until its release
    assign probe_tile_ready = !reset && (state == STATE_IDLE) && !lists_held[4];

    wire tile_accept = probe_tile_valid && probe_tile_ready;
    wire handoff = (state == STATE_DONE) && !writer_busy;

    always @(posedge clk) begin
        if (reset)
            lists_held <= 5'd0;
        else if (tile_accept && !list_release)
            lists_held <= lists_held + 5'd1;
        else if (list_release && !tile_accept)
            lists_held <= lists_held - 5'd1;
    end

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            tile_number <= 5'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (tile_accept)
                        state <= STATE_PASS1;
                end
                STATE_PASS1: begin
                    if (split_ready)
                        state <= STATE_PASS2;
                end
                STATE_PASS2: begin
                    if (mask_last)
                        state <= STATE_SCORE;
                end
                STATE_SCORE: begin
                    if (score_final)
                        state <= STATE_DONE;
                end
                default: begin
                    if (!writer_busy) begin
                        state <= STATE_IDLE;
                        tile_number <= tile_number + 5'd1;
                    end
                end
            endcase
        end
    end

    // Tile settings
    reg [2:0] footprint;
    reg [5:0] length;
    reg [5:0] texel_total;
    reg [3:0] last_word;

    always @(posedge clk) begin
        if (tile_accept) begin
            footprint <= probe_tile_footprint;
            length <= probe_tile_length;
            case (probe_tile_footprint)
                3'd0: {texel_total, last_word} <= {6'd16, 4'd3};
                3'd1: {texel_total, last_word} <= {6'd20, 4'd4};
                3'd2: {texel_total, last_word} <= {6'd25, 4'd6};
                3'd3: {texel_total, last_word} <= {6'd30, 4'd7};
                default: {texel_total, last_word} <= {6'd36, 4'd8};
            endcase
        end
    end

    // Tile reads, one pass after the other
    reg       read_active;
    reg       read_pass;
    reg [3:0] read_word;

    wire read_granted = read_active && probe_read_grant;
    wire read_end = read_granted && (read_word == last_word);

    always @(posedge clk) begin
        if (reset) begin
            read_active <= 1'b0;
        end else if (tile_accept || (state == STATE_PASS1 && split_ready)) begin
            read_active <= 1'b1;
        end else if (read_end) begin
            read_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset || tile_accept) begin
            read_pass <= 1'b0;
            read_word <= 4'd0;
        end else if (state == STATE_PASS1 && split_ready) begin
            read_pass <= 1'b1;
            read_word <= 4'd0;
        end else if (read_granted) begin
            read_word <= read_word + 4'd1;
        end
    end

    assign probe_read_request = read_active;
    assign probe_read_address = {tile_number[0], tile_number[4:1], read_word};

    // Read data, valid on the cycle after the grant
    reg       fetch_valid;
    reg       fetch_pass;
    reg       fetch_last;
    reg [3:0] fetch_word;

    always @(posedge clk) begin
        if (reset)
            fetch_valid <= 1'b0;
        else
            fetch_valid <= read_granted;
    end

    always @(posedge clk) begin
        fetch_pass <= read_pass;
        fetch_last <= read_word == last_word;
        fetch_word <= read_word;
    end

    // The tile word register takes the SRAM data directly, on a gated clock
    wire data_clock;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    reg [127:0] texel_data;

    always @(posedge data_clock) begin
        texel_data <= probe_read_data;
    end

    // Texels of the word that lie inside the tile
    wire [5:0] fetch_texel = {fetch_word, 2'b00};
    wire [3:0] fetch_texel_valid;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_texel_valid
            assign fetch_texel_valid[j] = fetch_texel + j < texel_total;
        end
    endgenerate

    reg       data_valid;
    reg       data_pass;
    reg       data_last;
    reg [3:0] data_word;
    reg [3:0] data_texel_valid;

    always @(posedge clk) begin
        if (reset)
            data_valid <= 1'b0;
        else
            data_valid <= fetch_valid;
    end

    always @(posedge clk) begin
        data_pass <= fetch_pass;
        data_last <= fetch_last;
        data_word <= fetch_word;
        data_texel_valid <= fetch_texel_valid;
    end

    // Pass 1
    wire [1:0] split_channel;
    wire [8:0] split_threshold;
    wire [1:0] plane_channel;
    wire       opaque;

    probe_statistics u_statistics (
        .clk             (clk),
        .clear           (reset || tile_accept),
        .word_valid      (data_valid && !data_pass),
        .word_last       (data_last),
        .texel_valid     (data_texel_valid),
        .texel_data      (texel_data),
        .split_ready     (split_ready),
        .split_channel   (split_channel),
        .split_threshold (split_threshold),
        .plane_channel   (plane_channel),
        .opaque          (opaque)
    );

    // Pass 2, mask bit set where 2 x[k] > min[k] + max[k]
    reg [35:0] split_mask;

    integer t;

    always @(posedge clk) begin
        if (tile_accept) begin
            split_mask <= 36'd0;
        end else if (data_valid && data_pass) begin
            for (t = 0; t < 36; t = t + 1) begin
                if (t / 4 == {28'd0, data_word} && data_texel_valid[t % 4])
                    split_mask[t] <= {texel_data[32 * (t % 4) + 8 * split_channel +: 8], 1'b0} > split_threshold;
            end
        end
    end

    always @(posedge clk) begin
        if (reset)
            mask_last <= 1'b0;
        else
            mask_last <= data_valid && data_pass && data_last;
    end

    // Seed scores and ranking
    wire       score_valid;
    wire [3:0] score_position;
    wire [5:0] score;

    probe_seed_score u_seed_score (
        .clk            (clk),
        .reset          (reset),
        .start          (mask_last),
        .footprint      (footprint),
        .texel_total    (texel_total),
        .split_mask     (split_mask),
        .score_valid    (score_valid),
        .score_position (score_position),
        .score          (score)
    );

    wire [4*RANKS-1:0] ranked_positions;

    probe_seed_rank #(
        .RANKS (RANKS)
    ) u_seed_rank (
        .clk              (clk),
        .clear            (tile_accept),
        .score_valid      (score_valid),
        .score_position   (score_position),
        .score            (score),
        .ranked_positions (ranked_positions)
    );

    always @(posedge clk) begin
        if (reset)
            score_final <= 1'b0;
        else
            score_final <= score_valid && (score_position == 4'd15);
    end

    // Descriptor writes
    wire        write_request;
    wire [8:0]  write_address;
    wire [31:0] write_data;
    wire        write_grant;

    probe_writer #(
        .RANKS (RANKS)
    ) u_writer (
        .clk            (clk),
        .reset          (reset),
        .load           (handoff),
        .load_tile      (tile_number[3:0]),
        .load_footprint (footprint),
        .load_length    (length),
        .load_cem       (!opaque),
        .load_channel   (plane_channel),
        .load_ranked    (ranked_positions),
        .busy           (writer_busy),
        .write_request  (write_request),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_grant    (write_grant),
        .list_done      (list_done)
    );

    probe_shortlist u_shortlist (
        .clk                     (clk),
        .descriptor_read         (descriptor_read),
        .descriptor_read_address (descriptor_read_address),
        .descriptor_read_data    (descriptor_read_data),
        .write_request           (write_request),
        .write_address           (write_address),
        .write_data              (write_data),
        .write_grant             (write_grant)
    );

endmodule
