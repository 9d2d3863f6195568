`timescale 1ns/1ps

module reset_tb;

    localparam int CLK_FIRST_PS = 250;
    localparam int CLK_PERIOD_PS = 1111;
    localparam int RING_FIRST_PS = 370;
    localparam int RING_PERIOD_PS = 5000;
    localparam int LATE_WINDOW_PS = 30;
    localparam realtime RUN_NS = 60000.0;
    localparam realtime TIMEOUT_NS = 400000.0;
    localparam int CORE_STEPS = 60;
    localparam int RING_STEPS = 487;

    // clocks
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    initial begin
        #(CLK_FIRST_PS / 1000.0);
        forever begin
            clk = 1'b1;
            #0.556;
            clk = 1'b0;
            #0.555;
        end
    end

    initial begin
        #(RING_FIRST_PS / 1000.0);
        forever begin
            ring_clk = 1'b1;
            #2.5;
            ring_clk = 1'b0;
            #2.5;
        end
    end

    // ports
    reg         rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg         iss_valid = 1'b0;
    reg  [63:0] iss_op_a = 64'd0;
    reg  [63:0] iss_op_b = 64'd0;
    reg         iss_sqrt = 1'b0;
    reg  [2:0]  iss_rm = 3'd0;
    reg  [5:0]  iss_tag = 6'd0;
    reg         res_ready = 1'b0;
    reg         ring_in_valid = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    wire        iss_ready;
    wire        res_valid;
    wire [63:0] res_data;
    wire [4:0]  res_flags;
    wire [5:0]  res_tag;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [7:0]  scan_out;
    wire        ring_scan_out;

    ddsu dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .iss_valid      (iss_valid),
        .iss_ready      (iss_ready),
        .iss_op_a       (iss_op_a),
        .iss_op_b       (iss_op_b),
        .iss_sqrt       (iss_sqrt),
        .iss_rm         (iss_rm),
        .iss_tag        (iss_tag),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_flags      (res_flags),
        .res_tag        (res_tag),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .ring_scan_in   (1'b0),
        .ring_scan_out  (ring_scan_out)
    );

    int failed = 0;

    task automatic fail(input string what);
        failed++;
        if (failed <= 30) begin
            $display("[%0.3f ns] ERROR %s", $realtime, what);
        end
    endtask

    // seed table straight into the four SRAM models
    logic [63:0] seed_table [0:1023];

    initial begin
        string table_file;
        // load after the resets settle, because the SRAM model clears its array on a write to an unknown address
        #15;
        if (!$value$plusargs("seed_table=%s", table_file)) begin
            table_file = "model/seed_table.hex";
        end
        for (int i = 0; i < 1024; i++) begin
            seed_table[i] = 64'hx;
        end
        $readmemh(table_file, seed_table);
        if ($isunknown(seed_table[0]) || $isunknown(seed_table[899])) begin
            $fatal(1, "seed table %s not loaded", table_file);
        end
        for (int i = 0; i < 256; i++) begin
            dut.u_seed.u_ram0.u_sram.mem[i] = seed_table[i];
            dut.u_seed.u_ram1.u_sram.mem[i] = seed_table[256 + i];
            dut.u_seed.u_ram2.u_sram.mem[i] = seed_table[512 + i];
            dut.u_seed.u_ram3.u_sram.mem[i] = seed_table[768 + i];
        end
    end

    function automatic logic [63:0] table_word(input int address);
        case (address / 256)
            0: return dut.u_seed.u_ram0.u_sram.mem[address % 256];
            1: return dut.u_seed.u_ram1.u_sram.mem[address % 256];
            2: return dut.u_seed.u_ram2.u_sram.mem[address % 256];
            default: return dut.u_seed.u_ram3.u_sram.mem[address % 256];
        endcase
    endfunction

    function automatic int table_changes(input int skipped);
        int count;
        count = 0;
        for (int i = 0; i < 1024; i++) begin
            if (i != skipped && table_word(i) !== seed_table[i]) begin
                count++;
            end
        end
        return count;
    endfunction

    // the time step of the latest rising edge of each clock
    realtime clk_edge = -1.0;
    realtime ring_edge = -1.0;

    always @(posedge clk) begin
        clk_edge = $realtime;
    end

    always @(posedge ring_clk) begin
        ring_edge = $realtime;
    end

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic longint next_edge(input longint at_ps, input int first_ps, input int period_ps);
        if (at_ps < first_ps) begin
            return first_ps;
        end
        return first_ps + ((at_ps - first_ps) / period_ps + 1) * period_ps;
    endfunction

    // a pin change in the time step of an edge of its own clock would race it, so it moves 1 ps on
    function automatic longint clear_of_edge(input longint at_ps, input int first_ps, input int period_ps);
        if (at_ps >= first_ps && (at_ps - first_ps) % period_ps == 0) begin
            return at_ps + 1;
        end
        return at_ps;
    endfunction

    // ring_rst_n is sampled on both clocks
    function automatic longint clear_of_both(input longint at_ps);
        longint moved;
        moved = clear_of_edge(at_ps, CLK_FIRST_PS, CLK_PERIOD_PS);
        moved = clear_of_edge(moved, RING_FIRST_PS, RING_PERIOD_PS);
        return clear_of_edge(moved, CLK_FIRST_PS, CLK_PERIOD_PS);
    endfunction

    task automatic wait_until(input longint at_ps);
        longint now;
        now = now_ps();
        if (at_ps > now) begin
            #((at_ps - now) / 1000.0);
        end
    endtask

    // register resets move only with their clock
    int core_reset_changes = 0;
    int ring_reset_changes = 0;
    int table_reset_changes = 0;

    always @(dut.u_core_reset.reset_n) begin
        core_reset_changes++;
        if ($realtime != clk_edge) begin
            fail($sformatf("core register reset changed to %b between clk edges", dut.u_core_reset.reset_n));
        end
    end

    always @(dut.u_ring_reset.reset_n) begin
        ring_reset_changes++;
        if ($realtime != ring_edge) begin
            fail($sformatf("ring register reset changed to %b between ring_clk edges", dut.u_ring_reset.reset_n));
        end
    end

    always @(dut.table_reset_n) begin
        table_reset_changes++;
        if ($realtime != clk_edge) begin
            fail($sformatf("table reset changed to %b between clk edges", dut.table_reset_n));
        end
    end

    // first flops: core, ring, table bit 0 (direct), table bit 1 (clocked)
    longint late_edge [4] = '{-1, -1, -1, -1};
    logic   late_old [4];
    bit     late_hold [4];
    int     late_windows [4] = '{0, 0, 0, 0};
    int     late_applied [4] = '{0, 0, 0, 0};

    function automatic logic first_flop(input int flop);
        case (flop)
            0: return dut.u_core_reset.clocked_stage0;
            1: return dut.u_ring_reset.clocked_stage0;
            2: return dut.u_table_reset.stage0[0];
            default: return dut.u_table_reset.stage0[1];
        endcase
    endfunction

    // an input change within the window before an edge is, at random, resolved late at that edge
    task automatic note_change(input int flop, input int first_ps, input int period_ps);
        longint change_ps;
        longint edge_ps;
        change_ps = now_ps();
        edge_ps = next_edge(change_ps, first_ps, period_ps);
        if (edge_ps - change_ps <= LATE_WINDOW_PS && edge_ps != late_edge[flop]) begin
            late_edge[flop] = edge_ps;
            late_old[flop] = first_flop(flop);
            late_hold[flop] = $urandom_range(1);
            late_windows[flop]++;
        end
    endtask

    // emulation: the bench deposits the flop's old value 1 ps after the edge, as if it had resolved late
    task automatic resolve_late(input int flop, input longint edge_ps);
        if (late_hold[flop] && late_edge[flop] == edge_ps) begin
            if (first_flop(flop) !== late_old[flop]) begin
                late_applied[flop]++;
            end
            case (flop)
                0: dut.u_core_reset.clocked_stage0 = late_old[flop];
                1: dut.u_ring_reset.clocked_stage0 = late_old[flop];
                2: dut.u_table_reset.stage0[0] = late_old[flop];
                default: dut.u_table_reset.stage0[1] = late_old[flop];
            endcase
        end
    endtask

    always @(dut.u_core_reset.direct_reset_n) begin
        note_change(0, CLK_FIRST_PS, CLK_PERIOD_PS);
    end

    always @(dut.ring_direct_reset_n) begin
        note_change(1, RING_FIRST_PS, RING_PERIOD_PS);
        note_change(2, CLK_FIRST_PS, CLK_PERIOD_PS);
    end

    always @(dut.ring_reset_n) begin
        note_change(3, CLK_FIRST_PS, CLK_PERIOD_PS);
    end

    always @(posedge clk) begin : late_clk
        longint edge_ps;
        edge_ps = now_ps();
        #0.001;
        resolve_late(0, edge_ps);
        resolve_late(2, edge_ps);
        resolve_late(3, edge_ps);
    end

    always @(posedge ring_clk) begin : late_ring
        longint edge_ps;
        edge_ps = now_ps();
        #0.001;
        resolve_late(1, edge_ps);
    end

    // reset of each domain: 0 core, 1 ring, 2 table
    function automatic logic domain_reset(input int domain);
        case (domain)
            0: return dut.u_core_reset.reset_n;
            1: return dut.u_ring_reset.reset_n;
            default: return dut.table_reset_n;
        endcase
    endfunction

    task automatic domain_edge(input int domain);
        if (domain == 1) begin
            @(posedge ring_clk);
        end else begin
            @(posedge clk);
        end
    endtask

    // a fall is taken at the third edge, or the fourth if the first flop resolved late. Where the
    // synchronizer was busy at the fall, the reset may come earlier.
    int fall_id [3] = '{0, 0, 0};
    int taken_at [3][5];
    bit port_closed [2] = '{1'b0, 1'b0};
    bit port_armed [2] = '{1'b0, 1'b0};

    task automatic check_fall(input int domain, input longint fall_ps, input bit idle);
        int id;
        int first_ps;
        int period_ps;
        longint first_edge;
        int expected;
        int taken;
        logic last;
        id = fall_id[domain] + 1;
        fall_id[domain] = id;
        first_ps = domain == 1 ? RING_FIRST_PS : CLK_FIRST_PS;
        period_ps = domain == 1 ? RING_PERIOD_PS : CLK_PERIOD_PS;
        first_edge = next_edge(fall_ps, first_ps, period_ps);
        expected = 3;
        taken = 0;
        for (int count = 1; count <= expected; count++) begin
            domain_edge(domain);
            if (count == 1 && late_hold[domain] && late_edge[domain] == first_edge && late_old[domain] === 1'b1) begin
                expected = 4;
            end
            last = domain_reset(domain);
            if (taken == 0 && last === 1'b0) begin
                taken = count;
            end
        end
        if (idle && taken != expected) begin
            fail($sformatf("domain %0d: reset of the fall at %0d ps taken at edge %0d, expected edge %0d",
                           domain, fall_ps, taken, expected));
        end else if (idle) begin
            taken_at[domain][taken]++;
        end else if (last !== 1'b0) begin
            fail($sformatf("domain %0d: registers not in reset at edge %0d after the fall at %0d ps",
                           domain, expected, fall_ps));
        end
        if (domain < 2 && id == fall_id[domain]) begin
            port_armed[domain] = 1'b1;
        end
    endtask

    // release: held in reset up to and including edge 4 of the pin being high
    int releases [2] = '{0, 0};
    int table_releases [5] = '{0, 0, 0, 0, 0};

    task automatic check_release(input int domain, input longint rise_ps);
        int id;
        id = fall_id[domain];
        for (int count = 1; count <= 5; count++) begin
            domain_edge(domain);
            if (fall_id[domain] != id) begin
                return;
            end
            if (count == 4 && domain_reset(domain) !== 1'b0) begin
                fail($sformatf("domain %0d: registers out of reset before edge 4 after the rise at %0d ps",
                               domain, rise_ps));
            end
            if (count == 5 && domain_reset(domain) !== 1'b1) begin
                fail($sformatf("domain %0d: registers still in reset at edge 5 after the rise at %0d ps",
                               domain, rise_ps));
            end
            if (domain == 0 && count == 4 && (iss_ready !== 1'b0 || res_valid !== 1'b0)) begin
                fail($sformatf("iss_ready %b res_valid %b at edge 4 after rst_n rose", iss_ready, res_valid));
            end
            if (domain == 0 && count == 5 && iss_ready !== dut.unit_enable) begin
                fail($sformatf("iss_ready %b with the enable %b at edge 5 after rst_n rose",
                               iss_ready, dut.unit_enable));
            end
        end
        releases[domain]++;
    endtask

    // the table side leaves reset two clk edges after the ring registers do, three if late
    task automatic check_table_release(input longint rise_ps);
        int id;
        longint first_edge;
        int expected;
        id = fall_id[1];
        if (ring_rst_n !== 1'b1 || dut.ring_direct_reset_n !== 1'b1) begin
            return;
        end
        first_edge = next_edge(rise_ps, CLK_FIRST_PS, CLK_PERIOD_PS);
        expected = 3;
        for (int count = 1; count <= expected; count++) begin
            @(posedge clk);
            if (fall_id[1] != id) begin
                return;
            end
            if (count == 1 && late_hold[3] && late_edge[3] == first_edge && late_old[3] === 1'b0) begin
                expected = 4;
            end
            if (count < expected && dut.table_reset_n !== 1'b0) begin
                fail($sformatf("table reset released at clk edge %0d after the ring registers at %0d ps",
                               count - 1, rise_ps));
                return;
            end
            if (count == expected && dut.table_reset_n !== 1'b1) begin
                fail($sformatf("table reset not released %0d clk edges after the ring registers at %0d ps",
                               expected - 1, rise_ps));
                return;
            end
        end
        table_releases[expected]++;
    endtask

    always @(posedge dut.ring_reset_n) begin
        if ($realtime > 0.0) begin
            fork
                check_table_release(now_ps());
            join_none
        end
    end

    // closed ports: checked 1 ps after the pin falls, which at this precision is the next time step
    int core_falls = 0;
    int ring_falls = 0;
    int falls_ready_open = 0;
    int falls_result_open = 0;
    int falls_ring_open = 0;

    always @(negedge rst_n) begin
        if ($realtime > 0.0) begin
            #0.001;
            if (iss_ready !== 1'b0 || res_valid !== 1'b0) begin
                fail($sformatf("iss_ready %b res_valid %b after rst_n fell", iss_ready, res_valid));
            end
        end
    end

    always @(negedge ring_rst_n) begin
        if ($realtime > 0.0) begin
            #0.001;
            if (ring_out_valid !== 1'b0) begin
                fail($sformatf("ring_out_valid %b after ring_rst_n fell", ring_out_valid));
            end
        end
    end

    always @(posedge iss_ready or posedge res_valid) begin
        if (rst_n === 1'b0) begin
            fail($sformatf("iss_ready %b res_valid %b rose while rst_n is low", iss_ready, res_valid));
        end
    end

    always @(posedge ring_out_valid) begin
        if (ring_rst_n === 1'b0) begin
            fail("ring_out_valid rose while ring_rst_n is low");
        end
    end

    // nor while the registers behind them are in reset
    always @(posedge clk) begin
        if (dut.u_core_reset.reset_n !== 1'b1 && (iss_ready !== 1'b0 || res_valid !== 1'b0)) begin
            fail($sformatf("iss_ready %b res_valid %b with the core registers in reset", iss_ready, res_valid));
        end
    end

    always @(posedge ring_clk) begin
        if (dut.u_ring_reset.reset_n !== 1'b1 && ring_out_valid !== 1'b0) begin
            fail($sformatf("ring_out_valid %b with the ring registers in reset", ring_out_valid));
        end
    end

    // nor at any time from the fall until the registers leave reset
    task automatic close_ports(input int domain);
        port_armed[domain] = 1'b0;
        #0.001;
        port_closed[domain] = 1'b1;
    endtask

    always @(posedge dut.u_core_reset.reset_n) begin
        if (port_armed[0]) begin
            port_closed[0] = 1'b0;
        end
    end

    always @(posedge dut.u_ring_reset.reset_n) begin
        if (port_armed[1]) begin
            port_closed[1] = 1'b0;
        end
    end

    always @(iss_ready or res_valid) begin
        if (port_closed[0] && !(port_armed[0] && dut.u_core_reset.reset_n === 1'b1) &&
            (iss_ready !== 1'b0 || res_valid !== 1'b0)) begin
            fail($sformatf("iss_ready %b res_valid %b before the core registers left reset", iss_ready, res_valid));
        end
    end

    always @(ring_out_valid) begin
        if (port_closed[1] && !(port_armed[1] && dut.u_ring_reset.reset_n === 1'b1) && ring_out_valid !== 1'b0) begin
            fail($sformatf("ring_out_valid %b before the ring registers left reset", ring_out_valid));
        end
    end

    // after a ring reset no operation is accepted until a control write sets the enable again
    bit enable_locked = 1'b0;
    bit locked_reset_seen = 1'b0;
    longint locked_deadline = 0;
    int enable_writes = 0;

    task automatic lock_enable();
        if (!enable_locked) begin
            locked_deadline = now_ps() + 4 * CLK_PERIOD_PS;
        end
        enable_locked = 1'b1;
        locked_reset_seen = 1'b0;
        wait_until(locked_deadline);
        if (enable_locked && (iss_ready !== 1'b0 || dut.unit_enable !== 1'b0)) begin
            fail($sformatf("iss_ready %b enable %b four clk cycles after ring_rst_n fell", iss_ready, dut.unit_enable));
        end
    endtask

    always @(posedge ring_clk) begin
        if (enable_locked) begin
            if (dut.u_ring_reset.reset_n === 1'b0) begin
                locked_reset_seen = 1'b1;
            end else if (locked_reset_seen && dut.u_ring.control_last === 1'b1 && ring_in_data[0] === 1'b1) begin
                enable_locked = 1'b0;
                enable_writes++;
            end
        end
    end

    always @(posedge iss_ready or posedge dut.unit_enable) begin
        if (enable_locked && now_ps() >= locked_deadline) begin
            fail($sformatf("iss_ready %b enable %b rose after a ring reset before the enable was written",
                           iss_ready, dut.unit_enable));
        end
    end

    // pin drivers
    task automatic drop_core_pin();
        bit idle;
        longint fall_ps;
        idle = dut.u_core_reset.direct_reset_n === 1'b1 && dut.u_core_reset.clocked_stage0 === 1'b1 &&
               dut.u_core_reset.reset_n === 1'b1;
        fall_ps = now_ps();
        rst_n = 1'b0;
        fork
            check_fall(0, fall_ps, idle);
            close_ports(0);
        join_none
    endtask

    task automatic raise_core_pin();
        longint rise_ps;
        rise_ps = now_ps();
        rst_n = 1'b1;
        fork
            check_release(0, rise_ps);
        join_none
    endtask

    task automatic drop_ring_pin();
        bit idle;
        bit table_idle;
        longint fall_ps;
        idle = dut.ring_direct_reset_n === 1'b1 && dut.u_ring_reset.clocked_stage0 === 1'b1 &&
               dut.ring_reset_n === 1'b1;
        table_idle = idle && dut.u_table_reset.stage0 === 2'b11 && dut.u_table_reset.stage1 === 2'b11;
        fall_ps = now_ps();
        ring_rst_n = 1'b0;
        fork
            check_fall(1, fall_ps, idle);
            check_fall(2, fall_ps, table_idle);
            close_ports(1);
            lock_enable();
        join_none
    endtask

    task automatic raise_ring_pin();
        longint rise_ps;
        rise_ps = now_ps();
        ring_rst_n = 1'b1;
        fork
            check_release(1, rise_ps);
        join_none
    endtask

    // widths from 1 ps to hundreds of ns, a third of them shorter than one period of the pin's clock
    function automatic longint random_width(input int period_ps);
        int kind;
        kind = $urandom_range(9);
        if (kind < 3) begin
            return $urandom_range(period_ps - 1, 1);
        end else if (kind < 6) begin
            return $urandom_range(5 * period_ps, period_ps);
        end else if (kind < 9) begin
            return $urandom_range(60000, 5000);
        end
        return $urandom_range(400000, 60000);
    endfunction

    function automatic longint random_gap(input int least_ps);
        int kind;
        kind = $urandom_range(9);
        if (kind < 3) begin
            return $urandom_range(10000, 1);
        end else if (kind < 7) begin
            return $urandom_range(100000, 10000);
        end
        return $urandom_range(600000, least_ps);
    endfunction

    // some falls are aimed into the window before an edge of a clock that samples the pin
    function automatic longint into_window(input longint at_ps, input int first_ps, input int period_ps);
        longint aimed;
        aimed = next_edge(at_ps, first_ps, period_ps) - $urandom_range(LATE_WINDOW_PS, 1);
        return aimed > at_ps ? aimed : at_ps;
    endfunction

    int core_short = 0;
    int ring_short = 0;
    bit directed = 1'b0;
    bit core_pin_done = 1'b0;
    bit ring_pin_done = 1'b0;

    initial begin : core_pin
        longint at_ps;
        longint width_ps;
        at_ps = 30000;
        wait_until(at_ps);
        raise_core_pin();
        while ($realtime < RUN_NS - 1000.0) begin
            at_ps = clear_of_edge(at_ps + random_gap(100000), CLK_FIRST_PS, CLK_PERIOD_PS);
            if ($urandom_range(3) == 0) begin
                at_ps = into_window(at_ps, CLK_FIRST_PS, CLK_PERIOD_PS);
            end
            wait_until(at_ps);
            core_falls++;
            falls_ready_open += int'(iss_ready === 1'b1);
            falls_result_open += int'(res_valid === 1'b1);
            drop_core_pin();
            width_ps = random_width(CLK_PERIOD_PS);
            core_short += int'(width_ps < CLK_PERIOD_PS);
            at_ps = clear_of_edge(at_ps + width_ps, CLK_FIRST_PS, CLK_PERIOD_PS);
            wait_until(at_ps);
            raise_core_pin();
        end
        core_pin_done = 1'b1;
    end

    initial begin : ring_pin
        longint at_ps;
        longint width_ps;
        int aim;
        at_ps = 20000;
        wait_until(at_ps);
        raise_ring_pin();
        while ($realtime < RUN_NS - 1000.0) begin
            at_ps = at_ps + random_gap(150000);
            aim = $urandom_range(3);
            if (aim == 0) begin
                at_ps = into_window(at_ps, RING_FIRST_PS, RING_PERIOD_PS);
            end else if (aim == 1) begin
                at_ps = into_window(at_ps, CLK_FIRST_PS, CLK_PERIOD_PS);
            end
            at_ps = clear_of_both(at_ps);
            wait_until(at_ps);
            ring_falls++;
            falls_ring_open += int'(ring_out_valid === 1'b1);
            drop_ring_pin();
            width_ps = random_width(RING_PERIOD_PS);
            ring_short += int'(width_ps < CLK_PERIOD_PS);
            at_ps = clear_of_edge(at_ps + width_ps, RING_FIRST_PS, RING_PERIOD_PS);
            wait_until(at_ps);
            raise_ring_pin();
        end
        ring_pin_done = 1'b1;
    end

    // ring traffic: enable writes and long reserved packets, so that ring_out_valid is mostly high
    task automatic ring_byte(input logic valid, input logic [7:0] data);
        @(posedge ring_clk);
        #0.5;
        ring_in_valid = valid;
        ring_in_data = data;
    endtask

    bit ring_master_done = 1'b0;
    bit core_master_done = 1'b0;

    initial begin : ring_master
        while (!directed) begin
            ring_byte(1'b0, 8'h00);
            ring_byte(1'b1, {3'd2, 1'b1, 4'd0});
            ring_byte(1'b1, 8'h01);
            ring_byte(1'b0, 8'h00);
            ring_byte(1'b1, {3'd0, 1'b0, 4'd3});
            repeat (1 + $urandom_range(14)) begin
                ring_byte(1'b1, 8'($urandom));
            end
        end
        ring_master_done = 1'b1;
    end

    // core traffic: 1/3 and the square root of 2 offered in every cycle, results taken at random
    initial begin : core_master
        while (!directed) begin
            @(posedge clk);
            #0.2;
            iss_valid = 1'b1;
            iss_sqrt = $urandom_range(1);
            iss_op_a = iss_sqrt ? 64'h2238_0000_0000_0002 : 64'h2238_0000_0000_0001;
            iss_op_b = 64'h2238_0000_0000_0003;
            iss_rm = 3'($urandom);
            iss_tag = 6'($urandom);
            res_ready = $urandom_range(3) == 0;
        end
        core_master_done = 1'b1;
    end

    // directed: a ring table write meets seed reads at the SRAMs
    task automatic wait_idle();
        int cycles;
        cycles = 0;
        while (!(rst_n === 1'b1 && ring_rst_n === 1'b1 && dut.u_core_reset.reset_n === 1'b1 &&
                 dut.u_ring_reset.reset_n === 1'b1 && dut.table_reset_n === 1'b1 &&
                 dut.u_ring.request === 1'b0 && dut.u_ring.acknowledge === 1'b0 &&
                 dut.u_ring.acknowledge_sync === 1'b0 && dut.u_ring.table_busy === 1'b0 &&
                 dut.u_ring.table_request === 1'b0 && dut.u_seed.table_pending === 1'b0 &&
                 dut.u_issue.slot_taken === 2'b00 && dut.result_pending === 1'b0)) begin
            @(posedge clk);
            cycles++;
            if (cycles == 5000) begin
                fail("the unit did not return to idle");
                return;
            end
        end
    endtask

    task automatic write_enable();
        ring_byte(1'b0, 8'h00);
        ring_byte(1'b1, {3'd2, 1'b0, 4'd0});
        ring_byte(1'b1, 8'h01);
        ring_byte(1'b0, 8'h00);
        repeat (4) begin
            @(posedge clk);
        end
        if (dut.unit_enable !== 1'b1) begin
            fail("control write did not set the enable");
        end
    endtask

    // the last byte is sampled twelve ring edges after the idle byte sent before the call
    task automatic send_table_write(input logic [9:0] address, input logic [63:0] word);
        ring_byte(1'b1, {3'd1, 1'b0, 4'd0});
        ring_byte(1'b1, {6'd0, address[9:8]});
        ring_byte(1'b1, address[7:0]);
        for (int b = 7; b >= 0; b--) begin
            ring_byte(1'b1, word[8 * b +: 8]);
        end
        ring_byte(1'b0, 8'h00);
    endtask

    function automatic longint edge_before(input longint at_ps);
        return CLK_FIRST_PS + ((at_ps - CLK_FIRST_PS) / CLK_PERIOD_PS) * CLK_PERIOD_PS;
    endfunction

    // two operations whose seed reads fill the cycles in which the table request arrives
    task automatic issue_pair(input longint last_ps);
        longint before_ps;
        before_ps = edge_before(last_ps);
        wait_until(before_ps - CLK_PERIOD_PS + 200);
        iss_valid = 1'b1;
        iss_sqrt = 1'b0;
        iss_op_a = 64'h2238_0000_0000_0001;
        iss_op_b = 64'h2238_0000_0000_0003;
        wait_until(before_ps + 200);
        iss_sqrt = 1'b1;
        iss_op_a = 64'h2238_0000_0000_0002;
        wait_until(before_ps + CLK_PERIOD_PS + 200);
        iss_valid = 1'b0;
    endtask

    int core_trials [2] = '{0, 0};
    int core_waiting [2] = '{0, 0};
    int ring_trials = 0;
    int ring_written = 0;
    int ring_unwritten = 0;
    bit enable_kept = 1'b0;

    always @(negedge dut.unit_enable) begin
        if (enable_kept) begin
            fail("the enable fell in a core reset");
        end
    end

    task automatic check_waiting(input int step, input int moment);
        if (dut.u_seed.lookup_valid === 1'b1 && dut.u_seed.table_waiting === 1'b1 &&
            dut.u_ring.table_write === 1'b1) begin
            core_waiting[moment]++;
        end else begin
            fail($sformatf("step %0d: no table write waiting at the SRAMs when %s (lookup %b pending %b request %b)",
                           step, moment == 0 ? "rst_n fell" : "the core reset was taken",
                           dut.u_seed.lookup_valid, dut.u_seed.table_pending, dut.u_seed.table_request));
        end
    endtask

    // the pin falls while the write waits, or early enough that the registers take the reset while it waits
    task automatic core_trial(input int step, input bit taken_waiting);
        logic [9:0]  address;
        logic [63:0] old_word;
        logic [63:0] new_word;
        longint      last_ps;
        longint      fall_ps;
        wait_idle();
        if (dut.unit_enable !== 1'b1) begin
            write_enable();
        end
        address = 10'(512 + $urandom_range(511));
        old_word = table_word(address);
        new_word = old_word ^ ({$urandom, $urandom} | 64'h0101_0101_0101_0101);
        ring_byte(1'b0, 8'h00);
        last_ps = longint'(ring_edge * 1000.0) + 12 * RING_PERIOD_PS;
        if (taken_waiting) begin
            fall_ps = edge_before(last_ps) + CLK_PERIOD_PS + 5 + 37 * step;
        end else begin
            fall_ps = edge_before(last_ps) + 3 * CLK_PERIOD_PS + 17 + 37 * step;
        end
        fall_ps = clear_of_edge(fall_ps, CLK_FIRST_PS, CLK_PERIOD_PS);
        enable_kept = 1'b1;
        fork
            issue_pair(last_ps);
            send_table_write(address, new_word);
            begin
                wait_until(fall_ps);
                if (!taken_waiting) begin
                    check_waiting(step, 0);
                end
                drop_core_pin();
                wait_until(clear_of_edge(fall_ps + $urandom_range(4000, 1), CLK_FIRST_PS, CLK_PERIOD_PS));
                raise_core_pin();
            end
            if (taken_waiting) begin
                wait_until(fall_ps);
                do begin
                    @(posedge clk);
                end while (dut.u_core_reset.reset_n !== 1'b0);
                check_waiting(step, 1);
            end
        join
        wait_idle();
        enable_kept = 1'b0;
        core_trials[taken_waiting]++;
        if (table_word(address) !== new_word) begin
            fail($sformatf("step %0d: word %0d reads %h after a core reset, written %h",
                           step, address, table_word(address), new_word));
        end
        seed_table[address] = new_word;
        if (table_changes(-1) != 0) begin
            fail($sformatf("step %0d: %0d table words differ", step, table_changes(-1)));
            for (int i = 0; i < 1024; i++) begin
                seed_table[i] = table_word(i);
            end
        end
    endtask

    task automatic ring_trial(input int step);
        logic [9:0]  address;
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [63:0] got;
        longint      last_ps;
        longint      fall_ps;
        wait_idle();
        write_enable();
        address = 10'(512 + $urandom_range(511));
        old_word = table_word(address);
        new_word = old_word ^ ({$urandom, $urandom} | 64'h0101_0101_0101_0101);
        ring_byte(1'b0, 8'h00);
        last_ps = longint'(ring_edge * 1000.0) + 12 * RING_PERIOD_PS;
        fall_ps = clear_of_both(last_ps - 10000 + 37 * step);
        fork
            issue_pair(last_ps);
            send_table_write(address, new_word);
            begin
                wait_until(fall_ps);
                drop_ring_pin();
                wait_until(clear_of_edge(fall_ps + $urandom_range(20000, 1), RING_FIRST_PS, RING_PERIOD_PS));
                raise_ring_pin();
            end
        join
        wait_idle();
        ring_trials++;
        got = table_word(address);
        if (got === new_word) begin
            ring_written++;
            seed_table[address] = new_word;
        end else if (got === old_word) begin
            ring_unwritten++;
        end else begin
            fail($sformatf("step %0d: word %0d reads %h after a ring reset, neither %h nor %h",
                           step, address, got, old_word, new_word));
            seed_table[address] = got;
        end
        if (table_changes(address) != 0) begin
            fail($sformatf("step %0d: %0d other table words changed", step, table_changes(address)));
            for (int i = 0; i < 1024; i++) begin
                seed_table[i] = table_word(i);
            end
        end
    endtask

    initial begin
        #(TIMEOUT_NS);
        $fatal(1, "reset_tb timed out, %0d errors", failed);
    end

    initial begin
        #(RUN_NS);
        directed = 1'b1;
        wait (core_pin_done && ring_pin_done && ring_master_done && core_master_done);
        iss_valid = 1'b0;
        ring_in_valid = 1'b0;
        res_ready = 1'b1;
        wait_idle();
        if (table_changes(-1) != 0) begin
            fail($sformatf("%0d table words changed in the random resets", table_changes(-1)));
        end

        for (int step = 0; step < CORE_STEPS; step++) begin
            core_trial(step, 1'b0);
        end
        for (int step = 0; step < CORE_STEPS; step++) begin
            core_trial(step, 1'b1);
        end
        for (int step = 0; step < RING_STEPS; step++) begin
            ring_trial(step);
        end
        wait_idle();

        $display("rst_n pulses %0d (%0d shorter than a clk period), ring_rst_n pulses %0d (%0d shorter than a clk period)",
                 core_falls, core_short, ring_falls, ring_short);
        $display("falls with iss_ready high %0d, res_valid high %0d, ring_out_valid high %0d",
                 falls_ready_open, falls_result_open, falls_ring_open);
        $display("reset changes: core %0d, ring %0d, table %0d", core_reset_changes, ring_reset_changes,
                 table_reset_changes);
        $display("late resolution: windows core %0d, ring %0d, table %0d and %0d; resolved late %0d, %0d, %0d and %0d",
                 late_windows[0], late_windows[1], late_windows[2], late_windows[3],
                 late_applied[0], late_applied[1], late_applied[2], late_applied[3]);
        $display("releases checked: core %0d, ring %0d, table %0d at edge 2 and %0d at edge 3",
                 releases[0], releases[1], table_releases[3], table_releases[4]);
        $display("enable writes after ring resets %0d", enable_writes);
        $display("directed: rst_n fell with a table write waiting %0d of %0d, core reset taken with one waiting %0d of %0d",
                 core_waiting[0], core_trials[0], core_waiting[1], core_trials[1]);
        $display("directed: %0d ring resets around a table write, word written %0d, not written %0d",
                 ring_trials, ring_written, ring_unwritten);
        $display("falls from idle taken at edge 3 or 4: core %0d and %0d, ring %0d and %0d, table %0d and %0d",
                 taken_at[0][3], taken_at[0][4], taken_at[1][3], taken_at[1][4], taken_at[2][3], taken_at[2][4]);
        if (core_falls < 100 || core_short < 10 || ring_falls < 40 || ring_short < 3) begin
            fail("too few reset pulses");
        end
        if (falls_ready_open == 0 || falls_result_open == 0 || falls_ring_open == 0) begin
            fail("a pin never fell with its port open");
        end
        if (core_reset_changes < core_falls || ring_reset_changes < ring_falls || table_reset_changes < ring_falls) begin
            fail("register resets changed less often than the pins");
        end
        if (taken_at[0][3] == 0 || taken_at[0][4] == 0 || taken_at[1][3] == 0 || taken_at[1][4] == 0 ||
            taken_at[2][3] == 0 || taken_at[2][4] == 0) begin
            fail("a reset was never taken at its earliest edge or never one edge late");
        end
        if (releases[0] == 0 || releases[1] == 0 || table_releases[3] == 0) begin
            fail("a release was never checked");
        end
        if (core_waiting[0] != CORE_STEPS || core_waiting[1] != CORE_STEPS || ring_trials != RING_STEPS ||
            ring_written == 0 || ring_unwritten == 0) begin
            fail("directed trials incomplete");
        end
        if (failed != 0) begin
            $fatal(1, "reset_tb failed, %0d errors", failed);
        end
        $display("reset_tb passed");
        $finish;
    end

endmodule
