// Dot unit: 256 * (a0 * b0 + a1 * b1) + a2 * b2 + a3 * b3 + addend, registered in carry-save form.
// Each multiplier is a 9-bit Booth window, a signed byte above the bit below
// it, worth byte + bit, and comes recoded as four radix-4 digits, each a one,
// two and negative flag (digit d of window w at bit 4w + d). So the high and
// low bytes of a 16-bit value are the windows [15:7] and {[7:0], 0}, with no
// carry between them. Partial product rows stay unsigned with their sign bits
// inverted, and a constant row takes those offsets back out. With accumulate
// high, the unit also adds its own registered sum and carry, so a longer dot
// product can take two cycles.
module lane_dot (
    input  wire        clk,
    input  wire [63:0] a,
    input  wire [15:0] one,
    input  wire [15:0] two,
    input  wire [15:0] negative,
    input  wire [13:0] addend,
    input  wire        accumulate,
    output reg  [33:0] sum,
    output reg  [33:0] carry
);

    localparam WIDTH = 34;
    localparam ROWS = 19;

    function automatic integer row_offset(input integer slot, input integer digit);
        row_offset = 2 * digit + ((slot < 2) ? 8 : 0);
    endfunction

    function automatic [WIDTH-1:0] bias_correction(input integer unused);
        integer slot_index;
        integer digit_index;
        reg [WIDTH-1:0] total;
        begin
            total = {WIDTH{1'b0}};
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
                for (digit_index = 0; digit_index < 4; digit_index = digit_index + 1)
                    total = total + ({{(WIDTH-1){1'b0}}, 1'b1} << (17 + row_offset(slot_index, digit_index)));
            end
            bias_correction = ~total + 1'b1;
        end
    endfunction

    localparam [WIDTH-1:0] CORRECTION = bias_correction(0);

    // Booth partial products
    wire [17:0] product_row [0:15];

    genvar slot;
    genvar digit;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire [15:0] multiplicand = a[16*slot +: 16];
            wire [17:0] single = {{2{multiplicand[15]}}, multiplicand};
            wire [17:0] double = {multiplicand[15], multiplicand, 1'b0};

            for (digit = 0; digit < 4; digit = digit + 1) begin : g_digit
                wire [17:0] chosen = ({18{one[4*slot+digit]}} & single) | ({18{two[4*slot+digit]}} & double);
                wire [17:0] signed_row = chosen ^ {18{negative[4*slot+digit]}};
                assign product_row[4*slot+digit] = {!signed_row[17], signed_row[16:0]};
            end
        end
    endgenerate

    // Rows in place
    // A digit's negation bit goes into a free low position of the next digit's
    // row. Those of the last digits go into the weighted slots' first rows and
    // the correction row, where the two that share a weight are added in two
    // bits. The addend is zero while accumulating, so the registered sum shares
    // its row.
    reg [WIDTH*ROWS-1:0] rows;
    integer s;
    integer d;

    always @* begin
        rows = {(WIDTH*ROWS){1'b0}};
        for (s = 0; s < 4; s = s + 1) begin
            for (d = 0; d < 4; d = d + 1) begin
                rows[WIDTH*(4*s+d) +: WIDTH] = {{(WIDTH-18){1'b0}}, product_row[4*s+d]} << row_offset(s, d);
                if (d > 0)
                    rows[WIDTH*(4*s+d) + row_offset(s, d - 1)] = negative[4*s+d-1];
            end
        end
        rows[WIDTH*0 + row_offset(2, 3)] = negative[11];
        rows[WIDTH*4 + row_offset(3, 3)] = negative[15];
        rows[WIDTH*16 +: WIDTH] = {{(WIDTH-14){1'b0}}, addend} | ({WIDTH{accumulate}} & sum);
        rows[WIDTH*17 +: WIDTH] = CORRECTION;
        rows[WIDTH*17 + row_offset(0, 3)] = negative[3] ^ negative[7];
        rows[WIDTH*17 + row_offset(0, 3) + 1] = negative[3] & negative[7];
        rows[WIDTH*18 +: WIDTH] = {WIDTH{accumulate}} & carry;
    end

    wire [WIDTH-1:0] tree_sum;
    wire [WIDTH-1:0] tree_carry;

    lane_csa_tree #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    always @(posedge clk) begin
        sum <= tree_sum;
        carry <= tree_carry;
    end

endmodule
