// Sequencer
// Tiles are taken in order once their shortlist is written. The header read
// fills the record of the next round, and that round's descriptors are loaded
// into the lanes while the current round runs, from its second texel on, so
// that no load meets a round's first texel. The texel stream runs three
// stages behind its generator (read issue, macro output, word register), and
// a round starts on the cycle after the last texel of the previous pass 3.
module sequencer #(
    parameter N_LANES = 12
) (
    input  wire         clk,
    input  wire         reset_root,
    input  wire         scan_en,
    input  wire         list_done,
    output reg          list_release,
    output wire         descriptor_read,
    output wire [8:0]   descriptor_read_address,
    input  wire [31:0]  descriptor_read_data,
    input  wire         block_read,
    input  wire         tile_handed,
    output wire         stream_read,
    output wire [8:0]   stream_address,
    input  wire [127:0] stream_data,
    output wire         stream_release,
    output wire         header_read,
    output wire [4:0]   header_address,
    input  wire         header_grant,
    input  wire [45:0]  header_data,
    output reg          tex_valid,
    output reg          tex_first,
    output reg  [1:0]   tex_pass,
    output reg  [5:0]   tex_index,
    output reg  [31:0]  tex_texel,
    output reg  [2:0]   tex_footprint,
    output reg  [3:0]   tex_tag,
    output reg          cand_load,
    output reg          cand_live,
    output reg  [4:0]   cand_index,
    output reg  [31:0]  cand_word,
    output reg  [3:0]   cand_lane,
    output reg          round_start,
    output reg  [3:0]   round_tag,
    output reg          round_first,
    output reg          round_last,
    output reg  [15:0]  round_x,
    output reg  [15:0]  round_y,
    output reg  [2:0]   round_footprint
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

    // Shortlists written by the probe and not yet taken
    reg [4:0] lists_ready;

    // Credit: tiles started plus blocks still in the output FIFO macro
    reg [7:0] credit_used;
    wire      credit_ok = !credit_used[7];

    // A tile starts only once the tile two before it is with the packer.
    // Its result then finds the select unit free even when the packer takes
    // its full 80 cycles on every block.
    reg [1:0] tiles_open;
    wire      select_ok = tiles_open <= 2'd1;

    // Next round record
    localparam [2:0] PREP_EMPTY   = 3'd0;
    localparam [2:0] PREP_HEADER  = 3'd1;
    localparam [2:0] PREP_CAPTURE = 3'd2;
    localparam [2:0] PREP_LOAD    = 3'd3;
    localparam [2:0] PREP_READY   = 3'd4;

    reg [2:0]  prep_state;
    reg [4:0]  new_tile;
    reg [4:0]  next_tile;
    reg [15:0] next_x;
    reg [15:0] next_y;
    reg [2:0]  next_footprint;
    reg [5:0]  next_length;
    reg [5:0]  next_base;
    reg        next_first;
    reg [3:0]  load_lane;

    wire [6:0] next_end = {1'b0, next_base} + N_LANES;
    wire       next_last = next_end >= {1'b0, next_length};

    // Running round record
    reg        current_valid;
    reg [4:0]  current_tile;
    reg [15:0] current_x;
    reg [15:0] current_y;
    reg [2:0]  current_footprint;
    reg [5:0]  current_length;
    reg [5:0]  current_base;
    reg        current_last;
    reg [5:0]  current_last_index;

    // Stream generator
    reg       schedule_active;
    reg       schedule_in_gap;
    reg [1:0] schedule_pass;
    reg [5:0] schedule_index;
    reg [3:0] schedule_gap;

    wire schedule_texel = schedule_active && !schedule_in_gap;
    wire schedule_first = schedule_texel && schedule_pass == 2'd1 && schedule_index == 6'd0;
    wire schedule_end = schedule_texel && schedule_pass == 2'd3 && schedule_index == current_last_index;

    wire start = prep_state == PREP_READY && (!schedule_active || schedule_end) && (!next_first || (credit_ok && select_ok));

    // Macro output and word register stages of the stream
    reg       read_valid;
    reg       read_first;
    reg       read_word;
    reg [1:0] read_pass;
    reg [5:0] read_index;
    reg       word_valid;
    reg       word_first;
    reg [1:0] word_pass;
    reg [5:0] word_index;

    // Loads wait while a first texel is in the generator or the macro stage,
    // because a load that reaches a lane with tex_first would be lost.
    wire load_allowed = !schedule_first && !read_first;
    wire load_issue = prep_state == PREP_LOAD && load_allowed;
    wire [5:0] load_index = next_base + {2'd0, load_lane};
    wire load_live = load_index < next_length;
    wire load_final = load_lane == N_LANES - 1;

    // Texel count less one per footprint
    function automatic [5:0] last_index_of(input [2:0] footprint);
        case (footprint)
            3'd0:    last_index_of = 6'd15;
            3'd1:    last_index_of = 6'd19;
            3'd2:    last_index_of = 6'd24;
            3'd3:    last_index_of = 6'd29;
            default: last_index_of = 6'd35;
        endcase
    endfunction

    // List, credit and open tile counters
    wire take_list = prep_state == PREP_EMPTY && !(current_valid && !current_last) && lists_ready != 5'd0;

    always @(posedge clk) begin
        if (reset) begin
            lists_ready <= 5'd0;
            credit_used <= 8'd0;
            tiles_open <= 2'd0;
        end else begin
            lists_ready <= lists_ready + {4'd0, list_done} - {4'd0, take_list};
            credit_used <= credit_used + {7'd0, start && next_first} - {7'd0, block_read};
            tiles_open <= tiles_open + {1'b0, start && next_first} - {1'b0, tile_handed};
        end
    end

    // Next round preparation
    always @(posedge clk) begin
        if (reset) begin
            prep_state <= PREP_EMPTY;
            new_tile <= 5'd0;
            load_lane <= 4'd0;
            list_release <= 1'b0;
        end else begin
            list_release <= 1'b0;
            case (prep_state)
                PREP_EMPTY: begin
                    if (current_valid && !current_last)
                        prep_state <= PREP_LOAD;
                    else if (take_list)
                        prep_state <= PREP_HEADER;
                end
                PREP_HEADER: begin
                    if (header_grant)
                        prep_state <= PREP_CAPTURE;
                end
                PREP_CAPTURE: begin
                    prep_state <= PREP_LOAD;
                    new_tile <= new_tile + 5'd1;
                end
                PREP_LOAD: begin
                    if (load_issue) begin
                        load_lane <= load_final ? 4'd0 : load_lane + 4'd1;
                        if (load_final) begin
                            prep_state <= PREP_READY;
                            list_release <= next_last;
                        end
                    end
                end
                default: begin
                    if (start)
                        prep_state <= PREP_EMPTY;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (prep_state == PREP_EMPTY && current_valid && !current_last) begin
            next_tile <= current_tile;
            next_x <= current_x;
            next_y <= current_y;
            next_footprint <= current_footprint;
            next_length <= current_length;
            next_base <= current_base + N_LANES;
            next_first <= 1'b0;
        end else if (prep_state == PREP_CAPTURE) begin
            next_tile <= new_tile;
            next_x <= header_data[15:0];
            next_y <= header_data[31:16];
            next_footprint <= header_data[34:32];
            next_length <= header_data[45:40];
            next_base <= 6'd0;
            next_first <= 1'b1;
        end
    end

    assign header_read = prep_state == PREP_HEADER;
    assign header_address = {new_tile[0], new_tile[4:1]};

    // Descriptor reads: bank t mod 2, slot (t div 2) mod 8
    assign descriptor_read = load_issue && load_live;
    assign descriptor_read_address = {next_tile[0], next_tile[3:1], load_index[4:0]};

    // Round start
    always @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            current_last <= 1'b0;
        end else if (start) begin
            current_valid <= 1'b1;
            current_last <= next_last;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            current_tile <= next_tile;
            current_x <= next_x;
            current_y <= next_y;
            current_footprint <= next_footprint;
            current_length <= next_length;
            current_base <= next_base;
            current_last_index <= last_index_of(next_footprint);
        end
    end

    // Round record for the select unit at the far end of the spine
    always @(posedge clk) begin
        if (reset)
            round_start <= 1'b0;
        else
            round_start <= start;
    end

    always @(posedge clk) begin
        if (start) begin
            round_tag <= next_tile[3:0];
            round_first <= next_first;
            round_last <= next_last;
            round_x <= next_x;
            round_y <= next_y;
            round_footprint <= next_footprint;
        end
    end

    // Pass schedule: T texels, 16 idle cycles, T texels, 16 idle, T texels
    always @(posedge clk) begin
        if (reset) begin
            schedule_active <= 1'b0;
            schedule_in_gap <= 1'b0;
        end else if (start) begin
            schedule_active <= 1'b1;
            schedule_in_gap <= 1'b0;
            schedule_pass <= 2'd1;
            schedule_index <= 6'd0;
        end else if (schedule_active && !schedule_in_gap) begin
            if (schedule_index != current_last_index) begin
                schedule_index <= schedule_index + 6'd1;
            end else if (schedule_pass == 2'd3) begin
                schedule_active <= 1'b0;
            end else begin
                schedule_in_gap <= 1'b1;
                schedule_gap <= 4'd0;
            end
        end else if (schedule_active) begin
            if (schedule_gap == 4'd15) begin
                schedule_in_gap <= 1'b0;
                schedule_pass <= schedule_pass + 2'd1;
                schedule_index <= 6'd0;
            end else begin
                schedule_gap <= schedule_gap + 4'd1;
            end
        end
    end

    // Texel word reads, one every four texels
    assign stream_read = schedule_texel && schedule_index[1:0] == 2'd0;
    assign stream_address = {current_tile[0], current_tile[4:1], schedule_index[5:2]};
    assign stream_release = stream_read && schedule_pass == 2'd3 && current_last && schedule_index[5:2] == current_last_index[5:2];

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_word <= 1'b0;
            word_valid <= 1'b0;
            word_first <= 1'b0;
        end else begin
            read_valid <= schedule_texel;
            read_first <= schedule_first;
            read_word <= stream_read;
            word_valid <= read_valid;
            word_first <= read_first;
        end
    end

    always @(posedge clk) begin
        read_pass <= schedule_pass;
        read_index <= schedule_index;
        word_pass <= read_pass;
        word_index <= read_index;
    end

    // Texel word register, loaded straight from the tile bank
    wire         word_clk;
    reg  [127:0] word_data;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_word),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_data <= stream_data;
    end

    // Stream output
    always @(posedge clk) begin
        if (reset) begin
            tex_valid <= 1'b0;
            tex_first <= 1'b0;
            tex_footprint <= 3'd0;
            tex_tag <= 4'd0;
        end else begin
            tex_valid <= word_valid;
            tex_first <= word_first;
            if (word_first) begin
                tex_footprint <= current_footprint;
                tex_tag <= current_tile[3:0];
            end
        end
    end

    always @(posedge clk) begin
        if (word_valid) begin
            tex_pass <= word_pass;
            tex_index <= word_index;
            tex_texel <= word_data[32*word_index[1:0] +: 32];
        end
    end

    // Descriptor loads, two cycles after the read
    reg       load_valid;
    reg       load_live_read;
    reg [4:0] load_index_read;
    reg [3:0] load_lane_read;

    always @(posedge clk) begin
        if (reset) begin
            load_valid <= 1'b0;
            cand_load <= 1'b0;
        end else begin
            load_valid <= load_issue;
            cand_load <= load_valid;
        end
    end

    always @(posedge clk) begin
        load_live_read <= load_live;
        load_index_read <= load_index[4:0];
        load_lane_read <= load_lane;
        cand_live <= load_live_read;
        cand_index <= load_index_read;
        cand_lane <= load_lane_read;
        cand_word <= load_live_read ? descriptor_read_data : 32'd0;
    end

endmodule
