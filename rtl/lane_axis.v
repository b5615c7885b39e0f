// Principal axes of both partitions in gap 1, and the texel projections of pass 2.
// Four dot units do every product: the scatter entries first, four a cycle,
// then three power-iteration steps per partition. Each unit owns one matrix
// row and takes two cycles for it, columns 0 and 1 and then columns 2 and 3
// added to its own sum, with the partitions interleaved so that one issues
// rows while the other's are summed and normalized. In pass 2 the first pair
// projects a texel a cycle.
module lane_axis (
    input  wire         clk,
    input  wire         reset,
    input  wire         gap_clk,
    input  wire         scan_en,
    input  wire         live,
    input  wire         start,
    input  wire [3:0]   active,
    input  wire [11:0]  count,
    input  wire [111:0] sums,
    input  wire [439:0] products,
    input  wire         project_next,
    input  wire         project_partition,
    input  wire [31:0]  project_texel,
    output wire         busy,
    output wire [24:0]  projection
);

    // A scatter entry takes n * q as 256 * n * q[21:8] + n * q[7:0], and
    // -s[c] * s[d] as ~s[c] times the Booth windows of s[d], plus s[d].
    // Entry e of a partition is the pair (c, d), c <= d, in the order
    // (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3).
    function automatic [3:0] entry_of(input [1:0] first, input [1:0] second);
        reg [1:0] low;
        reg [1:0] high;
        begin
            low = (first < second) ? first : second;
            high = (first < second) ? second : first;
            case (low)
                2'd0: entry_of = {2'b00, high};
                2'd1: entry_of = 4'd3 + {2'b00, high};
                2'd2: entry_of = 4'd5 + {2'b00, high};
                default: entry_of = 4'd9;
            endcase
        end
    endfunction

    // Diagonal entries are never negative, so they need no negation
    function automatic diagonal_entry(input integer entry);
        diagonal_entry = entry == 0 || entry == 4 || entry == 7 || entry == 9;
    endfunction

    function automatic [3:0] pair_of(input [3:0] entry);
        case (entry)
            4'd0: pair_of = 4'b0000;
            4'd1: pair_of = 4'b0001;
            4'd2: pair_of = 4'b0010;
            4'd3: pair_of = 4'b0011;
            4'd4: pair_of = 4'b0101;
            4'd5: pair_of = 4'b0110;
            4'd6: pair_of = 4'b0111;
            4'd7: pair_of = 4'b1010;
            4'd8: pair_of = 4'b1011;
            default: pair_of = 4'b1111;
        endcase
    endfunction

    // Scatter entry of dot unit k in issue phase i, and its partition. Every
    // slot s reads unit s mod 4. The second partition's entries 6 to 9 go to
    // units 2, 3, 0, 1 for that, and unit 0 takes entry 8 first and entry 0
    // last, so that no unit starts on a diagonal entry.
    function automatic [3:0] issue_entry(input integer unit, input integer phase);
        case (phase)
            0: issue_entry = (unit == 0) ? 4'd8 : 4'(unit);
            1: issue_entry = 4'(4 + unit);
            2: issue_entry = (unit == 0) ? 4'd0 : (unit == 1) ? 4'd9 : 4'((unit + 2) % 4);
            3: issue_entry = 4'(2 + unit);
            default: issue_entry = 4'(6 + (unit + 2) % 4);
        endcase
    endfunction

    function automatic integer issue_partition(input integer unit, input integer phase);
        issue_partition = (phase > 2 || (phase == 2 && unit >= 2)) ? 1 : 0;
    endfunction

    // Phase at whose end scatter slot s is first written, a cycle after its
    // entry reaches the row registers
    function automatic integer slot_phase(input integer slot);
        case (slot)
            1, 2, 3, 8: slot_phase = 2;
            4, 5, 6, 7: slot_phase = 3;
            0, 9, 10, 11: slot_phase = 4;
            default: slot_phase = 5;
        endcase
    endfunction

    // Sequence
    // step[i] is high in phase i, phase 0 being the cycle after start:
    //
    //   phase  work
    //   0-4    dot units on the scatter entries, the first partition's in
    //          phases 0-2 and the second's in 2-4. Totals reach the row
    //          registers a cycle later and their slots a cycle after that.
    //   4, 5   first partition: measure k, then shift and find the start
    //          column
    //   6, 7   second partition: the same
    //   6, 8   start column of each partition into the row registers
    //   7, 9   normalize the start columns
    //   8-19   matrix rows, each partition's step taking two cycles
    //          (columns 0-1, then 2-3) and the partitions in turn. A
    //          partition's rows land in an even phase, 10 to 20, and are
    //          normalized in the odd phase after it.
    //
    // The second partition's axis is written at the end of phase 21.
    reg [21:0] step;

    always @(posedge clk) begin
        if (reset)
            step <= 22'd0;
        else
            step <= {step[20:0], start};
    end

    reg project_issue;
    reg project_stage;

    always @(posedge clk) begin
        if (reset) begin
            project_issue <= 1'b0;
            project_stage <= 1'b0;
        end else begin
            project_issue <= project_next;
            project_stage <= project_issue;
        end
    end

    wire running = |step;

    assign busy = running || project_issue || project_stage;

    // Accumulate selects
    // The row of an unused channel is zero whatever a unit adds, so each
    // unit's select carries its own channel's bit, which keeps the four apart
    // as flops and each one's fanout within its unit.
    wire matrix_next = |step[18:7];
    wire partition_next = step[9] || step[10] || step[13] || step[14] || step[17] || step[18];
    wire second_next = step[8] || step[10] || step[12] || step[14] || step[16] || step[18];
    wire [4:0] issue_next = {step[3:0], start};
    reg        pick_accumulate [0:3];

    genvar unit_index;
    generate
        for (unit_index = 0; unit_index < 4; unit_index = unit_index + 1) begin : g_pick_unit
            always @(posedge clk) begin
                if (reset)
                    pick_accumulate[unit_index] <= 1'b0;
                else
                    pick_accumulate[unit_index] <= matrix_next && second_next && active[unit_index];
            end
        end
    endgenerate

    // Scaled matrices and operand registers
    // Every operand is registered a cycle ahead, except in the first scatter
    // phase, whose moments are only final at its start. So each unit's first
    // operands are wired straight from the moments, and the registers hold
    // every later operand XOR those, which keeps a select out of the dot
    // units' inputs. The moments hold still until the next round's pass 1. A
    // multiplicand register holds slots 0 to 2, since slot 3 always repeats
    // slot 1, and a multiplier register the Booth digits of the four windows.
    wire [15:0] scaled [0:1][0:9];
    reg  [47:0] multiplicand [0:3];
    reg  [47:0] multiplier [0:3];
    reg  [13:0] addend [0:3];

    // Dot unit operands
    reg  [63:0] dot_a [0:3];
    reg  [47:0] dot_b [0:3];
    reg  [13:0] dot_addend [0:3];
    wire [33:0] dot_sum [0:3];
    wire [33:0] dot_carry [0:3];

    // Scatter operands, {addend, a, b} of every entry
    wire [113:0] scatter_operands [0:1][0:9];

    genvar part_of;
    genvar entry_in;
    generate
        for (part_of = 0; part_of < 2; part_of = part_of + 1) begin : g_operand_partition
            for (entry_in = 0; entry_in < 10; entry_in = entry_in + 1) begin : g_operand_entry
                localparam [3:0] PAIR = pair_of(entry_in);
                wire [21:0] product_value = products[22 * (10 * part_of + entry_in) +: 22];
                wire [13:0] first_sum = sums[14 * (4 * part_of + 32'(PAIR[3:2])) +: 14];
                wire [13:0] second_sum = sums[14 * (4 * part_of + 32'(PAIR[1:0])) +: 14];
                wire [5:0]  partition_count = count[6 * part_of +: 6];
                assign scatter_operands[part_of][entry_in] = {second_sum,
                                                              2'b11, ~first_sum, 8'd0, product_value[7:0], 2'b11, ~first_sum, 2'b00, product_value[21:8],
                                                              second_sum[7:0], 1'b0, 2'b00, partition_count, 1'b0, 2'b00, second_sum[13:7], 2'b00, partition_count, 1'b0};
            end
        end
    endgenerate

    // Booth recoding of four 9-bit windows into {negative, two, one}, digit
    // d of window w at bit 4w + d of each
    function automatic [47:0] booth_digits(input [35:0] windows);
        reg [2:0]  triple;
        reg [15:0] one;
        reg [15:0] two;
        reg [15:0] negative;
        integer    digit;
        begin
            for (digit = 0; digit < 16; digit = digit + 1) begin
                triple = windows[9*(digit/4) + 2*(digit%4) +: 3];
                one[digit] = triple[1] ^ triple[0];
                two[digit] = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
                negative[digit] = triple[2];
            end
            booth_digits = {negative, two, one};
        end
    endfunction

    integer k;
    integer i;

    // First operands, {addend, slots 0 to 2, multiplier digits}
    reg [109:0] first_operands [0:3];

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            first_operands[k] = {scatter_operands[0][issue_entry(k, 0)][113:100],
                                 scatter_operands[0][issue_entry(k, 0)][83:36],
                                 booth_digits(scatter_operands[0][issue_entry(k, 0)][35:0])};
            {dot_addend[k], dot_a[k][47:0], dot_b[k]} = {addend[k], multiplicand[k], multiplier[k]} ^ first_operands[k];
            dot_a[k][63:48] = dot_a[k][31:16];
        end
    end

    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_dot
            lane_dot u_dot (
                .clk        (gap_clk),
                .a          (dot_a[unit]),
                .one        (dot_b[unit][15:0]),
                .two        (dot_b[unit][31:16]),
                .negative   (dot_b[unit][47:32]),
                .addend     (dot_addend[unit]),
                .accumulate (pick_accumulate[unit]),
                .sum        (dot_sum[unit]),
                .carry      (dot_carry[unit])
            );
        end
    endgenerate

    // Sums
    // A unit's total is a scatter entry or, after its second cycle, a whole
    // matrix row. The first pair's totals add up to a projection.
    wire [33:0] unit_total [0:3];
    wire [31:0] unit_extent [0:3];

    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit_total
            wire [31:0] half_sum = dot_sum[unit][31:0] ^ dot_carry[unit][31:0];
            wire [31:0] either = dot_sum[unit][31:0] | dot_carry[unit][31:0];
            wire [31:0] zero_bit = ~(half_sum ^ {either[30:0], 1'b0});
            reg  [31:0] low_zero;
            integer     bit_index;

            assign unit_total[unit] = dot_sum[unit] + dot_carry[unit];

            // Low bits of the total all zero, from the carry-save pair
            // The low b bits of sum + carry are zero exactly when those of
            // sum ^ carry equal those of (sum | carry) << 1, so this does not
            // wait on the carry chain.
            always @* begin
                for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                    low_zero[bit_index] = &(zero_bit | ~((32'd1 << bit_index) - 32'd1));
            end

            // Top bit of the magnitude, found without the sign, which is the
            // last bit out of the carry chain. A bit that differs from the one
            // above it marks the top of the total or of its complement, and
            // the total's lowest set bit adds the one the complement lacks
            // when the total is minus a power of two. Bits below the top are
            // not the magnitude's, and this holds for any total above -2^32
            // (rows stay within 2^31).
            assign unit_extent[unit] = (unit_total[unit][31:0] ^ unit_total[unit][32:1]) | (unit_total[unit][31:0] & low_zero);
        end
    endgenerate

    wire [24:0] projection_sum;
    wire [24:0] projection_carry;

    lane_csa_tree #(
        .ROWS  (4),
        .WIDTH (25)
    ) u_projection_tree (
        .rows  ({dot_carry[1][24:0], dot_sum[1][24:0], dot_carry[0][24:0], dot_sum[0][24:0]}),
        .sum   (projection_sum),
        .carry (projection_carry)
    );

    reg  [24:0] projection_value;
    wire        projection_clk;

    clock_gate u_projection_gate (
        .clk         (clk),
        .enable      (live && project_stage),
        .test_enable (scan_en),
        .gated_clk   (projection_clk)
    );

    always @(posedge projection_clk) begin
        projection_value <= projection_sum + projection_carry;
    end

    assign projection = projection_value;

    // Matrix rows and their largest magnitude
    // A partition's four rows land together, in the even phases 10 to 20.
    // The row stage also ORs a word per row whose top bit is that of the
    // row's magnitude, which is all the normalize stage needs to find the
    // length. In phases 6 and 8 the same registers take the start column, so
    // the normalize stage always reads them, and in phases 1 to 5 the scatter
    // entries.
    reg  [32:0] row_value [0:3];
    reg  [31:0] row_magnitude;
    reg  [31:0] magnitude_or;
    wire        rows_clk;

    clock_gate u_rows_gate (
        .clk         (clk),
        .enable      (live && (|step[6:1] || step[8] || step[10] || step[12] || step[14] || step[16] || step[18] || step[20])),
        .test_enable (scan_en),
        .gated_clk   (rows_clk)
    );

    always @* begin
        magnitude_or = 32'd0;
        for (k = 0; k < 4; k = k + 1)
            magnitude_or = magnitude_or | unit_extent[k];
    end

    // Scatter entries
    // A unit's total goes through the row registers into its slot. The second
    // partition's entries 0 to 5 land while the first partition is still
    // being scaled, so they take spare slots 10 to 15. Its entries 6 to 9
    // land after that, in slots 6 to 9.
    wire [27:0] scatter [0:15];

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin : g_scatter_slot
            localparam FIRST_PHASE = slot_phase(slot_index);
            localparam SECOND = slot_index >= 6 && slot_index <= 9;
            wire       slot_clk;
            reg [27:0] entry_value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (live && (step[FIRST_PHASE] || (SECOND && step[6]))),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry_value <= row_value[slot_index % 4][27:0];
            end

            assign scatter[slot_index] = entry_value;
        end
    endgenerate

    // Scale: k, then S = M >>> k
    wire        scale_second = step[6] || step[7];
    wire        scale_measure = step[4] || step[6];
    wire        scale_shift_first = step[5];
    wire        scale_shift_second = step[7];
    wire [27:0] scale_input [0:9];
    wire [27:0] measure_input [0:9];
    reg  [26:0] scale_or;
    reg  [3:0]  scale_shift;
    wire        measure_clk;

    // An entry with an unused channel reads as zero. Each partition's last
    // entries are still in the row registers when their scale is measured,
    // so the measure reads those there.
    genvar e;
    generate
        for (e = 0; e < 10; e = e + 1) begin : g_scale_input
            localparam [3:0] PAIR = pair_of(e);
            localparam LAST_FIRST = e == 0 || e == 9;
            localparam LAST_SECOND = e >= 6;
            wire used = active[PAIR[3:2]] && active[PAIR[1:0]];
            wire in_rows = (LAST_FIRST && step[4]) || (LAST_SECOND && step[6]);

            if (e < 6) begin : g_spare
                assign scale_input[e] = (scale_second ? scatter[10+e] : scatter[e]) & {28{used}};
            end else begin : g_shared
                assign scale_input[e] = scatter[e] & {28{used}};
            end
            assign measure_input[e] = in_rows ? row_value[e % 4][27:0] & {28{used}} : scale_input[e];
        end
    endgenerate

    // k is the top set bit position of the OR less 14, or zero below bit 15
    reg [3:0] scale_next;

    always @* begin
        scale_or = 27'd0;
        for (k = 0; k < 10; k = k + 1)
            scale_or = scale_or | ((diagonal_entry(k) || !measure_input[k][27]) ? measure_input[k][26:0] : 27'(-measure_input[k]));
        scale_next = 4'd0;
        for (k = 15; k < 27; k = k + 1) begin
            if (scale_or[k])
                scale_next = 4'(k - 14);
        end
    end

    clock_gate u_measure_gate (
        .clk         (clk),
        .enable      (live && scale_measure),
        .test_enable (scan_en),
        .gated_clk   (measure_clk)
    );

    always @(posedge measure_clk) begin
        scale_shift <= scale_next;
    end

    genvar part_index;
    generate
        for (part_index = 0; part_index < 2; part_index = part_index + 1) begin : g_scaled
            wire       scaled_clk;
            reg [15:0] scaled_entry [0:9];
            integer    entry_index;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (live && (part_index == 0 ? scale_shift_first : scale_shift_second)),
                .test_enable (scan_en),
                .gated_clk   (scaled_clk)
            );

            always @(posedge scaled_clk) begin
                for (entry_index = 0; entry_index < 10; entry_index = entry_index + 1)
                    scaled_entry[entry_index] <= 16'($signed(scale_input[entry_index]) >>> scale_shift);
            end

            for (e = 0; e < 10; e = e + 1) begin : g_view
                assign scaled[part_index][e] = scaled_entry[e];
            end
        end
    endgenerate

    // Start column
    // The first largest scaled diagonal is found in the shift cycle, since
    // diagonals are never negative and so M >>> k compares as M with its low
    // k bits cleared. The next cycle loads that column of the scaled matrix
    // and its magnitude into the row registers.
    wire        start_row = step[6] || step[8];
    wire        start_partition = step[8];
    wire [26:0] kept_bits = ~((27'd1 << scale_shift) - 27'd1);
    reg  [26:0] diagonal [0:3];
    reg  [5:0]  greater;
    reg  [1:0]  first_largest;
    reg  [1:0]  start_column;
    reg  [15:0] entry_magnitude [0:9];
    reg  [15:0] column_or [0:3];
    reg  [15:0] start_value [0:3];
    wire        start_clk;
    integer j;

    always @* begin
        for (k = 0; k < 4; k = k + 1)
            diagonal[k] = scale_input[entry_of(2'(k), 2'(k))][26:0] & kept_bits;
        greater[0] = diagonal[1] > diagonal[0];
        greater[1] = diagonal[2] > diagonal[0];
        greater[2] = diagonal[3] > diagonal[0];
        greater[3] = diagonal[2] > diagonal[1];
        greater[4] = diagonal[3] > diagonal[1];
        greater[5] = diagonal[3] > diagonal[2];
        if (greater[2] && greater[4] && greater[5])
            first_largest = 2'd3;
        else if (greater[1] && greater[3] && !greater[5])
            first_largest = 2'd2;
        else if (greater[0] && !greater[3] && !greater[4])
            first_largest = 2'd1;
        else
            first_largest = 2'd0;
    end

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (live && (scale_shift_first || scale_shift_second)),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk) begin
        start_column <= first_largest;
    end

    always @* begin
        for (k = 0; k < 10; k = k + 1)
            entry_magnitude[k] = (diagonal_entry(k) || !scaled[start_partition][k][15]) ? scaled[start_partition][k] : -scaled[start_partition][k];
        for (j = 0; j < 4; j = j + 1) begin
            column_or[j] = 16'd0;
            for (k = 0; k < 4; k = k + 1)
                column_or[j] = column_or[j] | entry_magnitude[entry_of(2'(k), 2'(j))];
        end
        for (k = 0; k < 4; k = k + 1)
            start_value[k] = scaled[start_partition][entry_of(2'(k), start_column)];
    end

    always @(posedge rows_clk) begin
        for (k = 0; k < 4; k = k + 1)
            row_value[k] <= start_row ? {{17{start_value[k][15]}}, start_value[k]} : unit_total[k][32:0];
        row_magnitude <= start_row ? {16'd0, column_or[start_column]} : magnitude_or;
    end

    // Normalize
    wire        normalize_start = step[7] || step[9];
    wire        normalize_step = step[11] || step[13] || step[15] || step[17] || step[19] || step[21];
    wire        normalize_partition = step[9] || step[13] || step[17] || step[21];
    wire [67:0] normalized;

    lane_normalize u_normalize (
        .value     ({row_value[3], row_value[2], row_value[1], row_value[0]}),
        .magnitude (row_magnitude),
        .result    (normalized)
    );

    // Vectors
    // Each partition keeps its own, which pass 2 projects on.
    wire        normalizing = normalize_start || normalize_step;
    wire [67:0] vector [0:1];

    generate
        for (part_index = 0; part_index < 2; part_index = part_index + 1) begin : g_vector
            wire       vector_clk;
            reg [67:0] vector_value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (live && normalizing && normalize_partition == part_index),
                .test_enable (scan_en),
                .gated_clk   (vector_clk)
            );

            always @(posedge vector_clk) begin
                vector_value <= normalized;
            end

            assign vector[part_index] = vector_value;
        end
    endgenerate

    // Operands for the next cycle
    // A row's first half takes columns 0 and 1 of the vector being normalized
    // now, and its second half columns 2 and 3 of the stored one. For a
    // projection, unit 0 takes the texel's and the axis's columns 0 and 1 and
    // unit 1 columns 2 and 3. The first texel of pass 2 meets the second
    // partition's last step, so its axis may still be in the normalize stage.
    function automatic [35:0] windows(input [67:0] value, input integer half);
        windows = {value[17*(2*half+1) +: 9], value[17*(2*half) +: 9], value[17*(2*half+1) + 8 +: 9], value[17*(2*half) + 8 +: 9]};
    endfunction

    wire first_half_next = matrix_next && !second_next;
    wire second_half_next = matrix_next && second_next;
    wire axis_in_normalize = normalizing && normalize_partition == project_partition;
    wire [67:0] stored_axis = project_partition ? vector[1] : vector[0];
    wire [67:0] next_row_vector = partition_next ? vector[1] : vector[0];
    wire [47:0] normalized_digits [0:1];
    wire [47:0] stored_digits [0:1];
    wire        operand_clk;
    reg  [47:0] multiplicand_next [0:3];
    reg  [47:0] multiplier_next [0:3];
    reg  [13:0] addend_next [0:3];
    reg  [15:0] entry_0;
    reg  [15:0] entry_1;

    assign normalized_digits[0] = booth_digits(windows(normalized, 0));
    assign normalized_digits[1] = booth_digits(windows(normalized, 1));
    assign stored_digits[0] = booth_digits(windows(stored_axis, 0));
    assign stored_digits[1] = booth_digits(windows(stored_axis, 1));

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            {addend_next[k], multiplicand_next[k], multiplier_next[k]} = 110'd0;
            for (i = 1; i < 5; i = i + 1) begin
                {addend_next[k], multiplicand_next[k]} = {addend_next[k], multiplicand_next[k]}
                                                       | ({62{issue_next[i]}} & {scatter_operands[issue_partition(k, i)][issue_entry(k, i)][113:100],
                                                                                scatter_operands[issue_partition(k, i)][issue_entry(k, i)][83:36]});
                multiplier_next[k] = multiplier_next[k]
                                   | ({48{issue_next[i]}} & booth_digits(scatter_operands[issue_partition(k, i)][issue_entry(k, i)][35:0]));
            end

            // Matrix rows
            entry_0 = scaled[partition_next][entry_of(2'(k), second_next ? 2'd2 : 2'd0)];
            entry_1 = scaled[partition_next][entry_of(2'(k), second_next ? 2'd3 : 2'd1)];
            multiplicand_next[k] = multiplicand_next[k] | ({48{matrix_next}} & {entry_0, entry_1, entry_0});
            multiplier_next[k] = multiplier_next[k] | ({48{second_half_next}} & booth_digits(windows(next_row_vector, 1)));

            // Projections
            if (k < 2) begin
                multiplicand_next[k] = multiplicand_next[k]
                                     | ({48{project_next}} & {8'd0, project_texel[16*k +: 8], 8'd0, project_texel[16*k + 8 +: 8], 8'd0, project_texel[16*k +: 8]});
                multiplier_next[k] = multiplier_next[k] | ({48{project_next && !axis_in_normalize}} & stored_digits[k]);
            end

            multiplier_next[k] = multiplier_next[k]
                               | ({48{first_half_next || (k == 0 && project_next && axis_in_normalize)}} & normalized_digits[0]);
            if (k == 1)
                multiplier_next[k] = multiplier_next[k] | ({48{project_next && axis_in_normalize}} & normalized_digits[1]);
        end
    end

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (live && (start || running || project_next || project_issue)),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        for (k = 0; k < 4; k = k + 1)
            {addend[k], multiplicand[k], multiplier[k]} <= {addend_next[k], multiplicand_next[k], multiplier_next[k]} ^ ({110{!start}} & first_operands[k]);
    end

endmodule
