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

    // carry rules of a digit plus 0 to 3, written for digits of at most 9 so that the
    // carry chain starts from a few gates instead of a full add
    function carry_out;
        input [3:0] digit;
        input       high;
        input       low;
        reg         at_least_7;
        begin
            at_least_7 = digit[3] | (digit[2] & digit[1] & digit[0]);
            carry_out = (high & (digit[3] | (low & at_least_7))) | (low & digit[3] & digit[0]);
        end
    endfunction

    function carry_through;
        input [3:0] digit;
        input       high;
        input       low;
        begin
            case ({high, low})
                2'b00: carry_through = digit == 4'd9;
                2'b01: carry_through = digit == 4'd8;
                2'b10: carry_through = digit == 4'd7;
                default: carry_through = digit == 4'd6;
            endcase
        end
    endfunction

    // exact low product digits, one pass at a time
    reg  [4*KP-1:0] product_low;
    reg             low_carry;
    reg  [5*K-1:0]  pass_total;
    reg  [K-1:0]    pass_generate;
    reg  [K-1:0]    pass_propagate;
    reg  [K:0]      pass_carry;
    reg  [K-1:0]    g;
    reg  [K-1:0]    p;
    reg  [4*K-1:0]  pass_plain;
    reg  [4*K-1:0]  pass_next;
    reg  [4*K-1:0]  pass_digits;
    reg  [4:0]      pass_value;
    wire [K-1:0]    pass_carry_low;
    wire [K-1:0]    pass_carry_high;

    assign pass_carry_low = {back_drop_carry_low, 1'b0};
    assign pass_carry_high = {back_drop_carry_high, 1'b0};

    // each digit is formed for both carries while the carries resolve
    always @* begin
        for (i = 0; i < K; i = i + 1) begin
            pass_total[5*i +: 5] = {1'b0, back_drop_sum[4*i +: 4]}
                + {3'd0, pass_carry_high[i], pass_carry_low[i]};
            pass_generate[i] = carry_out(back_drop_sum[4*i +: 4], pass_carry_high[i], pass_carry_low[i]);
            pass_propagate[i] = carry_through(back_drop_sum[4*i +: 4], pass_carry_high[i], pass_carry_low[i]);
            pass_value = pass_total[5*i +: 5];
            pass_value = (pass_value >= 5'd10) ? (pass_value - 5'd10) : pass_value;
            pass_plain[4*i +: 4] = pass_value[3:0];
            pass_value = pass_total[5*i +: 5] + 5'd1;
            pass_value = (pass_value >= 5'd10) ? (pass_value - 5'd10) : pass_value;
            pass_next[4*i +: 4] = pass_value[3:0];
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
            pass_digits[4*i +: 4] = pass_carry[i] ? pass_next[4*i +: 4] : pass_plain[4*i +: 4];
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
    reg  [4:0]  b_group_zero;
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
        a_reference <= back_sqrt ? back_reference : {back_reference[15:0], 8'd0};
    end

    // remainder = reference - low product, modulo 10^20
    // a_reference holds digits 14 to 19 of the reference, already placed for divide or square root,
    // so the operation bit stays off this path. Digits 0 to 13 of the reference are zero.
    wire [79:0] low;
    wire        low_nonzero;
    reg  [4:0]  borrow_generate;
    reg  [4:0]  borrow_propagate;
    reg  [4:0]  bg;
    reg  [4:0]  bp;
    wire        top_borrow;
    wire [3:0]  reference_top;
    wire [3:0]  low_top;
    wire [4:0]  top_plain;
    wire [4:0]  top_less;
    wire        negative_plain;
    wire        negative_less;
    wire        negative;
    wire        zero;

    assign low = product_low[79:0];
    assign low_nonzero = low[55:0] != 56'd0;

    // borrow into digit 19, with the borrow out of digit 13 taken as any low digit below
    always @* begin
        for (i = 0; i < 5; i = i + 1) begin
            borrow_generate[i] = a_reference[4*i +: 4] < low[4*i+56 +: 4];
            borrow_propagate[i] = a_reference[4*i +: 4] == low[4*i+56 +: 4];
        end
        bg = borrow_generate;
        bp = borrow_propagate;
        bg[0] = bg[0] | (bp[0] & low_nonzero);
        for (distance = 1; distance < 5; distance = distance * 2) begin
            bg = bg | (bp & (bg << distance));
            bp = bp & (bp << distance);
        end
    end

    assign top_borrow = bg[4];

    // top digit for both borrows, then select
    assign reference_top = a_reference[23:20];
    assign low_top = low[79:76];
    assign top_plain = {1'b0, reference_top} + 5'd10 - {1'b0, low_top};
    assign top_less = {1'b0, reference_top} + 5'd9 - {1'b0, low_top};
    assign negative_plain = ((top_plain >= 5'd5) & (top_plain < 5'd10)) | (top_plain >= 5'd15);
    assign negative_less = ((top_less >= 5'd5) & (top_less < 5'd10)) | (top_less >= 5'd15);

    // |remainder| stays below 10^19, so a top digit of 5 or more means negative
    assign negative = top_borrow ? negative_less : negative_plain;
    assign zero = ~low_nonzero & (low[79:56] == a_reference);

    // q - 1 in groups of three digits
    // each group is decremented as if the borrow reached it, and the borrow between groups
    // is resolved after stage b, so neither half holds the whole 17-digit borrow chain.
    reg  [16:0] digit_zero;
    reg  [16:0] local_below;
    reg  [67:0] quotient_less;
    reg  [4:0]  group_zero;

    always @* begin
        for (i = 0; i < 17; i = i + 1) begin
            digit_zero[i] = a_quotient[4*i +: 4] == 4'd0;
            if (i % 3 == 0) begin
                local_below[i] = 1'b1;
            end else begin
                local_below[i] = local_below[i-1] & digit_zero[i-1];
            end
            if (!local_below[i]) begin
                quotient_less[4*i +: 4] = a_quotient[4*i +: 4];
            end else if (digit_zero[i]) begin
                quotient_less[4*i +: 4] = 4'd9;
            end else begin
                quotient_less[4*i +: 4] = a_quotient[4*i +: 4] - 4'd1;
            end
        end
        for (i = 0; i < 5; i = i + 1) begin
            group_zero[i] = digit_zero[3*i] & digit_zero[3*i+1] & digit_zero[3*i+2];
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
        b_quotient_less <= quotient_less;
        b_group_zero <= group_zero;
        b_negative <= negative;
        b_zero <= zero;
    end

    // borrow into each group from the groups below
    reg  [5:0]  group_borrow;
    reg  [67:0] corrected;

    always @* begin
        group_borrow[0] = 1'b1;
        for (i = 1; i < 6; i = i + 1) begin
            group_borrow[i] = group_borrow[i-1] & b_group_zero[i-1];
        end
        for (i = 0; i < 17; i = i + 1) begin
            corrected[4*i +: 4] = (b_negative & group_borrow[i/3]) ? b_quotient_less[4*i +: 4] : b_quotient[4*i +: 4];
        end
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
        rnd_coeff <= corrected;
        rnd_sticky <= ~b_zero;
    end

endmodule
