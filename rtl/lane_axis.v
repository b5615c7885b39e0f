// Principal axes of both partitions in gap 1, and the texel projections of pass 2.
// Four dot units do every product: the scatter entries first, four a cycle,
// then three power-iteration steps per partition, two matrix rows a cycle,
// with the partitions interleaved so that one issues rows while the other's
// are summed and normalized. In pass 2 the first pair projects a texel a cycle.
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

    // Scatter entry of dot unit k in issue phase i
    function automatic [3:0] issue_entry(input integer unit, input integer phase);
        case (phase)
            0: issue_entry = 4'(unit);
            1: issue_entry = 4'(4 + unit);
            2: issue_entry = (unit < 2) ? 4'(8 + unit) : 4'((unit + 2) % 4);
            3: issue_entry = 4'(2 + unit);
            default: issue_entry = 4'(6 + unit);
        endcase
    endfunction

    // Sequence
    // step[i] is high in phase i, phase 0 being the cycle after start:
    //
    //   phase  dot units                  sums   scale        start  normalize
    //   0-4    scatter, first partition   1-5    4-5          6      7
    //          then second                       6-7          8      9
    //   8-19   matrix rows, two a cycle,  9-20                       11 to 21, odd
    //          partitions in turn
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

    // Sum controls
    reg matrix_sum;
    reg sum_rows_high;

    always @(posedge clk) begin
        if (reset)
            matrix_sum <= 1'b0;
        else
            matrix_sum <= |step[19:8];
        sum_rows_high <= step[9] || step[11] || step[13] || step[15] || step[17] || step[19];
    end

    // Operand selects
    // The selects are one-hot and decoded a cycle ahead, so that every operand
    // multiplexer is a single AND-OR level. A scatter entry with an unused
    // channel gets zero operands, and so a zero total. The first pair's vector
    // select also covers projections, which never overlap gap 1.
    wire matrix_next = |step[18:7];
    wire partition_next = step[9] || step[10] || step[13] || step[14] || step[17] || step[18];
    wire high_next = step[8] || step[10] || step[12] || step[14] || step[16] || step[18];
    wire [4:0] issue_next = {step[3:0], start};
    reg [4:0] pick_scatter [0:3];
    reg [3:0] pick_rows;
    reg [1:0] pick_vector [0:1];
    reg       pick_texel;
    wire [4:0] scatter_next [0:3];

    genvar unit_index;
    genvar phase_index;
    generate
        for (unit_index = 0; unit_index < 4; unit_index = unit_index + 1) begin : g_pick_unit
            for (phase_index = 0; phase_index < 5; phase_index = phase_index + 1) begin : g_pick_phase
                localparam [3:0] ISSUE_PAIR = pair_of(issue_entry(unit_index, phase_index));
                assign scatter_next[unit_index][phase_index] = issue_next[phase_index] && active[ISSUE_PAIR[3:2]] && active[ISSUE_PAIR[1:0]];
            end

            always @(posedge clk) begin
                if (reset)
                    pick_scatter[unit_index] <= 5'd0;
                else
                    pick_scatter[unit_index] <= scatter_next[unit_index];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            pick_rows <= 4'd0;
            pick_vector[0] <= 2'd0;
            pick_vector[1] <= 2'd0;
            pick_texel <= 1'b0;
        end else begin
            pick_rows <= {matrix_next && partition_next && high_next,
                          matrix_next && partition_next && !high_next,
                          matrix_next && !partition_next && high_next,
                          matrix_next && !partition_next && !high_next};
            pick_vector[0] <= {(matrix_next && partition_next) || (project_next && project_partition),
                               (matrix_next && !partition_next) || (project_next && !project_partition)};
            pick_vector[1] <= {matrix_next && partition_next, matrix_next && !partition_next};
            pick_texel <= project_next;
        end
    end

    // Scaled matrices and vectors
    wire [15:0] scaled [0:1][0:9];
    wire [16:0] vector [0:1][0:3];

    // Dot unit operands
    reg  [63:0] dot_a [0:3];
    reg  [35:0] dot_b [0:3];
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

    integer k;
    integer c;
    reg [1:0]  column;
    reg [31:0] pair_a;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            // Dot unit k takes entries k, k + 4, ... of one partition, then of the other
            {dot_addend[k], dot_a[k], dot_b[k]} = ({114{pick_scatter[k][0]}} & scatter_operands[0][k])
                                                | ({114{pick_scatter[k][1]}} & scatter_operands[0][4 + k])
                                                | ({114{pick_scatter[k][2]}} & ((k < 2) ? scatter_operands[0][8 + k] : scatter_operands[1][(k + 2) % 4]))
                                                | ({114{pick_scatter[k][3]}} & scatter_operands[1][2 + k])
                                                | ({114{pick_scatter[k][4]}} & scatter_operands[1][6 + k]);

            // Pair k / 2 takes rows k / 2 and k / 2 + 2, dot unit k two
            // columns. A projection has the texel as multiplicand and the
            // axis as multiplier.
            for (c = 0; c < 2; c = c + 1) begin
                column = {k[0], c[0]};
                pair_a[16*c +: 16] = ({16{pick_rows[0]}} & scaled[0][entry_of(2'(k / 2), 2'(2 * (k % 2) + c))])
                                   | ({16{pick_rows[1]}} & scaled[0][entry_of(2'(k / 2 + 2), 2'(2 * (k % 2) + c))])
                                   | ({16{pick_rows[2]}} & scaled[1][entry_of(2'(k / 2), 2'(2 * (k % 2) + c))])
                                   | ({16{pick_rows[3]}} & scaled[1][entry_of(2'(k / 2 + 2), 2'(2 * (k % 2) + c))]);
                if (k < 2)
                    pair_a[16*c +: 16] = pair_a[16*c +: 16] | ({16{pick_texel}} & {8'd0, project_texel[8*column +: 8]});
                dot_b[k][9*c +: 9] = dot_b[k][9*c +: 9]
                                   | ({9{pick_vector[k / 2][0]}} & vector[0][column][16:8])
                                   | ({9{pick_vector[k / 2][1]}} & vector[1][column][16:8]);
                dot_b[k][9*(c+2) +: 9] = dot_b[k][9*(c+2) +: 9]
                                       | ({9{pick_vector[k / 2][0]}} & vector[0][column][8:0])
                                       | ({9{pick_vector[k / 2][1]}} & vector[1][column][8:0]);
            end
            dot_a[k] = dot_a[k] | {pair_a, pair_a};
        end
    end

    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_dot
            lane_dot u_dot (
                .clk    (gap_clk),
                .a      (dot_a[unit]),
                .b      (dot_b[unit]),
                .addend (dot_addend[unit]),
                .sum    (dot_sum[unit]),
                .carry  (dot_carry[unit])
            );
        end
    endgenerate

    // Sums
    // A scatter entry is one dot unit's total. A pair of dot units gives a
    // matrix row, which is also kept negated, or a projection.
    wire [27:0] unit_total [0:3];
    wire [33:0] pair_total [0:1];
    wire [33:0] pair_negated [0:1];

    genvar pair_index;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit_total
            assign unit_total[unit] = dot_sum[unit][27:0] + dot_carry[unit][27:0];
        end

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

            assign pair_total[pair_index] = row_sum + row_carry;
            assign pair_negated[pair_index] = ~row_sum + ~row_carry + 34'd2;
        end
    endgenerate

    // Scatter entries
    // The second partition's entries 0 to 5 land while the first partition is
    // still being scaled, so they take spare slots 10 to 15. Its entries 6 to
    // 9 land after that, in slots 6 to 9.
    wire [27:0] scatter [0:15];
    wire [27:0] scatter_result [0:3];

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : g_scatter
            assign scatter_result[slot_index] = unit_total[slot_index];
        end

        // Slot s takes dot unit s mod 4, and slots 6 to 9 take s - 6 in phase 5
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

    // Matrix rows and magnitudes
    reg  [32:0] row_value_low [0:1];
    reg  [32:0] row_value_high [0:1];
    wire [32:0] row_value [0:3];
    reg  [31:0] negated_low [0:1];
    reg  [31:0] negated_high [0:1];
    wire [31:0] negated [0:3];
    wire [31:0] magnitude [0:3];
    wire [31:0] row_magnitude = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3];
    reg  [24:0] projection_value;
    wire        rows_low_clk;
    wire        rows_high_clk;
    wire        projection_clk;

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

    clock_gate u_projection_gate (
        .clk         (clk),
        .enable      (live && project_stage),
        .test_enable (scan_en),
        .gated_clk   (projection_clk)
    );

    always @(posedge rows_low_clk) begin
        row_value_low[0] <= pair_total[0][32:0];
        row_value_low[1] <= pair_total[1][32:0];
        negated_low[0] <= pair_negated[0][31:0];
        negated_low[1] <= pair_negated[1][31:0];
    end

    always @(posedge rows_high_clk) begin
        row_value_high[0] <= pair_total[0][32:0];
        row_value_high[1] <= pair_total[1][32:0];
        negated_high[0] <= pair_negated[0][31:0];
        negated_high[1] <= pair_negated[1][31:0];
    end

    assign row_value[0] = row_value_low[0];
    assign row_value[1] = row_value_low[1];
    assign row_value[2] = row_value_high[0];
    assign row_value[3] = row_value_high[1];
    assign negated[0] = negated_low[0];
    assign negated[1] = negated_low[1];
    assign negated[2] = negated_high[0];
    assign negated[3] = negated_high[1];

    // Both signs of each row are kept, so the magnitude select waits for the
    // normalize stage instead of lengthening the row sum.
    genvar row_index;
    generate
        for (row_index = 0; row_index < 4; row_index = row_index + 1) begin : g_magnitude
            assign magnitude[row_index] = row_value[row_index][32] ? negated[row_index] : row_value[row_index][31:0];
        end
    endgenerate

    always @(posedge projection_clk) begin
        projection_value <= pair_total[0][24:0];
    end

    assign projection = projection_value;

    // Scale: k, then S = M >>> k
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

    // k is the top set bit position of the OR less 14, or zero below bit 15
    reg [3:0] scale_next;

    always @* begin
        scale_or = 27'd0;
        for (k = 0; k < 10; k = k + 1)
            scale_or = scale_or | ((diagonal_entry(k) || !scale_input[k][27]) ? scale_input[k][26:0] : 27'(-scale_input[k]));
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

    // Scaled diagonals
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

    // Start column
    // The normalize stage reads the chosen column from the scaled matrix.
    wire        start_first = step[6];
    wire        start_second = step[8];
    wire        start_partition = step[8];
    reg  [15:0] entry_magnitude [0:9];
    reg  [15:0] column_or [0:3];
    reg  [5:0]  greater;
    reg  [1:0]  start_column;
    reg  [1:0]  chosen_column;
    reg  [15:0] chosen_magnitude;
    integer j;

    always @* begin
        for (k = 0; k < 10; k = k + 1)
            entry_magnitude[k] = (diagonal_entry(k) || !scaled[start_partition][k][15]) ? scaled[start_partition][k] : -scaled[start_partition][k];
        for (j = 0; j < 4; j = j + 1) begin
            column_or[j] = 16'd0;
            for (k = 0; k < 4; k = k + 1)
                column_or[j] = column_or[j] | entry_magnitude[entry_of(2'(k), 2'(j))];
        end
        // First largest diagonal, all compares at once
        greater[0] = diagonal[1] > diagonal[0];
        greater[1] = diagonal[2] > diagonal[0];
        greater[2] = diagonal[3] > diagonal[0];
        greater[3] = diagonal[2] > diagonal[1];
        greater[4] = diagonal[3] > diagonal[1];
        greater[5] = diagonal[3] > diagonal[2];
        if (greater[2] && greater[4] && greater[5])
            start_column = 2'd3;
        else if (greater[1] && greater[3] && !greater[5])
            start_column = 2'd2;
        else if (greater[0] && !greater[3] && !greater[4])
            start_column = 2'd1;
        else
            start_column = 2'd0;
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

    // Normalize
    wire         normalize_start = step[7] || step[9];
    wire         normalize_step = step[11] || step[13] || step[15] || step[17] || step[19] || step[21];
    wire         normalize_partition = step[9] || step[13] || step[17] || step[21];
    reg  [15:0]  start_value;
    reg  [131:0] normalize_value;
    reg  [31:0]  normalize_magnitude;
    wire [67:0]  normalized;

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
            reg [67:0] vector_value;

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
                assign vector[part_index][c_index] = vector_value[17*c_index +: 17];
            end
        end
    endgenerate

endmodule
