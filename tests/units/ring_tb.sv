module ring_tb;

    typedef logic [7:0] packet_t [$];

    localparam real CLK_HALF = 0.5555;
    localparam real RING_HALF = 2.5;
    localparam int TRANSFER_BOUND = 10;

    // clocks and ports
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    initial begin
        #0.37;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    reg        rst_n = 1'b0;
    reg        ring_rst_n = 1'b0;
    reg        scan_en = 1'b0;
    reg        ring_in_valid = 1'b0;
    reg  [7:0] ring_in_data = 8'd0;
    reg        unp_valid = 1'b0;
    reg        unp_slot = 1'b0;
    reg  [9:0] unp_seed_index = 10'd0;
    reg  [1:0] unp_seed_field = 2'd0;
    reg  [1:0] slot_held = 2'd0;
    reg        result_pending = 1'b0;

    wire        core_reset_n;
    wire        core_open;
    wire        ring_direct_reset_n;
    wire        ring_reset_n;
    wire        ring_open;
    wire [1:0]  table_reset_sync;
    wire        table_reset_n;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire        unit_enable;
    wire        table_request;
    wire        table_write;
    wire [9:0]  table_address;
    wire [63:0] table_write_data;
    wire        table_done;
    wire [63:0] table_read_data;
    wire        seed_valid;
    wire        seed_slot;
    wire [19:0] seed_value;

    // design under test, wired as in the top level
    ddsu_reset_sync u_core_reset (
        .clk            (clk),
        .async_reset_n  (rst_n),
        .direct_reset_n (),
        .reset_n        (core_reset_n),
        .port_open      (core_open)
    );

    ddsu_reset_sync u_ring_reset (
        .clk            (ring_clk),
        .async_reset_n  (ring_rst_n),
        .direct_reset_n (ring_direct_reset_n),
        .reset_n        (ring_reset_n),
        .port_open      (ring_open)
    );

    ddsu_sync #(
        .WIDTH (2)
    ) u_table_reset (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  ({ring_reset_n, ring_direct_reset_n}),
        .data_out (table_reset_sync)
    );

    assign table_reset_n = &table_reset_sync;

    ddsu_ring u_ring (
        .ring_clk         (ring_clk),
        .ring_reset_n     (ring_reset_n),
        .ring_open        (ring_open),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .scan_en          (scan_en),
        .clk              (clk),
        .table_reset_n    (table_reset_n),
        .core_reset_n     (core_reset_n),
        .slot_held        (slot_held),
        .result_pending   (result_pending),
        .unit_enable      (unit_enable),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data)
    );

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

    // bookkeeping
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("%0t ns: %s", $realtime, what);
        end
    endtask

    logic [63:0] mirror [0:1023];

    // ring cycle count and logs: in_log[e] is the byte sampled at ring edge e,
    // out_log[e] the byte driven in the cycle after edge e
    int ring_cycle = 0;
    logic [8:0] in_log [int];
    logic [8:0] out_log [int];

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
    end

    always @(negedge ring_clk) begin
        in_log[ring_cycle + 1] = {ring_in_valid, ring_in_data};
        out_log[ring_cycle] = {ring_out_valid, ring_out_data};
    end

    // transfer bound monitor
    int  transfer_edge = 0;
    bit  transfer_open = 0;
    bit  transfer_read = 0;
    int  transfers_timed = 0;
    int  longest_transfer = 0;
    int  latest_answer = 0;

    always @(posedge ring_clk) begin
        if (ring_reset_n !== 1'b1) begin
            transfer_open = 0;
        end else if (u_ring.transfer_start === 1'b1) begin
            transfer_edge = ring_cycle + 1;
            transfer_open = 1;
            transfer_read = !u_ring.write_last;
        end else if (transfer_open) begin
            if (u_ring.answer_arrived === 1'b1 && transfer_read) begin
                latest_answer = ring_cycle + 1 - transfer_edge;
                check(latest_answer <= TRANSFER_BOUND, $sformatf("read answer %0d ring cycles after the last byte", latest_answer));
            end
            if (u_ring.request === 1'b0 && u_ring.acknowledge_sync === 1'b0) begin
                transfer_open = 0;
                transfers_timed++;
                if (ring_cycle + 1 - transfer_edge > longest_transfer) begin
                    longest_transfer = ring_cycle + 1 - transfer_edge;
                end
                check(ring_cycle + 1 - transfer_edge <= TRANSFER_BOUND, $sformatf("transfer took %0d ring cycles", ring_cycle + 1 - transfer_edge));
            end
        end
    end

    // seed lookup checker: seed_valid exactly three cycles after unp_valid
    typedef struct packed {
        logic        valid;
        logic        slot;
        logic [19:0] value;
    } lookup_t;

    lookup_t lookup_pipe [0:2];
    int      lookups_checked = 0;
    int      collisions = 0;
    int      deferrals = 0;

    function automatic logic [19:0] field_of(input logic [63:0] word, input logic [1:0] field);
        case (field)
            2'd1: return word[39:20];
            2'd2: return word[59:40];
            default: return word[19:0];
        endcase
    endfunction

    initial begin
        for (int i = 0; i < 3; i++) begin
            lookup_pipe[i] = '0;
        end
    end

    always @(posedge clk) begin
        if (core_reset_n === 1'b1 || lookup_pipe[2].valid) begin
            check(seed_valid === lookup_pipe[2].valid, "seed_valid three cycles after unp_valid");
            if (lookup_pipe[2].valid) begin
                lookups_checked++;
                check(seed_slot === lookup_pipe[2].slot, "seed_slot");
                check(seed_value === lookup_pipe[2].value, $sformatf("seed_value %h, expected %h", seed_value, lookup_pipe[2].value));
            end
        end
        if (u_seed.lookup_valid === 1'b1 && (u_seed.table_request === 1'b1 || u_seed.table_pending === 1'b1)) begin
            collisions++;
        end
        if (u_seed.table_pending === 1'b1) begin
            deferrals++;
        end
        lookup_pipe[2] = lookup_pipe[1];
        lookup_pipe[1] = lookup_pipe[0];
        lookup_pipe[0].valid = unp_valid;
        lookup_pipe[0].slot = unp_slot;
        lookup_pipe[0].value = field_of(mirror[unp_seed_index], unp_seed_field);
        if (core_reset_n !== 1'b1) begin
            for (int i = 0; i < 3; i++) begin
                lookup_pipe[i] = '0;
            end
        end
    end

    // ring drivers, all changes 1 ns after a ring edge
    // the short delay first steps off a ring edge, where ring_cycle may not
    // have counted that edge yet
    task automatic at_edge(input int e);
        #0.2;
        while (ring_cycle < e) begin
            @(posedge ring_clk);
            #1;
        end
    endtask

    function automatic int next_start();
        return ring_cycle + 2;
    endfunction

    // a transfer packet must end at least TRANSFER_BOUND cycles after the
    // last one, or it is lost to an overrun
    int transfer_last = -100;

    function automatic int transfer_slot(input int size);
        int start;
        start = next_start();
        if (start + size - 1 < transfer_last + TRANSFER_BOUND) begin
            start = transfer_last + TRANSFER_BOUND - size + 1;
        end
        transfer_last = start + size - 1;
        return start;
    endfunction

    task automatic send(input packet_t bytes, input int start);
        at_edge(start - 1);
        foreach (bytes[i]) begin
            ring_in_valid = 1'b1;
            ring_in_data = bytes[i];
            at_edge(start + i);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
    endtask

    task automatic idle_until(input int e);
        at_edge(e);
    endtask

    task automatic ring_reset_pulse(input int first_edge, input int edges);
        at_edge(first_edge - 1);
        ring_rst_n = 1'b0;
        #0.1;
        check(ring_out_valid === 1'b0, "ring_out_valid low as soon as ring_rst_n falls");
        at_edge(first_edge + edges - 1);
        ring_rst_n = 1'b1;
    endtask

    function automatic packet_t table_write_packet(input bit broadcast, input int hops, input int address, input logic [63:0] word);
        packet_t p;
        p.push_back({3'd1, broadcast, 4'(hops)});
        p.push_back({6'd0, 2'(address >> 8)});
        p.push_back(8'(address));
        for (int i = 7; i >= 0; i--) begin
            p.push_back(word[i*8 +: 8]);
        end
        return p;
    endfunction

    function automatic packet_t control_packet(input bit broadcast, input int hops, input logic [7:0] control);
        packet_t p;
        p.push_back({3'd2, broadcast, 4'(hops)});
        p.push_back(control);
        return p;
    endfunction

    function automatic packet_t read_request_packet(input bit broadcast, input int hops, input int address);
        packet_t p;
        p.push_back({3'd3, broadcast, 4'(hops)});
        p.push_back({6'($urandom), 2'(address >> 8)});
        p.push_back(8'(address));
        return p;
    endfunction

    function automatic packet_t status_packet(input bit broadcast, input int hops);
        packet_t p;
        p.push_back({3'd4, broadcast, 4'(hops)});
        return p;
    endfunction

    function automatic packet_t read_packet(input bit broadcast, input int hops);
        packet_t p;
        p.push_back({3'd5, broadcast, 4'(hops)});
        for (int i = 0; i < 9; i++) begin
            p.push_back(8'($urandom));
        end
        return p;
    endfunction

    function automatic logic [63:0] random_word();
        return {4'd0, 28'($urandom), 32'($urandom)};
    endfunction

    // every byte leaves one cycle after it arrived, with the header's hop
    // count decremented; replaced bytes are checked by the caller
    task automatic check_forwarded(input packet_t bytes, input int start, input int replaced_from, input int replaced_to);
        at_edge(start + bytes.size());
        @(negedge ring_clk);
        #0.1;
        foreach (bytes[i]) begin
            logic [7:0] expected;
            expected = bytes[i];
            if (i == 0) begin
                expected[3:0] = bytes[0][3:0] - 4'd1;
            end
            check(out_log[start + i][8] === 1'b1, $sformatf("byte %0d forwarded", i));
            if (i < replaced_from || i > replaced_to) begin
                check(out_log[start + i][7:0] === expected, $sformatf("byte %0d forwarded as %h, expected %h", i, out_log[start + i][7:0], expected));
            end
        end
        check(out_log[start + bytes.size()][8] === 1'b0, "valid falls after the packet");
    endtask

    task automatic write_word(input int address, input logic [63:0] word, input bit broadcast, input int hops);
        packet_t p;
        int      start;
        p = table_write_packet(broadcast, hops, address, word);
        start = transfer_slot(p.size());
        send(p, start);
        check_forwarded(p, start, 99, 99);
        mirror[address] = word;
    endtask

    // request, then the read packet exactly TRANSFER_BOUND cycles after its last byte
    task automatic read_answer(input packet_t request, input int gap, output bit flag, output logic [63:0] word);
        packet_t r;
        int      start;
        int      last;
        start = transfer_slot(request.size());
        send(request, start);
        check_forwarded(request, start, 99, 99);
        last = start + request.size() - 1;
        r = read_packet(1'b0, 0);
        send(r, last + gap);
        check_forwarded(r, last + gap, 1, 9);
        flag = out_log[last + gap + 1][0];
        check(out_log[last + gap + 1][7:1] === 7'd0, "flag byte upper bits zero");
        for (int i = 0; i < 8; i++) begin
            word[63 - 8*i -: 8] = out_log[last + gap + 2 + i][7:0];
        end
    endtask

    task automatic expect_word(input int address, input string what);
        bit          flag;
        logic [63:0] word;
        read_answer(read_request_packet(1'b0, 0, address), TRANSFER_BOUND, flag, word);
        check(flag === 1'b1, $sformatf("%s: flag set for address %0d", what, address));
        check(word === mirror[address], $sformatf("%s: address %0d read %h, expected %h", what, address, word, mirror[address]));
    endtask

    task automatic read_status(output logic [63:0] word);
        bit flag;
        read_answer(status_packet(1'b0, 0), TRANSFER_BOUND, flag, word);
        check(flag === 1'b1, "status flag set");
    endtask

    task automatic set_enable(input bit value);
        packet_t p;
        int      start;
        p = control_packet(1'b0, 0, {7'($urandom), value});
        start = next_start();
        send(p, start);
        check_forwarded(p, start, 99, 99);
        repeat (6) @(posedge clk);
        check(unit_enable === value, "unit_enable follows the control write");
    endtask

    task automatic lookup(input int index, input logic [1:0] field, input bit slot);
        @(posedge clk);
        #0.1;
        unp_valid = 1'b1;
        unp_seed_index = 10'(index);
        unp_seed_field = field;
        unp_slot = slot;
        @(posedge clk);
        #0.1;
        unp_valid = 1'b0;
        unp_seed_index = 10'($urandom);
        unp_seed_field = 2'($urandom);
    endtask

    // enable timing: clk edges from the storing ring edge to unit_enable
    realtime store_time = 0;
    realtime reset_fall_time = 0;
    int      clk_edges_since_store = 0;
    int      clk_edges_since_reset = 0;
    int      enable_rise_edges = -1;
    int      enable_fall_edges = -1;
    bit      watch_rise = 0;
    bit      watch_fall = 0;

    always @(posedge ring_clk) begin
        if (u_ring.control_last === 1'b1 && ring_in_data[0] === 1'b1 && unit_enable === 1'b0 && ring_reset_n === 1'b1) begin
            watch_rise = 1;
            clk_edges_since_store = 0;
        end
    end

    always @(negedge ring_rst_n) begin
        if (unit_enable === 1'b1) begin
            watch_fall = 1;
            clk_edges_since_reset = 0;
        end
    end

    always @(posedge clk) begin
        #0.05;
        if (watch_rise) begin
            clk_edges_since_store++;
            if (unit_enable === 1'b1) begin
                enable_rise_edges = clk_edges_since_store;
                check(clk_edges_since_store >= 2 && clk_edges_since_store <= 3, $sformatf("unit_enable rose at clk edge %0d after the control write", clk_edges_since_store));
                watch_rise = 0;
            end
        end
        if (watch_fall) begin
            clk_edges_since_reset++;
            if (unit_enable === 1'b0) begin
                enable_fall_edges = clk_edges_since_reset;
                check(clk_edges_since_reset <= 3, $sformatf("unit_enable fell at clk edge %0d after ring_rst_n fell", clk_edges_since_reset));
                watch_fall = 0;
            end
        end
    end

    // tests
    task automatic test_reset_state();
        logic [63:0] status;
        bit          flag;
        logic [63:0] word;
        check(ring_out_valid === 1'b0, "ring_out_valid low after reset");
        check(unit_enable === 1'b0, "enable clear after reset");
        check(seed_valid === 1'b0, "seed_valid low after reset");
        check(table_request === 1'b0 && table_done === 1'b0, "table port idle after reset");
        read_answer(status_packet(1'b0, 0), TRANSFER_BOUND, flag, status);
        check(flag === 1'b1 && status === 64'd0, $sformatf("status after reset %h", status));
    endtask

    task automatic test_write_read();
        int addresses [$] = '{0, 1, 255, 256, 511, 512, 767, 768, 899, 900, 1023, 517};
        foreach (addresses[i]) begin
            write_word(addresses[i], random_word(), 1'b0, 0);
        end
        foreach (addresses[i]) begin
            expect_word(addresses[i], "write then read");
        end
    endtask

    task automatic test_early_read();
        bit          flag;
        logic [63:0] word;
        read_answer(read_request_packet(1'b0, 0, 256), 2, flag, word);
        check(flag === 1'b0, "read packet two cycles after the request carries flag 0");
        read_answer(read_request_packet(1'b0, 0, 256), TRANSFER_BOUND, flag, word);
        check(flag === 1'b1 && word === mirror[256], "read packet at the bound carries the word");
    endtask

    task automatic test_status();
        logic [63:0] status;
        slot_held = 2'b10;
        result_pending = 1'b1;
        read_status(status);
        check(status === {58'd0, 1'b0, 1'b0, 1'b1, 2'b10, unit_enable}, $sformatf("status %h", status));
        slot_held = 2'b01;
        result_pending = 1'b0;
        read_status(status);
        check(status === {58'd0, 1'b0, 1'b0, 1'b0, 2'b01, unit_enable}, $sformatf("status %h", status));
        slot_held = 2'b00;
    endtask

    task automatic test_enable();
        set_enable(1'b1);
        check(enable_rise_edges >= 2 && enable_rise_edges <= 3, "enable rise measured");
        set_enable(1'b0);
        set_enable(1'b1);
    endtask

    task automatic test_broadcast_and_hops();
        packet_t     p;
        int          start;
        bit          flag;
        logic [63:0] word;
        logic [63:0] old_word;
        logic [63:0] status;
        logic [2:0]  opcode;

        // broadcast writes act at any hop count
        write_word(300, random_word(), 1'b1, 7);
        expect_word(300, "broadcast table write");
        set_enable(1'b0);
        p = control_packet(1'b1, 3, 8'h01);
        start = next_start();
        send(p, start);
        check_forwarded(p, start, 99, 99);
        repeat (6) @(posedge clk);
        check(unit_enable === 1'b1, "broadcast control write sets the enable");

        // not addressed: forwarded with the hop count decremented, no action
        write_word(301, random_word(), 1'b0, 0);
        old_word = mirror[301];
        p = table_write_packet(1'b0, 3, 301, ~old_word);
        start = next_start();
        send(p, start);
        check_forwarded(p, start, 99, 99);
        expect_word(301, "write at hop 3 ignored");

        // hop count 0 leaves as 15, and the node acts
        write_word(302, random_word(), 1'b0, 0);

        // read request with broadcast at hop 2 does not act
        read_answer(read_request_packet(1'b0, 0, 302), TRANSFER_BOUND, flag, word);
        check(flag === 1'b1 && word === mirror[302], "read of 302");
        p = read_request_packet(1'b1, 2, 300);
        start = next_start();
        send(p, start);
        check_forwarded(p, start, 99, 99);
        p = read_packet(1'b0, 0);
        start = next_start() + TRANSFER_BOUND;
        send(p, start);
        check_forwarded(p, start, 1, 9);
        check(out_log[start + 1][0] === 1'b1, "broadcast read request ignored, flag kept");
        for (int i = 0; i < 8; i++) begin
            word[63 - 8*i -: 8] = out_log[start + 2 + i][7:0];
        end
        check(word === mirror[302], "broadcast read request ignored, read-back kept");

        // read packet at hop 1 passes unchanged
        p = read_packet(1'b0, 1);
        start = next_start();
        send(p, start);
        check_forwarded(p, start, 99, 99);

        // status request with broadcast at hop 4 does not act
        p = status_packet(1'b1, 4);
        start = next_start();
        send(p, start);
        check_forwarded(p, start, 99, 99);
        repeat (12) @(posedge ring_clk);
        check(u_ring.readback_valid === 1'b1, "broadcast status request ignored");

        // reserved opcodes and long packets
        for (int j = 0; j < 3; j++) begin
            opcode = (j == 0) ? 3'd0 : 3'(5 + j);
            p.delete();
            p.push_back({opcode, 1'b1, 4'd0});
            p.push_back(8'h01);
            p.push_back(8'h00);
            start = next_start();
            send(p, start);
            check_forwarded(p, start, 99, 99);
        end
        set_enable(1'b0);
        p = '{8'h50, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        start = next_start();
        send(p, start);
        check_forwarded(p, start, 99, 99);
        read_status(status);
        check(status[0] === 1'b1 && unit_enable === 1'b1, "long control write acts on its first data byte");
    endtask

    task automatic test_hop_zero();
        packet_t p;
        int      start;
        p = control_packet(1'b0, 0, 8'h01);
        start = next_start();
        send(p, start);
        @(negedge ring_clk);
        #0.1;
        check(out_log[start] === {1'b1, 3'd2, 1'b0, 4'd15}, "hop count 0 leaves as 15");
        check(out_log[start - 1][8] === 1'b0, "header leaves exactly one cycle late");
    endtask

    task automatic test_cut_packets();
        packet_t     p;
        packet_t     cut;
        int          start;
        logic [63:0] old_word;
        bit          flag;
        logic [63:0] word;

        for (int k = 1; k < 11; k++) begin
            write_word(400 + k, random_word(), 1'b0, 0);
            old_word = mirror[400 + k];
            p = table_write_packet(1'b0, 0, 400 + k, ~old_word);
            cut = p[0:k-1];
            start = next_start();
            send(cut, start);
            check_forwarded(cut, start, 99, 99);
            write_word(500 + k, random_word(), 1'b0, 0);
            expect_word(400 + k, $sformatf("table write cut after %0d bytes", k));
            expect_word(500 + k, "whole write after a cut one");
        end

        set_enable(1'b0);
        p = control_packet(1'b1, 0, 8'h01);
        cut = p[0:0];
        start = next_start();
        send(cut, start);
        check_forwarded(cut, start, 99, 99);
        repeat (6) @(posedge clk);
        check(unit_enable === 1'b0, "cut control write leaves the enable");
        set_enable(1'b1);

        // a cut read request neither clears the flag nor loads the register
        read_answer(read_request_packet(1'b0, 0, 401), TRANSFER_BOUND, flag, word);
        for (int k = 1; k < 3; k++) begin
            p = read_request_packet(1'b0, 0, 402);
            cut = p[0:k-1];
            start = next_start();
            send(cut, start);
            check_forwarded(cut, start, 99, 99);
            p = read_packet(1'b0, 0);
            start = next_start() + TRANSFER_BOUND;
            send(p, start);
            check_forwarded(p, start, 1, 9);
            check(out_log[start + 1][0] === 1'b1, "cut read request keeps the flag");
            for (int i = 0; i < 8; i++) begin
                word[63 - 8*i -: 8] = out_log[start + 2 + i][7:0];
            end
            check(word === mirror[401], "cut read request keeps the read-back register");
        end
    endtask

    task automatic test_overrun();
        packet_t     p;
        int          start;
        logic [63:0] status;

        // back-to-back writes with one idle cycle do not overrun
        start = transfer_slot(11);
        for (int i = 0; i < 6; i++) begin
            mirror[600 + i] = random_word();
            p = table_write_packet(1'b0, 0, 600 + i, mirror[600 + i]);
            send(p, start + 12 * i);
        end
        transfer_last = start + 12 * 5 + 10;
        for (int i = 0; i < 6; i++) begin
            expect_word(600 + i, "back-to-back write");
        end
        read_status(status);
        check(status[5] === 1'b0, "no overrun at one idle cycle between writes");

        // a request right behind a write is ignored and sets the overrun bit
        start = transfer_slot(11);
        mirror[610] = random_word();
        send(table_write_packet(1'b0, 0, 610, mirror[610]), start);
        send(status_packet(1'b0, 0), start + 12);
        at_edge(start + 13);
        check(u_ring.overrun === 1'b1 && u_ring.request === 1'b1, "request during a transfer ignored");
        expect_word(610, "write ahead of an overrun");
        read_status(status);
        check(status[5] === 1'b1, "overrun bit set");

        // the answer to a read must not set the flag once a later request was lost
        start = transfer_slot(3);
        send(read_request_packet(1'b0, 0, 610), start);
        send(status_packet(1'b0, 0), start + 4);
        p = read_packet(1'b0, 0);
        send(p, start + 2 + TRANSFER_BOUND);
        check_forwarded(p, start + 2 + TRANSFER_BOUND, 1, 9);
        check(out_log[start + 3 + TRANSFER_BOUND][0] === 1'b0, "flag clear after a lost request");
        expect_word(610, "read after a lost request");
    endtask

    task automatic test_seed_priority();
        logic [63:0] status;
        int          start;
        int          before_collisions;
        int          known_addresses [8] = '{0, 255, 256, 511, 512, 767, 768, 899};
        before_collisions = collisions;

        // lookups of words that are not being written, at every clk offset
        // from the request, in pairs as two slots allow
        for (int offset = 0; offset < 14; offset++) begin
            mirror[700 + offset] = random_word();
            start = transfer_slot(11);
            fork
                send(table_write_packet(1'b0, 0, 700 + offset, mirror[700 + offset]), start);
                begin
                    @(posedge u_ring.request);
                    repeat (offset) @(posedge clk);
                    lookup(known_addresses[offset % 8], 2'(offset % 3), offset[0]);
                    #0.1;
                    unp_valid = 1'b1;
                    unp_seed_index = 10'(600 + offset % 6);
                    unp_seed_field = 2'((offset + 1) % 3);
                    unp_slot = !offset[0];
                    @(posedge clk);
                    #0.1;
                    unp_valid = 1'b0;
                end
            join
            expect_word(700 + offset, "write beside seed reads");
        end
        check(collisions > before_collisions, $sformatf("seed reads met ring accesses %0d times", collisions - before_collisions));
        check(deferrals > 0, "a ring access was deferred");

        // a seed read after the write completes sees the new word
        mirror[320] = random_word();
        write_word(320, mirror[320], 1'b0, 0);
        repeat (40) @(posedge clk);
        lookup(320, 2'd0, 1'b0);
        lookup(320, 2'd1, 1'b1);
        lookup(320, 2'd2, 1'b0);
        repeat (5) @(posedge clk);
    endtask

    task automatic test_core_reset();
        bit          flag;
        logic [63:0] word;
        logic [63:0] status;
        packet_t     p;
        int          start;

        // rst_n asserted at every clk offset after the request rises
        for (int offset = 0; offset <= 60; offset++) begin
            int address;
            address = 100 + offset;
            mirror[address] = random_word();
            p = table_write_packet(1'b0, 0, address, mirror[address]);
            start = transfer_slot(p.size());
            fork
                send(p, start);
                begin
                    @(posedge u_ring.request);
                    repeat (offset) @(posedge clk);
                    #0.1;
                    rst_n = 1'b0;
                    repeat (1 + offset % 5) @(posedge clk);
                    #0.1;
                    rst_n = 1'b1;
                end
            join
            fork
                read_answer(read_request_packet(1'b0, 0, address - 1), TRANSFER_BOUND, flag, word);
                begin
                    @(posedge u_ring.request);
                    repeat (offset) @(posedge clk);
                    #0.1;
                    rst_n = 1'b0;
                    repeat (1 + offset % 7) @(posedge clk);
                    #0.1;
                    rst_n = 1'b1;
                end
            join
            check(flag === 1'b1 && word === mirror[address - 1], $sformatf("read with core reset at offset %0d", offset));
            check(unit_enable === 1'b1, "enable kept through a core reset");
        end
        for (int offset = 0; offset <= 60; offset++) begin
            expect_word(100 + offset, "write with a core reset");
        end

        // rst_n held across three broadcast writes and a status read
        rst_n = 1'b0;
        for (int i = 0; i < 3; i++) begin
            write_word(800 + i, random_word(), 1'b1, 5);
        end
        read_status(status);
        check(status[4] === 1'b1 && status[0] === 1'b1, $sformatf("status in core reset %h", status));
        rst_n = 1'b1;
        for (int i = 0; i < 3; i++) begin
            expect_word(800 + i, "broadcast write during core reset");
        end

        // a lookup in the first cycle after core_reset_n rises
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        @(posedge core_reset_n);
        #0.1;
        unp_valid = 1'b1;
        unp_seed_index = 10'd801;
        unp_seed_field = 2'd1;
        @(posedge clk);
        #0.1;
        unp_valid = 1'b0;
        repeat (5) @(posedge clk);
        check(lookups_checked > 0, "lookups checked");
    endtask

    // the ring reset cuts a packet at byte 'offset'; the packets behind it act
    task automatic test_ring_reset_table(input int offset);
        packet_t     p;
        int          start;
        int          release_edge;
        int          next;
        logic [63:0] pattern;

        // data bytes that read as control and table write headers
        pattern = 64'h5001_3000_5001_5001;
        write_word(200 + offset, random_word(), 1'b0, 0);
        p = table_write_packet(1'b0, 0, 200 + offset, pattern);
        start = transfer_slot(p.size());
        release_edge = start + offset + 2;
        fork
            send(p, start);
            ring_reset_pulse(start + offset, 2);
        join
        next = start + p.size() + 1;
        if (next < release_edge + 4) begin
            next = release_edge + 4;
        end
        at_edge(next - 1);
        check(unit_enable === 1'b0, $sformatf("tail of a cut write sets no enable (offset %0d)", offset));
        mirror[210 + offset] = random_word();
        send(control_packet(1'b0, 0, 8'h01), next);
        send(table_write_packet(1'b0, 0, 210 + offset, mirror[210 + offset]), next + 3);
        transfer_last = next + 13;
        @(negedge ring_clk);
        #0.1;
        for (int e = start + offset; e < next; e++) begin
            check(out_log[e][8] === 1'b0, $sformatf("no byte of the cut write leaves (offset %0d, edge %0d)", offset, e - start));
        end
        check(out_log[next] === {1'b1, 3'd2, 1'b0, 4'd15}, "next packet forwarded after the reset");
        repeat (12) @(posedge ring_clk);
        check(unit_enable === 1'b1, $sformatf("control write behind a cut write acts (offset %0d)", offset));
        expect_word(200 + offset, $sformatf("table write cut by ring reset at byte %0d", offset));
        expect_word(210 + offset, "write behind a cut one");
    endtask

    task automatic test_ring_reset_control(input int offset);
        packet_t p;
        int      start;
        int      next;
        p = control_packet(1'b1, 0, 8'h01);
        start = next_start();
        fork
            send(p, start);
            ring_reset_pulse(start + offset, 2);
        join
        next = start + offset + 6;
        mirror[220 + offset] = random_word();
        send(table_write_packet(1'b0, 0, 220 + offset, mirror[220 + offset]), next);
        transfer_last = next + 10;
        repeat (20) @(posedge ring_clk);
        check(unit_enable === 1'b0, $sformatf("control write cut at byte %0d leaves the enable clear", offset));
        expect_word(220 + offset, "write behind a cut control write");
        set_enable(1'b1);
    endtask

    // ring reset at each ring cycle after a write's last byte: whole or nothing
    task automatic test_ring_reset_transfer(input int offset);
        packet_t     p;
        int          start;
        int          last;
        logic [63:0] old_word;
        logic [63:0] after;
        logic [63:0] word;
        bit          flag;
        write_word(240 + offset, random_word(), 1'b0, 0);
        old_word = mirror[240 + offset];
        after = random_word();
        p = table_write_packet(1'b0, 0, 240 + offset, after);
        start = transfer_slot(p.size());
        last = start + p.size() - 1;
        fork
            send(p, start);
            ring_reset_pulse(last + 1 + offset, 1 + offset % 3);
        join
        repeat (4) @(posedge ring_clk);
        read_answer(read_request_packet(1'b0, 0, 240 + offset), TRANSFER_BOUND, flag, word);
        mirror[240 + offset] = word;
        check(flag === 1'b1, "read after a ring reset in a transfer");
        check(word === old_word || word === after, $sformatf("word whole or untouched (reset %0d cycles after the last byte)", offset));
        set_enable(1'b1);
    endtask

    task automatic test_first_packet_after_ring_reset();
        int start;
        int release_edge;
        logic [63:0] status;
        bit          flag;
        logic [63:0] word;
        start = next_start();
        ring_reset_pulse(start, 3);
        release_edge = start + 3;
        // first sample of ring_rst_n high at release_edge, registers in reset
        // through release_edge + 3, header in the cycle after that
        send(control_packet(1'b0, 0, 8'h01), release_edge + 4);
        repeat (8) @(posedge clk);
        check(unit_enable === 1'b1, "control write sampled at edge 5 after release acts");

        start = next_start();
        ring_reset_pulse(start, 2);
        release_edge = start + 2;
        at_edge(release_edge + 2);
        read_answer(status_packet(1'b0, 0), TRANSFER_BOUND, flag, word);
        check(flag === 1'b1 && word[0] === 1'b0, "status after ring reset");

        // a packet whose header comes at edge 4 after release is ignored
        start = next_start();
        ring_reset_pulse(start, 2);
        release_edge = start + 2;
        send(control_packet(1'b0, 0, 8'h01), release_edge + 3);
        @(negedge ring_clk);
        #0.1;
        check(out_log[release_edge + 3][8] === 1'b0 && out_log[release_edge + 4][8] === 1'b0, "packet under way at release not forwarded");
        repeat (8) @(posedge clk);
        check(unit_enable === 1'b0, "packet under way at release ignored");
        set_enable(1'b1);
    endtask

    // watchdog
    initial begin
        #2000000;
        $fatal(1, "watchdog");
    end

    initial begin
        for (int i = 0; i < 1024; i++) begin
            mirror[i] = 64'hx;
        end
        repeat (8) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        #1;

        test_reset_state();
        test_write_read();
        test_early_read();
        test_status();
        test_enable();
        test_broadcast_and_hops();
        test_hop_zero();
        test_cut_packets();
        test_overrun();
        test_seed_priority();
        test_core_reset();
        set_enable(1'b1);
        for (int offset = 0; offset < 11; offset++) begin
            test_ring_reset_table(offset);
        end
        check(enable_fall_edges >= 0 && enable_fall_edges <= 3, "enable fall measured");
        for (int offset = 0; offset < 2; offset++) begin
            test_ring_reset_control(offset);
        end
        for (int offset = 0; offset < 13; offset++) begin
            test_ring_reset_transfer(offset);
        end
        test_first_packet_after_ring_reset();

        $display("transfers timed %0d, longest %0d ring cycles against %0d, lookups %0d, collisions %0d", transfers_timed, longest_transfer, TRANSFER_BOUND, lookups_checked, collisions);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ring_tb failed");
        end
        $finish;
    end

endmodule
