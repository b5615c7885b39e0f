// Principal axis of both partitions in gap 1, and the texel projections of pass 2.
// Four dot units do all products: the ten scatter entries of each partition
// (n * q - s[c] * s[d], four entries a cycle), then three power-iteration
// steps per partition (two matrix rows a cycle), the partitions interleaved so
// that one partition's products run while the other's last rows are summed and
// normalized. In pass 2 the first pair of dot units projects one texel a cycle.
// The schedule is fixed, 22 cycles from the first cycle after start:
//
//   phase  dot units           sums               scale      start  normalize
//   0-2    scatter, first      -
//   2-4    scatter, second     first (1-3)        first 4-5
//   5                          second (3-5)
//   6-7                                           second 6-7  first 6
//   8-19   rows, two a cycle   rows (9-20)                    second 8  start 7 and 9,
//          first, then second, alternating                              steps 11 to 21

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
    input  wire         project_valid,
    input  wire         project_partition,
    input  wire [31:0]  project_texel,
    output wire         busy,
    output wire [24:0]  projection
);

    // A scatter entry takes n * q as 256 * n * q[21:8] + n * q[7:0], and
    // s[c] * s[d] the same way, as negated products of the bytes of s[d].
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

    // Sequence, one-hot: step[i] is high in phase i
    reg [21:0] step;

    always @(posedge clk) begin
        if (reset)
            step <= 22'd0;
        else
            step <= {step[20:0], start};
    end

    reg project_stage;

    always @(posedge clk) begin
        if (reset)
            project_stage <= 1'b0;
        else
            project_stage <= project_valid;
    end

    wire running = |step;

    assign busy = running || project_valid || project_stage;

    wire scatter_issue = |step[4:0];
    wire matrix_issue = |step[19:8];
    wire scatter_sum = |step[5:1];
    wire matrix_sum = |step[20:9];
    wire matrix_partition = step[10] || step[11] || step[14] || step[15] || step[18] || step[19];
    wire rows_high = step[9] || step[11] || step[13] || step[15] || step[17] || step[19];
    wire sum_rows_high = step[10] || step[12] || step[14] || step[16] || step[18] || step[20];

    // Scaled matrices and the vectors of both partitions
    wire [15:0] scaled [0:1][0:9];
    wire [15:0] vector [0:1][0:3];

    // Dot unit operands
    reg  [63:0] dot_a [0:3];
    reg  [35:0] dot_b [0:3];
    wire [33:0] dot_sum [0:3];
    wire [33:0] dot_carry [0:3];

    reg [3:0] scatter_entry [0:3];

    // Scatter operands of entry e of partition p, as {a, b} for one dot unit
    function automatic [99:0] scatter_operands(input integer p, input integer e);
        reg [3:0]  pair;
        reg [21:0] product_value;
        reg [13:0] first_sum;
        reg [13:0] second_sum;
        reg [5:0]  partition_count;
        begin
            pair = pair_of(4'(e));
            product_value = products[22 * (10 * p + e) +: 22];
            first_sum = sums[14 * (4 * p + 32'(pair[3:2])) +: 14];
            second_sum = sums[14 * (4 * p + 32'(pair[1:0])) +: 14];
            partition_count = count[6 * p +: 6];
            scatter_operands = {2'b00, first_sum, 8'd0, product_value[7:0], 2'b00, first_sum, 2'b00, product_value[21:8],
                                1'b0, second_sum[7:0], 3'b000, partition_count, 3'b000, second_sum[13:8], 3'b000, partition_count};
        end
    endfunction

    integer k;
    integer c;
    reg [99:0] scatter_pick;
    reg [1:0]  column;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            dot_a[k] = 64'd0;
            dot_b[k] = 36'd0;
            column = 2'd0;

            // Dot unit k takes entries k, k + 4, ... in turn, and from the
            // third phase on, the second partition's
            if (step[0]) begin
                scatter_pick = scatter_operands(0, k);
                scatter_entry[k] = 4'(k);
            end else if (step[1]) begin
                scatter_pick = scatter_operands(0, 4 + k);
                scatter_entry[k] = 4'(4 + k);
            end else if (step[2] && k < 2) begin
                scatter_pick = scatter_operands(0, 8 + k);
                scatter_entry[k] = 4'(8 + k);
            end else if (step[2]) begin
                scatter_pick = scatter_operands(1, k - 2);
                scatter_entry[k] = 4'(k - 2);
            end else if (step[3]) begin
                scatter_pick = scatter_operands(1, 2 + k);
                scatter_entry[k] = 4'(2 + k);
            end else begin
                scatter_pick = scatter_operands(1, 6 + k);
                scatter_entry[k] = 4'(6 + k);
            end

            if (scatter_issue) begin
                dot_a[k] = scatter_pick[99:36];
                dot_b[k] = scatter_pick[35:0];
            end else if (matrix_issue) begin
                // Pair k / 2 takes row k / 2, then row k / 2 + 2, and dot unit k
                // columns 2 (k mod 2) and the next
                for (c = 0; c < 2; c = c + 1) begin
                    column = {k[0], c[0]};
                    dot_a[k][16*c +: 16] = rows_high ? scaled[matrix_partition][entry_of(2'(k / 2 + 2), 2'(2 * (k % 2) + c))]
                                                    : scaled[matrix_partition][entry_of(2'(k / 2), 2'(2 * (k % 2) + c))];
                    dot_a[k][16*(c+2) +: 16] = dot_a[k][16*c +: 16];
                    dot_b[k][9*c +: 9] = {vector[matrix_partition][column][15], vector[matrix_partition][column][15:8]};
                    dot_b[k][9*(c+2) +: 9] = {1'b0, vector[matrix_partition][column][7:0]};
                end
            end else if (project_valid && k < 2) begin
                for (c = 0; c < 2; c = c + 1) begin
                    column = {k[0], c[0]};
                    dot_a[k][16*(c+2) +: 16] = vector[project_partition][column];
                    dot_b[k][9*(c+2) +: 9] = {1'b0, project_texel[8*column +: 8]};
                end
            end
        end
    end

    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_dot
            lane_dot u_dot (
                .clk    (gap_clk),
                .a      (dot_a[unit]),
                .b      (dot_b[unit]),
                .negate ({scatter_issue, 1'b0, scatter_issue, 1'b0}),
                .sum    (dot_sum[unit]),
                .carry  (dot_carry[unit])
            );
        end
    endgenerate

    // Issue-stage tags that follow the dot units
    reg [3:0] sum_entry [0:3];

    always @(posedge gap_clk) begin
        for (k = 0; k < 4; k = k + 1)
            sum_entry[k] <= scatter_entry[k];
    end

    // Sum stage: a pair of dot units gives two scatter entries, one matrix
    // row with its negation, or one projection
    wire        row_mode = !scatter_sum;
    wire [33:0] pair_first [0:1];
    wire [33:0] pair_second [0:1];

    genvar pair_index;
    generate
        for (pair_index = 0; pair_index < 2; pair_index = pair_index + 1) begin : g_pair
            wire [33:0] row_sum;
            wire [33:0] row_carry;

            lane_csa_tree #(
                .ROWS  (4),
                .WIDTH (34)
            ) u_row (
                .rows  ({dot_carry[2*pair_index+1], dot_sum[2*pair_index+1], dot_carry[2*pair_index], dot_sum[2*pair_index]}),
                .sum   (row_sum),
                .carry (row_carry)
            );

            wire [33:0] first_left = row_mode ? row_sum : dot_sum[2*pair_index];
            wire [33:0] first_right = row_mode ? row_carry : dot_carry[2*pair_index];
            wire [33:0] second_left = row_mode ? ~row_sum : dot_sum[2*pair_index+1];
            wire [33:0] second_right = row_mode ? ~row_carry : dot_carry[2*pair_index+1];
            wire [33:0] second_extra = row_mode ? 34'd2 : 34'd0;

            assign pair_first[pair_index] = first_left + first_right;
            assign pair_second[pair_index] = second_left + second_right + second_extra;
        end
    endgenerate

    // Scatter entries in sixteen slots. The first partition's entries take
    // slots 0 to 9. The second partition's entries 0 to 5 land while the
    // first partition is still being scaled, so they take slots 10 to 15,
    // and its entries 6 to 9 land after that in slots 6 to 9.
    wire [27:0] scatter [0:15];
    wire [27:0] scatter_result [0:3];

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : g_scatter
            wire [3:0]  slot_pair = pair_of(sum_entry[slot_index]);
            wire        slot_active = active[slot_pair[3:2]] && active[slot_pair[1:0]];
            wire [33:0] slot_value = slot_index[0] ? pair_second[slot_index/2] : pair_first[slot_index/2];
            assign scatter_result[slot_index] = slot_active ? slot_value[27:0] : 28'd0;
        end

        // Slot s takes dot unit s mod 4, and slots 6 to 9 take dot unit s - 6
        // a second time in phase 5
        for (slot_index = 0; slot_index < 16; slot_index = slot_index + 1) begin : g_scatter_slot
            localparam FIRST_PHASE = (slot_index < 8) ? slot_index / 4 + 1 : (slot_index < 12) ? 3 : 4;
            localparam SECOND = slot_index >= 6 && slot_index <= 9;
            wire       second = SECOND && step[5];
            wire       slot_clk;
            reg [27:0] entry_value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (live && (step[FIRST_PHASE] || second)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry_value <= second ? scatter_result[(slot_index + 2) % 4] : scatter_result[slot_index % 4];
            end

            assign scatter[slot_index] = entry_value;
        end
    endgenerate

    // Matrix rows and the OR of their magnitudes
    reg  [32:0] row_value_low [0:1];
    reg  [32:0] row_value_high [0:1];
    wire [32:0] row_value [0:3];
    reg  [31:0] row_magnitude;
    reg  [24:0] projection_value;
    wire [31:0] pair_magnitude [0:1];
    wire        rows_low_clk;
    wire        rows_high_clk;
    wire        magnitude_clk;
    wire        projection_clk;

    generate
        for (pair_index = 0; pair_index < 2; pair_index = pair_index + 1) begin : g_magnitude
            assign pair_magnitude[pair_index] = pair_first[pair_index][33] ? pair_second[pair_index][31:0] : pair_first[pair_index][31:0];
        end
    endgenerate

    clock_gate u_rows_low_gate (
        .clk         (clk),
        .enable      (live && matrix_sum && !sum_rows_high),
        .test_enable (scan_en),
        .gated_clk   (rows_low_clk)
    );

    clock_gate u_rows_high_gate (
        .clk         (clk),
        .enable      (live && matrix_sum && sum_rows_high),
        .test_enable (scan_en),
        .gated_clk   (rows_high_clk)
    );

    clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (live && matrix_sum),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    clock_gate u_projection_gate (
        .clk         (clk),
        .enable      (live && project_stage),
        .test_enable (scan_en),
        .gated_clk   (projection_clk)
    );

    always @(posedge rows_low_clk) begin
        row_value_low[0] <= pair_first[0][32:0];
        row_value_low[1] <= pair_first[1][32:0];
    end

    always @(posedge rows_high_clk) begin
        row_value_high[0] <= pair_first[0][32:0];
        row_value_high[1] <= pair_first[1][32:0];
    end

    assign row_value[0] = row_value_low[0];
    assign row_value[1] = row_value_low[1];
    assign row_value[2] = row_value_high[0];
    assign row_value[3] = row_value_high[1];

    always @(posedge magnitude_clk) begin
        row_magnitude <= (sum_rows_high ? row_magnitude : 32'd0) | pair_magnitude[0] | pair_magnitude[1];
    end

    always @(posedge projection_clk) begin
        projection_value <= pair_first[0][24:0];
    end

    assign projection = projection_value;

    // Scale in two cycles: k = max(0, bitlen(max |M|) - 15), then S = M >>> k
    wire        scale_second = step[6] || step[7];
    wire        scale_measure = step[4] || step[6];
    wire        scale_shift_first = step[5];
    wire        scale_shift_second = step[7];
    wire [27:0] scale_input [0:9];
    reg  [26:0] scale_or;
    reg  [3:0]  scale_shift;
    wire        measure_clk;

    genvar e;
    generate
        for (e = 0; e < 10; e = e + 1) begin : g_scale_input
            if (e < 6) begin : g_spare
                assign scale_input[e] = scale_second ? scatter[10+e] : scatter[e];
            end else begin : g_shared
                assign scale_input[e] = scatter[e];
            end
        end
    endgenerate

    // k is the position of the top set bit of the OR less 14, when that bit
    // is at 15 or above
    reg [3:0] scale_next;

    always @* begin
        scale_or = 27'd0;
        for (k = 0; k < 10; k = k + 1)
            scale_or = scale_or | (scale_input[k][27] ? 27'(-scale_input[k]) : scale_input[k][26:0]);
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
    genvar c_index;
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

    // Diagonals of the partition being scaled, for its start vector
    reg  [15:0] diagonal [0:3];
    wire        diagonal_clk;

    clock_gate u_diagonal_gate (
        .clk         (clk),
        .enable      (live && (scale_shift_first || scale_shift_second)),
        .test_enable (scan_en),
        .gated_clk   (diagonal_clk)
    );

    always @(posedge diagonal_clk) begin
        for (k = 0; k < 4; k = k + 1)
            diagonal[k] <= 16'($signed(scale_input[entry_of(2'(k), 2'(k))]) >>> scale_shift);
    end

    // Start vector: the column of the largest diagonal, the lowest on ties.
    // This stage finds the column and its magnitude OR, and the normalize
    // stage reads the chosen column from the scaled matrix.
    wire        start_first = step[6];
    wire        start_second = step[8];
    wire        start_partition = step[8];
    reg  [15:0] entry_magnitude [0:9];
    reg  [15:0] column_or [0:3];
    reg  [1:0]  start_column;
    reg  [1:0]  chosen_column;
    reg  [15:0] chosen_magnitude;
    integer j;

    always @* begin
        for (k = 0; k < 10; k = k + 1)
            entry_magnitude[k] = scaled[start_partition][k][15] ? -scaled[start_partition][k] : scaled[start_partition][k];
        for (j = 0; j < 4; j = j + 1) begin
            column_or[j] = 16'd0;
            for (k = 0; k < 4; k = k + 1)
                column_or[j] = column_or[j] | entry_magnitude[entry_of(2'(k), 2'(j))];
        end
        start_column = 2'd0;
        for (k = 1; k < 4; k = k + 1) begin
            if (diagonal[k] > diagonal[start_column])
                start_column = 2'(k);
        end
    end

    wire start_clk;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (live && (start_first || start_second)),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk) begin
        chosen_column <= start_column;
        chosen_magnitude <= column_or[start_column];
    end

    // Normalize: the start vector, then each matrix-vector product
    wire         normalize_start = step[7] || step[9];
    wire         normalize_step = step[11] || step[13] || step[15] || step[17] || step[19] || step[21];
    wire         normalize_partition = step[9] || step[13] || step[17] || step[21];
    reg  [15:0]  start_value;
    reg  [131:0] normalize_value;
    reg  [31:0]  normalize_magnitude;
    wire [63:0]  normalized;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            start_value = scaled[normalize_partition][entry_of(2'(k), chosen_column)];
            normalize_value[33*k +: 33] = normalize_start ? {{17{start_value[15]}}, start_value} : row_value[k];
        end
        normalize_magnitude = normalize_start ? {16'd0, chosen_magnitude} : row_magnitude;
    end

    lane_normalize u_normalize (
        .value     (normalize_value),
        .magnitude (normalize_magnitude),
        .result    (normalized)
    );

    generate
        for (part_index = 0; part_index < 2; part_index = part_index + 1) begin : g_vector
            wire       vector_clk;
            reg [63:0] vector_value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (live && (normalize_start || normalize_step) && normalize_partition == part_index),
                .test_enable (scan_en),
                .gated_clk   (vector_clk)
            );

            always @(posedge vector_clk) begin
                vector_value <= normalized;
            end

            for (c_index = 0; c_index < 4; c_index = c_index + 1) begin : g_view
                assign vector[part_index][c_index] = vector_value[16*c_index +: 16];
            end
        end
    endgenerate

endmodule
