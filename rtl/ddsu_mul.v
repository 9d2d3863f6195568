module ddsu_mul #(
    parameter DIGITS_PER_PASS = 4
) (
    input  wire                           clk,
    input  wire                           scan_en,

    input  wire                           load,
    input  wire [79:0]                    operand,

    input  wire [3*DIGITS_PER_PASS-1:0]   select_a,
    input  wire [3*DIGITS_PER_PASS-1:0]   select_b,
    input  wire                           select_integer,
    input  wire                           select_first,

    output wire [79:0]                    product_sum,
    output wire [19:0]                    product_carry_low,
    output wire [19:0]                    product_carry_high,

    output reg  [4*DIGITS_PER_PASS-1:0]   drop_sum,
    output reg  [DIGITS_PER_PASS-2:0]     drop_carry_low,
    output reg  [DIGITS_PER_PASS-2:0]     drop_carry_high
);

    localparam K = DIGITS_PER_PASS;
    localparam COLUMNS = 20 + K;

    reg  [79:0]    multiplicand;
    reg  [79:0]    partial_sum;
    reg  [4*K-1:0] partial_sum_low;
    reg  [79:0]    partial_carry;
    reg  [4*K-5:0] partial_carry_low;
    reg            partial_first;
    reg  [79:0]    accumulator_sum;
    reg  [19:0]    accumulator_carry_low;
    reg  [19:0]    accumulator_carry_high;

    wire [83:0] single;
    wire [83:0] double;
    wire [83:0] quad;
    wire [83:0] five;
    wire [83:0] single_shifted;
    wire [83:0] double_shifted;

    reg  [8*COLUMNS-1:0] multiple_total;
    reg  [4*COLUMNS-1:0] multiple_units;
    reg  [4*COLUMNS-1:0] multiple_tens;
    reg  [6*COLUMNS-1:0] loop_total;
    reg  [7:0]           column_units;
    reg  [7:0]           column_tens;
    reg  [5:0]           loop_column_units;
    reg  [5:0]           loop_column_tens;
    reg  [4*COLUMNS-1:0] loop_units;
    reg  [2*COLUMNS-1:0] loop_tens;

    integer i;
    integer j;
    integer c;

    // stationary multiplicand
    wire multiplicand_clk;

    ddsu_clock_gate u_gate_multiplicand (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (multiplicand_clk)
    );

    // 2M is formed from the operand and held beside M, so the multiple stage starts one
    // doubling later
    wire [83:0] operand_single;
    wire [83:0] operand_shifted;
    wire [83:0] operand_double;
    reg  [83:0] multiplicand_double;

    assign operand_single = {4'd0, operand};
    assign operand_shifted = {operand_single[79:0], 4'd0};

    always @(posedge multiplicand_clk) begin
        multiplicand <= operand;
        multiplicand_double <= operand_double;
    end

    // multiples 2M, 4M and 5M need no carry propagation
    assign single = {4'd0, multiplicand};
    assign single_shifted = {single[79:0], 4'd0};
    assign double = multiplicand_double;
    assign double_shifted = {double[79:0], 4'd0};

    genvar g;
    generate
        for (g = 0; g < 21; g = g + 1) begin : multiple
            wire [3:0] operand_digit = operand_single[4*g +: 4];
            wire [3:0] operand_below = operand_shifted[4*g +: 4];
            wire [4:0] twice = {operand_digit, 1'b0};
            wire [4:0] twice_units = (twice >= 5'd10) ? (twice - 5'd10) : twice;
            wire [3:0] digit = single[4*g +: 4];
            wire [3:0] below = single_shifted[4*g +: 4];
            wire [3:0] double_digit = double[4*g +: 4];
            wire [3:0] double_below = double_shifted[4*g +: 4];
            wire [4:0] twice_double = {double_digit, 1'b0};
            wire [4:0] twice_double_units = (twice_double >= 5'd10) ? (twice_double - 5'd10) : twice_double;
            assign operand_double[4*g +: 4] = twice_units[3:0] + {3'd0, (operand_below >= 4'd5)};
            assign quad[4*g +: 4] = twice_double_units[3:0] + {3'd0, (double_below >= 4'd5)};
            assign five[4*g +: 4] = {1'b0, below[3:1]} + (digit[0] ? 4'd5 : 4'd0);
        end
    endgenerate

    // multiple stage: column sums of the selected multiples
    always @* begin
        multiple_total = {8*COLUMNS{1'b0}};
        for (j = 0; j < K; j = j + 1) begin
            for (i = 0; i < 21; i = i + 1) begin
                multiple_total[8*(i+j) +: 8] = multiple_total[8*(i+j) +: 8]
                    + {4'd0, (single[4*i +: 4] & {4{select_a[3*j]}})
                           | (quad[4*i +: 4] & {4{select_a[3*j+1]}})
                           | (five[4*i +: 4] & {4{select_a[3*j+2]}})}
                    + {4'd0, (single[4*i +: 4] & {4{select_b[3*j]}})
                           | (double[4*i +: 4] & {4{select_b[3*j+1]}})
                           | (quad[4*i +: 4] & {4{select_b[3*j+2]}})};
            end
        end
        for (i = 0; i < 20; i = i + 1) begin
            multiple_total[8*(i+K) +: 8] = multiple_total[8*(i+K) +: 8]
                + {4'd0, single[4*i +: 4] & {4{select_integer}}};
        end
        for (c = 0; c < COLUMNS; c = c + 1) begin
            column_units = multiple_total[8*c +: 8] % 8'd10;
            column_tens = multiple_total[8*c +: 8] / 8'd10;
            multiple_units[4*c +: 4] = column_units[3:0];
            multiple_tens[4*c +: 4] = column_tens[3:0];
        end
    end

    always @(posedge clk) begin
        partial_sum <= multiple_units[4*K +: 80];
        partial_sum_low <= multiple_units[0 +: 4*K];
        partial_carry <= multiple_tens[4*K-4 +: 80];
        partial_carry_low <= multiple_tens[0 +: 4*K-4];
        partial_first <= select_first;
    end

    // accumulate loop: carry-save add, then shift right by K digits
    wire [4*COLUMNS-1:0] partial_sum_columns;
    wire [4*COLUMNS-1:0] partial_carry_columns;
    wire [4*COLUMNS-1:0] accumulator_sum_columns;
    wire [COLUMNS-1:0]   accumulator_carry_low_columns;
    wire [COLUMNS-1:0]   accumulator_carry_high_columns;

    assign partial_sum_columns = {partial_sum, partial_sum_low};
    assign partial_carry_columns = {partial_carry, partial_carry_low, 4'd0};
    assign accumulator_sum_columns = {{4*K{1'b0}}, accumulator_sum};
    assign accumulator_carry_low_columns = {{K{1'b0}}, accumulator_carry_low};
    assign accumulator_carry_high_columns = {{K{1'b0}}, accumulator_carry_high};

    always @* begin
        for (c = 0; c < COLUMNS; c = c + 1) begin
            loop_total[6*c +: 6] = {2'd0, partial_sum_columns[4*c +: 4]} + {2'd0, partial_carry_columns[4*c +: 4]};
            if (!partial_first) begin
                loop_total[6*c +: 6] = loop_total[6*c +: 6] + {2'd0, accumulator_sum_columns[4*c +: 4]}
                    + {4'd0, accumulator_carry_high_columns[c], accumulator_carry_low_columns[c]};
            end
            loop_column_units = loop_total[6*c +: 6] % 6'd10;
            loop_column_tens = loop_total[6*c +: 6] / 6'd10;
            loop_units[4*c +: 4] = loop_column_units[3:0];
            loop_tens[2*c +: 2] = loop_column_tens[1:0];
        end
    end

    always @(posedge clk) begin
        accumulator_sum <= loop_units[4*K +: 80];
        for (i = 0; i < 20; i = i + 1) begin
            accumulator_carry_low[i] <= loop_tens[2*(i+K-1)];
            accumulator_carry_high[i] <= loop_tens[2*(i+K-1)+1];
        end
        drop_sum <= loop_units[0 +: 4*K];
        for (i = 0; i < K - 1; i = i + 1) begin
            drop_carry_low[i] <= loop_tens[2*i];
            drop_carry_high[i] <= loop_tens[2*i+1];
        end
    end

    assign product_sum = accumulator_sum;
    assign product_carry_low = accumulator_carry_low;
    assign product_carry_high = accumulator_carry_high;

endmodule
