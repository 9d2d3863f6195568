module ddsu_rem #(
    parameter DIGITS_PER_PASS = 4
) (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        scan_en,

    input  wire        back_grant,
    output wire        back_allowed,
    input  wire        back_valid,
    input  wire        back_first,
    input  wire        back_last,
    input  wire [4*DIGITS_PER_PASS-1:0] back_drop_sum,
    input  wire [DIGITS_PER_PASS-2:0]   back_drop_carry_low,
    input  wire [DIGITS_PER_PASS-2:0]   back_drop_carry_high,
    input  wire        back_sqrt,
    input  wire [2:0]  back_rm,
    input  wire [5:0]  back_tag,
    input  wire        back_sign,
    input  wire        back_special,
    input  wire [63:0] back_special_data,
    input  wire [4:0]  back_special_flags,
    input  wire [11:0] back_exp,
    input  wire [11:0] back_pref_exp,
    input  wire [71:0] back_quotient,
    input  wire [23:0] back_reference,

    output reg         rnd_valid,
    input  wire        rnd_ready,
    output reg         rnd_sqrt,
    output reg  [2:0]  rnd_rm,
    output reg  [5:0]  rnd_tag,
    output reg         rnd_sign,
    output reg         rnd_special,
    output reg  [63:0] rnd_special_data,
    output reg  [4:0]  rnd_special_flags,
    output reg  [67:0] rnd_coeff,
    output reg         rnd_sticky,
    output reg  [11:0] rnd_exp,
    output reg  [11:0] rnd_pref_exp
);

    localparam K = DIGITS_PER_PASS;
    localparam P20 = (20 + K - 1) / K;
    localparam KP = K * P20;

    integer i;
    integer distance;

    // records between the multiply-back grant and the pack unit
    reg  [1:0] record_count;
    wire       record_taken;

    assign record_taken = rnd_valid & rnd_ready;
    assign back_allowed = ~record_count[1];

    always @(posedge clk) begin
        if (!core_reset_n) begin
            record_count <= 2'd0;
        end else begin
            record_count <= record_count + {1'b0, back_grant} - {1'b0, record_taken};
        end
    end

    // exact low product digits, one pass at a time
    reg  [4*KP-1:0] product_low;
    reg             low_carry;
    reg  [5*K-1:0]  pass_total;
    reg  [K-1:0]    pass_generate;
    reg  [K-1:0]    pass_propagate;
    reg  [K:0]      pass_carry;
    reg  [K-1:0]    g;
    reg  [K-1:0]    p;
    reg  [4*K-1:0]  pass_digits;
    reg  [4:0]      pass_value;
    wire [K-1:0]    pass_carry_low;
    wire [K-1:0]    pass_carry_high;

    assign pass_carry_low = {back_drop_carry_low, 1'b0};
    assign pass_carry_high = {back_drop_carry_high, 1'b0};

    always @* begin
        for (i = 0; i < K; i = i + 1) begin
            pass_total[5*i +: 5] = {1'b0, back_drop_sum[4*i +: 4]}
                + {3'd0, pass_carry_high[i], pass_carry_low[i]};
            pass_generate[i] = pass_total[5*i +: 5] >= 5'd10;
            pass_propagate[i] = pass_total[5*i +: 5] == 5'd9;
        end
        g = pass_generate;
        p = pass_propagate;
        g[0] = g[0] | (p[0] & low_carry & ~back_first);
        for (distance = 1; distance < K; distance = distance * 2) begin
            g = g | (p & (g << distance));
            p = p & (p << distance);
        end
        pass_carry = {g, low_carry & ~back_first};
        for (i = 0; i < K; i = i + 1) begin
            pass_value = pass_total[5*i +: 5] + {4'd0, pass_carry[i]};
            pass_value = (pass_value >= 5'd10) ? (pass_value - 5'd10) : pass_value;
            pass_digits[4*i +: 4] = pass_value[3:0];
        end
    end

    wire product_clk;

    ddsu_clock_gate u_gate_product (
        .clk       (clk),
        .enable    (back_valid),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk) begin
        product_low <= {pass_digits, product_low[4*KP-1:4*K]};
        low_carry <= pass_carry[K];
    end

    // stage a: low product complete
    reg         a_valid;
    reg         a_sqrt;
    reg  [2:0]  a_rm;
    reg  [5:0]  a_tag;
    reg         a_sign;
    reg         a_special;
    reg  [63:0] a_special_data;
    reg  [4:0]  a_special_flags;
    reg  [11:0] a_exp;
    reg  [11:0] a_pref_exp;
    reg  [71:0] a_quotient;
    reg  [23:0] a_reference;

    // stage b: remainder sign and zero, q - 1
    reg         b_valid;
    reg         b_sqrt;
    reg  [2:0]  b_rm;
    reg  [5:0]  b_tag;
    reg         b_sign;
    reg         b_special;
    reg  [63:0] b_special_data;
    reg  [4:0]  b_special_flags;
    reg  [11:0] b_exp;
    reg  [11:0] b_pref_exp;
    reg  [67:0] b_quotient;
    reg  [67:0] b_quotient_less;
    reg         b_negative;
    reg         b_zero;

    wire b_advance;
    wire a_advance;
    wire a_load;
    wire a_clk;
    wire b_clk;
    wire rnd_clk;

    assign b_advance = b_valid & (~rnd_valid | rnd_ready);
    assign a_advance = a_valid & (~b_valid | b_advance);
    assign a_load = back_valid & back_last;

    // stage clock gates
    ddsu_clock_gate u_gate_a (
        .clk       (clk),
        .enable    (a_load),
        .scan_en   (scan_en),
        .gated_clk (a_clk)
    );

    ddsu_clock_gate u_gate_b (
        .clk       (clk),
        .enable    (a_advance),
        .scan_en   (scan_en),
        .gated_clk (b_clk)
    );

    ddsu_clock_gate u_gate_rnd (
        .clk       (clk),
        .enable    (b_advance),
        .scan_en   (scan_en),
        .gated_clk (rnd_clk)
    );

    always @(posedge clk) begin
        if (!core_reset_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            rnd_valid <= 1'b0;
        end else begin
            if (a_load) begin
                a_valid <= 1'b1;
            end else if (a_advance) begin
                a_valid <= 1'b0;
            end
            if (a_advance) begin
                b_valid <= 1'b1;
            end else if (b_advance) begin
                b_valid <= 1'b0;
            end
            if (b_advance) begin
                rnd_valid <= 1'b1;
            end else if (rnd_ready) begin
                rnd_valid <= 1'b0;
            end
        end
    end

    always @(posedge a_clk) begin
        a_sqrt <= back_sqrt;
        a_rm <= back_rm;
        a_tag <= back_tag;
        a_sign <= back_sign;
        a_special <= back_special;
        a_special_data <= back_special_data;
        a_special_flags <= back_special_flags;
        a_exp <= back_exp;
        a_pref_exp <= back_pref_exp;
        a_quotient <= back_quotient;
        a_reference <= back_reference;
    end

    // remainder = reference - low product, modulo 10^20
    wire [79:0] reference;
    wire [79:0] low;
    reg  [99:0] difference_total;
    reg  [19:0] difference_generate;
    reg  [19:0] difference_propagate;
    reg  [19:0] dg;
    reg  [19:0] dp;
    reg  [20:0] difference_carry;
    reg  [4:0]  difference_value;
    reg  [3:0]  remainder_top;
    wire        negative;
    wire        zero;

    assign reference = a_sqrt ? {a_reference, 56'd0} : {a_reference[15:0], 64'd0};
    assign low = product_low[79:0];

    always @* begin
        for (i = 0; i < 20; i = i + 1) begin
            difference_total[5*i +: 5] = {1'b0, reference[4*i +: 4]} + {1'b0, 4'd9 - low[4*i +: 4]};
            difference_generate[i] = difference_total[5*i +: 5] >= 5'd10;
            difference_propagate[i] = difference_total[5*i +: 5] == 5'd9;
        end
        dg = difference_generate;
        dp = difference_propagate;
        dg[0] = dg[0] | dp[0];
        for (distance = 1; distance < 20; distance = distance * 2) begin
            dg = dg | (dp & (dg << distance));
            dp = dp & (dp << distance);
        end
        difference_carry = {dg, 1'b1};
        difference_value = difference_total[99:95] + {4'd0, difference_carry[19]};
        remainder_top = (difference_value >= 5'd10) ? (difference_value[3:0] - 4'd10) : difference_value[3:0];
    end

    // |remainder| stays below 10^19, so a top digit of 5 or more means negative
    assign negative = remainder_top >= 4'd5;
    assign zero = (reference == low);

    // q - 1: borrow through the trailing zeros
    reg  [17:0] zero_below;
    reg  [71:0] quotient_less;

    always @* begin
        zero_below[0] = 1'b1;
        for (i = 1; i < 18; i = i + 1) begin
            zero_below[i] = zero_below[i-1] & (a_quotient[4*i-4 +: 4] == 4'd0);
        end
        for (i = 0; i < 18; i = i + 1) begin
            if (!zero_below[i]) begin
                quotient_less[4*i +: 4] = a_quotient[4*i +: 4];
            end else if (a_quotient[4*i +: 4] == 4'd0) begin
                quotient_less[4*i +: 4] = 4'd9;
            end else begin
                quotient_less[4*i +: 4] = a_quotient[4*i +: 4] - 4'd1;
            end
        end
    end

    always @(posedge b_clk) begin
        b_sqrt <= a_sqrt;
        b_rm <= a_rm;
        b_tag <= a_tag;
        b_sign <= a_sign;
        b_special <= a_special;
        b_special_data <= a_special_data;
        b_special_flags <= a_special_flags;
        b_exp <= a_exp;
        b_pref_exp <= a_pref_exp;
        b_quotient <= a_quotient[67:0];
        b_quotient_less <= quotient_less[67:0];
        b_negative <= negative;
        b_zero <= zero;
    end

    // correction: negative remainder gives q - 1
    always @(posedge rnd_clk) begin
        rnd_sqrt <= b_sqrt;
        rnd_rm <= b_rm;
        rnd_tag <= b_tag;
        rnd_sign <= b_sign;
        rnd_special <= b_special;
        rnd_special_data <= b_special_data;
        rnd_special_flags <= b_special_flags;
        rnd_exp <= b_exp;
        rnd_pref_exp <= b_pref_exp;
        rnd_coeff <= b_negative ? b_quotient_less : b_quotient;
        rnd_sticky <= ~b_zero;
    end

endmodule
