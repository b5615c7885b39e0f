// Output FIFO
// One sram_256x128 holds 128 blocks as header and block word pairs, so a
// word's address parity gives blk_last. Packer writes always take the macro,
// and the port reads in the other cycles into a two-word output buffer. The
// buffer's head register drives the block port directly and holds while
// blk_ready is low.
module out_fifo (
    input  wire         clk,
    input  wire         reset_root,
    input  wire         scan_en,
    input  wire         fifo_write,
    input  wire [128:0] fifo_write_data,
    output reg          blk_valid,
    output reg          blk_last,
    output reg  [127:0] blk_data,
    input  wire         blk_ready,
    output reg          block_read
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

    reg [8:0] write_pointer;
    reg [8:0] read_pointer;

    // Output buffer: the head drives the port, the spare holds a second word
    reg         spare_valid;
    reg         spare_last;
    reg [127:0] spare_data;
    reg         landing;
    reg         landing_last;

    // Reads are issued only into room that is certain without blk_ready,
    // which keeps the port input off the macro's enable path.
    wire words_stored = write_pointer != read_pointer;
    wire buffer_room = !(blk_valid && spare_valid) && !((blk_valid || spare_valid) && landing);
    wire read = !fifo_write && words_stored && buffer_room;
    wire pop = blk_valid && blk_ready;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 9'd0;
            read_pointer <= 9'd0;
        end else begin
            if (fifo_write)
                write_pointer <= write_pointer + 9'd1;
            if (read)
                read_pointer <= read_pointer + 9'd1;
        end
    end

    wire [127:0] read_data;

    sram_256x128 u_macro (
        .clk        (clk),
        .enable     (fifo_write || read),
        .write      (fifo_write),
        .address    (fifo_write ? write_pointer[7:0] : read_pointer[7:0]),
        .write_data (fifo_write_data[127:0]),
        .read_data  (read_data)
    );

    // The header word sits at an even address and its block word at the next
    // one. The credit is returned a cycle after the block word leaves the
    // macro and then travels west along the spine, which is on the safe side.
    always @(posedge clk) begin
        if (reset) begin
            landing <= 1'b0;
            block_read <= 1'b0;
        end else begin
            landing <= read;
            block_read <= read && read_pointer[0];
        end
    end

    always @(posedge clk) begin
        landing_last <= read_pointer[0];
    end

    // A landing word goes to the head when the head is free or leaves this
    // cycle with no spare behind it, and to the spare otherwise.
    wire head_free = !blk_valid || (pop && !spare_valid);
    wire head_from_spare = pop && spare_valid;
    wire land_head = landing && head_free;
    wire land_spare = landing && !head_free;

    // blk_valid clears on reset_next, so that it is low in the first cycle of
    // reset as well.
    always @(posedge clk) begin
        if (reset || reset_next) begin
            blk_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            blk_valid <= land_head || head_from_spare || (blk_valid && !pop);
            spare_valid <= land_spare || (spare_valid && !pop);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            blk_last <= 1'b0;
        end else if (head_from_spare) begin
            blk_last <= spare_last;
        end else if (land_head) begin
            blk_last <= landing_last;
        end
    end

    always @(posedge clk) begin
        if (land_spare)
            spare_last <= landing_last;
    end

    // Head and spare data, behind clock gates. The gates open on every cycle
    // in which a word may move, and the registers hold by their own select,
    // so that blk_ready reaches only the selects and never a gate's enable.
    wire head_clk;
    wire spare_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (landing || spare_valid),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (landing),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge head_clk) begin
        if (head_from_spare)
            blk_data <= spare_data;
        else if (land_head)
            blk_data <= read_data;
    end

    always @(posedge spare_clk) begin
        if (land_spare)
            spare_data <= read_data;
    end

endmodule
