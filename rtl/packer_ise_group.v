// Packed trit or quint bits of one integer sequence encoding group
module packer_ise_group (
    input  wire       quint,
    input  wire [2:0] digit_0,
    input  wire [2:0] digit_1,
    input  wire [2:0] digit_2,
    input  wire [2:0] digit_3,
    input  wire [2:0] digit_4,
    output reg  [7:0] packed_bits
);

    // Where several packed values decode to the same digits, we pick the
    // largest, as the reference model and the reference encoder's tables do.

    // Trits
    wire [1:0] t0 = digit_0[1:0];
    wire [1:0] t1 = digit_1[1:0];
    wire [1:0] t2 = digit_2[1:0];
    wire [1:0] t3 = digit_3[1:0];
    wire [1:0] t4 = digit_4[1:0];

    wire trit_special = (t3 == 2'd2) && (t4 == 2'd2);

    reg [4:0] trit_low;
    reg [1:0] trit_low_t0;
    reg [7:0] trit_bits;

    always @* begin
        if (t0 != 2'd2)
            trit_low_t0 = t0;
        else if (trit_special || !t1[0])
            trit_low_t0 = 2'b11;
        else
            trit_low_t0 = 2'b10;

        if (t2 == 2'd2 && t1 == 2'd2)
            trit_low = {trit_special, 2'b11, t0};
        else if (t2 == 2'd2)
            trit_low = {t1[0], trit_low_t0, 2'b11};
        else
            trit_low = {t2[0], t1, t0};

        if (trit_special)
            trit_bits = {trit_low[4:2], 3'b111, trit_low[1:0]};
        else if (t4 == 2'd2)
            trit_bits = {t3[0], 2'b11, trit_low};
        else
            trit_bits = {t4[0], t3, trit_low};
    end

    // Quints
    wire [2:0] q0 = digit_0;
    wire [2:0] q1 = digit_1;
    wire [2:0] q2 = digit_2;

    reg [4:0] quint_low;
    reg [6:0] quint_bits;

    always @* begin
        if (q1 == 3'd4)
            quint_low = {q0[1:0], 3'b101};
        else
            quint_low = {q1[1:0], q0};

        if (q1 == 3'd4 && q0 == 3'd4)
            quint_bits = {2'b00, q2[2] ? 2'b11 : q2[1:0], 2'b11, q2[2]};
        else if (q2 == 3'd4)
            quint_bits = {~quint_low[2:1], quint_low[4:3], 2'b11, quint_low[0]};
        else
            quint_bits = {q2[1:0], quint_low};
    end

    always @* begin
        if (quint)
            packed_bits = {1'b0, quint_bits};
        else
            packed_bits = trit_bits;
    end

endmodule
