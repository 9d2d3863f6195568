`timescale 1ns/1ps

module rem_tb;

    parameter K = 6;
    parameter RECORDS = 6000;

    localparam P20 = (20 + K - 1) / K;
    localparam KP = K * P20;
    localparam LIMIT = 10;

    typedef logic [127:0] wide;

    reg clk = 1'b0;
    reg core_reset_n = 1'b0;
    int cycle = 0;

    always #0.5555 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // multiply-back passes and records, driven as the iteration unit drives them
    reg            back_grant = 1'b0;
    wire           back_allowed;
    reg            back_valid = 1'b0;
    reg            back_first = 1'b0;
    reg            back_last = 1'b0;
    reg  [4*K-1:0] back_drop_sum = '0;
    reg  [K-2:0]   back_drop_carry_low = '0;
    reg  [K-2:0]   back_drop_carry_high = '0;
    reg            back_sqrt = 1'b0;
    reg  [2:0]     back_rm = '0;
    reg  [5:0]     back_tag = '0;
    reg            back_sign = 1'b0;
    reg            back_special = 1'b0;
    reg  [63:0]    back_special_data = '0;
    reg  [4:0]     back_special_flags = '0;
    reg  [11:0]    back_exp = '0;
    reg  [11:0]    back_pref_exp = '0;
    reg  [71:0]    back_quotient = '0;
    reg  [23:0]    back_reference = '0;

    wire           rnd_valid;
    reg            rnd_ready = 1'b0;
    wire           rnd_sqrt;
    wire [2:0]     rnd_rm;
    wire [5:0]     rnd_tag;
    wire           rnd_sign;
    wire           rnd_special;
    wire [63:0]    rnd_special_data;
    wire [4:0]     rnd_special_flags;
    wire [67:0]    rnd_coeff;
    wire           rnd_sticky;
    wire [11:0]    rnd_exp;
    wire [11:0]    rnd_pref_exp;

    ddsu_rem #(.DIGITS_PER_PASS(K)) u_rem (
        .clk(clk), .core_reset_n(core_reset_n), .scan_en(1'b0),
        .back_grant(back_grant), .back_allowed(back_allowed), .back_valid(back_valid),
        .back_first(back_first), .back_last(back_last), .back_drop_sum(back_drop_sum),
        .back_drop_carry_low(back_drop_carry_low), .back_drop_carry_high(back_drop_carry_high),
        .back_sqrt(back_sqrt), .back_rm(back_rm), .back_tag(back_tag), .back_sign(back_sign),
        .back_special(back_special), .back_special_data(back_special_data),
        .back_special_flags(back_special_flags), .back_exp(back_exp), .back_pref_exp(back_pref_exp),
        .back_quotient(back_quotient), .back_reference(back_reference),
        .rnd_valid(rnd_valid), .rnd_ready(rnd_ready), .rnd_sqrt(rnd_sqrt), .rnd_rm(rnd_rm),
        .rnd_tag(rnd_tag), .rnd_sign(rnd_sign), .rnd_special(rnd_special),
        .rnd_special_data(rnd_special_data), .rnd_special_flags(rnd_special_flags),
        .rnd_coeff(rnd_coeff), .rnd_sticky(rnd_sticky), .rnd_exp(rnd_exp),
        .rnd_pref_exp(rnd_pref_exp)
    );

    // records
    typedef struct {
        logic        sqrt;
        logic [2:0]  rm;
        logic [5:0]  tag;
        logic        sign;
        logic        special;
        logic [63:0] special_data;
        logic [4:0]  special_flags;
        logic [11:0] exp;
        logic [11:0] pref_exp;
        logic [71:0] quotient;
        logic [23:0] reference;
        logic [4*KP-1:0] drop_sum;
        logic [K*P20-1:0] carry_low;
        logic [K*P20-1:0] carry_high;
        logic [67:0] coeff;
        logic        sticky;
        int          outcome;
        int          zeros;
    } record_t;

    record_t records [0:RECORDS-1];

    wide power [0:40];

    function automatic wide value_of(input logic [127:0] digits, input int count);
        wide value;
        value = 0;
        for (int i = count - 1; i >= 0; i--) value = value * 10 + digits[4*i +: 4];
        return value;
    endfunction

    function automatic logic [127:0] digits_of(input wide value, input int count);
        logic [127:0] digits;
        digits = '0;
        for (int i = 0; i < count; i++) begin
            digits[4*i +: 4] = value % 10;
            value = value / 10;
        end
        return digits;
    endfunction

    function automatic wide random_below(input wide limit);
        wide value;
        value = {$urandom, $urandom, $urandom, $urandom};
        return value % limit;
    endfunction

    // q, the reference and a remainder of the wanted outcome, then the low product that gives it,
    // split into passes of k digits with random carries of 0 to 3 into digits 1 to k - 1
    task automatic make_record(input int n);
        record_t r;
        wide q;
        wide placed;
        wide remainder;
        wide low;
        wide target;
        wide pass_value;
        wide carry_part;
        int  carry_in;
        int  carry;
        int  digit_count;
        int  magnitude;

        r.sqrt = $urandom % 2;
        r.rm = $urandom % 5;
        r.tag = n % 64;
        r.sign = $urandom % 2;
        r.special = $urandom % 8 == 0;
        r.special_data = {$urandom, $urandom};
        r.special_flags = $urandom;
        r.exp = $urandom;
        r.pref_exp = $urandom;
        r.reference = 24'(digits_of(random_below(power[6]), 6));

        // R < 0, R = 0 or R > 0, with |R| below 1e19
        r.outcome = $urandom % 3 - 1;
        magnitude = $urandom % 20;
        if (r.outcome == 0) begin
            remainder = 0;
        end else if ($urandom % 4 == 0) begin
            remainder = power[magnitude % 19];
        end else if ($urandom % 4 == 0) begin
            remainder = power[19] - 1 - random_below(power[magnitude]);
        end else begin
            remainder = 1 + random_below(power[magnitude] * 9);
            if (remainder >= power[19]) remainder = power[19] - 1;
        end

        // q in [1, 10) at 1e-16, with up to 16 trailing zeros, or 10.0 with R < 0
        r.zeros = ($urandom % 2 == 0) ? $urandom % 17 : 0;
        digit_count = 17 - r.zeros;
        q = (power[digit_count - 1] + random_below(power[digit_count] - power[digit_count - 1])) * power[r.zeros];
        if (r.outcome < 0 && $urandom % 50 == 0) begin
            q = power[17];
            r.zeros = 17;
        end
        if (r.outcome < 0 && q == power[16]) q = power[16] + power[r.zeros];
        r.quotient = 72'(digits_of(q, 18));

        // remainder modulo 1e20 is the placed reference less the low product
        if (r.sqrt) begin
            placed = value_of(r.reference, 6) * power[14];
        end else begin
            placed = value_of(r.reference[15:0], 4) * power[16];
        end
        if (r.outcome < 0) begin
            low = (placed + remainder) % power[20];
        end else begin
            low = (placed + power[20] - remainder) % power[20];
        end
        target = low + random_below(power[KP - 20]) * power[20];

        carry_in = 0;
        for (int p = 0; p < P20; p++) begin
            carry_part = 0;
            for (int i = 1; i < K; i++) begin
                carry = $urandom % 4;
                r.carry_low[K*p + i - 1] = carry[0];
                r.carry_high[K*p + i - 1] = carry[1];
                carry_part = carry_part + carry * power[i];
            end
            pass_value = (target / power[K*p]) % power[K];
            pass_value = (pass_value + 2 * power[K] - carry_part - carry_in) % power[K];
            r.drop_sum[4*K*p +: 4*K] = (4*K)'(digits_of(pass_value, K));
            carry_in = (pass_value + carry_part + carry_in) / power[K];
        end

        if (r.outcome < 0) begin
            r.coeff = 68'(digits_of(q - 1, 17));
        end else begin
            r.coeff = 68'(digits_of(q, 17));
        end
        r.sticky = r.outcome != 0;
        records[n] = r;
    endtask

    // coverage: digit and carry pairs whose carry out lands in the low 20 digits,
    // remainder outcomes and the group that q - 1 borrows into
    int pair_seen [1:K-1][0:9][0:3];
    int outcome_seen [-1:1];
    int group_seen [0:5];
    int errors = 0;
    int checked = 0;

    task automatic count_record(input record_t r);
        int digit;
        int carry;
        for (int p = 0; p < P20; p++) begin
            for (int i = 1; i < K; i++) begin
                if (K*p + i + 1 <= 19) begin
                    digit = r.drop_sum[4*(K*p + i) +: 4];
                    carry = {r.carry_high[K*p + i - 1], r.carry_low[K*p + i - 1]};
                    pair_seen[i][digit][carry]++;
                end
            end
        end
        outcome_seen[r.outcome]++;
        if (r.outcome < 0) group_seen[(r.zeros > 15) ? 5 : r.zeros / 3]++;
    endtask

    // pass schedule: a grant takes the select stage for P20 cycles, the passes reach
    // the remainder unit two edges later, and a grant waits for back_allowed
    int grant_record [int];
    int pass_record [int];
    int pass_number [int];
    int made = 0;
    int select_free = 0;
    int stall_percent = 30;
    int gap_percent = 50;

    always @(posedge clk) begin
        record_t r;
        int n;
        int p;
        if (core_reset_n && made < RECORDS && cycle >= select_free && back_allowed && ($urandom % 100) >= gap_percent) begin
            grant_record[cycle + 1] = made;
            for (int i = 0; i < P20; i++) begin
                pass_record[cycle + 3 + i] = made;
                pass_number[cycle + 3 + i] = i;
            end
            select_free = cycle + P20;
            made++;
        end
        back_grant <= grant_record.exists(cycle + 1);
        if (pass_record.exists(cycle + 1)) begin
            n = pass_record[cycle + 1];
            p = pass_number[cycle + 1];
            r = records[n];
            back_valid <= 1'b1;
            back_first <= p == 0;
            back_last <= p == P20 - 1;
            back_drop_sum <= r.drop_sum[4*K*p +: 4*K];
            back_drop_carry_low <= r.carry_low[K*p +: K-1];
            back_drop_carry_high <= r.carry_high[K*p +: K-1];
        end else begin
            back_valid <= 1'b0;
            back_first <= 1'b0;
            back_last <= 1'b0;
            back_drop_sum <= {$urandom, $urandom};
            back_drop_carry_low <= $urandom;
            back_drop_carry_high <= $urandom;
        end
        if (pass_record.exists(cycle + 1) && pass_number[cycle + 1] == P20 - 1) begin
            r = records[pass_record[cycle + 1]];
            back_sqrt <= r.sqrt;
            back_rm <= r.rm;
            back_tag <= r.tag;
            back_sign <= r.sign;
            back_special <= r.special;
            back_special_data <= r.special_data;
            back_special_flags <= r.special_flags;
            back_exp <= r.exp;
            back_pref_exp <= r.pref_exp;
            back_quotient <= r.quotient;
            back_reference <= r.reference;
        end else begin
            back_sqrt <= $urandom;
            back_rm <= $urandom;
            back_tag <= $urandom;
            back_quotient <= {$urandom, $urandom, $urandom};
            back_reference <= $urandom;
        end
        rnd_ready <= ($urandom % 100) >= stall_percent;
    end

    // results in grant order, held while rnd_ready is low
    logic        held_valid = 1'b0;
    logic [67:0] held_coeff;
    logic        held_sticky;
    logic [5:0]  held_tag;

    always @(posedge clk) begin
        record_t r;
        if (core_reset_n && held_valid && (rnd_valid !== 1'b1 || rnd_coeff !== held_coeff || rnd_sticky !== held_sticky || rnd_tag !== held_tag)) begin
            errors++;
            if (errors <= LIMIT) $error("record changed while rnd_ready was low");
        end
        held_valid <= rnd_valid && !rnd_ready;
        held_coeff <= rnd_coeff;
        held_sticky <= rnd_sticky;
        held_tag <= rnd_tag;
        if (core_reset_n && rnd_valid && rnd_ready) begin
            if (checked >= made) begin
                errors++;
                if (errors <= LIMIT) $error("a record that was never granted");
            end else begin
                r = records[checked];
                if (rnd_coeff !== r.coeff || rnd_sticky !== r.sticky) begin
                    errors++;
                    if (errors <= LIMIT) begin
                        $error("record %0d sqrt %0d q %h reference %h, remainder %s: T %h sticky %b, expected %h %b",
                               checked, r.sqrt, r.quotient, r.reference,
                               (r.outcome < 0) ? "below zero" : (r.outcome == 0) ? "zero" : "above zero",
                               rnd_coeff, rnd_sticky, r.coeff, r.sticky);
                    end
                end else if (rnd_sqrt !== r.sqrt || rnd_rm !== r.rm || rnd_tag !== r.tag || rnd_sign !== r.sign
                             || rnd_special !== r.special || rnd_special_data !== r.special_data
                             || rnd_special_flags !== r.special_flags || rnd_exp !== r.exp
                             || rnd_pref_exp !== r.pref_exp) begin
                    errors++;
                    if (errors <= LIMIT) $error("record %0d: carried fields wrong", checked);
                end
                count_record(r);
                checked++;
            end
        end
    end

    int holes;

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        power[0] = 1;
        for (int i = 1; i <= 40; i++) power[i] = power[i-1] * 10;
        for (int n = 0; n < RECORDS; n++) make_record(n);
        repeat (4) @(posedge clk);
        core_reset_n <= 1'b1;

        // random back-pressure, then none, then heavy
        wait (checked >= RECORDS / 3);
        stall_percent = 0;
        gap_percent = 0;
        wait (checked >= 2 * RECORDS / 3);
        stall_percent = 70;
        wait (checked >= RECORDS);
        repeat (20) @(posedge clk);

        holes = 0;
        for (int i = 1; i < K; i++) begin
            for (int d = 0; d < 10; d++) begin
                for (int c = 0; c < 4; c++) begin
                    if (pair_seen[i][d][c] == 0) begin
                        holes++;
                        if (holes <= LIMIT) $error("digit %0d of a pass never held %0d with a carry of %0d in", i, d, c);
                    end
                end
            end
        end
        for (int g = 1; g < 6; g++) begin
            if (group_seen[g] == 0) begin
                holes++;
                $error("q - 1 never borrowed into group %0d", g);
            end
        end
        $display("rem_tb: k = %0d, %0d records checked, remainder below zero %0d, zero %0d, above zero %0d, borrows into groups 1 to 5: %0d %0d %0d %0d %0d",
                 K, checked, outcome_seen[-1], outcome_seen[0], outcome_seen[1],
                 group_seen[1], group_seen[2], group_seen[3], group_seen[4], group_seen[5]);
        $display("rem_tb: errors %0d, coverage holes %0d", errors, holes);
        if (errors != 0 || holes != 0 || checked != RECORDS || outcome_seen[-1] == 0 || outcome_seen[0] == 0 || outcome_seen[1] == 0) begin
            $fatal(1, "rem_tb FAILED");
        end
        $display("rem_tb PASSED");
        $finish;
    end

    initial begin
        #1000000;
        $fatal(1, "rem_tb timed out after %0d records", checked);
    end

endmodule
