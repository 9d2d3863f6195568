`timescale 1ns/1ps

module seed_tb;

    localparam int LIMIT = 20;

    logic clk = 1'b0;
    int   cycle = 0;
    int   failed = 0;
    bit   checking = 1'b0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail_at(input int when, input string text);
        failed++;
        if (failed <= LIMIT) begin
            $error("cycle %0d: %s", when, text);
        end
    endtask

    task automatic fail(input string text);
        fail_at(cycle, text);
    endtask

    // unit under test
    logic        core_reset_n = 1'b0;
    logic        table_reset_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        unp_valid = 1'b0;
    logic        unp_slot = 1'b0;
    logic [9:0]  unp_seed_index = '0;
    logic [1:0]  unp_seed_field = '0;
    wire         seed_valid;
    wire         seed_slot;
    wire  [19:0] seed_value;
    logic        table_request = 1'b0;
    logic        table_write = 1'b0;
    logic [9:0]  table_address = '0;
    logic [63:0] table_write_data = '0;
    wire         table_done;
    wire  [63:0] table_read_data;

    ddsu_seed u_seed (
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .table_reset_n    (table_reset_n),
        .scan_en          (scan_en),
        .unp_valid        (unp_valid),
        .unp_slot         (unp_slot),
        .unp_seed_index   (unp_seed_index),
        .unp_seed_field   (unp_seed_field),
        .seed_valid       (seed_valid),
        .seed_slot        (seed_slot),
        .seed_value       (seed_value),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data)
    );

    // clock edges at the four SRAM pins
    wire [3:0] ram_clock;

    assign ram_clock[0] = u_seed.u_ram0.u_sram.clk;
    assign ram_clock[1] = u_seed.u_ram1.u_sram.clk;
    assign ram_clock[2] = u_seed.u_ram2.u_sram.clk;
    assign ram_clock[3] = u_seed.u_ram3.u_sram.clk;

    int edges [4] = '{default: 0};

    for (genvar s = 0; s < 4; s++) begin : pin
        always @(posedge ram_clock[s]) begin
            edges[s]++;
        end

        always @(ram_clock[s]) begin
            if (checking && $isunknown(ram_clock[s])) begin
                fail($sformatf("SRAM %0d clock unknown", s));
            end
        end
    end

    // reference model, stepped at the end of every cycle
    typedef struct {
        bit          valid;
        bit          checked;
        bit          slot;
        logic [19:0] value;
    } seed_t;

    typedef struct {
        bit          valid;
        bit          checked;
        bit          write;
        logic [63:0] word;
    } answer_t;

    localparam seed_t SEED_IDLE = '{valid: 1'b0, checked: 1'b1, slot: 1'b0, value: '0};
    localparam answer_t ANSWER_IDLE = '{valid: 1'b0, checked: 1'b1, write: 1'b0, word: '0};

    logic [63:0] mirror [0:1023];
    bit          index_valid = 1'b0;
    logic [9:0]  index_address;
    logic [1:0]  index_field;
    logic        index_slot;
    bit          pending = 1'b0;
    int          request_cycle = 0;
    seed_t       read_stage = SEED_IDLE;
    seed_t       output_stage = SEED_IDLE;
    answer_t     finish_stage = ANSWER_IDLE;
    answer_t     done_stage = ANSWER_IDLE;

    int expected_edges [4] = '{default: 0};
    int last_wait = -1;
    int longest_wait = 0;
    int lookups_checked = 0;
    int lookups_cleared = 0;
    int transfers_checked = 0;
    int transfers_dropped = 0;
    int shift_accesses = 0;

    function automatic logic [19:0] field_of(input logic [63:0] word, input logic [1:0] field);
        case (field)
            2'd1: return word[39:20];
            2'd2: return word[59:40];
            default: return word[19:0];
        endcase
    endfunction

    always @(posedge clk) begin
        automatic bit waiting = table_request | pending;
        automatic bit ring_access = waiting & ~index_valid;
        automatic int ram = index_valid ? int'(index_address[9:8]) : int'(table_address[9:8]);
        automatic seed_t looked_up = SEED_IDLE;
        automatic answer_t answered = ANSWER_IDLE;

        // outputs of the cycle that ends at this edge
        if (checking && output_stage.checked) begin
            if (seed_valid !== output_stage.valid) begin
                fail($sformatf("seed_valid %b, expected %b", seed_valid, output_stage.valid));
            end else if (output_stage.valid) begin
                lookups_checked++;
                if ($isunknown(output_stage.value)) begin
                    fail("lookup of a word never written");
                end
                if (seed_slot !== output_stage.slot || seed_value !== output_stage.value) begin
                    fail($sformatf("seed slot %b value %h, expected slot %b value %h",
                                   seed_slot, seed_value, output_stage.slot, output_stage.value));
                end
            end
        end
        if (checking && done_stage.checked) begin
            if (table_done !== done_stage.valid) begin
                fail($sformatf("table_done %b, expected %b", table_done, done_stage.valid));
            end else if (done_stage.valid) begin
                transfers_checked++;
                if (!done_stage.write && table_read_data !== done_stage.word) begin
                    fail($sformatf("table read %h, expected %h", table_read_data, done_stage.word));
                end
            end
        end

        // accesses made in this cycle
        for (int s = 0; s < 4; s++) begin
            expected_edges[s] = 0;
        end
        if (index_valid || ring_access) begin
            if (scan_en) begin
                shift_accesses++;
            end else begin
                expected_edges[ram] = 1;
            end
        end
        if (index_valid) begin
            looked_up.valid = 1'b1;
            looked_up.checked = !scan_en;
            looked_up.slot = index_slot;
            looked_up.value = field_of(mirror[index_address], index_field);
        end
        if (table_request) begin
            request_cycle = cycle;
        end
        if (ring_access) begin
            answered.valid = 1'b1;
            answered.checked = !scan_en;
            answered.write = table_write;
            if (!scan_en && table_write) begin
                mirror[table_address] = table_write_data;
            end
            if (!scan_en && !table_write) begin
                answered.word = mirror[table_address];
            end
            last_wait = cycle - request_cycle;
            if (last_wait > longest_wait) begin
                longest_wait = last_wait;
            end
        end

        // registers at this edge
        if ((unp_valid || looked_up.valid || read_stage.valid) && !core_reset_n) begin
            lookups_cleared += unp_valid + looked_up.valid + read_stage.valid;
        end
        output_stage = read_stage;
        output_stage.valid = read_stage.valid & core_reset_n;
        read_stage = looked_up;
        read_stage.valid = looked_up.valid & core_reset_n;
        index_valid = unp_valid & core_reset_n;
        index_address = unp_seed_index;
        index_field = unp_seed_field;
        index_slot = unp_slot;

        if (waiting && !ring_access && !table_reset_n) begin
            transfers_dropped++;
        end
        done_stage = finish_stage;
        done_stage.valid = finish_stage.valid & table_reset_n;
        finish_stage = answered;
        finish_stage.valid = answered.valid & table_reset_n;
        pending = waiting & ~ring_access & table_reset_n;
    end

    // every cycle's edges against the model's accesses. The edges of a cycle's
    // access come at the edge that ends it, so they are counted half a cycle later.
    int seen_before [4] = '{default: 0};
    int counted_total [4] = '{default: 0};
    int expected_total [4] = '{default: 0};

    always @(negedge clk) begin
        for (int s = 0; s < 4; s++) begin
            automatic int seen = edges[s] - seen_before[s];
            seen_before[s] = edges[s];
            if (checking) begin
                counted_total[s] += seen;
                expected_total[s] += expected_edges[s];
                if (seen != expected_edges[s]) begin
                    fail_at(cycle - 1, $sformatf("SRAM %0d had %0d clock edges, expected %0d", s, seen, expected_edges[s]));
                end
            end
        end
    end

    // stimulus for the next cycle, applied at the edge that starts it
    bit          next_lookup = 1'b0;
    logic [9:0]  next_index = '0;
    logic [1:0]  next_field = '0;
    bit          next_slot = 1'b0;
    bit          next_request = 1'b0;
    bit          next_write = 1'b0;
    logic [9:0]  next_address = '0;
    logic [63:0] next_data = '0;
    bit          next_core_reset_n = 1'b0;
    bit          next_table_reset_n = 1'b0;
    bit          next_scan_en = 1'b0;
    int          lookup_run = 0;
    int          requested [4] = '{default: 0};

    function automatic bit transfer_open();
        return table_request | pending | finish_stage.valid | done_stage.valid;
    endfunction

    task automatic tick();
        if (next_lookup && lookup_run == 2) begin
            $fatal(1, "three lookups in consecutive cycles");
        end
        if (next_request && transfer_open()) begin
            $fatal(1, "a table request while a transfer is open");
        end
        lookup_run = next_lookup ? lookup_run + 1 : 0;

        @(posedge clk);
        unp_valid <= next_lookup;
        if (next_lookup) begin
            unp_slot <= next_slot;
            unp_seed_index <= next_index;
            unp_seed_field <= next_field;
        end else begin
            unp_slot <= 1'($urandom);
            unp_seed_index <= 10'($urandom);
            unp_seed_field <= 2'($urandom);
        end
        table_request <= next_request;
        if (next_request) begin
            table_write <= next_write;
            table_address <= next_address;
            table_write_data <= next_data;
        end
        core_reset_n <= next_core_reset_n;
        table_reset_n <= next_table_reset_n;
        scan_en <= next_scan_en;
        next_lookup = 1'b0;
        next_request = 1'b0;
        #1;
    endtask

    task automatic lookup(input int index, input int field, input bit slot);
        next_lookup = 1'b1;
        next_index = 10'(index);
        next_field = 2'(field);
        next_slot = slot;
        requested[index / 256]++;
    endtask

    task automatic transfer(input bit write, input int address, input logic [63:0] data);
        next_request = 1'b1;
        next_write = write;
        next_address = 10'(address);
        next_data = data;
        requested[address / 256]++;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) tick();
    endtask

    task automatic finish_transfer();
        while (transfer_open()) tick();
    endtask

    task automatic drain();
        while (transfer_open() || unp_valid || index_valid || read_stage.valid || output_stage.valid) tick();
        idle(2);
    endtask

    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    task automatic expect_wait(input int cycles, input string text);
        if (last_wait != cycles) begin
            fail($sformatf("%s: transfer waited %0d cycles, expected %0d", text, last_wait, cycles));
        end
    endtask

    // each case's edges per SRAM, against the model and the case's own count
    string case_name;
    int    case_counted [4];
    int    case_expected [4];
    int    cases_run = 0;

    task automatic begin_case(input string name);
        drain();
        case_name = name;
        case_counted = counted_total;
        case_expected = expected_total;
        requested = '{default: 0};
        $display("case %s", name);
    endtask

    task automatic end_case(input int sram0, input int sram1, input int sram2, input int sram3);
        int given [4];
        int counted [4];
        int expected [4];

        drain();
        given = '{sram0, sram1, sram2, sram3};
        for (int s = 0; s < 4; s++) begin
            counted[s] = counted_total[s] - case_counted[s];
            expected[s] = expected_total[s] - case_expected[s];
        end
        $display("case %s: SRAM edges %0d %0d %0d %0d, model %0d %0d %0d %0d, listed %0d %0d %0d %0d",
                 case_name, counted[0], counted[1], counted[2], counted[3],
                 expected[0], expected[1], expected[2], expected[3], given[0], given[1], given[2], given[3]);
        if (counted != expected || counted != given) begin
            fail($sformatf("case %s: edge totals differ", case_name));
        end
        cases_run++;
    endtask

    task automatic end_case_requested();
        end_case(requested[0], requested[1], requested[2], requested[3]);
    endtask

    // table words, eight in every SRAM, the last two of SRAM 3 above the used range
    int table_addresses [32] = '{
        0, 1, 37, 100, 128, 200, 254, 255,
        256, 257, 300, 383, 384, 450, 510, 511,
        512, 513, 600, 639, 640, 700, 766, 767,
        768, 769, 805, 850, 898, 899, 900, 1023
    };
    int lookup_addresses [$];

    initial begin
        int a;
        int b;
        int pick;
        logic [63:0] word;

        foreach (table_addresses[i]) begin
            if (table_addresses[i] < 900) begin
                lookup_addresses.push_back(table_addresses[i]);
            end
        end

        // both resets from the start
        idle(3);
        checking = 1'b1;
        idle(2);
        next_core_reset_n = 1'b1;
        next_table_reset_n = 1'b1;
        idle(3);

        begin_case("table writes and reads");
        foreach (table_addresses[i]) begin
            transfer(1'b1, table_addresses[i], random_word());
            tick();
            finish_transfer();
            expect_wait(0, "write with no lookup");
        end
        foreach (table_addresses[i]) begin
            transfer(1'b0, table_addresses[i], '0);
            tick();
            finish_transfer();
        end
        transfer(1'b1, 512, random_word());
        tick();
        finish_transfer();
        transfer(1'b0, 512, '0);
        tick();
        finish_transfer();
        end_case_requested();

        begin_case("lookups from both slots");
        for (int i = 0; i < 36; i++) begin
            lookup(lookup_addresses[(i * 7) % lookup_addresses.size()], i % 3, i[0]);
            tick();
            idle(1 + i % 3);
        end
        end_case_requested();

        begin_case("back-to-back lookups");
        for (int i = 0; i < lookup_addresses.size(); i++) begin
            a = lookup_addresses[i];
            b = lookup_addresses[(i + 1) % lookup_addresses.size()];
            lookup(a, i % 3, 1'b0);
            tick();
            lookup(b, (i + 1) % 3, 1'b1);
            tick();
            idle(1);
            lookup(a, (i + 2) % 3, 1'b1);
            tick();
            lookup(a, (i + 2) % 3, 1'b0);
            tick();
            idle(1 + i % 2);
        end
        end_case_requested();

        begin_case("lookup meeting a waiting table transfer");
        // one lookup in the index register: the read waits a cycle
        lookup(300, 0, 1'b0);
        tick();
        transfer(1'b0, 1, '0);
        tick();
        finish_transfer();
        expect_wait(1, "read behind one lookup");

        // a second lookup meets the waiting write
        lookup(450, 1, 1'b0);
        tick();
        lookup(640, 2, 1'b1);
        transfer(1'b1, 128, random_word());
        tick();
        finish_transfer();
        expect_wait(2, "write behind two lookups");

        // the same word: both lookups read before the write and see the old word
        lookup(700, 0, 1'b1);
        tick();
        lookup(700, 1, 1'b0);
        transfer(1'b1, 700, random_word());
        tick();
        finish_transfer();
        expect_wait(2, "write of the word being looked up");
        lookup(700, 0, 1'b0);
        tick();
        transfer(1'b0, 700, '0);
        tick();
        finish_transfer();
        expect_wait(1, "read of the new word");

        // a request beside unp_valid goes at once, the lookup a cycle later
        lookup(805, 1, 1'b0);
        transfer(1'b0, 805, '0);
        tick();
        finish_transfer();
        expect_wait(0, "read beside unp_valid");

        // a request after the lookups' reads goes at once
        lookup(37, 0, 1'b0);
        tick();
        lookup(383, 1, 1'b1);
        tick();
        idle(1);
        transfer(1'b0, 767, '0);
        tick();
        finish_transfer();
        expect_wait(0, "read after the lookups");
        end_case_requested();

        // 100 and 300 reach SRAMs 0 and 1 but their seeds are cleared, 850 and
        // 898 are cleared in the index register, and the read of 512 waits behind
        // the lookups and is made during the reset, as is the write of 1
        begin_case("core reset in mid-traffic");
        lookups_cleared = 0;
        lookup(100, 0, 1'b0);
        tick();
        lookup(300, 1, 1'b1);
        transfer(1'b0, 512, '0);
        tick();
        next_core_reset_n = 1'b0;
        tick();
        lookup(850, 2, 1'b0);
        tick();
        idle(1);
        lookup(898, 0, 1'b1);
        tick();
        finish_transfer();
        expect_wait(2, "read across the core reset");
        transfer(1'b1, 1, random_word());
        tick();
        finish_transfer();
        expect_wait(0, "write during the core reset");
        idle(2);
        if (seed_valid || index_valid || read_stage.valid || output_stage.valid) begin
            fail("a lookup survived the core reset");
        end
        if (lookups_cleared != 4) begin
            fail($sformatf("%0d lookups cleared by the core reset, expected 4", lookups_cleared));
        end

        // first cycle after the reset: a read at once, a lookup, then another
        next_core_reset_n = 1'b1;
        lookup(384, 1, 1'b0);
        transfer(1'b0, 769, '0);
        tick();
        lookup(257, 2, 1'b1);
        tick();
        finish_transfer();
        expect_wait(0, "read in the first cycle after the core reset");
        end_case(2, 3, 1, 1);

        // the write of 513 waits behind two lookups and is dropped by the table
        // reset, so no edge reaches SRAM 2 for it and 513 keeps its word. The
        // lookups go on through the reset.
        begin_case("table reset in mid-traffic");
        transfers_dropped = 0;
        word = mirror[513];
        lookup(600, 0, 1'b0);
        tick();
        lookup(805, 1, 1'b1);
        transfer(1'b1, 513, ~word);
        tick();
        next_table_reset_n = 1'b0;
        tick();
        tick();
        if (transfer_open() || transfers_dropped != 1) begin
            fail("the waiting write survived the table reset");
        end
        lookup(0, 2, 1'b0);
        tick();
        idle(1);
        lookup(510, 0, 1'b1);
        tick();
        lookup(511, 1, 1'b0);
        tick();
        idle(3);

        // first cycle after the reset: the read finds the old word
        next_table_reset_n = 1'b1;
        transfer(1'b0, 513, '0);
        lookup(766, 2, 1'b1);
        tick();
        finish_transfer();
        expect_wait(0, "read in the first cycle after the table reset");
        if (mirror[513] !== word) begin
            fail("the dropped write changed the model's word");
        end

        // a write in the reset's first cycle is made, with no table_done
        next_table_reset_n = 1'b0;
        transfer(1'b1, 383, random_word());
        tick();
        idle(4);
        next_table_reset_n = 1'b1;
        transfer(1'b0, 383, '0);
        tick();
        finish_transfer();
        expect_wait(0, "read after the second table reset");
        end_case(1, 4, 3, 1);

        // lookups and transfers during shift reach no SRAM, the write of 805 included
        begin_case("shift");
        word = mirror[805];
        shift_accesses = 0;
        lookup(899, 0, 1'b0);
        tick();
        next_scan_en = 1'b1;
        tick();
        lookup(200, 1, 1'b1);
        tick();
        lookup(450, 2, 1'b0);
        transfer(1'b1, 805, ~word);
        tick();
        idle(1);
        finish_transfer();
        lookup(640, 0, 1'b1);
        transfer(1'b0, 0, '0);
        tick();
        finish_transfer();
        for (int i = 0; i < 6; i++) begin
            lookup(lookup_addresses[i * 5], i % 3, i[0]);
            tick();
            idle(1);
        end
        idle(2);
        $display("case shift: %0d accesses requested with scan_en high", shift_accesses);
        if (shift_accesses != 12) begin
            fail($sformatf("shift: %0d accesses in shift, expected 12", shift_accesses));
        end
        end_case(0, 0, 0, 0);

        begin_case("return to functional mode");
        next_scan_en = 1'b0;
        transfer(1'b0, 805, '0);
        lookup(805, 0, 1'b0);
        tick();
        lookup(255, 1, 1'b1);
        tick();
        finish_transfer();
        expect_wait(0, "read in the first functional cycle");
        if (mirror[805] !== word) begin
            fail("the write during shift changed the model's word");
        end
        lookup(640, 2, 1'b0);
        tick();
        transfer(1'b1, 805, ~word);
        tick();
        finish_transfer();
        lookup(805, 1, 1'b1);
        tick();
        end_case_requested();

        begin_case("mixed traffic");
        for (int i = 0; i < 1500; i++) begin
            pick = $urandom % 10;
            if (pick < 4 && lookup_run < 2) begin
                lookup(lookup_addresses[$urandom % lookup_addresses.size()], $urandom % 3, 1'($urandom));
            end
            if (pick >= 2 && pick < 5 && !transfer_open()) begin
                a = table_addresses[$urandom % 32];
                transfer(1'($urandom), a, random_word());
            end
            tick();
        end
        end_case_requested();

        drain();
        $display("SRAM edges %0d %0d %0d %0d, model %0d %0d %0d %0d",
                 counted_total[0], counted_total[1], counted_total[2], counted_total[3],
                 expected_total[0], expected_total[1], expected_total[2], expected_total[3]);
        $display("%0d lookups and %0d transfers checked, %0d lookups cleared by the core reset, %0d transfers dropped by the table reset, longest wait %0d cycles",
                 lookups_checked, transfers_checked, lookups_cleared, transfers_dropped, longest_wait);
        if (counted_total != expected_total) begin
            fail("edge totals differ");
        end
        if (longest_wait > 2) begin
            fail($sformatf("a transfer waited %0d cycles", longest_wait));
        end
        if (cases_run != 9 || lookups_checked == 0 || transfers_checked == 0) begin
            fail("not every case ran");
        end
        if (failed != 0) begin
            $fatal(1, "seed_tb FAIL: %0d mismatches", failed);
        end
        $display("seed_tb PASS: %0d cases, %0d cycles", cases_run, cycle);
        $finish;
    end

endmodule
