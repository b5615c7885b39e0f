// Tile buffer
// Two sram_256x128 banks hold 16 slots of 16 words each, tile t in bank t mod 2
// and slot (t div 2) mod 16, texel words from word 0 and the header in word 15.
// Each bank has its own write queue and a fixed-priority arbiter (stream
// read, header read, probe read, then writer), so a write that waits for one
// bank does not hold up the other. Complete tiles go to the probe in order,
// with the footprint and length read back from the header word.
module tile_buffer (
    input  wire         clk,
    input  wire         reset_root,
    input  wire         scan_en,
    input  wire         close_valid,
    input  wire [5:0]   close_tile,
    input  wire [3:0]   close_word,
    input  wire [3:0]   close_end,
    input  wire         write_valid,
    input  wire         write_header,
    input  wire         write_last,
    input  wire [5:0]   write_tile,
    input  wire [3:0]   write_word,
    input  wire [127:0] write_data,
    output wire         write_room,
    output reg          probe_tile_valid,
    input  wire         probe_tile_ready,
    output reg  [2:0]   probe_tile_footprint,
    output reg  [5:0]   probe_tile_length,
    input  wire         probe_read_request,
    input  wire [8:0]   probe_read_address,
    output wire         probe_read_grant,
    output wire [127:0] probe_read_data,
    input  wire         stream_read,
    input  wire [8:0]   stream_address,
    output wire [127:0] stream_data,
    input  wire         stream_release,
    input  wire         header_read,
    input  wire [4:0]   header_address,
    output wire         header_grant,
    output wire [45:0]  header_data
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

    localparam QUEUE_DEPTH = 4;

    // Released tiles, in tile order
    reg [5:0] tiles_released;

    always @(posedge clk) begin
        if (reset)
            tiles_released <= 6'd0;
        else if (stream_release)
            tiles_released <= tiles_released + 6'd1;
    end

    // Probe hand-over state
    localparam [1:0] REPORT_IDLE  = 2'd0;
    localparam [1:0] REPORT_FETCH = 2'd1;
    localparam [1:0] REPORT_WAIT  = 2'd2;
    localparam [1:0] REPORT_VALID = 2'd3;

    reg [1:0] report_state;
    reg [5:0] report_tile;
    wire      report_bank = report_tile[0];
    wire      fetch_request = report_state == REPORT_FETCH;

    // Per-bank queues and arbiters
    wire [1:0]   bank_written;
    wire [1:0]   bank_header_grant;
    wire [1:0]   bank_fetch_grant;
    wire [1:0]   bank_probe_grant;
    wire [255:0] bank_read_data;
    wire [1:0]   bank_room;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : gen_bank
            // Queue
            wire close_here = close_valid && close_tile[0] == b;
            wire write_here = write_valid && write_tile[0] == b;

            wire         head_valid;
            wire         head_header;
            wire [5:0]   head_tile;
            wire [3:0]   head_word;
            wire [127:0] head_data;
            wire         writer_grant;

            top_write_queue #(
                .DEPTH (QUEUE_DEPTH)
            ) u_queue (
                .clk          (clk),
                .reset        (reset),
                .scan_en      (scan_en),
                .push         (close_here || write_here),
                .push_header  (!close_here && write_header),
                .push_fill    (close_here),
                .push_last    (close_here || write_last),
                .push_tile    (close_here ? close_tile : write_tile),
                .push_word    (close_here ? close_word : write_word),
                .push_end     (close_end),
                .push_data    (write_data),
                .head_valid   (head_valid),
                .head_header  (head_header),
                .head_tile    (head_tile),
                .head_word    (head_word),
                .head_data    (head_data),
                .grant        (writer_grant),
                .tile_written (bank_written[b]),
                .room_next    (bank_room[b])
            );

            // A header waits until the slot's previous tile is released
            wire [5:0] tiles_ahead = head_tile - tiles_released;
            wire       writer_request = head_valid && (!head_header || !tiles_ahead[5]);

            // Arbiter
            wire stream_hit = stream_read && stream_address[8] == b;
            wire header_hit = header_read && header_address[4] == b && !stream_hit;
            wire fetch_hit = fetch_request && report_bank == b && !stream_hit && !header_hit;
            wire reads_above_probe = stream_hit || header_hit || fetch_hit;
            wire probe_hit = probe_read_request && probe_read_address[8] == b && !reads_above_probe;

            assign writer_grant = writer_request && !reads_above_probe && !probe_hit;
            assign bank_header_grant[b] = header_hit;
            assign bank_fetch_grant[b] = fetch_hit;
            assign bank_probe_grant[b] = probe_hit;

            reg [7:0] address;

            always @* begin
                if (stream_hit)
                    address = stream_address[7:0];
                else if (header_hit)
                    address = {header_address[3:0], 4'hf};
                else if (fetch_hit)
                    address = {report_tile[4:1], 4'hf};
                else if (probe_hit)
                    address = probe_read_address[7:0];
                else
                    address = {head_tile[4:1], head_word};
            end

            sram_256x128 u_bank (
                .clk        (clk),
                .enable     (reads_above_probe || probe_hit || writer_grant),
                .write      (writer_grant),
                .address    (address),
                .write_data (head_data),
                .read_data  (bank_read_data[128*b +: 128])
            );
        end
    endgenerate

    // Two entries must stay free in each queue: one for the beat in the
    // port's input register and one for the beat that rsv_ready lets in next.
    assign write_room = bank_room[0] && bank_room[1];
    assign header_grant = |bank_header_grant;
    assign probe_read_grant = |bank_probe_grant;

    // Read data return, one bank select per reader
    reg stream_bank;
    reg header_bank;
    reg fetch_bank;
    reg probe_bank;

    always @(posedge clk) begin
        stream_bank <= stream_address[8];
        header_bank <= header_address[4];
        fetch_bank <= report_bank;
        probe_bank <= probe_read_address[8];
    end

    wire [127:0] read_data_0 = bank_read_data[127:0];
    wire [127:0] read_data_1 = bank_read_data[255:128];
    wire [127:0] fetch_data = fetch_bank ? read_data_1 : read_data_0;

    assign stream_data = stream_bank ? read_data_1 : read_data_0;
    assign header_data = header_bank ? read_data_1[45:0] : read_data_0[45:0];
    assign probe_read_data = probe_bank ? read_data_1 : read_data_0;

    // Written tiles per bank, not yet handed to the probe
    reg [4:0] written_count [0:1];

    wire report_done = probe_tile_valid && probe_tile_ready;

    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (reset)
                written_count[k] <= 5'd0;
            else
                written_count[k] <= written_count[k] + {4'd0, bank_written[k]} - {4'd0, report_done && report_bank == k[0]};
        end
    end

    // Hand-over to the probe
    always @(posedge clk) begin
        if (reset) begin
            report_state <= REPORT_IDLE;
            report_tile <= 6'd0;
            probe_tile_valid <= 1'b0;
        end else begin
            case (report_state)
                REPORT_IDLE: begin
                    if (written_count[report_bank] != 5'd0)
                        report_state <= REPORT_FETCH;
                end
                REPORT_FETCH: begin
                    if (|bank_fetch_grant)
                        report_state <= REPORT_WAIT;
                end
                REPORT_WAIT: begin
                    report_state <= REPORT_VALID;
                    probe_tile_valid <= 1'b1;
                end
                default: begin
                    if (probe_tile_ready) begin
                        report_state <= REPORT_IDLE;
                        report_tile <= report_tile + 6'd1;
                        probe_tile_valid <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (report_state == REPORT_WAIT) begin
            probe_tile_footprint <= fetch_data[34:32];
            probe_tile_length <= fetch_data[45:40];
        end
    end

endmodule
