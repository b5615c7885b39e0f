// Probe descriptor writer: the first L template rows of a tile into its shortlist slot
module probe_writer #(
    parameter RANKS = 10
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               load,
    input  wire [3:0]         load_tile,
    input  wire [2:0]         load_footprint,
    input  wire [5:0]         load_length,
    input  wire               load_cem,
    input  wire [1:0]         load_channel,
    input  wire [4*RANKS-1:0] load_ranked,
    output reg                busy,
    output wire               write_request,
    output wire [8:0]         write_address,
    output wire [31:0]        write_data,
    input  wire               write_grant,
    output reg                list_done
);

    `include "astc_tables.vh"

    // Tile settings
    reg [3:0]         tile;
    reg [2:0]         footprint;
    reg [4:0]         last_row;
    reg               cem;
    reg [1:0]         channel;
    reg [4*RANKS-1:0] ranked;

    always @(posedge clk) begin
        if (load) begin
            tile <= load_tile;
            footprint <= load_footprint;
            last_row <= load_length[4:0] - 5'd1;
            cem <= load_cem;
            channel <= load_channel;
            ranked <= load_ranked;
        end
    end

    // Next row
    reg  [4:0]  row_index;
    reg         row_pending;

    wire [11:0] row = template_row(footprint, row_index);
    wire        row_two = row[0];
    wire        row_dual = row[7];
    wire [3:0]  row_rank = row[11:8];
    wire [3:0]  seed_position = ranked[4 * row_rank +: 4];
    wire [9:0]  seed = seed_table(seed_position);
    wire [31:0] row_word = {11'd0, row_dual ? channel : 2'b00, row_dual, cem, row[6:3], row[2:1], row_two ? seed : 10'd0, row_two};

    // Held descriptor, waiting for its bank. A row is taken only into an
    // empty holding register, so the grant, which arrives late from the
    // sequencer's read, never reaches the row lookup. This gives one write
    // every two cycles, well inside the round.
    reg        held_valid;
    reg [4:0]  held_index;
    reg [31:0] held_word;

    wire advance = row_pending && !held_valid;
    wire list_end = write_grant && (held_index == last_row);

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            row_pending <= 1'b0;
            held_valid <= 1'b0;
            list_done <= 1'b0;
        end else begin
            if (load) begin
                busy <= 1'b1;
                row_pending <= 1'b1;
                held_valid <= 1'b0;
            end else begin
                if (advance) begin
                    row_pending <= row_index != last_row;
                    held_valid <= 1'b1;
                end else if (write_grant) begin
                    held_valid <= 1'b0;
                end
                if (list_end)
                    busy <= 1'b0;
            end
            list_done <= list_end;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            row_index <= 5'd0;
        end else if (advance) begin
            row_index <= row_index + 5'd1;
            held_index <= row_index;
            held_word <= row_word;
        end
    end

    assign write_request = held_valid;
    assign write_address = {tile[0], tile[3:1], held_index};
    assign write_data = held_word;

endmodule
