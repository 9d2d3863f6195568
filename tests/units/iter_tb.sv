`timescale 1ns/1ps

module iter_tb;

    parameter K = 4;
    parameter COUNT = 4096;

    reg clk = 1'b0;
    reg core_reset_n = 1'b0;

    always #0.5555 clk = ~clk;

    // unpacked record and seed, driven as the unpack and seed units would
    reg         unp_valid = 1'b0;
    reg         unp_slot = 1'b0;
    reg         unp_sqrt = 1'b0;
    reg  [2:0]  unp_rm = 3'd0;
    reg  [5:0]  unp_tag = 6'd0;
    reg         unp_sign = 1'b0;
    reg         unp_special = 1'b0;
    reg  [63:0] unp_special_data = 64'd0;
    reg  [4:0]  unp_special_flags = 5'd0;
    reg  [79:0] unp_num = 80'd0;
    reg  [79:0] unp_den = 80'd0;
    reg  [11:0] unp_exp = 12'd0;
    reg  [11:0] unp_pref_exp = 12'd0;
    reg  [1:0]  unp_seed_field = 2'd0;
    reg         seed_valid = 1'b0;
    reg         seed_slot = 1'b0;
    reg  [19:0] seed_value = 20'd0;
    wire [1:0]  slot_release;
    reg         rnd_ready = 1'b1;

    wire        back_allowed;
    wire        back_grant;
    wire        back_valid;
    wire        back_first;
    wire        back_last;
    wire [4*K-1:0] back_drop_sum;
    wire [K-2:0]   back_drop_carry_low;
    wire [K-2:0]   back_drop_carry_high;
    wire        back_sqrt;
    wire [2:0]  back_rm;
    wire [5:0]  back_tag;
    wire        back_sign;
    wire        back_special;
    wire [63:0] back_special_data;
    wire [4:0]  back_special_flags;
    wire [11:0] back_exp;
    wire [11:0] back_pref_exp;
    wire [71:0] back_quotient;
    wire [23:0] back_reference;

    wire        rnd_valid;
    wire        rnd_sqrt;
    wire [2:0]  rnd_rm;
    wire [5:0]  rnd_tag;
    wire        rnd_sign;
    wire        rnd_special;
    wire [63:0] rnd_special_data;
    wire [4:0]  rnd_special_flags;
    wire [67:0] rnd_coeff;
    wire        rnd_sticky;
    wire [11:0] rnd_exp;
    wire [11:0] rnd_pref_exp;

    ddsu_iter #(.DIGITS_PER_PASS(K)) u_iter (
        .clk(clk), .core_reset_n(core_reset_n), .scan_en(1'b0),
        .unp_valid(unp_valid), .unp_slot(unp_slot), .unp_sqrt(unp_sqrt), .unp_rm(unp_rm),
        .unp_tag(unp_tag), .unp_sign(unp_sign), .unp_special(unp_special),
        .unp_special_data(unp_special_data), .unp_special_flags(unp_special_flags),
        .unp_num(unp_num), .unp_den(unp_den), .unp_exp(unp_exp), .unp_pref_exp(unp_pref_exp),
        .unp_seed_field(unp_seed_field),
        .seed_valid(seed_valid), .seed_slot(seed_slot), .seed_value(seed_value),
        .slot_release(slot_release),
        .back_allowed(back_allowed), .back_grant(back_grant), .back_valid(back_valid),
        .back_first(back_first), .back_last(back_last), .back_drop_sum(back_drop_sum),
        .back_drop_carry_low(back_drop_carry_low), .back_drop_carry_high(back_drop_carry_high),
        .back_sqrt(back_sqrt), .back_rm(back_rm), .back_tag(back_tag), .back_sign(back_sign),
        .back_special(back_special), .back_special_data(back_special_data),
        .back_special_flags(back_special_flags), .back_exp(back_exp), .back_pref_exp(back_pref_exp),
        .back_quotient(back_quotient), .back_reference(back_reference)
    );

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

    // stimulus
    reg  [255:0] vectors [0:COUNT-1];
    reg  [63:0]  table_words [0:1023];
    reg  [255:0] expected [0:63];
    reg  [31:0]  accepted_cycle [0:63];
    integer      accepted_index [0:63];
    reg  [63:0]  in_flight;
    integer      total;
    integer      next_vector;
    integer      results;
    integer      quotients;
    integer      errors;
    integer      cycle;
    integer      stall_percent;
    integer      gap;
    integer      idle;
    integer      seed;
    integer      class_count [0:2];
    integer      sqrt_count;
    integer      first_result;
    integer      last_result;
    integer      latency_divide;
    integer      latency_sqrt;
    integer      hundredths;
    reg  [1:0]   slot_taken;
    reg  [4:0]   unpack_delay;
    reg  [4:0]   unpack_delay_slot;
    reg  [5:0]   tag_pipe [0:4];
    reg  [255:0] vector_pipe [0:4];
    reg  [1023:0] vector_file;
    reg  [1023:0] table_file;
    reg  [1023:0] timing_file;
    integer      timing = 0;
    integer      quotient_check;

    function [9:0] bcd_index;
        input [11:0] digits;
        begin
            bcd_index = digits[11:8] * 100 + digits[7:4] * 10 + digits[3:0];
        end
    endfunction

    wire         accept_slot = slot_taken[0];
    wire         issue_ready = ~(slot_taken[0] & slot_taken[1]);
    wire [255:0] current = vectors[next_vector];
    wire         offer = (next_vector < total) && (idle >= gap) && !in_flight[next_vector % 64];
    wire         accept = offer & issue_ready;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/units/iter_vectors.hex";
        if (!$value$plusargs("table=%s", table_file)) table_file = "model/seed_table.hex";
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        if (!$value$plusargs("gap=%d", gap)) gap = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("quotients=%d", quotient_check)) quotient_check = 0;
        if ($value$plusargs("timing=%s", timing_file)) begin
            timing = $fopen(timing_file, "w");
            if (timing == 0) begin
                $error("cannot write %0s", timing_file);
                $finish;
            end
        end
        for (total = 0; total < COUNT; total = total + 1) vectors[total] = {256{1'b1}};
        $readmemh(vector_file, vectors);
        $readmemh(table_file, table_words);
        total = 0;
        while (total < COUNT && vectors[total][255:252] != 4'hf) total = total + 1;
        if (total == 0) begin
            $error("no vectors read from %0s", vector_file);
            $finish;
        end
        if (table_words[0] === 64'bx || table_words[0][19:0] == 20'd0) begin
            $error("seed table %0s not read", table_file);
            $finish;
        end
        void'($urandom(seed));
        $display("iter_tb: k = %0d, %0d vectors, stall %0d%%, gap %0d", K, total, stall_percent, gap);
    end

    // issue, unpack and seed units as delays: unpack 2 cycles after acceptance, seed 3 after unpack
    always @(posedge clk) begin
        if (!core_reset_n) begin
            slot_taken <= 2'b00;
            unpack_delay <= 5'd0;
            next_vector <= 0;
            in_flight <= 64'd0;
            idle <= 0;
            unp_valid <= 1'b0;
            seed_valid <= 1'b0;
        end else begin
            slot_taken[0] <= (slot_taken[0] & ~slot_release[0]) | (accept & ~accept_slot);
            slot_taken[1] <= (slot_taken[1] & ~slot_release[1]) | (accept & accept_slot);
            idle <= accept ? 0 : idle + 1;
            unpack_delay <= {unpack_delay[3:0], accept};
            unpack_delay_slot <= {unpack_delay_slot[3:0], accept_slot};
            vector_pipe[0] <= current;
            tag_pipe[0] <= next_vector % 64;
            for (int i = 1; i < 5; i++) begin
                vector_pipe[i] <= vector_pipe[i-1];
                tag_pipe[i] <= tag_pipe[i-1];
            end
            if (accept) begin
                expected[next_vector % 64] <= current;
                accepted_cycle[next_vector % 64] <= cycle;
                accepted_index[next_vector % 64] <= next_vector;
                in_flight[next_vector % 64] <= 1'b1;
                next_vector <= next_vector + 1;
            end
            unp_valid <= unpack_delay[1];
            unp_slot <= unpack_delay_slot[1];
            unp_sqrt <= vector_pipe[1][252];
            unp_seed_field <= vector_pipe[1][249:248];
            unp_num <= vector_pipe[1][235:156];
            unp_den <= vector_pipe[1][155:76];
            unp_tag <= tag_pipe[1];
            unp_rm <= tag_pipe[1][2:0] % 5;
            unp_sign <= tag_pipe[1][3];
            unp_special <= 1'b0;
            unp_special_data <= {58'd0, tag_pipe[1]};
            unp_special_flags <= tag_pipe[1][4:0];
            unp_exp <= {6'd0, tag_pipe[1]};
            unp_pref_exp <= {tag_pipe[1], 6'd0};
            seed_valid <= unpack_delay[4];
            seed_slot <= unpack_delay_slot[4];
            case (vector_pipe[4][249:248])
                2'd0: seed_value <= table_words[bcd_index(vector_pipe[4][247:236])][19:0];
                2'd1: seed_value <= table_words[bcd_index(vector_pipe[4][247:236])][39:20];
                default: seed_value <= table_words[bcd_index(vector_pipe[4][247:236])][59:40];
            endcase
            if (rnd_valid && rnd_ready) begin
                in_flight[rnd_tag] <= 1'b0;
            end
        end
    end

    // back-pressure from the pack unit
    always @(posedge clk) begin
        rnd_ready <= ($urandom % 100) >= stall_percent;
    end

    // scoreboard
    always @(posedge clk) begin
        if (core_reset_n && rnd_valid && rnd_ready) begin
            reg [255:0] v;
            v = expected[rnd_tag];
            if (!in_flight[rnd_tag]) begin
                $error("result with tag %0d that is not in flight", rnd_tag);
                errors = errors + 1;
            end else if (rnd_coeff !== v[75:8] || rnd_sticky !== v[4]) begin
                $error("tag %0d sqrt %0d num %h den %h: coeff %h sticky %b, expected %h %b",
                       rnd_tag, v[252], v[235:156], v[155:76], rnd_coeff, rnd_sticky, v[75:8], v[4]);
                errors = errors + 1;
            end else if (rnd_sqrt !== v[252] || rnd_rm !== rnd_tag[2:0] % 5 || rnd_sign !== rnd_tag[3]
                         || rnd_special_data !== {58'd0, rnd_tag} || rnd_special_flags !== rnd_tag[4:0]
                         || rnd_exp !== {6'd0, rnd_tag} || rnd_pref_exp !== {rnd_tag, 6'd0} || rnd_special !== 1'b0) begin
                $error("tag %0d: carried fields wrong", rnd_tag);
                errors = errors + 1;
            end
            class_count[v[3:0]] = class_count[v[3:0]] + 1;
            if (v[252]) sqrt_count = sqrt_count + 1;
            if (results == 0) first_result = cycle;
            last_result = cycle;
            // rnd_valid rose one cycle before this edge and pack adds 3 cycles
            if (v[252]) latency_sqrt = cycle - accepted_cycle[rnd_tag] + 2;
            else latency_divide = cycle - accepted_cycle[rnd_tag] + 2;
            results = results + 1;
        end
    end

    // q as the model rounds N3: T, or T + 1 where the remainder is negative
    function automatic [71:0] expected_quotient(input [255:0] v);
        reg [71:0] q;
        reg        carry;
        q = {4'd0, v[75:8]};
        carry = (v[3:0] == 4'd2);
        for (int i = 0; i < 18; i++) begin
            if (carry && q[4*i +: 4] == 4'd9) begin
                q[4*i +: 4] = 4'd0;
            end else if (carry) begin
                q[4*i +: 4] = q[4*i +: 4] + 4'd1;
                carry = 1'b0;
            end
        end
        return q;
    endfunction

    always @(posedge clk) begin
        if (core_reset_n && back_valid && back_last && quotient_check != 0) begin
            if (back_quotient !== expected_quotient(expected[back_tag])) begin
                $error("tag %0d sqrt %0d num %h den %h: q %h, expected %h",
                       back_tag, expected[back_tag][252], expected[back_tag][235:156], expected[back_tag][155:76],
                       back_quotient, expected_quotient(expected[back_tag]));
                errors = errors + 1;
            end
            quotients = quotients + 1;
        end
    end

    // timing trace for the cycle model: rnd_ready of every cycle from the release
    // of the reset, and the acceptance and take edges of every operation
    always @(posedge clk) begin
        if (timing != 0 && core_reset_n) begin
            if (rnd_valid && rnd_ready) begin
                $fwrite(timing, "result %0d %0d %0d\n", accepted_index[rnd_tag], accepted_cycle[rnd_tag], cycle);
            end
            $fwrite(timing, "ready %0d %0d\n", cycle - 1, rnd_ready);
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        cycle = 0;
        results = 0;
        quotients = 0;
        errors = 0;
        sqrt_count = 0;
        class_count[0] = 0;
        class_count[1] = 0;
        class_count[2] = 0;
        latency_divide = 0;
        latency_sqrt = 0;
        repeat (4) @(posedge clk);
        core_reset_n <= 1'b1;
        wait (total > 0 && results == total);
        repeat (20) @(posedge clk);
        $display("iter_tb: %0d results, %0d square roots, exact %0d, q kept %0d, q - 1 %0d, q checked %0d, errors %0d",
                 results, sqrt_count, class_count[0], class_count[1], class_count[2], quotients, errors);
        $display("iter_tb: last divide latency %0d, last square root latency %0d cycles to res_valid",
                 latency_divide, latency_sqrt);
        hundredths = ((last_result - first_result) * 200 + results - 1) / (2 * (results - 1));
        $display("iter_tb: mean interval %0d.%02d cycles over %0d results",
                 hundredths / 100, hundredths % 100, results);
        if (timing != 0) $fclose(timing);
        if (errors != 0 || (quotient_check != 0 && quotients != results) || class_count[0] == 0 || class_count[1] == 0 || class_count[2] == 0) begin
            $error("iter_tb FAILED");
        end else begin
            $display("iter_tb PASSED");
        end
        $finish;
    end

    initial begin
        #2000000;
        $error("iter_tb timed out after %0d results", results);
        $finish;
    end

endmodule
