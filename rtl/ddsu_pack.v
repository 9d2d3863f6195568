module ddsu_pack (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        core_open,
    input  wire        scan_en,

    input  wire        rnd_valid,
    output wire        rnd_ready,
    input  wire        rnd_sqrt,
    input  wire [2:0]  rnd_rm,
    input  wire [5:0]  rnd_tag,
    input  wire        rnd_sign,
    input  wire        rnd_special,
    input  wire [63:0] rnd_special_data,
    input  wire [4:0]  rnd_special_flags,
    input  wire [67:0] rnd_coeff,
    input  wire        rnd_sticky,
    input  wire [11:0] rnd_exp,
    input  wire [11:0] rnd_pref_exp,

    output wire        res_valid,
    input  wire        res_ready,
    output wire [63:0] res_data,
    output wire [4:0]  res_flags,
    output wire [5:0]  res_tag,

    output wire        result_pending
);

    localparam [63:0] LARGEST_FINITE = 64'h77FC_FF3F_CFF3_FCFF;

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

    function [4:0] trailing_zeros;
        input [15:0] nonzero;
        integer n;
        begin
            trailing_zeros = 5'd16;
            for (n = 15; n >= 0; n = n - 1) begin
                if (nonzero[n]) begin
                    trailing_zeros = n[4:0];
                end
            end
        end
    endfunction

    function [4:0] smaller;
        input [4:0] first;
        input [4:0] second;
        begin
            smaller = (first < second) ? first : second;
        end
    endfunction

    // saturates a signed count to 0..31
    function [4:0] saturate;
        input [11:0] value;
        begin
            if (value[11]) begin
                saturate = 5'd0;
            end else if (value[10:5] != 6'd0) begin
                saturate = 5'd31;
            end else begin
                saturate = value[4:0];
            end
        end
    endfunction

    // record count, kept within the two buffer entries
    reg  stage1_valid;
    reg  stage2_valid;
    reg  head_valid;
    reg  tail_valid;
    wire take;
    wire push;
    wire pop;

    assign rnd_ready = core_reset_n & ({2'd0, stage1_valid} + {2'd0, stage2_valid} + {2'd0, head_valid} + {2'd0, tail_valid} < 3'd2);
    assign take = rnd_valid & rnd_ready;
    assign push = stage2_valid;
    assign pop = head_valid & res_ready;

    // rounding position, with shift counting the digits below the round digit
    wire [11:0] tiny_distance;
    wire [4:0]  shift;
    wire        tiny;
    wire [67:0] shifted;
    wire [63:0] kept;
    wire [3:0]  round_digit;
    wire [16:0] digit_nonzero;
    wire [16:0] below_mask;
    wire        sticky_below;

    // 12'hE81 is -383, so the distance counts how far E lies below the normal range
    assign tiny_distance = 12'hE81 - rnd_exp;
    assign tiny = ~tiny_distance[11] & (tiny_distance != 12'd0);
    assign shift = tiny_distance[11] ? 5'd0 : (tiny_distance > 12'd17) ? 5'd17 : tiny_distance[4:0];
    assign shifted = rnd_coeff >> {shift, 2'b00};
    assign kept = shifted[67:4];
    assign round_digit = shifted[3:0];
    assign below_mask = ~(17'h1FFFF << shift);
    assign sticky_below = rnd_sticky | ((digit_nonzero & below_mask) != 17'd0);

    genvar digit;
    generate
        for (digit = 0; digit < 17; digit = digit + 1) begin : g_nonzero
            assign digit_nonzero[digit] = rnd_coeff[4 * digit +: 4] != 4'd0;
        end
    endgenerate

    // exact results: zeros that may still be dropped, counted above the lowest digit
    wire [4:0]  zeros;
    wire [4:0]  preferred_room;
    wire [4:0]  clamp_room;

    assign zeros = trailing_zeros(digit_nonzero[16:1]);
    assign preferred_room = saturate(rnd_pref_exp - rnd_exp + 12'd15);
    assign clamp_room = saturate(12'd384 - rnd_exp);

    // stage 1 register
    reg        stage1_sign;
    reg [2:0]  stage1_rm;
    reg [5:0]  stage1_tag;
    reg        stage1_special;
    reg [63:0] stage1_special_data;
    reg [4:0]  stage1_special_flags;
    reg [63:0] stage1_kept;
    reg [3:0]  stage1_round_digit;
    reg        stage1_sticky;
    reg [4:0]  stage1_shift;
    reg [4:0]  stage1_zeros;
    reg [4:0]  stage1_room;
    reg        stage1_tiny;
    reg        stage1_huge;
    reg        stage1_top;
    reg [9:0]  stage1_exponent;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= take;
        end
    end

    always @(posedge clk) begin
        stage1_sign <= rnd_sign;
        stage1_rm <= rnd_rm;
        stage1_tag <= rnd_tag;
        stage1_special <= rnd_special;
        stage1_special_data <= rnd_special_data;
        stage1_special_flags <= rnd_special_flags;
        stage1_kept <= kept;
        stage1_round_digit <= round_digit;
        stage1_sticky <= sticky_below;
        stage1_shift <= shift;
        stage1_zeros <= zeros;
        stage1_room <= smaller(preferred_room, clamp_room);
        stage1_tiny <= tiny;
        stage1_huge <= ~rnd_exp[11] & (rnd_exp > 12'd384);
        stage1_top <= rnd_exp == 12'd384;
        stage1_exponent <= tiny ? 10'd0 : rnd_exp[9:0] + 10'd383;
    end

    // rounding decision
    wire inexact;
    wire half_up;
    wire half_even;
    reg  increment;

    assign inexact = stage1_sticky | (stage1_round_digit != 4'd0);
    assign half_up = stage1_round_digit > 4'd4;
    assign half_even = (stage1_round_digit > 4'd5) | ((stage1_round_digit == 4'd5) & (stage1_sticky | stage1_kept[0]));

    always @(*) begin
        case (stage1_rm)
            3'd1:    increment = 1'b0;
            3'd2:    increment = inexact & ~stage1_sign;
            3'd3:    increment = inexact & stage1_sign;
            3'd4:    increment = half_up;
            default: increment = half_even;
        endcase
    end

    // bcd increment
    wire [15:0] digit_nine;
    wire [16:0] carry;
    wire [63:0] incremented;

    assign carry[0] = 1'b1;

    generate
        for (digit = 0; digit < 16; digit = digit + 1) begin : g_increment
            assign digit_nine[digit] = stage1_kept[4 * digit +: 4] == 4'd9;
            assign carry[digit + 1] = &digit_nine[digit:0];
            assign incremented[4 * digit +: 4] = ~carry[digit] ? stage1_kept[4 * digit +: 4] : digit_nine[digit] ? 4'd0 : stage1_kept[4 * digit +: 4] + 4'd1;
        end
    endgenerate

    // a carry out of all 16 digits leaves zeros, and the leading 1 is put back
    wire        carry_out;
    wire [63:0] rounded;

    assign carry_out = increment & carry[16];
    assign rounded = increment ? {incremented[63:61], incremented[60] | carry[16], incremented[59:0]} : stage1_kept;

    // trailing zeros dropped toward the preferred exponent
    wire [4:0] drop_limit;
    wire [3:0] drop;

    assign drop_limit = smaller(stage1_zeros, stage1_room);
    assign drop = (~inexact & (drop_limit > stage1_shift)) ? drop_limit[3:0] - stage1_shift[3:0] : 4'd0;

    // the exponent is settled here to keep the adder out of the encode stage
    wire [9:0] exponent_exact;
    wire [9:0] exponent_carry;
    wire [9:0] exponent;

    assign exponent_exact = stage1_exponent + {6'd0, drop};
    assign exponent_carry = stage1_exponent + 10'd1;
    assign exponent = carry_out ? exponent_carry : exponent_exact;

    wire overflow;
    wire overflow_to_infinity;

    assign overflow = stage1_huge | (stage1_top & carry_out);
    assign overflow_to_infinity = (stage1_rm == 3'd0) | (stage1_rm == 3'd4) | ((stage1_rm == 3'd2) & ~stage1_sign) | ((stage1_rm == 3'd3) & stage1_sign);

    // stage 2 register
    reg        stage2_sign;
    reg [5:0]  stage2_tag;
    reg        stage2_special;
    reg [63:0] stage2_special_data;
    reg [4:0]  stage2_flags;
    reg [63:0] stage2_coefficient;
    reg [15:0] stage2_drop;
    reg [9:0]  stage2_exponent;
    reg        stage2_overflow;
    reg        stage2_infinity;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        stage2_sign <= stage1_sign;
        stage2_tag <= stage1_tag;
        stage2_special <= stage1_special;
        stage2_special_data <= stage1_special_data;
        stage2_coefficient <= rounded;
        stage2_drop <= {4{drop}};
        stage2_exponent <= exponent;
        stage2_overflow <= overflow;
        stage2_infinity <= overflow_to_infinity;
        if (stage1_special) begin
            stage2_flags <= stage1_special_flags;
        end else begin
            stage2_flags <= {2'b00, overflow, stage1_tiny & inexact, inexact | overflow};
        end
    end

    // encode
    wire [63:0] coefficient;
    wire [4:0]  combination;
    wire [63:0] finite_word;
    wire [63:0] result_word;

    // four copies of the drop count each steer four digits of the shift, to keep their load low
    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_drop
            wire [63:0] quarter_shifted = stage2_coefficient >> {stage2_drop[4*quarter +: 4], 2'b00};
            assign coefficient[16*quarter +: 16] = quarter_shifted[16*quarter +: 16];
        end
    endgenerate
    assign combination = (coefficient[63:60] > 4'd7) ? {2'b11, stage2_exponent[9:8], coefficient[60]} : {stage2_exponent[9:8], coefficient[62:60]};
    assign finite_word = {stage2_sign,
                          combination,
                          stage2_exponent[7:0],
                          bcd_to_declet(coefficient[59:48]),
                          bcd_to_declet(coefficient[47:36]),
                          bcd_to_declet(coefficient[35:24]),
                          bcd_to_declet(coefficient[23:12]),
                          bcd_to_declet(coefficient[11:0])};

    assign result_word = stage2_special ? stage2_special_data :
                         ~stage2_overflow ? finite_word :
                         stage2_infinity ? {stage2_sign, 5'b11110, 58'd0} :
                         {stage2_sign, LARGEST_FINITE[62:0]};

    // result buffer: the head drives the port, the tail fills while it waits
    reg [63:0] head_data;
    reg [4:0]  head_flags;
    reg [5:0]  head_tag;
    reg [63:0] tail_data;
    reg [4:0]  tail_flags;
    reg [5:0]  tail_tag;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (pop) begin
            head_valid <= tail_valid | push;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid | push;
            tail_valid <= tail_valid | (head_valid & push);
        end
    end

    // buffer entry clock gates
    wire head_load;
    wire tail_load;
    wire head_clk;
    wire tail_clk;

    assign head_load = pop | ~head_valid;
    assign tail_load = head_valid & ~pop & push;

    ddsu_clock_gate u_gate_head (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    ddsu_clock_gate u_gate_tail (
        .clk       (clk),
        .enable    (tail_load),
        .scan_en   (scan_en),
        .gated_clk (tail_clk)
    );

    always @(posedge head_clk) begin
        if (pop & tail_valid) begin
            head_data <= tail_data;
            head_flags <= tail_flags;
            head_tag <= tail_tag;
        end else begin
            head_data <= result_word;
            head_flags <= stage2_flags;
            head_tag <= stage2_tag;
        end
    end

    always @(posedge tail_clk) begin
        tail_data <= result_word;
        tail_flags <= stage2_flags;
        tail_tag <= stage2_tag;
    end

    assign res_valid = core_open & head_valid;
    assign res_data = head_data;
    assign res_flags = head_flags;
    assign res_tag = head_tag;
    assign result_pending = head_valid;

endmodule
