// Carry-save adder tree: reduces ROWS operands to a sum and a carry word, modulo 2^WIDTH
module lane_csa_tree #(
    parameter ROWS  = 3,
    parameter WIDTH = 8
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    function automatic integer rows_after(input integer count, input integer levels);
        integer level;
        begin
            rows_after = count;
            for (level = 0; level < levels; level = level + 1) begin
                if (rows_after > 2)
                    rows_after = (rows_after / 3) * 2 + rows_after % 3;
            end
        end
    endfunction

    function automatic integer level_count(input integer count);
        integer remaining;
        begin
            level_count = 0;
            remaining = count;
            while (remaining > 2) begin
                remaining = (remaining / 3) * 2 + remaining % 3;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    genvar level;
    genvar group;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            localparam COUNT = rows_after(ROWS, level);
            wire [COUNT*WIDTH-1:0] value;

            if (level == 0) begin : g_input
                assign value = rows;
            end else begin : g_compress
                localparam PREVIOUS = rows_after(ROWS, level - 1);
                localparam GROUPS = PREVIOUS / 3;
                localparam LEFT = PREVIOUS % 3;

                // 3:2 compressors on whole groups of three
                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [WIDTH-1:0] first = g_level[level-1].value[(3*group)*WIDTH +: WIDTH];
                    wire [WIDTH-1:0] second = g_level[level-1].value[(3*group+1)*WIDTH +: WIDTH];
                    wire [WIDTH-1:0] third = g_level[level-1].value[(3*group+2)*WIDTH +: WIDTH];
                    wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);
                    assign value[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
                    assign value[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
                end

                // rows left over pass straight down
                if (LEFT > 0) begin : g_left
                    assign value[(2*GROUPS)*WIDTH +: LEFT*WIDTH] = g_level[level-1].value[(3*GROUPS)*WIDTH +: LEFT*WIDTH];
                end
            end
        end

        if (ROWS == 1) begin : g_single
            assign sum = rows;
            assign carry = {WIDTH{1'b0}};
        end else begin : g_pair
            assign sum = g_level[LEVELS].value[WIDTH-1:0];
            assign carry = g_level[LEVELS].value[2*WIDTH-1:WIDTH];
        end
    endgenerate

endmodule
