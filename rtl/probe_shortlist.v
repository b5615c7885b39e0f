// Shortlist banks and their arbiter, descriptor reads ahead of probe writes
module probe_shortlist (
    input  wire        clk,
    input  wire        descriptor_read,
    input  wire [8:0]  descriptor_read_address,
    output wire [31:0] descriptor_read_data,
    input  wire        write_request,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    output wire        write_grant
);

    wire [1:0] read_bank;
    wire [1:0] write_bank;
    wire [31:0] bank_data [0:1];

    assign read_bank[0] = descriptor_read && !descriptor_read_address[8];
    assign read_bank[1] = descriptor_read && descriptor_read_address[8];
    assign write_bank[0] = write_request && !write_address[8] && !read_bank[0];
    assign write_bank[1] = write_request && write_address[8] && !read_bank[1];
    assign write_grant = write_bank[0] || write_bank[1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            sram_256x32 u_bank (
                .clk        (clk),
                .enable     (read_bank[b] || write_bank[b]),
                .write      (write_bank[b]),
                .address    (read_bank[b] ? descriptor_read_address[7:0] : write_address[7:0]),
                .write_data (write_data),
                .read_data  (bank_data[b])
            );
        end
    endgenerate

    // Read data follows the bank of the previous cycle's read
    reg read_select;

    always @(posedge clk) begin
        if (descriptor_read)
            read_select <= descriptor_read_address[8];
    end

    assign descriptor_read_data = read_select ? bank_data[1] : bank_data[0];

endmodule
