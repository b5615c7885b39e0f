// Write queue of one tile bank
// Entries are texel words, header words and zero fills. A fill entry stays at
// the head and writes one zero word per grant until it reaches its end word.
// The data registers sit behind one clock gate per entry. DEPTH must be a
// power of two, since the pointers wrap by overflow.
module top_write_queue #(
    parameter DEPTH = 4
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         push,
    input  wire         push_header,
    input  wire         push_fill,
    input  wire         push_last,
    input  wire [5:0]   push_tile,
    input  wire [3:0]   push_word,
    input  wire [3:0]   push_end,
    input  wire [127:0] push_data,
    output wire         head_valid,
    output wire         head_header,
    output wire [5:0]   head_tile,
    output wire [3:0]   head_word,
    output wire [127:0] head_data,
    input  wire         grant,
    output wire         tile_written,
    output wire         room_next
);

    localparam POINTER_BITS = $clog2(DEPTH);
    localparam COUNT_BITS = $clog2(DEPTH + 1);

    reg [POINTER_BITS-1:0] head;
    reg [POINTER_BITS-1:0] tail;
    reg [COUNT_BITS-1:0]   count;
    reg [3:0]              fill_offset;

    // Entries
    reg [DEPTH-1:0] entry_header;
    reg [DEPTH-1:0] entry_fill;
    reg [DEPTH-1:0] entry_last;
    reg [5:0]       entry_tile [0:DEPTH-1];
    reg [3:0]       entry_word [0:DEPTH-1];
    reg [3:0]       entry_end [0:DEPTH-1];
    wire [128*DEPTH-1:0] entry_data;

    always @(posedge clk) begin
        if (push) begin
            entry_header[tail] <= push_header;
            entry_fill[tail] <= push_fill;
            entry_last[tail] <= push_last;
            entry_tile[tail] <= push_tile;
            entry_word[tail] <= push_word;
            entry_end[tail] <= push_end;
        end
    end

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
            wire    data_clk;
            reg [127:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && tail == e),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= push_data;
            end

            assign entry_data[128*e +: 128] = data;
        end
    endgenerate

    // Head
    wire       head_fill = entry_fill[head];
    wire [3:0] head_end = entry_end[head];

    assign head_valid = count != 0;
    assign head_header = entry_header[head];
    assign head_tile = entry_tile[head];
    assign head_word = entry_word[head] + fill_offset;
    assign head_data = head_fill ? 128'd0 : entry_data[128*head +: 128];

    wire entry_done = !head_fill || (head_word == head_end);
    wire pop = grant && entry_done;

    assign tile_written = pop && entry_last[head];

    // Room for two more entries after this cycle, from compares on the
    // registered count so that push and pop only select among them
    wire push_only = push && !pop;
    wire pop_only = pop && !push;
    wire room_if_push = count <= DEPTH - 3;
    wire room_if_pop = count <= DEPTH - 1;
    wire room_if_same = count <= DEPTH - 2;

    assign room_next = push_only ? room_if_push : (pop_only ? room_if_pop : room_if_same);

    // Pointers
    always @(posedge clk) begin
        if (reset) begin
            head <= {POINTER_BITS{1'b0}};
            tail <= {POINTER_BITS{1'b0}};
            count <= 0;
            fill_offset <= 4'd0;
        end else begin
            count <= count + push - pop;
            if (push)
                tail <= tail + 1'b1;
            if (pop) begin
                head <= head + 1'b1;
                fill_offset <= 4'd0;
            end else if (grant) begin
                fill_offset <= fill_offset + 4'd1;
            end
        end
    end

endmodule
