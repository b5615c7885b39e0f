// Putumayo-ASTC encoder top level
module astc_encoder #(
    parameter N_LANES = 12
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 rsv_valid,
    input  wire [1:0]           rsv_kind,
    input  wire [127:0]         rsv_data,
    output wire                 rsv_ready,
    output wire                 blk_valid,
    output wire                 blk_last,
    output wire [127:0]         blk_data,
    input  wire                 blk_ready,
    input  wire                 scan_en,
    input  wire [2*N_LANES-1:0] scan_in,
    output wire [2*N_LANES-1:0] scan_out
);

    localparam STAGES = N_LANES / 2;

    // Chains are stitched by the flow
    assign scan_out = {2*N_LANES{1'b0}};

    // Reset tree, root copy s for the lane pair column of spine stage s. The
    // west units take the first copy and the east units the last.
    wire [STAGES-1:0] reset_root;

    reset_pipeline #(
        .ROOTS (STAGES)
    ) u_reset_pipeline (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_root (reset_root)
    );

    // Resolve port
    wire         write_room;
    wire         close_valid;
    wire [5:0]   close_tile;
    wire [3:0]   close_word;
    wire [3:0]   close_end;
    wire         write_valid;
    wire         write_header;
    wire         write_last;
    wire [5:0]   write_tile;
    wire [3:0]   write_word;
    wire [127:0] write_data;

    rsv_port u_rsv_port (
        .clk          (clk),
        .reset_root   (reset_root[0]),
        .rsv_valid    (rsv_valid),
        .rsv_kind     (rsv_kind),
        .rsv_data     (rsv_data),
        .rsv_ready    (rsv_ready),
        .write_room   (write_room),
        .close_valid  (close_valid),
        .close_tile   (close_tile),
        .close_word   (close_word),
        .close_end    (close_end),
        .write_valid  (write_valid),
        .write_header (write_header),
        .write_last   (write_last),
        .write_tile   (write_tile),
        .write_word   (write_word),
        .write_data   (write_data)
    );

    // Tile buffer
    wire         probe_tile_valid;
    wire         probe_tile_ready;
    wire [2:0]   probe_tile_footprint;
    wire [5:0]   probe_tile_length;
    wire         probe_read_request;
    wire [8:0]   probe_read_address;
    wire         probe_read_grant;
    wire [127:0] probe_read_data;
    wire         stream_read;
    wire [8:0]   stream_address;
    wire [127:0] stream_data;
    wire         stream_release;
    wire         header_read;
    wire [4:0]   header_address;
    wire         header_grant;
    wire [45:0]  header_data;

    tile_buffer u_tile_buffer (
        .clk                  (clk),
        .reset_root           (reset_root[0]),
        .scan_en              (scan_en),
        .close_valid          (close_valid),
        .close_tile           (close_tile),
        .close_word           (close_word),
        .close_end            (close_end),
        .write_valid          (write_valid),
        .write_header         (write_header),
        .write_last           (write_last),
        .write_tile           (write_tile),
        .write_word           (write_word),
        .write_data           (write_data),
        .write_room           (write_room),
        .probe_tile_valid     (probe_tile_valid),
        .probe_tile_ready     (probe_tile_ready),
        .probe_tile_footprint (probe_tile_footprint),
        .probe_tile_length    (probe_tile_length),
        .probe_read_request   (probe_read_request),
        .probe_read_address   (probe_read_address),
        .probe_read_grant     (probe_read_grant),
        .probe_read_data      (probe_read_data),
        .stream_read          (stream_read),
        .stream_address       (stream_address),
        .stream_data          (stream_data),
        .stream_release       (stream_release),
        .header_read          (header_read),
        .header_address       (header_address),
        .header_grant         (header_grant),
        .header_data          (header_data)
    );

    // Probe and shortlist
    wire        list_done;
    wire        list_release;
    wire        descriptor_read;
    wire [8:0]  descriptor_read_address;
    wire [31:0] descriptor_read_data;

    probe u_probe (
        .clk                     (clk),
        .reset_root              (reset_root[0]),
        .scan_en                 (scan_en),
        .probe_tile_valid        (probe_tile_valid),
        .probe_tile_ready        (probe_tile_ready),
        .probe_tile_footprint    (probe_tile_footprint),
        .probe_tile_length       (probe_tile_length),
        .probe_read_request      (probe_read_request),
        .probe_read_address      (probe_read_address),
        .probe_read_grant        (probe_read_grant),
        .probe_read_data         (probe_read_data),
        .list_done               (list_done),
        .list_release            (list_release),
        .descriptor_read         (descriptor_read),
        .descriptor_read_address (descriptor_read_address),
        .descriptor_read_data    (descriptor_read_data)
    );

    // Spine chains, index s at the west side of stage s
    wire        chain_tex_valid [0:STAGES];
    wire        chain_tex_first [0:STAGES];
    wire [1:0]  chain_tex_pass [0:STAGES];
    wire [5:0]  chain_tex_index [0:STAGES];
    wire [31:0] chain_tex_texel [0:STAGES];
    wire [2:0]  chain_tex_footprint [0:STAGES];
    wire [3:0]  chain_tex_tag [0:STAGES];
    wire        chain_cand_load [0:STAGES];
    wire        chain_cand_live [0:STAGES];
    wire [4:0]  chain_cand_index [0:STAGES];
    wire [31:0] chain_cand_word [0:STAGES];
    wire [3:0]  chain_cand_lane [0:STAGES];
    wire        chain_round_start [0:STAGES];
    wire [3:0]  chain_round_tag [0:STAGES];
    wire        chain_round_first [0:STAGES];
    wire        chain_round_last [0:STAGES];
    wire [15:0] chain_round_x [0:STAGES];
    wire [15:0] chain_round_y [0:STAGES];
    wire [2:0]  chain_round_footprint [0:STAGES];
    wire [23:0] chain_best_error [0:STAGES];
    wire [3:0]  chain_best_tag [0:STAGES];
    wire        chain_dump_read [0:STAGES];
    wire [3:0]  chain_dump_addr [0:STAGES];
    wire [3:0]  chain_dump_lane [0:STAGES];
    wire        chain_tile_handed [0:STAGES];
    wire        chain_block_read [0:STAGES];
    wire        chain_result_done [0:STAGES];
    wire        chain_result_hit [0:STAGES];
    wire [23:0] chain_result_error [0:STAGES];
    wire [3:0]  chain_result_lane [0:STAGES];
    wire        chain_dump_valid [0:STAGES];
    wire [31:0] chain_dump_data [0:STAGES];

    // Sequencer
    sequencer #(
        .N_LANES (N_LANES)
    ) u_sequencer (
        .clk                     (clk),
        .reset_root              (reset_root[0]),
        .scan_en                 (scan_en),
        .list_done               (list_done),
        .list_release            (list_release),
        .descriptor_read         (descriptor_read),
        .descriptor_read_address (descriptor_read_address),
        .descriptor_read_data    (descriptor_read_data),
        .block_read              (chain_block_read[0]),
        .tile_handed             (chain_tile_handed[0]),
        .stream_read             (stream_read),
        .stream_address          (stream_address),
        .stream_data             (stream_data),
        .stream_release          (stream_release),
        .header_read             (header_read),
        .header_address          (header_address),
        .header_grant            (header_grant),
        .header_data             (header_data),
        .tex_valid               (chain_tex_valid[0]),
        .tex_first               (chain_tex_first[0]),
        .tex_pass                (chain_tex_pass[0]),
        .tex_index               (chain_tex_index[0]),
        .tex_texel               (chain_tex_texel[0]),
        .tex_footprint           (chain_tex_footprint[0]),
        .tex_tag                 (chain_tex_tag[0]),
        .cand_load               (chain_cand_load[0]),
        .cand_live               (chain_cand_live[0]),
        .cand_index              (chain_cand_index[0]),
        .cand_word               (chain_cand_word[0]),
        .cand_lane               (chain_cand_lane[0]),
        .round_start             (chain_round_start[0]),
        .round_tag               (chain_round_tag[0]),
        .round_first             (chain_round_first[0]),
        .round_last              (chain_round_last[0]),
        .round_x                 (chain_round_x[0]),
        .round_y                 (chain_round_y[0]),
        .round_footprint         (chain_round_footprint[0])
    );

    // Nothing enters the result and read-out paths from the west end
    assign chain_result_done[0] = 1'b1;
    assign chain_result_hit[0] = 1'b0;
    assign chain_result_error[0] = 24'hffffff;
    assign chain_result_lane[0] = 4'd0;
    assign chain_dump_valid[0] = 1'b0;
    assign chain_dump_data[0] = 32'd0;

    // Lane wires
    wire        lane_rst_n [0:N_LANES-1];
    wire        lane_cand_load [0:N_LANES-1];
    wire        lane_res_done [0:N_LANES-1];
    wire        lane_res_hit [0:N_LANES-1];
    wire [23:0] lane_res_error [0:N_LANES-1];
    wire [4:0]  lane_res_index [0:N_LANES-1];
    wire [3:0]  lane_res_tag [0:N_LANES-1];
    wire [31:0] lane_dump_data [0:N_LANES-1];
    wire [1:0]  lane_scan_out [0:N_LANES-1];

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : gen_spine
            spine_stage #(
                .STAGE (s)
            ) u_stage (
                .clk                 (clk),
                .reset_root          (reset_root[s]),
                .tex_valid_in        (chain_tex_valid[s]),
                .tex_first_in        (chain_tex_first[s]),
                .tex_pass_in         (chain_tex_pass[s]),
                .tex_index_in        (chain_tex_index[s]),
                .tex_texel_in        (chain_tex_texel[s]),
                .tex_footprint_in    (chain_tex_footprint[s]),
                .tex_tag_in          (chain_tex_tag[s]),
                .cand_load_in        (chain_cand_load[s]),
                .cand_live_in        (chain_cand_live[s]),
                .cand_index_in       (chain_cand_index[s]),
                .cand_word_in        (chain_cand_word[s]),
                .cand_lane_in        (chain_cand_lane[s]),
                .tex_valid_out       (chain_tex_valid[s+1]),
                .tex_first_out       (chain_tex_first[s+1]),
                .tex_pass_out        (chain_tex_pass[s+1]),
                .tex_index_out       (chain_tex_index[s+1]),
                .tex_texel_out       (chain_tex_texel[s+1]),
                .tex_footprint_out   (chain_tex_footprint[s+1]),
                .tex_tag_out         (chain_tex_tag[s+1]),
                .cand_load_out       (chain_cand_load[s+1]),
                .cand_live_out       (chain_cand_live[s+1]),
                .cand_index_out      (chain_cand_index[s+1]),
                .cand_word_out       (chain_cand_word[s+1]),
                .cand_lane_out       (chain_cand_lane[s+1]),
                .round_start_in      (chain_round_start[s]),
                .round_tag_in        (chain_round_tag[s]),
                .round_first_in      (chain_round_first[s]),
                .round_last_in       (chain_round_last[s]),
                .round_x_in          (chain_round_x[s]),
                .round_y_in          (chain_round_y[s]),
                .round_footprint_in  (chain_round_footprint[s]),
                .round_start_out     (chain_round_start[s+1]),
                .round_tag_out       (chain_round_tag[s+1]),
                .round_first_out     (chain_round_first[s+1]),
                .round_last_out      (chain_round_last[s+1]),
                .round_x_out         (chain_round_x[s+1]),
                .round_y_out         (chain_round_y[s+1]),
                .round_footprint_out (chain_round_footprint[s+1]),
                .best_error_in       (chain_best_error[s+1]),
                .best_tag_in         (chain_best_tag[s+1]),
                .dump_read_in        (chain_dump_read[s+1]),
                .dump_addr_in        (chain_dump_addr[s+1]),
                .dump_lane_in        (chain_dump_lane[s+1]),
                .best_error_out      (chain_best_error[s]),
                .best_tag_out        (chain_best_tag[s]),
                .dump_read_out       (chain_dump_read[s]),
                .dump_addr_out       (chain_dump_addr[s]),
                .dump_lane_out       (chain_dump_lane[s]),
                .tile_handed_in      (chain_tile_handed[s+1]),
                .block_read_in       (chain_block_read[s+1]),
                .tile_handed_out     (chain_tile_handed[s]),
                .block_read_out      (chain_block_read[s]),
                .result_done_in      (chain_result_done[s]),
                .result_hit_in       (chain_result_hit[s]),
                .result_error_in     (chain_result_error[s]),
                .result_lane_in      (chain_result_lane[s]),
                .dump_valid_in       (chain_dump_valid[s]),
                .dump_data_in        (chain_dump_data[s]),
                .result_done_out     (chain_result_done[s+1]),
                .result_hit_out      (chain_result_hit[s+1]),
                .result_error_out    (chain_result_error[s+1]),
                .result_lane_out     (chain_result_lane[s+1]),
                .dump_valid_out      (chain_dump_valid[s+1]),
                .dump_data_out       (chain_dump_data[s+1]),
                .lane_rst_n          (lane_rst_n[2*s]),
                .cand_load_a         (lane_cand_load[2*s]),
                .cand_load_b         (lane_cand_load[2*s+1]),
                .res_done_a          (lane_res_done[2*s]),
                .res_hit_a           (lane_res_hit[2*s]),
                .res_error_a         (lane_res_error[2*s]),
                .dump_data_a         (lane_dump_data[2*s]),
                .res_done_b          (lane_res_done[2*s+1]),
                .res_hit_b           (lane_res_hit[2*s+1]),
                .res_error_b         (lane_res_error[2*s+1]),
                .dump_data_b         (lane_dump_data[2*s+1])
            );

            // Both lanes of the pair share the stage's reset flop
            assign lane_rst_n[2*s+1] = lane_rst_n[2*s];
        end
    endgenerate

    // Lanes, lane k on spine stage k div 2
    genvar k;
    generate
        for (k = 0; k < N_LANES; k = k + 1) begin : gen_lanes
            astc_lane u_lane (
                .clk           (clk),
                .rst_n         (lane_rst_n[k]),
                .tex_valid     (chain_tex_valid[k/2+1]),
                .tex_first     (chain_tex_first[k/2+1]),
                .tex_pass      (chain_tex_pass[k/2+1]),
                .tex_index     (chain_tex_index[k/2+1]),
                .tex_texel     (chain_tex_texel[k/2+1]),
                .tex_footprint (chain_tex_footprint[k/2+1]),
                .tex_tag       (chain_tex_tag[k/2+1]),
                .cand_load     (lane_cand_load[k]),
                .cand_live     (chain_cand_live[k/2+1]),
                .cand_index    (chain_cand_index[k/2+1]),
                .cand_word     (chain_cand_word[k/2+1]),
                .best_error    (chain_best_error[k/2]),
                .best_tag      (chain_best_tag[k/2]),
                .res_done      (lane_res_done[k]),
                .res_hit       (lane_res_hit[k]),
                .res_error     (lane_res_error[k]),
                .res_index     (lane_res_index[k]),
                .res_tag       (lane_res_tag[k]),
                .dump_addr     (chain_dump_addr[k/2]),
                .dump_data     (lane_dump_data[k]),
                .scan_en       (scan_en),
                .scan_in       (2'b00),
                .scan_out      (lane_scan_out[k])
            );
        end
    endgenerate

    // Select
    wire         pack_valid;
    wire         pack_ready;
    wire [511:0] pack_result;
    wire [23:0]  pack_error;
    wire [15:0]  pack_x;
    wire [15:0]  pack_y;
    wire [2:0]   pack_footprint;

    select u_select (
        .clk             (clk),
        .reset_root      (reset_root[STAGES-1]),
        .scan_en         (scan_en),
        .round_start     (chain_round_start[STAGES]),
        .round_tag       (chain_round_tag[STAGES]),
        .round_first     (chain_round_first[STAGES]),
        .round_last      (chain_round_last[STAGES]),
        .round_x         (chain_round_x[STAGES]),
        .round_y         (chain_round_y[STAGES]),
        .round_footprint (chain_round_footprint[STAGES]),
        .result_done     (chain_result_done[STAGES]),
        .result_hit      (chain_result_hit[STAGES]),
        .result_error    (chain_result_error[STAGES]),
        .result_lane     (chain_result_lane[STAGES]),
        .best_error      (chain_best_error[STAGES]),
        .best_tag        (chain_best_tag[STAGES]),
        .dump_read       (chain_dump_read[STAGES]),
        .dump_addr       (chain_dump_addr[STAGES]),
        .dump_lane       (chain_dump_lane[STAGES]),
        .dump_valid      (chain_dump_valid[STAGES]),
        .dump_data       (chain_dump_data[STAGES]),
        .pack_valid      (pack_valid),
        .pack_ready      (pack_ready),
        .pack_result     (pack_result),
        .pack_error      (pack_error),
        .pack_x          (pack_x),
        .pack_y          (pack_y),
        .pack_footprint  (pack_footprint),
        .tile_handed     (chain_tile_handed[STAGES])
    );

    // Packer
    wire         fifo_write;
    wire [128:0] fifo_write_data;

    packer u_packer (
        .clk             (clk),
        .reset_root      (reset_root[STAGES-1]),
        .pack_valid      (pack_valid),
        .pack_ready      (pack_ready),
        .pack_result     (pack_result),
        .pack_error      (pack_error),
        .pack_x          (pack_x),
        .pack_y          (pack_y),
        .pack_footprint  (pack_footprint),
        .fifo_write      (fifo_write),
        .fifo_write_data (fifo_write_data)
    );

    // Output FIFO
    out_fifo u_out_fifo (
        .clk             (clk),
        .reset_root      (reset_root[STAGES-1]),
        .scan_en         (scan_en),
        .fifo_write      (fifo_write),
        .fifo_write_data (fifo_write_data),
        .blk_valid       (blk_valid),
        .blk_last        (blk_last),
        .blk_data        (blk_data),
        .blk_ready       (blk_ready),
        .block_read      (chain_block_read[STAGES])
    );

endmodule
