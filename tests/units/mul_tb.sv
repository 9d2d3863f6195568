`timescale 1ns/1ps

module mul_tb;

    parameter K = 6;
    parameter RANDOM_COUNT = 6000;

    localparam COLUMNS = 20 + K;
    localparam PASSES = (20 + K - 1) / K;
    localparam CHUNKS = 4 * K * PASSES;
    localparam CARRY_MAX = (K == 6) ? 3 : 2;
    localparam MULTIPLIES = 16384;
    localparam SLOTS = 131072;

    typedef logic [255:0] wide;

    reg clk = 1'b0;

    always #0.5555 clk = ~clk;

    // select stage and load, driven as the iteration unit drives them
    reg               load = 1'b0;
    reg  [79:0]       operand = 80'd0;
    reg  [3*K-1:0]    select_a = {3*K{1'b0}};
    reg  [3*K-1:0]    select_b = {3*K{1'b0}};
    reg               select_integer = 1'b0;
    reg               select_first = 1'b0;

    wire [79:0]       product_sum;
    wire [19:0]       product_carry_low;
    wire [19:0]       product_carry_high;
    wire [4*K-1:0]    drop_sum;
    wire [K-2:0]      drop_carry_low;
    wire [K-2:0]      drop_carry_high;

    ddsu_mul #(.DIGITS_PER_PASS(K)) u_mul (
        .clk(clk), .scan_en(1'b0), .load(load), .operand(operand),
        .select_a(select_a), .select_b(select_b), .select_integer(select_integer),
        .select_first(select_first), .product_sum(product_sum),
        .product_carry_low(product_carry_low), .product_carry_high(product_carry_high),
        .drop_sum(drop_sum), .drop_carry_low(drop_carry_low), .drop_carry_high(drop_carry_high)
    );

    // stimulus
    reg  [79:0]       multiplicands [0:MULTIPLIES-1];
    reg  [CHUNKS-1:0] multipliers [0:MULTIPLIES-1];
    reg               integer_bits [0:MULTIPLIES-1];
    int               pass_counts [0:MULTIPLIES-1];
    int               slot_multiply [0:SLOTS-1];
    int               slot_pass [0:SLOTS-1];
    int               total;
    int               slot_count;
    int               kind_count [0:5];
    int               seed;

    // column peaks and the operands that reach them
    int               peak_total [0:COLUMNS-1];
    reg  [79:0]       peak_multiplicand [0:COLUMNS-1];
    reg  [79:0]       peak_multiplicand_mask [0:COLUMNS-1];
    reg  [4*K-1:0]    peak_chunk [0:COLUMNS-1];
    reg  [4*K-1:0]    peak_chunk_mask [0:COLUMNS-1];

    // model and scoreboard
    wide              power [0:63];
    int               multiple_digits [0:5][0:20];
    int               model_sum [0:19];
    int               model_carry [0:19];
    int               column_total [0:COLUMNS-1];
    int               column_seen [0:COLUMNS-1];
    int               column_at_peak [0:COLUMNS-1];
    int               bit_count [0:COLUMNS-1][0:7];
    wide              drop_total;
    wide              truncation_worst;
    int               carry_worst;
    int               errors;
    int               passes_checked;
    int               multiplies_checked;

    // digit d = a + b, a in {1, 4, 5}, b in {1, 2, 4}
    function automatic int part_a(input int d);
        case (d)
            1, 3: return 1;
            4, 8: return 4;
            5, 6, 7, 9: return 5;
            default: return 0;
        endcase
    endfunction

    function automatic int part_b(input int d);
        case (d)
            6: return 1;
            2, 3, 7: return 2;
            8, 9: return 4;
            default: return 0;
        endcase
    endfunction

    function automatic [2:0] select_of_a(input int value);
        case (value)
            1: return 3'b001;
            4: return 3'b010;
            5: return 3'b100;
            default: return 3'b000;
        endcase
    endfunction

    function automatic [2:0] select_of_b(input int value);
        case (value)
            1: return 3'b001;
            2: return 3'b010;
            4: return 3'b100;
            default: return 3'b000;
        endcase
    endfunction

    function automatic wide value_of(input logic [127:0] digits, input int count);
        wide value;
        value = 0;
        for (int i = count - 1; i >= 0; i--) value = value * 10 + digits[4*i +: 4];
        return value;
    endfunction

    function automatic [79:0] random_digits(input int count);
        logic [79:0] digits;
        digits = 80'd0;
        for (int i = 0; i < count; i++) digits[4*i +: 4] = $urandom % 10;
        return digits;
    endfunction

    function automatic [CHUNKS-1:0] random_multiplier();
        logic [CHUNKS-1:0] digits;
        for (int i = 0; i < K * PASSES; i++) digits[4*i +: 4] = $urandom % 10;
        return digits;
    endfunction

    // digit i of a multiple from digits i, i-1 and i-2 of the multiplicand
    function automatic int double_digit(input int m0, input int m1);
        return (2 * m0) % 10 + ((m1 >= 5) ? 1 : 0);
    endfunction

    function automatic int local_multiple(input int value, input int m0, input int m1, input int m2);
        case (value)
            1: return m0;
            2: return double_digit(m0, m1);
            4: return (2 * double_digit(m0, m1)) % 10 + ((double_digit(m1, m2) >= 5) ? 1 : 0);
            5: return 5 * (m0 % 2) + m1 / 2;
            default: return 0;
        endcase
    endfunction

    function automatic int best_digit(input int m0, input int m1, input int m2);
        int best;
        best = 0;
        for (int d = 1; d < 10; d++) begin
            if (local_multiple(part_a(d), m0, m1, m2) + local_multiple(part_b(d), m0, m1, m2)
                > local_multiple(part_a(best), m0, m1, m2) + local_multiple(part_b(best), m0, m1, m2)) best = d;
        end
        return best;
    endfunction

    function automatic int digit_gain(input int c, input int q, input int m2, input int m1, input int m0);
        int gain;
        int d;
        gain = 0;
        if (q >= 0 && q <= 20 && q >= c - K + 1 && q <= c) begin
            d = best_digit(m0, m1, m2);
            gain = local_multiple(part_a(d), m0, m1, m2) + local_multiple(part_b(d), m0, m1, m2);
        end
        if (q == c - K && q >= 0 && q <= 19) gain = gain + m0;
        return gain;
    endfunction

    // largest total of column c over every multiplicand and pass, by dynamic programming over
    // the multiplicand digits that the column sees (state: the last two digits)
    task automatic find_peak(input int c);
        int low;
        int high;
        int top;
        int value;
        int state_0;
        int state_1;
        int earlier;
        int best [0:9][0:9];
        int next [0:9][0:9];
        int from [0:15][0:9][0:9];
        int digit [0:15];
        low = c - K - 1;
        high = (c < 20) ? c : 20;
        for (int x = 0; x < 10; x++) for (int y = 0; y < 10; y++) best[x][y] = -1;
        best[0][0] = 0;
        for (int q = low; q <= high; q++) begin
            top = (q >= 0 && q <= 19) ? 9 : 0;
            for (int y = 0; y < 10; y++) for (int z = 0; z < 10; z++) next[y][z] = -1;
            for (int x = 0; x < 10; x++) begin
                for (int y = 0; y < 10; y++) begin
                    if (best[x][y] >= 0) begin
                        for (int z = 0; z <= top; z++) begin
                            value = best[x][y] + digit_gain(c, q, x, y, z);
                            if (value > next[y][z]) begin
                                next[y][z] = value;
                                from[q-low][y][z] = x;
                            end
                        end
                    end
                end
            end
            best = next;
        end
        state_0 = 0;
        state_1 = 0;
        for (int y = 0; y < 10; y++) for (int z = 0; z < 10; z++) begin
            if (best[y][z] > best[state_0][state_1]) begin
                state_0 = y;
                state_1 = z;
            end
        end
        peak_total[c] = best[state_0][state_1];
        for (int q = high; q >= low; q--) begin
            digit[q-low] = state_1;
            earlier = from[q-low][state_0][state_1];
            state_1 = state_0;
            state_0 = earlier;
        end
        peak_multiplicand[c] = 80'd0;
        peak_multiplicand_mask[c] = 80'd0;
        for (int q = low; q <= high; q++) begin
            if (q >= 0 && q <= 19) begin
                peak_multiplicand[c][4*q +: 4] = digit[q-low];
                peak_multiplicand_mask[c][4*q +: 4] = 4'hf;
            end
        end
        peak_chunk[c] = {4*K{1'b0}};
        peak_chunk_mask[c] = {4*K{1'b0}};
        for (int j = 0; j < K; j++) begin
            if (c - j >= 0 && c - j <= 20) begin
                peak_chunk[c][4*j +: 4] = best_digit(digit[c-j-low], (c-j-1 >= low) ? digit[c-j-1-low] : 0,
                                                     (c-j-2 >= low) ? digit[c-j-2-low] : 0);
                peak_chunk_mask[c][4*j +: 4] = 4'hf;
            end
        end
    endtask

    task automatic add_multiply(input logic [79:0] multiplicand, input logic [CHUNKS-1:0] multiplier,
                                input int passes, input logic integer_bit, input int kind);
        int gap;
        gap = (total == 0) ? 2 : (($urandom % 4 == 0) ? 1 + $urandom % 3 : 0);
        for (int g = 0; g < gap; g++) begin
            slot_multiply[slot_count] = -1;
            slot_count++;
        end
        for (int p = 0; p < PASSES; p++) begin
            if (p >= passes) multiplier[4*K*p +: 4*K] = {4*K{1'b0}};
        end
        multiplicands[total] = multiplicand;
        multipliers[total] = multiplier;
        integer_bits[total] = integer_bit;
        pass_counts[total] = passes;
        kind_count[kind]++;
        for (int p = 0; p < passes; p++) begin
            slot_multiply[slot_count] = total;
            slot_pass[slot_count] = p;
            slot_count++;
        end
        total++;
    endtask

    task automatic make_stimulus();
        logic [79:0]       multiplicand;
        logic [CHUNKS-1:0] multiplier;
        logic [79:0]       fraction;
        int                passes;
        bit                above_one;
        int                run;
        int                c;
        int                choice [0:1];

        // random digits, with directed cases mixed in
        for (int n = 0; n < RANDOM_COUNT; n++) begin
            add_multiply(random_digits(20), random_multiplier(), 1 + $urandom % PASSES, $urandom % 2, 0);

            // all nines
            if (n % 100 == 0) begin
                add_multiply({20{4'd9}}, {K*PASSES{4'd9}}, 1 + $urandom % PASSES, 1'b1, 1);
            end

            // top digit 9 with a factor of 1.9 or more
            if (n % 12 == 0) begin
                multiplicand = random_digits(20);
                for (int i = 0; i < 19; i++) if ($urandom % 2) multiplicand[4*i +: 4] = 4'd9;
                multiplicand[79:76] = 4'd9;
                passes = 1 + $urandom % PASSES;
                multiplier = random_multiplier();
                multiplier[4*K*passes-4 +: 4] = 4'd9;
                add_multiply(multiplicand, multiplier, passes, 1'b1, 2);
            end

            // each column at its peak, in the last pass
            if (n % 10 == 0) begin
                c = (n / 10) % COLUMNS;
                passes = 1 + $urandom % PASSES;
                multiplicand = (random_digits(20) & ~peak_multiplicand_mask[c]) | peak_multiplicand[c];
                multiplier = random_multiplier();
                multiplier[4*K*(passes-1) +: 4*K] = (multiplier[4*K*(passes-1) +: 4*K] & ~peak_chunk_mask[c])
                                                    | peak_chunk[c];
                add_multiply(multiplicand, multiplier, passes, 1'b1, 3);
            end

            // digits from a pair of values, and short multiplicands
            if (n % 6 == 0) begin
                choice[0] = $urandom % 10;
                choice[1] = $urandom % 10;
                multiplicand = 80'd0;
                multiplier = {CHUNKS{1'b0}};
                for (int i = 0; i < 20; i++) multiplicand[4*i +: 4] = choice[$urandom % 2];
                for (int i = 0; i < K * PASSES; i++) multiplier[4*i +: 4] = choice[$urandom % 2];
                if ($urandom % 4 == 0) multiplicand = multiplicand >> (4 * ($urandom % 20));
                add_multiply(multiplicand, multiplier, 1 + $urandom % PASSES, $urandom % 2, 4);
            end

            // operands as the iteration forms them: D near 1, F = 2 - D, and seeds
            if (n % 6 == 3) begin
                run = 1 + $urandom % 16;
                above_one = $urandom % 2;
                multiplicand = random_digits(20);
                for (int i = 0; i < run; i++) multiplicand[76-4*i +: 4] = above_one ? 4'd0 : 4'd9;
                multiplicand[79:76] = above_one ? 4'd1 : 4'd0;
                fraction = random_digits(20);
                for (int i = 0; i < run; i++) fraction[76-4*i +: 4] = above_one ? 4'd9 : 4'd0;
                multiplier = {CHUNKS{1'b0}};
                multiplier[4*K*PASSES-80 +: 80] = fraction;
                if ($urandom % 3 == 0) begin
                    multiplier = {CHUNKS{1'b0}};
                    multiplier[4*((5 + K - 1) / K * K - 5) +: 20] = random_digits(5);
                    add_multiply(random_digits(20), multiplier, (5 + K - 1) / K, 1'b0, 5);
                end else begin
                    add_multiply(multiplicand, multiplier, PASSES, !above_one, 5);
                end
            end
        end
    endtask

    // drive one slot a cycle; the multiplicand loads in the cycle before its first pass
    int loop_multiply;
    int loop_pass;
    int multiple_multiply = -1;
    int multiple_pass;
    int select_multiply = -1;
    int select_pass;
    int slot = 0;
    bit started = 1'b0;
    bit finished = 1'b0;

    task automatic drive(input int t);
        logic [4*K-1:0] chunk;
        int             m;
        int             d;
        m = (t < slot_count) ? slot_multiply[t] : -1;
        select_a <= {3*K{1'b0}};
        select_b <= {3*K{1'b0}};
        select_integer <= 1'b0;
        select_first <= 1'b0;
        if (m >= 0) begin
            chunk = multipliers[m][4*K*slot_pass[t] +: 4*K];
            for (int j = 0; j < K; j++) begin
                d = chunk[4*j +: 4];
                select_a[3*j +: 3] <= select_of_a(part_a(d));
                select_b[3*j +: 3] <= select_of_b(part_b(d));
            end
            select_integer <= integer_bits[m] && slot_pass[t] == pass_counts[m] - 1;
            select_first <= slot_pass[t] == 0;
        end
        load <= 1'b0;
        if (t + 1 < slot_count && slot_multiply[t+1] >= 0 && slot_pass[t+1] == 0) begin
            load <= 1'b1;
            operand <= multiplicands[slot_multiply[t+1]];
        end else begin
            operand <= random_digits(20);
        end
        select_multiply <= m;
        select_pass <= (m >= 0) ? slot_pass[t] : 0;
        multiple_multiply <= select_multiply;
        multiple_pass <= select_pass;
        loop_multiply <= multiple_multiply;
        loop_pass <= multiple_pass;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        power[0] = 1;
        for (int i = 1; i < 64; i++) power[i] = power[i-1] * 10;
        for (int c = 0; c < COLUMNS; c++) begin
            find_peak(c);
            column_seen[c] = 0;
            column_at_peak[c] = 0;
            for (int b = 0; b < 8; b++) bit_count[c][b] = 0;
        end
        for (int k = 0; k < 6; k++) kind_count[k] = 0;
        total = 0;
        slot_count = 0;
        errors = 0;
        passes_checked = 0;
        multiplies_checked = 0;
        carry_worst = 0;
        truncation_worst = 0;
        loop_multiply = -1;
        make_stimulus();
        $display("mul_tb: k = %0d, %0d multiplies in %0d cycles: random %0d, all nines %0d, top nine %0d, column peaks %0d, two values %0d, iteration %0d",
                 K, total, slot_count, kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5]);
        started = 1'b1;
    end

    always @(posedge clk) begin
        if (started && slot < slot_count + 4) begin
            drive(slot);
            slot <= slot + 1;
        end else if (started) begin
            finished <= 1'b1;
        end
    end

    // model of one pass: column sums of the selected multiples, then the accumulate loop
    task automatic check_pass(input int m, input int p);
        logic [79:0]    multiplicand;
        logic [4*K-1:0] chunk;
        logic           last;
        int             d;
        int             units [0:COLUMNS-1];
        int             tens [0:COLUMNS-1];
        int             loop [0:COLUMNS-1];
        int             expect_drop;
        int             expect_carry;
        int             found;
        wide            value;
        wide            exact;
        wide            modulus;

        multiplicand = multiplicands[m];
        chunk = multipliers[m][4*K*p +: 4*K];
        last = (p == pass_counts[m] - 1);
        if (p == 0) begin
            value = value_of({48'd0, multiplicand}, 20);
            for (int v = 1; v < 6; v++) begin
                exact = value * v;
                for (int i = 0; i < 21; i++) begin
                    multiple_digits[v][i] = exact % 10;
                    exact = exact / 10;
                end
            end
            drop_total = 0;
        end

        for (int c = 0; c < COLUMNS; c++) column_total[c] = 0;
        for (int j = 0; j < K; j++) begin
            d = chunk[4*j +: 4];
            for (int i = 0; i < 21; i++) begin
                if (part_a(d) != 0) column_total[i+j] += multiple_digits[part_a(d)][i];
                if (part_b(d) != 0) column_total[i+j] += multiple_digits[part_b(d)][i];
            end
        end
        if (last && integer_bits[m]) begin
            for (int i = 0; i < 20; i++) column_total[i+K] += multiplicand[4*i +: 4];
        end

        for (int c = 0; c < COLUMNS; c++) begin
            units[c] = column_total[c] % 10;
            tens[c] = column_total[c] / 10;
            if (column_total[c] > column_seen[c]) column_seen[c] = column_total[c];
            if (column_total[c] == peak_total[c]) column_at_peak[c]++;
            for (int b = 0; b < 8; b++) if ((column_total[c] >> b) & 1) bit_count[c][b]++;
        end
        for (int c = 0; c < COLUMNS; c++) begin
            loop[c] = units[c] + ((c > 0) ? tens[c-1] : 0);
            if (p != 0 && c < 20) loop[c] += model_sum[c] + model_carry[c];
        end
        for (int i = 0; i < 20; i++) begin
            model_sum[i] = loop[i+K] % 10;
            model_carry[i] = loop[i+K-1] / 10;
            if (model_carry[i] > carry_worst) carry_worst = model_carry[i];
        end

        // dropped digits and accumulator, digit by digit
        found = 0;
        for (int i = 0; i < K; i++) begin
            expect_drop = loop[i] % 10;
            if (drop_sum[4*i +: 4] !== expect_drop[3:0]) found++;
            if (i < K - 1) begin
                expect_carry = loop[i] / 10;
                if ({drop_carry_high[i], drop_carry_low[i]} !== expect_carry[1:0] || expect_carry > 3) found++;
            end
        end
        for (int i = 0; i < 20; i++) begin
            if (product_sum[4*i +: 4] !== model_sum[i][3:0]) found++;
            if ({product_carry_high[i], product_carry_low[i]} !== model_carry[i][1:0] || model_carry[i] > 3) found++;
        end
        if (found != 0) begin
            errors++;
            if (errors <= 10) begin
                $error("multiply %0d pass %0d: M %h chunk %h integer %b: drop %h %b %b, product %h %h %h, %0d digits differ from the model",
                       m, p, multiplicand, chunk, last && integer_bits[m], drop_sum, drop_carry_high, drop_carry_low,
                       product_sum, product_carry_high, product_carry_low, found);
            end
        end

        // value of the dropped digits against the exact product
        value = value_of({{(128-4*K){1'b0}}, drop_sum}, K);
        for (int i = 0; i < K - 1; i++) value = value + (drop_carry_low[i] + 2 * drop_carry_high[i]) * power[i+1];
        drop_total = drop_total + value * power[K*p];
        passes_checked++;
        if (last) begin
            value = value_of({48'd0, product_sum}, 20);
            for (int i = 0; i < 20; i++) value = value + (product_carry_low[i] + 2 * product_carry_high[i]) * power[i];
            modulus = power[20+K*pass_counts[m]];
            value = (value * power[K*pass_counts[m]] + drop_total) % modulus;
            exact = value_of({{(128-CHUNKS){1'b0}}, multipliers[m]}, K * PASSES)
                    + (integer_bits[m] ? power[K*pass_counts[m]] : 0);
            exact = (exact * value_of({48'd0, multiplicand}, 20)) % modulus;
            if (value !== exact) begin
                errors++;
                if (errors <= 10) $error("multiply %0d: M %h B %h integer %b over %0d passes: product %0d, expected %0d",
                                        m, multiplicand, multipliers[m], integer_bits[m], pass_counts[m], value, exact);
            end
            if (drop_total * 10000 / power[K*pass_counts[m]] > truncation_worst) begin
                truncation_worst = drop_total * 10000 / power[K*pass_counts[m]];
            end
            // dropped part below c_k = 1 + c (10^k - 10) / (9 (10^k - 1)) units
            if (drop_total * (9 * (power[K] - 1)) >= (9 * (power[K] - 1) + CARRY_MAX * (power[K] - 10)) * power[K*pass_counts[m]]) begin
                errors++;
                if (errors <= 10) $error("multiply %0d: dropped digits exceed the truncation bound", m);
            end
            multiplies_checked++;
        end
    endtask

    always @(negedge clk) begin
        if (loop_multiply >= 0) check_pass(loop_multiply, loop_pass);
    end

    // report and coverage
    int holes;
    int top_bit;

    initial begin
        wait (finished);
        holes = 0;
        $display("mul_tb: column  peak  seen  at peak  passes with each bit set, bit 7 to 0");
        for (int c = 0; c < COLUMNS; c++) begin
            top_bit = 0;
            for (int b = 0; b < 8; b++) if ((peak_total[c] >> b) & 1) top_bit = b;
            $display("mul_tb: %6d  %4d  %4d  %7d  %0d %0d %0d %0d %0d %0d %0d %0d", c, peak_total[c], column_seen[c],
                     column_at_peak[c], bit_count[c][7], bit_count[c][6], bit_count[c][5], bit_count[c][4],
                     bit_count[c][3], bit_count[c][2], bit_count[c][1], bit_count[c][0]);
            if (column_seen[c] != peak_total[c]) begin
                $error("column %0d reached %0d, its peak is %0d", c, column_seen[c], peak_total[c]);
                holes++;
            end
            for (int b = 0; b <= top_bit; b++) begin
                if (bit_count[c][b] == 0) begin
                    $error("bit %0d of column %0d (multiple_total[%0d]) was never set", b, c, 8 * c + b);
                    holes++;
                end
            end
        end
        $display("mul_tb: %0d multiplies, %0d passes checked, largest accumulator carry %0d, largest truncation %0d.%04d units, errors %0d, coverage holes %0d",
                 multiplies_checked, passes_checked, carry_worst, truncation_worst / 10000, truncation_worst % 10000, errors, holes);
        if (errors != 0 || holes != 0 || multiplies_checked != total) begin
            $fatal(1, "mul_tb FAILED");
        end else begin
            $display("mul_tb PASSED");
        end
        $finish;
    end

    initial begin
        #1000000;
        $fatal(1, "mul_tb timed out after %0d passes", passes_checked);
        $finish;
    end

endmodule
