module ddsu_unpack (
    input  wire        clk,
    input  wire        core_reset_n,

    input  wire        acc_valid,
    input  wire        acc_slot,
    input  wire [63:0] acc_op_a,
    input  wire [63:0] acc_op_b,
    input  wire        acc_sqrt,
    input  wire [2:0]  acc_rm,
    input  wire [5:0]  acc_tag,

    output reg         unp_valid,
    output reg         unp_slot,
    output reg         unp_sqrt,
    output reg  [2:0]  unp_rm,
    output reg  [5:0]  unp_tag,
    output reg         unp_sign,
    output reg         unp_special,
    output reg  [63:0] unp_special_data,
    output reg  [4:0]  unp_special_flags,
    output reg  [79:0] unp_num,
    output reg  [79:0] unp_den,
    output reg  [11:0] unp_exp,
    output reg  [11:0] unp_pref_exp,
    output reg  [9:0]  unp_seed_index,
    output reg  [1:0]  unp_seed_field
);

    localparam [4:0] FLAG_INVALID = 5'b10000;
    localparam [4:0] FLAG_DIVISION_BY_ZERO = 5'b01000;
    localparam [63:0] DEFAULT_NAN = {1'b0, 5'b11111, 58'd0};

    // the declets whose bits p and q are don't-care decode as if both were 0
    function [11:0] declet_to_bcd;
        input [9:0] declet;
        reg p, q, r, s, t, u, v, w, x, y;
        begin
            {p, q, r, s, t, u, v, w, x, y} = declet;
            casez ({v, w, x, s, t})
                5'b0????: declet_to_bcd = {1'b0, p, q, r, 1'b0, s, t, u, 1'b0, w, x, y};
                5'b100??: declet_to_bcd = {1'b0, p, q, r, 1'b0, s, t, u, 3'b100, y};
                5'b101??: declet_to_bcd = {1'b0, p, q, r, 3'b100, u, 1'b0, s, t, y};
                5'b110??: declet_to_bcd = {3'b100, r, 1'b0, s, t, u, 1'b0, p, q, y};
                5'b11100: declet_to_bcd = {3'b100, r, 3'b100, u, 1'b0, p, q, y};
                5'b11101: declet_to_bcd = {3'b100, r, 1'b0, p, q, u, 3'b100, y};
                5'b11110: declet_to_bcd = {1'b0, p, q, r, 3'b100, u, 3'b100, y};
                default:  declet_to_bcd = {3'b100, r, 3'b100, u, 3'b100, y};
            endcase
        end
    endfunction

    function [9:0] bcd_to_declet;
        input [11:0] bcd;
        reg a, b, c, d, e, f, g, h, i, j, k, m;
        begin
            {a, b, c, d, e, f, g, h, i, j, k, m} = bcd;
            case ({a, e, i})
                3'b000:  bcd_to_declet = {b, c, d, f, g, h, 1'b0, j, k, m};
                3'b001:  bcd_to_declet = {b, c, d, f, g, h, 3'b100, m};
                3'b010:  bcd_to_declet = {b, c, d, j, k, h, 3'b101, m};
                3'b100:  bcd_to_declet = {j, k, d, f, g, h, 3'b110, m};
                3'b110:  bcd_to_declet = {j, k, d, 2'b00, h, 3'b111, m};
                3'b101:  bcd_to_declet = {f, g, d, 2'b01, h, 3'b111, m};
                3'b011:  bcd_to_declet = {b, c, d, 2'b10, h, 3'b111, m};
                default: bcd_to_declet = {2'b00, d, 2'b11, h, 3'b111, m};
            endcase
        end
    endfunction

    function [63:0] coefficient_of;
        input [4:0]  combination;
        input [49:0] continuation;
        reg   [3:0]  leading;
        begin
            if (combination[4:3] == 2'b11) begin
                leading = {3'b100, combination[0]};
            end else begin
                leading = {1'b0, combination[2:0]};
            end
            coefficient_of = {leading,
                              declet_to_bcd(continuation[49:40]),
                              declet_to_bcd(continuation[39:30]),
                              declet_to_bcd(continuation[29:20]),
                              declet_to_bcd(continuation[19:10]),
                              declet_to_bcd(continuation[9:0])};
        end
    endfunction

    function [9:0] exponent_of;
        input [3:0] combination;
        input [7:0] continuation;
        begin
            if (combination[3:2] == 2'b11) begin
                exponent_of = {combination[1:0], continuation};
            end else begin
                exponent_of = {combination[3:2], continuation};
            end
        end
    endfunction

    // a zero coefficient counts 16
    function [4:0] leading_zeros;
        input [63:0] digits;
        integer n;
        begin
            leading_zeros = 5'd16;
            for (n = 0; n < 16; n = n + 1) begin
                if (digits[4 * n +: 4] != 4'd0) begin
                    leading_zeros = 5'd15 - n[4:0];
                end
            end
        end
    endfunction

    function [49:0] canonical_payload;
        input [49:0] field;
        begin
            canonical_payload = {bcd_to_declet(declet_to_bcd(field[49:40])),
                                 bcd_to_declet(declet_to_bcd(field[39:30])),
                                 bcd_to_declet(declet_to_bcd(field[29:20])),
                                 bcd_to_declet(declet_to_bcd(field[19:10])),
                                 bcd_to_declet(declet_to_bcd(field[9:0]))};
        end
    endfunction

    // operand decode
    wire        sign_a;
    wire        sign_b;
    wire        nan_a;
    wire        nan_b;
    wire        signalling_a;
    wire        signalling_b;
    wire        infinite_a;
    wire        infinite_b;
    wire        zero_a;
    wire        zero_b;
    wire [63:0] digits_a;
    wire [63:0] digits_b;
    wire [9:0]  exponent_a;
    wire [9:0]  exponent_b;
    wire [4:0]  lead_a;
    wire [4:0]  lead_b;
    wire [63:0] normal_a;
    wire [63:0] normal_b;

    assign sign_a = acc_op_a[63];
    assign sign_b = acc_op_b[63];
    assign nan_a = acc_op_a[62:58] == 5'b11111;
    assign nan_b = acc_op_b[62:58] == 5'b11111;
    assign signalling_a = nan_a & acc_op_a[57];
    assign signalling_b = nan_b & acc_op_b[57];
    assign infinite_a = acc_op_a[62:58] == 5'b11110;
    assign infinite_b = acc_op_b[62:58] == 5'b11110;
    assign digits_a = coefficient_of(acc_op_a[62:58], acc_op_a[49:0]);
    assign digits_b = coefficient_of(acc_op_b[62:58], acc_op_b[49:0]);
    assign zero_a = (acc_op_a[62:59] != 4'b1111) & (digits_a == 64'd0);
    assign zero_b = (acc_op_b[62:59] != 4'b1111) & (digits_b == 64'd0);
    assign exponent_a = exponent_of(acc_op_a[62:59], acc_op_a[57:50]);
    assign exponent_b = exponent_of(acc_op_b[62:59], acc_op_b[57:50]);

    // normalization
    assign lead_a = leading_zeros(digits_a);
    assign lead_b = leading_zeros(digits_b);
    assign normal_a = digits_a << {lead_a[3:0], 2'b00};
    assign normal_b = digits_b << {lead_b[3:0], 2'b00};

    // zero results
    wire [11:0] quotient_zero_sum;
    wire [9:0]  quotient_zero_exponent;
    wire [9:0]  root_zero_exponent;

    assign quotient_zero_sum = {2'b00, exponent_a} - {2'b00, exponent_b} + 12'd398;
    assign quotient_zero_exponent = quotient_zero_sum[11] ? 10'd0 : (quotient_zero_sum > 12'd767) ? 10'd767 : quotient_zero_sum[9:0];
    assign root_zero_exponent = {1'b0, exponent_a[9:1]} + 10'd199;

    // special results, in the order of precedence
    wire        quotient_sign;
    wire [49:0] payload_a;
    wire [49:0] payload_b;
    reg         special;
    reg  [63:0] special_data;
    reg  [4:0]  special_flags;

    assign quotient_sign = sign_a ^ sign_b;
    assign payload_a = canonical_payload(acc_op_a[49:0]);
    assign payload_b = canonical_payload(acc_op_b[49:0]);

    always @(*) begin
        special = 1'b1;
        special_data = DEFAULT_NAN;
        special_flags = 5'd0;
        if (acc_sqrt) begin
            if (nan_a) begin
                special_data = {sign_a, 5'b11111, 8'd0, payload_a};
                special_flags = signalling_a ? FLAG_INVALID : 5'd0;
            end else if (infinite_a & ~sign_a) begin
                special_data = {1'b0, 5'b11110, 58'd0};
            end else if (zero_a) begin
                special_data = {sign_a, root_zero_exponent[9:8], 3'b000, root_zero_exponent[7:0], 50'd0};
            end else if (sign_a) begin
                special_flags = FLAG_INVALID;
            end else begin
                special = 1'b0;
            end
        end else begin
            if (signalling_a) begin
                special_data = {sign_a, 5'b11111, 8'd0, payload_a};
                special_flags = FLAG_INVALID;
            end else if (signalling_b) begin
                special_data = {sign_b, 5'b11111, 8'd0, payload_b};
                special_flags = FLAG_INVALID;
            end else if (nan_a) begin
                special_data = {sign_a, 5'b11111, 8'd0, payload_a};
            end else if (nan_b) begin
                special_data = {sign_b, 5'b11111, 8'd0, payload_b};
            end else if (infinite_a & infinite_b) begin
                special_flags = FLAG_INVALID;
            end else if (infinite_a) begin
                special_data = {quotient_sign, 5'b11110, 58'd0};
            end else if (infinite_b) begin
                special_data = {quotient_sign, 63'd0};
            end else if (zero_a & zero_b) begin
                special_flags = FLAG_INVALID;
            end else if (zero_b) begin
                special_data = {quotient_sign, 5'b11110, 58'd0};
                special_flags = FLAG_DIVISION_BY_ZERO;
            end else if (zero_a) begin
                special_data = {quotient_sign, quotient_zero_exponent[9:8], 3'b000, quotient_zero_exponent[7:0], 50'd0};
            end else begin
                special = 1'b0;
            end
        end
    end

    // stage 1 register
    reg        stage_valid;
    reg        stage_slot;
    reg        stage_sqrt;
    reg [2:0]  stage_rm;
    reg [5:0]  stage_tag;
    reg        stage_sign;
    reg        stage_special;
    reg [63:0] stage_special_data;
    reg [4:0]  stage_special_flags;
    reg [63:0] stage_normal_a;
    reg [63:0] stage_normal_b;
    reg [4:0]  stage_lead_a;
    reg [4:0]  stage_lead_b;
    reg [9:0]  stage_exponent_a;
    reg [9:0]  stage_exponent_b;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= acc_valid;
        end
    end

    always @(posedge clk) begin
        stage_slot <= acc_slot;
        stage_sqrt <= acc_sqrt;
        stage_rm <= (acc_rm > 3'd4) ? 3'd0 : acc_rm;
        stage_tag <= acc_tag;
        stage_sign <= quotient_sign & ~acc_sqrt;
        stage_special <= special;
        stage_special_data <= special_data;
        stage_special_flags <= special_flags;
        stage_normal_a <= normal_a;
        stage_normal_b <= normal_b;
        stage_lead_a <= lead_a;
        stage_lead_b <= lead_b;
        stage_exponent_a <= exponent_a;
        stage_exponent_b <= exponent_b;
    end

    // exponents of the leading digits
    wire [11:0] adjusted_a;
    wire [11:0] adjusted_b;
    wire [11:0] quotient_exponent;
    wire [11:0] quotient_exponent_less;
    wire [11:0] root_exponent;
    wire [11:0] quotient_preferred;
    wire [11:0] root_preferred;

    assign adjusted_a = {2'b00, stage_exponent_a} - 12'd383 - {7'd0, stage_lead_a};
    assign adjusted_b = {2'b00, stage_exponent_b} - 12'd383 - {7'd0, stage_lead_b};
    assign quotient_exponent = adjusted_a - adjusted_b;
    assign quotient_exponent_less = quotient_exponent - 12'd1;
    assign root_exponent = {adjusted_a[11], adjusted_a[11:1]};
    assign quotient_preferred = {2'b00, stage_exponent_a} - {2'b00, stage_exponent_b};
    assign root_preferred = {3'b000, stage_exponent_a[9:1]} - 12'd199;

    // prescale and operands
    wire        a_below_b;
    wire        odd_root;
    wire        scale_up;
    wire [79:0] numerator;
    wire [79:0] denominator;

    assign a_below_b = stage_normal_a < stage_normal_b;
    assign odd_root = adjusted_a[0];
    assign scale_up = stage_sqrt ? odd_root : a_below_b;
    assign numerator = scale_up ? {stage_normal_a, 16'd0} : {4'd0, stage_normal_a, 12'd0};
    assign denominator = stage_sqrt ? numerator : {4'd0, stage_normal_b, 12'd0};

    // seed address from the three leading digits
    wire [11:0] seed_digits;
    wire [9:0]  seed_index;

    assign seed_digits = stage_sqrt ? stage_normal_a[63:52] : stage_normal_b[63:52];
    assign seed_index = seed_digits[11:8] * 10'd100 + seed_digits[7:4] * 10'd10 + {6'd0, seed_digits[3:0]} - 10'd100;

    // stage 2 register
    always @(posedge clk) begin
        if (!core_reset_n) begin
            unp_valid <= 1'b0;
        end else begin
            unp_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        unp_slot <= stage_slot;
        unp_sqrt <= stage_sqrt;
        unp_rm <= stage_rm;
        unp_tag <= stage_tag;
        unp_sign <= stage_sign;
        unp_special <= stage_special;
        unp_special_data <= stage_special_data;
        unp_special_flags <= stage_special_flags;
        unp_pref_exp <= stage_sqrt ? root_preferred : quotient_preferred;
        if (stage_sqrt) begin
            unp_exp <= root_exponent;
        end else if (a_below_b) begin
            unp_exp <= quotient_exponent_less;
        end else begin
            unp_exp <= quotient_exponent;
        end
        if (stage_special) begin
            unp_num <= {8'h01, 72'd0};
            unp_den <= {8'h01, 72'd0};
            unp_seed_index <= 10'd0;
            unp_seed_field <= 2'd0;
        end else begin
            unp_num <= numerator;
            unp_den <= denominator;
            unp_seed_index <= seed_index;
            unp_seed_field <= stage_sqrt ? {odd_root, ~odd_root} : 2'd0;
        end
    end

endmodule
