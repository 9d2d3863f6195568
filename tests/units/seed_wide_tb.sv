`timescale 1ns/1ps

module seed_wide_tb;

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

    // the two SRAMs' pins
    wire [1:0]   ram_clock;
    wire [1:0]   ram_enable;
    wire [1:0]   ram_write;
    wire [7:0]   ram_address [2];
    wire [127:0] ram_data [2];

    assign ram_clock[0] = u_seed.u_ram0.u_sram.clk;
    assign ram_clock[1] = u_seed.u_ram1.u_sram.clk;
    assign ram_enable[0] = u_seed.u_ram0.u_sram.ce_in;
    assign ram_enable[1] = u_seed.u_ram1.u_sram.ce_in;
    assign ram_write[0] = u_seed.u_ram0.u_sram.we_in;
    assign ram_write[1] = u_seed.u_ram1.u_sram.we_in;
    assign ram_address[0] = u_seed.u_ram0.u_sram.addr_in;
    assign ram_address[1] = u_seed.u_ram1.u_sram.addr_in;
    assign ram_data[0] = u_seed.u_ram0.u_sram.wd_in;
    assign ram_data[1] = u_seed.u_ram1.u_sram.wd_in;

    // pins as the SRAM takes them at its own edge
    int           edges [2] = '{default: 0};
    logic         sampled_enable [2];
    logic         sampled_write [2];
    logic [7:0]   sampled_address [2];
    logic [127:0] sampled_data [2];

    for (genvar s = 0; s < 2; s++) begin : pin
        always @(posedge ram_clock[s]) begin
            edges[s]++;
            sampled_enable[s] = ram_enable[s];
            sampled_write[s] = ram_write[s];
            sampled_address[s] = ram_address[s];
            sampled_data[s] = ram_data[s];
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

    typedef enum int {
        PHASE_IDLE,
        PHASE_WAIT,
        PHASE_READ,
        PHASE_CAPTURE,
        PHASE_WRITE,
        PHASE_FINISH,
        PHASE_DONE
    } phase_t;

    localparam seed_t SEED_IDLE = '{valid: 1'b0, checked: 1'b1, slot: 1'b0, value: '0};
    localparam answer_t ANSWER_IDLE = '{valid: 1'b0, checked: 1'b1, write: 1'b0, word: '0};

    logic [63:0] mirror [0:1023];
    bit          index_valid = 1'b0;
    logic [9:0]  index_address;
    logic [1:0]  index_field;
    logic        index_slot;
    bit          pending = 1'b0;
    bit          capture_next = 1'b0;
    bit          write_waiting = 1'b0;
    int          request_cycle = 0;
    int          request_time = -1;
    int          applied_time = -1;
    seed_t       read_stage = SEED_IDLE;
    seed_t       output_stage = SEED_IDLE;
    answer_t     finish_stage = ANSWER_IDLE;
    answer_t     done_stage = ANSWER_IDLE;
    phase_t      predicted_phase = PHASE_IDLE;
    int          predicted_cycle = -1;

    // expected at the SRAM pins for the access of the cycle that ends at this edge
    int           expected_edges [2] = '{default: 0};
    bit           free_edge [2] = '{default: 0};
    bit           pin_write = 1'b0;
    logic [7:0]   pin_address = '0;
    logic [127:0] pin_word = '0;
    bit           free_store = 1'b0;
    logic [9:0]   free_address;
    logic [63:0]  free_data;

    int last_time = -1;
    int longest_time = 0;
    int lookups_checked = 0;
    int lookups_cleared = 0;
    int transfers_checked = 0;
    int transfers_cut = 0;
    int writes_made = 0;
    int cut_writes_made = 0;
    int cut_writes_dropped = 0;
    int pins_checked = 0;
    int shift_accesses = 0;
    int requested_least [2] = '{default: 0};
    int requested_most [2] = '{default: 0};

    function automatic logic [19:0] field_of(input logic [63:0] word, input logic [1:0] field);
        case (field)
            2'd1: return word[39:20];
            2'd2: return word[59:40];
            default: return word[19:0];
        endcase
    endfunction

    // the 128-bit word that a write of the entry stores
    function automatic logic [127:0] merged(input logic [9:0] address, input logic [63:0] data);
        if (address[8]) begin
            return {data, mirror[address ^ 10'd256]};
        end
        return {mirror[address ^ 10'd256], data};
    endfunction

    always @(posedge clk) begin
        automatic bit waiting = table_request | pending;
        automatic bit first_access = waiting & ~index_valid;
        automatic bit write_access = write_waiting & ~index_valid;
        automatic bit table_access = first_access | write_access;
        automatic bit was_capture = capture_next;
        automatic int ram = int'(table_address[9]);
        automatic phase_t phase = PHASE_IDLE;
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
        if (done_stage.valid) begin
            last_time = cycle - request_cycle;
            if (last_time > longest_time) begin
                longest_time = last_time;
            end
            if (checking && done_stage.checked && request_time >= 0 && last_time != request_time) begin
                fail($sformatf("table_done %0d cycles after the request, expected %0d", last_time, request_time));
            end
        end

        // the table's step in this cycle
        if (waiting) begin
            phase = first_access ? PHASE_READ : PHASE_WAIT;
        end else if (capture_next) begin
            phase = PHASE_CAPTURE;
        end else if (write_waiting) begin
            phase = write_access ? PHASE_WRITE : PHASE_WAIT;
        end else if (finish_stage.valid) begin
            phase = PHASE_FINISH;
        end else if (done_stage.valid) begin
            phase = PHASE_DONE;
        end
        if (predicted_cycle == cycle && predicted_phase != phase) begin
            $fatal(1, "cycle %0d: the test predicted %s, the model took %s", cycle, predicted_phase.name(), phase.name());
        end

        // accesses made in this cycle
        expected_edges = '{default: 0};
        free_edge = '{default: 0};
        free_store = 1'b0;
        pin_write = 1'b0;
        if (index_valid || table_access) begin
            if (scan_en) begin
                shift_accesses++;
            end else if (index_valid) begin
                expected_edges[index_address[9]] = 1;
                pin_address = index_address[7:0];
            end else begin
                pin_address = table_address[7:0];
                pin_write = write_access;
                pin_word = merged(table_address, table_write_data);
                if (table_write && !table_reset_n) begin
                    free_edge[ram] = 1'b1;
                end else begin
                    expected_edges[ram] = 1;
                end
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
            request_time = applied_time;
        end
        if (first_access && !table_write) begin
            answered.valid = 1'b1;
            answered.checked = !scan_en;
            if (!scan_en) begin
                answered.word = mirror[table_address];
            end
        end
        if (write_access) begin
            answered.valid = 1'b1;
            answered.checked = !scan_en;
            answered.write = 1'b1;
            if (!scan_en && table_reset_n) begin
                mirror[table_address] = table_write_data;
                writes_made++;
            end else if (!scan_en) begin
                free_store = 1'b1;
                free_address = table_address;
                free_data = table_write_data;
            end
        end

        // what a table reset leaves out of the listed accesses
        if (!table_reset_n && (waiting || capture_next || write_waiting || finish_stage.valid)) begin
            transfers_cut++;
            if (waiting && !first_access) begin
                requested_least[ram] -= table_write ? 2 : 1;
                requested_most[ram] -= table_write ? 2 : 1;
            end
            if (first_access && table_write) begin
                requested_least[ram] -= 2;
                requested_most[ram] -= 1;
            end
            if (capture_next || (write_waiting && !write_access)) begin
                requested_least[ram] -= 1;
                requested_most[ram] -= 1;
            end
            if (write_access) begin
                requested_least[ram] -= 1;
            end
        end

        // registers at this edge
        if (unp_valid && !core_reset_n) begin
            requested_least[unp_seed_index[9]]--;
            requested_most[unp_seed_index[9]]--;
        end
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

        done_stage = finish_stage;
        done_stage.valid = finish_stage.valid & table_reset_n;
        finish_stage = answered;
        finish_stage.valid = answered.valid & table_reset_n;
        pending = waiting & ~first_access & table_reset_n;
        capture_next = first_access & table_write & table_reset_n;
        write_waiting = (was_capture | (write_waiting & ~write_access)) & table_reset_n;
    end

    // every cycle's edges and pins against the model's access. The edges of a
    // cycle's access come at the edge that ends it, so they are counted half a
    // cycle later. A write cut by the table reset in its own cycle may be made
    // or not, and the model takes whichever the edge shows.
    int seen_before [2] = '{default: 0};
    int counted_total [2] = '{default: 0};
    int expected_total [2] = '{default: 0};

    always @(negedge clk) begin
        automatic bit store_made = 1'b0;

        for (int s = 0; s < 2; s++) begin
            automatic int seen = edges[s] - seen_before[s];
            automatic int allowed = expected_edges[s];

            seen_before[s] = edges[s];
            if (free_edge[s] && seen == 1) begin
                allowed = 1;
                store_made = free_store;
            end
            if (checking) begin
                counted_total[s] += seen;
                expected_total[s] += allowed;
                if (seen != allowed) begin
                    fail_at(cycle - 1, $sformatf("SRAM %0d had %0d clock edges, expected %0d", s, seen, allowed));
                end else if (seen == 1) begin
                    pins_checked++;
                    if (sampled_enable[s] !== 1'b1) begin
                        fail_at(cycle - 1, $sformatf("SRAM %0d clocked with ce_in %b", s, sampled_enable[s]));
                    end
                    if (sampled_write[s] !== pin_write) begin
                        fail_at(cycle - 1, $sformatf("SRAM %0d we_in %b, expected %b", s, sampled_write[s], pin_write));
                    end
                    if (sampled_address[s] !== pin_address) begin
                        fail_at(cycle - 1, $sformatf("SRAM %0d addr_in %h, expected %h", s, sampled_address[s], pin_address));
                    end
                    // the other half is unknown until both halves were written
                    if (pin_write && (sampled_data[s] ==? pin_word) !== 1'b1) begin
                        fail_at(cycle - 1, $sformatf("SRAM %0d wd_in %h, expected %h", s, sampled_data[s], pin_word));
                    end
                end
            end
        end

        if (free_store && store_made) begin
            mirror[free_address] = free_data;
            cut_writes_made++;
        end else if (free_store) begin
            cut_writes_dropped++;
        end
        free_store = 1'b0;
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
    int          next_time = -1;
    bit          next_core_reset_n = 1'b0;
    bit          next_table_reset_n = 1'b0;
    bit          next_scan_en = 1'b0;

    function automatic bit transfer_busy();
        return table_request | pending | capture_next | write_waiting | finish_stage.valid;
    endfunction

    function automatic bit transfer_open();
        return transfer_busy() | done_stage.valid;
    endfunction

    // the table's step in the coming cycle, from the model's state and the
    // inputs of the current cycle
    function automatic phase_t coming_phase();
        automatic bit waiting = table_request | pending;
        automatic bit first_access = waiting & ~index_valid;
        automatic bit write_access = write_waiting & ~index_valid;
        automatic bit index_next = unp_valid & core_reset_n;
        automatic bit pending_next = waiting & ~first_access & table_reset_n;
        automatic bit capture_coming = first_access & table_write & table_reset_n;
        automatic bit write_next = (capture_next | (write_waiting & ~write_access)) & table_reset_n;
        automatic bit finish_next = ((first_access & ~table_write) | write_access) & table_reset_n;
        automatic bit done_next = finish_stage.valid & table_reset_n;

        if (next_request || pending_next) begin
            return index_next ? PHASE_WAIT : PHASE_READ;
        end
        if (capture_coming) begin
            return PHASE_CAPTURE;
        end
        if (write_next) begin
            return index_next ? PHASE_WAIT : PHASE_WRITE;
        end
        if (finish_next) begin
            return PHASE_FINISH;
        end
        if (done_next) begin
            return PHASE_DONE;
        end
        return PHASE_IDLE;
    endfunction

    task automatic tick();
        if (next_request && transfer_busy()) begin
            $fatal(1, "a table request while a transfer is open");
        end
        predicted_phase = coming_phase();
        predicted_cycle = cycle + 1;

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
            applied_time <= next_time;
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
        requested_least[index / 512]++;
        requested_most[index / 512]++;
    endtask

    // time is the expected cycles from the request to table_done, or -1
    task automatic transfer(input bit write, input int address, input logic [63:0] data, input int time_expected);
        next_request = 1'b1;
        next_write = write;
        next_address = 10'(address);
        next_data = data;
        next_time = time_expected;
        requested_least[address / 512] += write ? 2 : 1;
        requested_most[address / 512] += write ? 2 : 1;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) tick();
    endtask

    task automatic finish_transfer();
        while (transfer_open()) tick();
    endtask

    // up to the cycle of table_done, so that the next request follows it at once
    task automatic await_done();
        while (transfer_busy()) tick();
    endtask

    task automatic drain();
        while (transfer_open() || unp_valid || index_valid || read_stage.valid || output_stage.valid) tick();
        idle(2);
    endtask

    task automatic write_entry(input int address, input logic [63:0] data);
        transfer(1'b1, address, data, 4);
        tick();
        finish_transfer();
    endtask

    task automatic read_entry(input int address);
        transfer(1'b0, address, '0, 2);
        tick();
        finish_transfer();
    endtask

    // every field of both entries of the word, then both entries by the table
    task automatic check_word(input int address);
        for (int field = 0; field < 3; field++) begin
            lookup(address, field, 1'(field));
            tick();
            lookup(address ^ 256, field, 1'(~field));
            tick();
        end
        drain();
        read_entry(address & ~256);
        read_entry(address | 256);
    endtask

    task automatic sweep();
        for (int address = 0; address < 1024; address++) begin
            transfer(1'b0, address, '0, 2);
            tick();
            await_done();
        end
        drain();
    endtask

    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    function automatic int entry(input int ram, input int half, input int word);
        return ram * 512 + half * 256 + word;
    endfunction

    // cycles from a write's request to its table_done with the index register
    // holding lookups in cycles first to last after the request
    function automatic int write_time(input int first, input int last);
        automatic int read = 0;
        automatic int store;

        while (read >= first && read <= last) read++;
        store = read + 2;
        while (store >= first && store <= last) store++;
        return store + 2;
    endfunction

    // each case's edges per SRAM, against the model and the accesses listed
    string case_name;
    int    case_counted [2];
    int    case_expected [2];
    int    cases_run = 0;

    task automatic begin_case(input string name);
        drain();
        case_name = name;
        case_counted = counted_total;
        case_expected = expected_total;
        requested_least = '{default: 0};
        requested_most = '{default: 0};
        $display("case %s", name);
    endtask

    task automatic end_case_range(input int least0, input int most0, input int least1, input int most1);
        int counted [2];
        int expected [2];

        drain();
        for (int s = 0; s < 2; s++) begin
            counted[s] = counted_total[s] - case_counted[s];
            expected[s] = expected_total[s] - case_expected[s];
        end
        $display("case %s: SRAM edges %0d %0d, model %0d %0d, listed %0d-%0d %0d-%0d",
                 case_name, counted[0], counted[1], expected[0], expected[1], least0, most0, least1, most1);
        if (counted != expected || counted[0] < least0 || counted[0] > most0 || counted[1] < least1 || counted[1] > most1) begin
            fail($sformatf("case %s: edge totals differ", case_name));
        end
        cases_run++;
    endtask

    task automatic end_case_requested();
        drain();
        end_case_range(requested_least[0], requested_most[0], requested_least[1], requested_most[1]);
    endtask

    // a lookup near the written entry: the entry, its other half, the same
    // word of the other SRAM, or the next word
    function automatic int near(input int address, input int target);
        case (target)
            0: return address;
            1: return address ^ 256;
            2: return address ^ 512;
            default: return (address & ~255) | ((address + 1) & 255);
        endcase
    endfunction

    // a write cut by one reset in the given cycle, with lookups around it when busy
    task automatic reset_in_phase(input bit ring, input phase_t target, input int address, input int length, input bit busy);
        automatic logic [63:0] old_word = mirror[address];
        automatic logic [63:0] other_word = mirror[address ^ 256];
        automatic logic [63:0] data = random_word();
        automatic int made = writes_made;
        automatic int guard = 0;

        transfer(1'b1, address, data, -1);
        forever begin
            if (busy && $urandom % 2 == 0) begin
                lookup(near(address, $urandom % 4), $urandom % 3, 1'($urandom));
            end
            if (coming_phase() == target) begin
                break;
            end
            tick();
            guard++;
            if (guard > 20) begin
                $fatal(1, "%s never came", target.name());
            end
        end

        if (ring) begin
            next_table_reset_n = 1'b0;
        end else begin
            next_core_reset_n = 1'b0;
        end
        tick();
        for (int i = 1; i < length; i++) begin
            if (busy) begin
                lookup(near(address, $urandom % 4), $urandom % 3, 1'($urandom));
            end
            tick();
        end

        // first cycle after the reset
        next_table_reset_n = 1'b1;
        next_core_reset_n = 1'b1;
        lookup(address ^ 256, $urandom % 3, 1'($urandom));
        if (!transfer_busy()) begin
            transfer(1'b0, address, '0, -1);
        end
        tick();
        lookup(address, $urandom % 3, 1'($urandom));
        tick();
        finish_transfer();
        drain();

        if (!ring && (writes_made != made + 1 || mirror[address] !== data)) begin
            fail($sformatf("core reset in %s: the write of %0d was not completed", target.name(), address));
        end
        if (ring && target >= PHASE_FINISH && mirror[address] !== data) begin
            fail($sformatf("ring reset in %s: the write of %0d was made before the reset", target.name(), address));
        end
        if (ring && target <= PHASE_CAPTURE && mirror[address] !== old_word) begin
            fail($sformatf("ring reset in %s: the model wrote %0d", target.name(), address));
        end
        if (mirror[address ^ 256] !== other_word) begin
            fail("the model changed the other half");
        end

        // the table after the reset: both halves, then a new write
        read_entry(address);
        read_entry(address ^ 256);
        write_entry(address, random_word());
        check_word(address);
    endtask

    task automatic reset_case(input bit ring, input string name);
        phase_t phases [5] = '{PHASE_READ, PHASE_CAPTURE, PHASE_WRITE, PHASE_FINISH, PHASE_DONE};
        int     words [4] = '{3, 64, 129, 250};
        int     runs = 0;

        begin_case(name);
        lookups_cleared = 0;
        transfers_cut = 0;
        cut_writes_made = 0;
        cut_writes_dropped = 0;
        foreach (phases[p]) begin
            for (int ram = 0; ram < 2; ram++) begin
                for (int half = 0; half < 2; half++) begin
                    for (int busy = 0; busy < 2; busy++) begin
                        reset_in_phase(ring, phases[p], entry(ram, half, words[(p + ram + half) % 4]), 1 + 2 * ((runs + busy) % 2), 1'(busy));
                        runs++;
                    end
                end
            end
        end
        sweep();
        $display("case %s: %0d runs, %0d transfers cut, %0d cut writes made, %0d dropped, %0d lookups cleared",
                 name, runs, transfers_cut, cut_writes_made, cut_writes_dropped, lookups_cleared);
        if (ring && (transfers_cut != 32 || cut_writes_made + cut_writes_dropped != 8)) begin
            fail($sformatf("%s: %0d transfers cut, expected 32, with 8 in their write cycle", name, transfers_cut));
        end
        if (!ring && transfers_cut != 0) begin
            fail($sformatf("%s: a core reset cut %0d transfers", name, transfers_cut));
        end
        end_case_requested();
    endtask

    int hot_words [8] = '{5, 77, 200, 255, 512 + 5, 512 + 77, 512 + 200, 512 + 255};

    function automatic int pick_entry();
        if ($urandom % 5 == 0) begin
            return $urandom % 1024;
        end
        return hot_words[$urandom % 8] + 256 * ($urandom % 2);
    endfunction

    initial begin
        int address;
        int burst;
        logic [63:0] word;
        logic [63:0] other;

        // both resets from the start
        idle(3);
        checking = 1'b1;
        idle(2);
        next_core_reset_n = 1'b1;
        next_table_reset_n = 1'b1;
        idle(3);

        // every entry, so that no later lookup reads an unknown
        begin_case("table writes");
        for (address = 0; address < 1024; address++) begin
            transfer(1'b1, address, random_word(), 4);
            tick();
            await_done();
        end
        end_case_requested();

        begin_case("read-back of both halves");
        sweep();
        end_case_requested();

        begin_case("a write to each half keeps the other");
        foreach (hot_words[i]) begin
            for (int half = 0; half < 2; half++) begin
                address = hot_words[i] + 256 * half;
                other = mirror[address ^ 256];
                write_entry(address, random_word());
                check_word(address);
                lookup(address ^ 512, $urandom % 3, 1'b0);
                tick();
                drain();
                if (mirror[address ^ 256] !== other) begin
                    fail("the model changed the other half");
                end
            end
        end
        end_case_requested();

        // the index register holds lookups in cycles offset+1 to offset+run after
        // the request, so they meet the read, the capture, the write or the finish
        begin_case("lookups around a table write");
        for (int ram = 0; ram < 2; ram++) begin
            for (int half = 0; half < 2; half++) begin
                for (int target = 0; target < 4; target++) begin
                    for (int run = 1; run <= 3; run++) begin
                        for (int offset = -2; offset <= 5; offset++) begin
                            address = entry(ram, half, hot_words[(target + run + offset + 2) % 4]);
                            for (int step = offset < 0 ? offset : 0; step <= (offset + run - 1 > 0 ? offset + run - 1 : 0); step++) begin
                                if (step == 0) begin
                                    transfer(1'b1, address, random_word(), write_time(offset + 1, offset + run));
                                end
                                if (step >= offset && step < offset + run) begin
                                    lookup(near(address, target), (step + 3) % 3, 1'(step));
                                end
                                tick();
                            end
                            finish_transfer();
                            lookup(address, $urandom % 3, 1'b1);
                            tick();
                            lookup(address ^ 256, $urandom % 3, 1'b0);
                            tick();
                            drain();
                        end
                    end
                end
            end
        end
        end_case_requested();

        // a lookup in the read cycle, the capture cycle and the write cycle of one write
        begin_case("a lookup in each cycle of a table write");
        for (int ram = 0; ram < 2; ram++) begin
            address = entry(ram, ram, 200);
            word = mirror[address];
            other = mirror[address ^ 256];
            transfer(1'b1, address, ~word, 6);
            lookup(address, 0, 1'b0);
            tick();
            lookup(address ^ 256, 1, 1'b1);
            tick();
            lookup(address, 2, 1'b0);
            tick();
            idle(1);
            lookup(address, 1, 1'b1);
            tick();
            lookup(address ^ 256, 2, 1'b0);
            tick();
            finish_transfer();
            drain();
            if (mirror[address] !== ~word || mirror[address ^ 256] !== other) begin
                fail("the write of the looked-up word went wrong in the model");
            end
            read_entry(address);
            read_entry(address ^ 256);
        end
        end_case_requested();

        begin_case("back-to-back writes to both halves");
        foreach (hot_words[i]) begin
            address = hot_words[i] + 256 * (i % 2);
            transfer(1'b1, address, random_word(), 4);
            tick();
            await_done();
            transfer(1'b1, address ^ 256, random_word(), 4);
            tick();
            await_done();
            transfer(1'b1, address, random_word(), 4);
            tick();
            await_done();
            transfer(1'b1, address, random_word(), write_time(1, 1));
            lookup(address ^ 256, 0, 1'b0);
            tick();
            await_done();
            transfer(1'b1, address ^ 256, random_word(), write_time(2, 2));
            tick();
            lookup(address, 1, 1'b1);
            tick();
            await_done();
            transfer(1'b0, address, '0, 2);
            tick();
            await_done();
            transfer(1'b0, address ^ 256, '0, 2);
            tick();
            await_done();
            check_word(address);
        end
        end_case_requested();

        reset_case(1'b0, "core reset in each cycle of a table write");
        reset_case(1'b1, "ring reset in each cycle of a table write");

        // lookups and transfers during shift reach no SRAM, the write included
        begin_case("shift");
        address = entry(1, 0, 77);
        word = mirror[address];
        other = mirror[address ^ 256];
        shift_accesses = 0;
        lookup(address, 0, 1'b0);
        tick();
        next_scan_en = 1'b1;
        tick();
        lookup(address ^ 256, 1, 1'b1);
        tick();
        lookup(entry(0, 1, 5), 2, 1'b0);
        transfer(1'b1, address, ~word, -1);
        tick();
        lookup(address, 1, 1'b0);
        tick();
        idle(1);
        lookup(address ^ 256, 2, 1'b1);
        tick();
        finish_transfer();
        transfer(1'b0, address, '0, -1);
        tick();
        finish_transfer();
        for (int i = 0; i < 6; i++) begin
            lookup(hot_words[i], i % 3, i[0]);
            tick();
        end
        idle(4);
        $display("case shift: %0d accesses requested with scan_en high", shift_accesses);
        if (shift_accesses != requested_most[0] + requested_most[1]) begin
            fail($sformatf("shift: %0d accesses in shift, expected %0d", shift_accesses, requested_most[0] + requested_most[1]));
        end
        end_case_range(0, 0, 0, 0);

        // a lookup from the last shift cycle reads in the first functional one,
        // and the word written in shift is unchanged
        begin_case("return to functional mode");
        lookup(address, 2, 1'b1);
        tick();
        next_scan_en = 1'b0;
        transfer(1'b0, address, '0, 5);
        lookup(address ^ 256, 0, 1'b0);
        tick();
        lookup(address, 1, 1'b1);
        tick();
        finish_transfer();
        if (mirror[address] !== word || mirror[address ^ 256] !== other) begin
            fail("the write during shift changed the model's word");
        end
        read_entry(address ^ 256);
        write_entry(address, ~word);
        check_word(address);
        end_case_requested();

        begin_case("mixed traffic");
        burst = 0;
        for (int i = 0; i < 4000; i++) begin
            if (burst == 0 && $urandom % 40 == 0) begin
                burst = 4 + $urandom % 5;
            end
            if (burst > 0 || $urandom % 2 == 0) begin
                lookup(pick_entry(), $urandom % 3, 1'($urandom));
            end
            if (burst > 0) begin
                burst--;
            end
            if (!transfer_busy() && $urandom % 4 != 0) begin
                transfer(1'($urandom), pick_entry(), random_word(), -1);
            end
            tick();
        end
        drain();
        sweep();
        end_case_requested();

        drain();
        $display("SRAM edges %0d %0d, model %0d %0d, %0d accesses checked at the pins",
                 counted_total[0], counted_total[1], expected_total[0], expected_total[1], pins_checked);
        $display("%0d lookups and %0d transfers checked, %0d writes made, longest transfer %0d cycles",
                 lookups_checked, transfers_checked, writes_made, longest_time);
        if (counted_total != expected_total) begin
            fail("edge totals differ");
        end
        if (cases_run != 11 || lookups_checked == 0 || transfers_checked == 0 || pins_checked == 0) begin
            fail("not every case ran");
        end
        if (failed != 0) begin
            $fatal(1, "seed_wide_tb FAIL: %0d mismatches", failed);
        end
        $display("seed_wide_tb PASS: %0d cases, %0d cycles", cases_run, cycle);
        $finish;
    end

endmodule
