// Dot unit: 256 * (a0 * b0 + a1 * b1) + a2 * b2 + a3 * b3, registered in carry-save form,
// with each product negated when its negate bit is set.
// Each multiplier b is radix-4 Booth recoded, into four digits for the two
// weighted slots, whose multipliers fit 8 bits, and five for the others. Every partial
// product row is stored with its sign bit inverted, which adds 2^17 to the row
// and keeps it unsigned, and one constant row takes those offsets back out.
// The two words are modulo 2^34 and only their sum is meaningful.
module lane_dot (
    input  wire        clk,
    input  wire [63:0] a,
    input  wire [35:0] b,
    input  wire [3:0]  negate,
    output reg  [33:0] sum,
    output reg  [33:0] carry
);

    localparam WIDTH = 34;
    localparam ROWS = 20;

    function automatic integer row_offset(input integer slot, input integer digit);
        row_offset = 2 * digit + ((slot < 2) ? 8 : 0);
    endfunction

    function automatic integer digits(input integer slot);
        digits = (slot < 2) ? 4 : 5;
    endfunction

    function automatic integer first_row(input integer slot);
        first_row = (slot < 2) ? 4 * slot : 8 + 5 * (slot - 2);
    endfunction

    function automatic [WIDTH-1:0] bias_correction(input integer unused);
        integer slot_index;
        integer digit_index;
        reg [WIDTH-1:0] total;
        begin
            total = {WIDTH{1'b0}};
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
                for (digit_index = 0; digit_index < digits(slot_index); digit_index = digit_index + 1)
                    total = total + ({{(WIDTH-1){1'b0}}, 1'b1} << (17 + row_offset(slot_index, digit_index)));
            end
            bias_correction = ~total + 1'b1;
        end
    endfunction

    localparam [WIDTH-1:0] CORRECTION = bias_correction(0);

    // Booth partial products
    wire [17:0] product_row [0:17];
    wire [17:0] negative;

    genvar slot;
    genvar digit;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire [15:0] multiplicand = a[16*slot +: 16];
            wire [10:0] multiplier = {b[9*slot+8], b[9*slot +: 9], 1'b0};
            wire [17:0] single = {{2{multiplicand[15]}}, multiplicand};
            wire [17:0] double = {multiplicand[15], multiplicand, 1'b0};

            for (digit = 0; digit < digits(slot); digit = digit + 1) begin : g_digit
                wire [2:0] triple = multiplier[2*digit +: 3];
                wire       one = triple[1] ^ triple[0];
                wire       two = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
                wire        sign = triple[2] ^ negate[slot];
                wire [17:0] chosen = ({18{one}} & single) | ({18{two}} & double);
                wire [17:0] signed_row = chosen ^ {18{sign}};
                assign product_row[first_row(slot)+digit] = {!signed_row[17], signed_row[16:0]};
                assign negative[first_row(slot)+digit] = sign;
            end
        end
    endgenerate

    // Rows in place. The negation bit of each digit sits in the free low
    // positions of the next digit's row, and the last digits' bits go into
    // one spare row and the correction row.
    reg [WIDTH*ROWS-1:0] rows;
    integer s;
    integer d;

    always @* begin
        rows = {(WIDTH*ROWS){1'b0}};
        for (s = 0; s < 4; s = s + 1) begin
            for (d = 0; d < digits(s); d = d + 1) begin
                rows[WIDTH*(first_row(s)+d) +: WIDTH] = {{(WIDTH-18){1'b0}}, product_row[first_row(s)+d]} << row_offset(s, d);
                if (d > 0)
                    rows[WIDTH*(first_row(s)+d) + row_offset(s, d - 1)] = negative[first_row(s)+d-1];
            end
        end
        rows[WIDTH*18 + row_offset(0, 3)] = negative[3];
        rows[WIDTH*18 + row_offset(2, 4)] = negative[12];
        rows[WIDTH*19 +: WIDTH] = CORRECTION;
        rows[WIDTH*19 + row_offset(1, 3)] = negative[7];
        rows[WIDTH*19 + row_offset(3, 4)] = negative[17];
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
