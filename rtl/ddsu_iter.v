module ddsu_iter #(
    parameter DIGITS_PER_PASS = 4
) (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        scan_en,

    input  wire        unp_valid,
    input  wire        unp_slot,
    input  wire        unp_sqrt,
    input  wire [2:0]  unp_rm,
    input  wire [5:0]  unp_tag,
    input  wire        unp_sign,
    input  wire        unp_special,
    input  wire [63:0] unp_special_data,
    input  wire [4:0]  unp_special_flags,
    input  wire [79:0] unp_num,
    input  wire [79:0] unp_den,
    input  wire [11:0] unp_exp,
    input  wire [11:0] unp_pref_exp,
    input  wire [1:0]  unp_seed_field,

    input  wire        seed_valid,
    input  wire        seed_slot,
    input  wire [19:0] seed_value,

    output reg  [1:0]  slot_release,

    input  wire        back_allowed,
    output wire        back_grant,
    output reg         back_valid,
    output reg         back_first,
    output reg         back_last,
    output wire [4*DIGITS_PER_PASS-1:0] back_drop_sum,
    output wire [DIGITS_PER_PASS-2:0]   back_drop_carry_low,
    output wire [DIGITS_PER_PASS-2:0]   back_drop_carry_high,
    output wire        back_sqrt,
    output wire [2:0]  back_rm,
    output wire [5:0]  back_tag,
    output wire        back_sign,
    output wire        back_special,
    output wire [63:0] back_special_data,
    output wire [4:0]  back_special_flags,
    output wire [11:0] back_exp,
    output wire [11:0] back_pref_exp,
    output wire [71:0] back_quotient,
    output wire [23:0] back_reference
);

    localparam K = DIGITS_PER_PASS;
    localparam P5 = (5 + K - 1) / K;
    localparam P10 = (10 + K - 1) / K;
    localparam P20 = (20 + K - 1) / K;
    localparam KP = K * P20;
    localparam FIRST1 = (KP - 8) / K;
    localparam FIRST2 = (KP - 12) / K;
    localparam SEED_SHIFT = K * P5 - 5;
    localparam [3:0] SEED_LAST = P5[3:0] - 4'd1;
    localparam [3:0] SQUARE_LAST = P10[3:0] - 4'd1;
    localparam [3:0] STEP_LAST = P20[3:0] - 4'd1;
    localparam [3:0] STEP1_FIRST = FIRST1[3:0];
    localparam [3:0] STEP2_FIRST = FIRST2[3:0];

    localparam KIND_SEED = 3'd0;
    localparam KIND_SEED_SQUARE = 3'd1;
    localparam KIND_STEP = 3'd2;
    localparam KIND_STEP_SQUARE = 3'd3;
    localparam KIND_LAST = 3'd4;
    localparam KIND_BACK = 3'd5;

    integer i;

    // slot state
    reg  [1:0]  active;
    reg  [1:0]  ready;
    reg  [2:0]  phase_0;
    reg  [2:0]  phase_1;
    reg         older;
    reg  [1:0]  slot_sqrt;
    reg  [1:0]  slot_odd;

    // slot operands
    reg  [79:0]   numerator_0;
    reg  [79:0]   numerator_1;
    reg  [79:0]   denominator_0;
    reg  [79:0]   denominator_1;
    reg  [79:0]   divisor_0;
    reg  [79:0]   divisor_1;
    reg  [4*KP-1:0] factor_0;
    reg  [4*KP-1:0] factor_1;
    reg  [1:0]    factor_integer;
    reg  [23:0]   reference_0;
    reg  [23:0]   reference_1;

    // slot records
    reg  [2:0]  rm_0;
    reg  [2:0]  rm_1;
    reg  [5:0]  tag_0;
    reg  [5:0]  tag_1;
    reg  [1:0]  sign;
    reg  [1:0]  special;
    reg  [63:0] special_data_0;
    reg  [63:0] special_data_1;
    reg  [4:0]  special_flags_0;
    reg  [4:0]  special_flags_1;
    reg  [11:0] exp_0;
    reg  [11:0] exp_1;
    reg  [11:0] pref_exp_0;
    reg  [11:0] pref_exp_1;

    // pass sequencer
    reg         issuing;
    reg         current_slot;
    reg  [2:0]  current_kind;
    reg  [3:0]  current_pass;
    reg  [3:0]  current_last;
    reg         current_integer;

    // select stage, shared by both multipliers
    reg  [3*K-1:0] select_a;
    reg  [3*K-1:0] select_b;
    reg  [3*K-1:0] select_a_den;
    reg  [3*K-1:0] select_b_den;
    reg         select_integer;
    reg         select_integer_den;
    reg         select_valid;
    reg         select_first;
    reg         select_last;
    reg         select_slot;
    reg  [2:0]  select_kind;

    reg         multiple_valid;
    reg         multiple_first;
    reg         multiple_last;
    reg         multiple_slot;
    reg  [2:0]  multiple_kind;

    reg         loop_valid;
    reg         loop_last;
    reg         loop_slot;
    reg  [2:0]  loop_kind;

    reg         factor_valid;
    reg         factor_slot;

    // arbitration, older slot first
    wire [1:0] eligible;
    wire       multiplier_free;
    wire       grant;
    wire       grant_slot;
    wire [2:0] grant_phase;
    wire       grant_sqrt;
    reg  [2:0] grant_kind;
    reg  [3:0] grant_first;
    reg  [3:0] grant_last;
    reg        grant_integer;

    assign multiplier_free = ~issuing;
    assign eligible[0] = active[0] & ready[0] & ((phase_0 != (slot_sqrt[0] ? 3'd7 : 3'd4)) | back_allowed);
    assign eligible[1] = active[1] & ready[1] & ((phase_1 != (slot_sqrt[1] ? 3'd7 : 3'd4)) | back_allowed);
    assign grant = multiplier_free & (eligible[0] | eligible[1]);
    assign grant_slot = eligible[older] ? older : ~older;
    assign grant_phase = grant_slot ? phase_1 : phase_0;
    assign grant_sqrt = slot_sqrt[grant_slot];

    // operation table
    always @* begin
        grant_kind = KIND_BACK;
        grant_first = 4'd0;
        grant_last = STEP_LAST;
        grant_integer = 1'b0;
        if (!grant_sqrt) begin
            case (grant_phase)
                3'd0: begin
                    grant_kind = KIND_SEED;
                    grant_last = SEED_LAST;
                end
                3'd1: begin
                    grant_kind = KIND_STEP;
                    grant_first = STEP1_FIRST;
                    grant_integer = 1'b1;
                end
                3'd2: begin
                    grant_kind = KIND_STEP;
                    grant_first = STEP2_FIRST;
                    grant_integer = 1'b1;
                end
                3'd3: begin
                    grant_kind = KIND_LAST;
                    grant_integer = 1'b1;
                end
                default: begin
                    grant_kind = KIND_BACK;
                end
            endcase
        end else begin
            case (grant_phase)
                3'd0: begin
                    grant_kind = KIND_SEED;
                    grant_last = SEED_LAST;
                end
                3'd1: begin
                    grant_kind = KIND_SEED_SQUARE;
                    grant_last = SQUARE_LAST;
                end
                3'd2: begin
                    grant_kind = KIND_STEP;
                    grant_first = STEP1_FIRST;
                    grant_integer = 1'b1;
                end
                3'd3: begin
                    grant_kind = KIND_STEP_SQUARE;
                    grant_first = STEP1_FIRST;
                    grant_integer = 1'b1;
                end
                3'd4: begin
                    grant_kind = KIND_STEP;
                    grant_first = STEP2_FIRST;
                    grant_integer = 1'b1;
                end
                3'd5: begin
                    grant_kind = KIND_STEP_SQUARE;
                    grant_first = STEP2_FIRST;
                    grant_integer = 1'b1;
                end
                3'd6: begin
                    grant_kind = KIND_LAST;
                    grant_integer = 1'b1;
                end
                default: begin
                    grant_kind = KIND_BACK;
                end
            endcase
        end
    end

    // factor from the resolved denominator, one cycle after the resolve
    wire [79:0]     factor_source;
    wire [75:0]     factor_low;
    wire [3:0]      factor_top;
    reg  [18:0]     nonzero_below;
    reg  [75:0]     complement;
    wire            low_zero;
    wire [1:0]      sqrt_top;
    wire [79:0]     sqrt_g;
    wire [87:0]     sqrt_g_padded;
    reg  [83:0]     sqrt_five;
    wire [79:0]     divide_fraction;
    wire [79:0]     factor_fraction;
    wire            factor_new_integer;
    wire [4*KP-1:0] factor_new;

    assign factor_source = factor_slot ? denominator_1 : denominator_0;
    assign factor_low = factor_source[75:0];
    assign factor_top = factor_source[79:76];

    always @* begin
        nonzero_below[0] = 1'b0;
        for (i = 1; i < 19; i = i + 1) begin
            nonzero_below[i] = nonzero_below[i-1] | (factor_low[4*i-4 +: 4] != 4'd0);
        end
        for (i = 0; i < 19; i = i + 1) begin
            if (nonzero_below[i]) begin
                complement[4*i +: 4] = 4'd9 - factor_low[4*i +: 4];
            end else if (factor_low[4*i +: 4] == 4'd0) begin
                complement[4*i +: 4] = 4'd0;
            end else begin
                complement[4*i +: 4] = 4'd10 - factor_low[4*i +: 4];
            end
        end
    end

    assign low_zero = ~nonzero_below[18] & (factor_low[75:72] == 4'd0);

    // divide: F = 2 - D, one digit finer than D
    assign divide_fraction = {complement, 4'd0};

    // square root: F = (3 - D) / 2 = 5 (3 - D) one digit finer
    assign sqrt_top = 2'd3 - factor_top[1:0] - {1'b0, ~low_zero};
    assign sqrt_g = {2'd0, sqrt_top, complement};
    assign sqrt_g_padded = {4'd0, sqrt_g, 4'd0};

    always @* begin
        for (i = 0; i < 21; i = i + 1) begin
            sqrt_five[4*i +: 4] = {1'b0, sqrt_g_padded[4*i+1 +: 3]}
                + (sqrt_g_padded[4*i+4] ? 4'd5 : 4'd0);
        end
    end

    assign factor_fraction = slot_sqrt[factor_slot] ? sqrt_five[79:0] : divide_fraction;
    assign factor_new_integer = slot_sqrt[factor_slot] ? sqrt_five[80] : ((factor_top == 4'd0) | low_zero);
    assign factor_new = {{4*(KP-20){1'b0}}, factor_fraction} << (4 * (KP - 20));

    // multiplier digits for the select stage
    wire            bypass;
    wire            source_slot;
    wire [3:0]      source_pass;
    wire [4*KP-1:0] source_digits;
    wire            source_integer;
    reg  [4*K-1:0]  chunk;
    wire            issue_pass;
    wire            issue_last;
    wire            issue_integer;
    reg  [3*K-1:0]  decode_a;
    reg  [3*K-1:0]  decode_b;

    assign bypass = grant & factor_valid & (factor_slot == grant_slot);
    assign source_slot = grant ? grant_slot : current_slot;
    assign source_pass = grant ? grant_first : current_pass;
    assign source_digits = bypass ? factor_new : (source_slot ? factor_1 : factor_0);
    assign source_integer = bypass ? factor_new_integer : factor_integer[source_slot];
    assign issue_pass = grant | issuing;
    assign issue_last = grant ? (grant_first == grant_last) : (current_pass == current_last);
    assign issue_integer = (grant ? grant_integer : current_integer) & issue_last & source_integer;

    // an idle sequencer holds a pass count beyond the last pass, which selects zeros
    always @* begin
        chunk = {4*K{1'b0}};
        for (i = 0; i < P20; i = i + 1) begin
            chunk = chunk | (source_digits[4*K*i +: 4*K] & {4*K{source_pass == i[3:0]}});
        end
    end

    // digit d = a + b, a in {1, 4, 5}, b in {1, 2, 4}
    always @* begin
        for (i = 0; i < K; i = i + 1) begin
            case (chunk[4*i +: 4])
                4'd1: decode_a[3*i +: 3] = 3'b001;
                4'd3: decode_a[3*i +: 3] = 3'b001;
                4'd4: decode_a[3*i +: 3] = 3'b010;
                4'd8: decode_a[3*i +: 3] = 3'b010;
                4'd5: decode_a[3*i +: 3] = 3'b100;
                4'd6: decode_a[3*i +: 3] = 3'b100;
                4'd7: decode_a[3*i +: 3] = 3'b100;
                4'd9: decode_a[3*i +: 3] = 3'b100;
                default: decode_a[3*i +: 3] = 3'b000;
            endcase
            case (chunk[4*i +: 4])
                4'd6: decode_b[3*i +: 3] = 3'b001;
                4'd2: decode_b[3*i +: 3] = 3'b010;
                4'd3: decode_b[3*i +: 3] = 3'b010;
                4'd7: decode_b[3*i +: 3] = 3'b010;
                4'd8: decode_b[3*i +: 3] = 3'b100;
                4'd9: decode_b[3*i +: 3] = 3'b100;
                default: decode_b[3*i +: 3] = 3'b000;
            endcase
        end
    end

    // selects are zero between operations so both multipliers idle on zero
    // each multiplier has its own copy of the selects, which halves their load
    always @(posedge clk) begin
        if (issue_pass) begin
            select_a <= decode_a;
            select_b <= decode_b;
            select_integer <= issue_integer;
            select_a_den <= decode_a;
            select_b_den <= decode_b;
            select_integer_den <= issue_integer;
        end else begin
            select_a <= {3*K{1'b0}};
            select_b <= {3*K{1'b0}};
            select_integer <= 1'b0;
            select_a_den <= {3*K{1'b0}};
            select_b_den <= {3*K{1'b0}};
            select_integer_den <= 1'b0;
        end
        select_first <= grant;
        select_last <= issue_last;
        select_slot <= source_slot;
        select_kind <= grant ? grant_kind : current_kind;
        multiple_first <= select_first;
        multiple_last <= select_last;
        multiple_slot <= select_slot;
        multiple_kind <= select_kind;
        back_first <= multiple_first;
        loop_last <= multiple_last;
        loop_slot <= multiple_slot;
        loop_kind <= multiple_kind;
    end

    always @(posedge clk) begin
        if (!core_reset_n) begin
            issuing <= 1'b0;
            select_valid <= 1'b0;
            multiple_valid <= 1'b0;
            loop_valid <= 1'b0;
        end else begin
            if (grant) begin
                issuing <= (grant_first != grant_last);
            end else if (issuing && current_pass == current_last) begin
                issuing <= 1'b0;
            end
            select_valid <= issue_pass;
            multiple_valid <= select_valid;
            loop_valid <= multiple_valid;
        end
    end

    always @(posedge clk) begin
        if (grant) begin
            current_slot <= grant_slot;
            current_kind <= grant_kind;
            current_pass <= grant_first + 4'd1;
            current_last <= grant_last;
            current_integer <= grant_integer;
        end else if (issuing) begin
            current_pass <= current_pass + 4'd1;
        end
    end

    // multiplicands, loaded with the first pass
    wire [79:0] numerator_operand;
    reg  [79:0] denominator_operand;
    wire [4*KP-1:0] grant_digits;
    wire [79:0] grant_seed;

    assign numerator_operand = grant_slot ? numerator_1 : numerator_0;
    assign grant_digits = grant_slot ? factor_1 : factor_0;
    assign grant_seed = {grant_digits[4*SEED_SHIFT +: 20], 60'd0};

    always @* begin
        case (grant_kind)
            KIND_SEED: denominator_operand = grant_sqrt ? grant_seed : (grant_slot ? denominator_1 : denominator_0);
            KIND_BACK: denominator_operand = grant_sqrt ? grant_digits[79:0] : (grant_slot ? divisor_1 : divisor_0);
            default: denominator_operand = grant_slot ? denominator_1 : denominator_0;
        endcase
    end

    wire [79:0] numerator_sum;
    wire [19:0] numerator_carry_low;
    wire [19:0] numerator_carry_high;
    wire [79:0] denominator_sum;
    wire [19:0] denominator_carry_low;
    wire [19:0] denominator_carry_high;
    wire [4*K-1:0] numerator_drop_sum;
    wire [K-2:0]   numerator_drop_carry_low;
    wire [K-2:0]   numerator_drop_carry_high;

    ddsu_mul #(
        .DIGITS_PER_PASS (K)
    ) u_mul_num (
        .clk                (clk),
        .scan_en            (scan_en),
        .load               (grant),
        .operand            (numerator_operand),
        .select_a           (select_a),
        .select_b           (select_b),
        .select_integer     (select_integer),
        .select_first       (select_first),
        .product_sum        (numerator_sum),
        .product_carry_low  (numerator_carry_low),
        .product_carry_high (numerator_carry_high),
        .drop_sum           (numerator_drop_sum),
        .drop_carry_low     (numerator_drop_carry_low),
        .drop_carry_high    (numerator_drop_carry_high)
    );

    ddsu_mul #(
        .DIGITS_PER_PASS (K)
    ) u_mul_den (
        .clk                (clk),
        .scan_en            (scan_en),
        .load               (grant),
        .operand            (denominator_operand),
        .select_a           (select_a_den),
        .select_b           (select_b_den),
        .select_integer     (select_integer_den),
        .select_first       (select_first),
        .product_sum        (denominator_sum),
        .product_carry_low  (denominator_carry_low),
        .product_carry_high (denominator_carry_high),
        .drop_sum           (back_drop_sum),
        .drop_carry_low     (back_drop_carry_low),
        .drop_carry_high    (back_drop_carry_high)
    );

    // product resolve: carry-propagate adders with a prefix carry network
    function [20:0] decimal_carries;
        input [19:0] generate_bits;
        input [19:0] propagate_bits;
        reg   [19:0] g;
        reg   [19:0] p;
        integer      distance;
        begin
            g = generate_bits;
            p = propagate_bits;
            for (distance = 1; distance < 20; distance = distance * 2) begin
                g = g | (p & (g << distance));
                p = p & (p << distance);
            end
            decimal_carries = {g, 1'b0};
        end
    endfunction

    wire       round;
    reg  [99:0] numerator_digit_total;
    reg  [99:0] denominator_digit_total;
    reg  [19:0] numerator_generate;
    reg  [19:0] numerator_propagate;
    reg  [19:0] denominator_generate;
    reg  [19:0] denominator_propagate;
    wire [20:0] numerator_carry;
    wire [20:0] denominator_carry;
    reg  [79:0] numerator_resolved;
    reg  [79:0] denominator_resolved;
    reg  [4:0]  digit_value;

    // the last step adds half a unit of digit 17 so that q is N3 rounded
    assign round = (loop_kind == KIND_LAST);

    always @* begin
        for (i = 0; i < 20; i = i + 1) begin
            numerator_digit_total[5*i +: 5] = {1'b0, numerator_sum[4*i +: 4]}
                + {3'd0, numerator_carry_high[i], numerator_carry_low[i]}
                + ((round && i == 1) ? 5'd5 : 5'd0);
            denominator_digit_total[5*i +: 5] = {1'b0, denominator_sum[4*i +: 4]}
                + {3'd0, denominator_carry_high[i], denominator_carry_low[i]};
            numerator_generate[i] = numerator_digit_total[5*i +: 5] >= 5'd10;
            numerator_propagate[i] = numerator_digit_total[5*i +: 5] == 5'd9;
            denominator_generate[i] = denominator_digit_total[5*i +: 5] >= 5'd10;
            denominator_propagate[i] = denominator_digit_total[5*i +: 5] == 5'd9;
        end
    end

    assign numerator_carry = decimal_carries(numerator_generate, numerator_propagate);
    assign denominator_carry = decimal_carries(denominator_generate, denominator_propagate);

    always @* begin
        for (i = 0; i < 20; i = i + 1) begin
            digit_value = numerator_digit_total[5*i +: 5] + {4'd0, numerator_carry[i]};
            digit_value = (digit_value >= 5'd10) ? (digit_value - 5'd10) : digit_value;
            numerator_resolved[4*i +: 4] = digit_value[3:0];
            digit_value = denominator_digit_total[5*i +: 5] + {4'd0, denominator_carry[i]};
            digit_value = (digit_value >= 5'd10) ? (digit_value - 5'd10) : digit_value;
            denominator_resolved[4*i +: 4] = digit_value[3:0];
        end
    end

    // write-back of a finished multiply
    wire       resolve;
    wire       resolve_sqrt;
    wire       write_numerator;
    wire       write_denominator;
    wire       write_square;
    wire       write_quotient;
    wire       forms_factor;
    wire [4*KP-1:0] square_digits;
    wire [4*KP-1:0] quotient_digits;

    assign resolve = loop_valid & loop_last;
    assign resolve_sqrt = slot_sqrt[loop_slot];
    assign write_numerator = resolve & (loop_kind == KIND_SEED || loop_kind == KIND_STEP);
    assign write_denominator = resolve & ((loop_kind == KIND_SEED && !resolve_sqrt) || loop_kind == KIND_SEED_SQUARE
                                          || loop_kind == KIND_STEP || loop_kind == KIND_STEP_SQUARE);
    assign write_square = resolve & (loop_kind == KIND_SEED) & resolve_sqrt;
    assign write_quotient = resolve & (loop_kind == KIND_LAST);
    assign forms_factor = resolve & ((resolve_sqrt && (loop_kind == KIND_SEED_SQUARE || loop_kind == KIND_STEP_SQUARE))
                                     || (!resolve_sqrt && (loop_kind == KIND_SEED || loop_kind == KIND_STEP)));

    // the seed square Y * Y sits exactly in digits 10 to 19
    assign square_digits = slot_odd[loop_slot]
        ? ({{4*(KP-10){1'b0}}, denominator_resolved[79:40]} << (4 * (K * P10 - 9)))
        : ({{4*(KP-10){1'b0}}, denominator_resolved[79:40]} << (4 * (K * P10 - 10)));
    assign quotient_digits = {{4*(KP-18){1'b0}}, numerator_resolved[79:8]};

    always @(posedge clk) begin
        if (!core_reset_n) begin
            factor_valid <= 1'b0;
        end else begin
            factor_valid <= forms_factor;
        end
        factor_slot <= loop_slot;
    end

    // slot registers
    wire [1:0] unpack_write;
    wire [1:0] seed_write;
    wire [1:0] resolve_write;
    wire [1:0] factor_write;
    wire [1:0] grant_write;
    wire [79:0] unpack_denominator;
    wire [4*KP-1:0] seed_digits;

    assign unpack_write[0] = unp_valid & ~unp_slot;
    assign unpack_write[1] = unp_valid & unp_slot;
    assign seed_write[0] = seed_valid & ~seed_slot;
    assign seed_write[1] = seed_valid & seed_slot;
    assign resolve_write[0] = resolve & ~loop_slot;
    assign resolve_write[1] = resolve & loop_slot;
    assign factor_write[0] = factor_valid & ~factor_slot;
    assign factor_write[1] = factor_valid & factor_slot;
    assign grant_write[0] = grant & ~grant_slot;
    assign grant_write[1] = grant & grant_slot;
    assign unpack_denominator = (unp_sqrt && unp_seed_field[1]) ? unp_den : {unp_den[75:0], 4'd0};
    assign seed_digits = {{4*(KP-5){1'b0}}, seed_value} << (4 * SEED_SHIFT);

    // slot register clock gates
    wire [1:0] numerator_load;
    wire [1:0] denominator_load;
    wire [1:0] factor_load;
    wire       numerator_0_clk;
    wire       numerator_1_clk;
    wire       denominator_0_clk;
    wire       denominator_1_clk;
    wire       factor_0_clk;
    wire       factor_1_clk;
    wire       record_0_clk;
    wire       record_1_clk;

    assign numerator_load[0] = unpack_write[0] | (resolve_write[0] & write_numerator);
    assign numerator_load[1] = unpack_write[1] | (resolve_write[1] & write_numerator);
    assign denominator_load[0] = unpack_write[0] | (resolve_write[0] & write_denominator);
    assign denominator_load[1] = unpack_write[1] | (resolve_write[1] & write_denominator);
    assign factor_load[0] = seed_write[0] | (resolve_write[0] & (write_square | write_quotient)) | factor_write[0];
    assign factor_load[1] = seed_write[1] | (resolve_write[1] & (write_square | write_quotient)) | factor_write[1];

    ddsu_clock_gate u_gate_numerator_0 (
        .clk       (clk),
        .enable    (numerator_load[0]),
        .scan_en   (scan_en),
        .gated_clk (numerator_0_clk)
    );

    ddsu_clock_gate u_gate_numerator_1 (
        .clk       (clk),
        .enable    (numerator_load[1]),
        .scan_en   (scan_en),
        .gated_clk (numerator_1_clk)
    );

    ddsu_clock_gate u_gate_denominator_0 (
        .clk       (clk),
        .enable    (denominator_load[0]),
        .scan_en   (scan_en),
        .gated_clk (denominator_0_clk)
    );

    ddsu_clock_gate u_gate_denominator_1 (
        .clk       (clk),
        .enable    (denominator_load[1]),
        .scan_en   (scan_en),
        .gated_clk (denominator_1_clk)
    );

    ddsu_clock_gate u_gate_factor_0 (
        .clk       (clk),
        .enable    (factor_load[0]),
        .scan_en   (scan_en),
        .gated_clk (factor_0_clk)
    );

    ddsu_clock_gate u_gate_factor_1 (
        .clk       (clk),
        .enable    (factor_load[1]),
        .scan_en   (scan_en),
        .gated_clk (factor_1_clk)
    );

    ddsu_clock_gate u_gate_record_0 (
        .clk       (clk),
        .enable    (unpack_write[0]),
        .scan_en   (scan_en),
        .gated_clk (record_0_clk)
    );

    ddsu_clock_gate u_gate_record_1 (
        .clk       (clk),
        .enable    (unpack_write[1]),
        .scan_en   (scan_en),
        .gated_clk (record_1_clk)
    );

    // numerator and denominator
    always @(posedge numerator_0_clk) begin
        if (unpack_write[0]) begin
            numerator_0 <= unp_num;
        end else begin
            numerator_0 <= numerator_resolved;
        end
    end

    always @(posedge numerator_1_clk) begin
        if (unpack_write[1]) begin
            numerator_1 <= unp_num;
        end else begin
            numerator_1 <= numerator_resolved;
        end
    end

    always @(posedge denominator_0_clk) begin
        if (unpack_write[0]) begin
            denominator_0 <= unpack_denominator;
        end else begin
            denominator_0 <= denominator_resolved;
        end
    end

    always @(posedge denominator_1_clk) begin
        if (unpack_write[1]) begin
            denominator_1 <= unpack_denominator;
        end else begin
            denominator_1 <= denominator_resolved;
        end
    end

    // digit registers
    always @(posedge factor_0_clk) begin
        if (seed_write[0]) begin
            factor_0 <= seed_digits;
        end else if (resolve_write[0] && write_square) begin
            factor_0 <= square_digits;
        end else if (resolve_write[0] && write_quotient) begin
            factor_0 <= quotient_digits;
        end else begin
            factor_0 <= factor_new;
        end
    end

    always @(posedge factor_1_clk) begin
        if (seed_write[1]) begin
            factor_1 <= seed_digits;
        end else if (resolve_write[1] && write_square) begin
            factor_1 <= square_digits;
        end else if (resolve_write[1] && write_quotient) begin
            factor_1 <= quotient_digits;
        end else begin
            factor_1 <= factor_new;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (seed_write[i] || (resolve_write[i] && (write_square || write_quotient))) begin
                factor_integer[i] <= 1'b0;
            end else if (factor_write[i]) begin
                factor_integer[i] <= factor_new_integer;
            end
        end
    end

    // operation records
    always @(posedge record_0_clk) begin
        divisor_0 <= unp_den;
        reference_0 <= unp_num[23:0];
        rm_0 <= unp_rm;
        tag_0 <= unp_tag;
        special_data_0 <= unp_special_data;
        special_flags_0 <= unp_special_flags;
        exp_0 <= unp_exp;
        pref_exp_0 <= unp_pref_exp;
    end

    always @(posedge record_1_clk) begin
        divisor_1 <= unp_den;
        reference_1 <= unp_num[23:0];
        rm_1 <= unp_rm;
        tag_1 <= unp_tag;
        special_data_1 <= unp_special_data;
        special_flags_1 <= unp_special_flags;
        exp_1 <= unp_exp;
        pref_exp_1 <= unp_pref_exp;
    end

    // one-bit record fields, too few to gate
    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (unpack_write[i]) begin
                slot_sqrt[i] <= unp_sqrt;
                slot_odd[i] <= unp_seed_field[1];
                sign[i] <= unp_sign;
                special[i] <= unp_special;
            end
        end
    end

    // slot control
    wire [1:0] release_now;

    assign release_now[0] = select_valid & select_last & (select_kind == KIND_BACK) & ~select_slot;
    assign release_now[1] = select_valid & select_last & (select_kind == KIND_BACK) & select_slot;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            active <= 2'b00;
            ready <= 2'b00;
            phase_0 <= 3'd0;
            phase_1 <= 3'd0;
            older <= 1'b0;
            slot_release <= 2'b00;
        end else begin
            slot_release <= release_now;
            if (unp_valid && !active[~unp_slot]) begin
                older <= unp_slot;
            end
            for (i = 0; i < 2; i = i + 1) begin
                if (unpack_write[i]) begin
                    active[i] <= 1'b1;
                    ready[i] <= 1'b0;
                end else if (release_now[i]) begin
                    active[i] <= 1'b0;
                end
                if (seed_write[i] || (resolve_write[i] && loop_kind != KIND_BACK)) begin
                    ready[i] <= 1'b1;
                end else if (grant_write[i]) begin
                    ready[i] <= 1'b0;
                end
            end
            if (unpack_write[0]) begin
                phase_0 <= 3'd0;
            end else if (grant_write[0]) begin
                phase_0 <= phase_0 + 3'd1;
            end
            if (unpack_write[1]) begin
                phase_1 <= 3'd0;
            end else if (grant_write[1]) begin
                phase_1 <= phase_1 + 3'd1;
            end
        end
    end

    // multiply-back passes and record to the remainder unit
    assign back_grant = select_valid & select_first & (select_kind == KIND_BACK);

    always @(posedge clk) begin
        if (!core_reset_n) begin
            back_valid <= 1'b0;
            back_last <= 1'b0;
        end else begin
            back_valid <= multiple_valid & (multiple_kind == KIND_BACK);
            back_last <= multiple_valid & multiple_last & (multiple_kind == KIND_BACK);
        end
    end

    assign back_sqrt = slot_sqrt[loop_slot];
    assign back_rm = loop_slot ? rm_1 : rm_0;
    assign back_tag = loop_slot ? tag_1 : tag_0;
    assign back_sign = sign[loop_slot];
    assign back_special = special[loop_slot];
    assign back_special_data = loop_slot ? special_data_1 : special_data_0;
    assign back_special_flags = loop_slot ? special_flags_1 : special_flags_0;
    assign back_exp = loop_slot ? exp_1 : exp_0;
    assign back_pref_exp = loop_slot ? pref_exp_1 : pref_exp_0;
    assign back_quotient = loop_slot ? factor_1[71:0] : factor_0[71:0];
    assign back_reference = loop_slot ? reference_1 : reference_0;

endmodule
