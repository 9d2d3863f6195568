`timescale 1ns/1ps

module reset_tb;

    localparam int CLK_FIRST_PS = 250;
    localparam int CLK_PERIOD_PS = 1111;
    localparam int RING_FIRST_PS = 370;
    localparam int RING_PERIOD_PS = 5000;
    localparam realtime RUN_NS = 60000.0;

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

    // the time step of the latest rising edge of each clock
    realtime clk_edge = -1.0;
    realtime ring_edge = -1.0;

    always @(posedge clk) begin
        clk_edge = $realtime;
    end

    always @(posedge ring_clk) begin
        ring_edge = $realtime;
    end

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

    // a pin change in the time step of an edge of its own clock would race it, so it moves 1 ps on
    function automatic longint clear_of_edge(input longint at_ps, input int first_ps, input int period_ps);
        if (at_ps >= first_ps && (at_ps - first_ps) % period_ps == 0) begin
            return at_ps + 1;
        end
        return at_ps;
    endfunction

    task automatic wait_until(input longint at_ps);
        longint now_ps;
        now_ps = longint'($realtime * 1000.0 + 0.5);
        if (at_ps > now_ps) begin
            #((at_ps - now_ps) / 1000.0);
        end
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

    int core_short = 0;
    int ring_short = 0;

    initial begin : core_pin
        longint at_ps;
        longint width_ps;
        at_ps = 30000;
        wait_until(at_ps);
        rst_n = 1'b1;
        while ($realtime < RUN_NS - 1000.0) begin
            at_ps = clear_of_edge(at_ps + random_gap(100000), CLK_FIRST_PS, CLK_PERIOD_PS);
            wait_until(at_ps);
            core_falls++;
            falls_ready_open += int'(iss_ready === 1'b1);
            falls_result_open += int'(res_valid === 1'b1);
            rst_n = 1'b0;
            width_ps = random_width(CLK_PERIOD_PS);
            core_short += int'(width_ps < CLK_PERIOD_PS);
            at_ps = clear_of_edge(at_ps + width_ps, CLK_FIRST_PS, CLK_PERIOD_PS);
            wait_until(at_ps);
            rst_n = 1'b1;
        end
    end

    initial begin : ring_pin
        longint at_ps;
        longint width_ps;
        at_ps = 20000;
        wait_until(at_ps);
        ring_rst_n = 1'b1;
        while ($realtime < RUN_NS - 1000.0) begin
            at_ps = clear_of_edge(at_ps + random_gap(150000), RING_FIRST_PS, RING_PERIOD_PS);
            wait_until(at_ps);
            ring_falls++;
            falls_ring_open += int'(ring_out_valid === 1'b1);
            ring_rst_n = 1'b0;
            width_ps = random_width(RING_PERIOD_PS);
            ring_short += int'(width_ps < CLK_PERIOD_PS);
            at_ps = clear_of_edge(at_ps + width_ps, RING_FIRST_PS, RING_PERIOD_PS);
            wait_until(at_ps);
            ring_rst_n = 1'b1;
        end
    end

    // ring traffic: enable writes and long reserved packets, so that ring_out_valid is mostly high
    task automatic ring_byte(input logic valid, input logic [7:0] data);
        @(posedge ring_clk);
        #0.5;
        ring_in_valid = valid;
        ring_in_data = data;
    endtask

    initial begin : ring_master
        forever begin
            ring_byte(1'b0, 8'h00);
            ring_byte(1'b1, {3'd2, 1'b1, 4'd0});
            ring_byte(1'b1, 8'h01);
            ring_byte(1'b0, 8'h00);
            ring_byte(1'b1, {3'd0, 1'b0, 4'd3});
            repeat (1 + $urandom_range(14)) begin
                ring_byte(1'b1, 8'($urandom));
            end
        end
    end

    // core traffic: 1/3 and the square root of 2 offered in every cycle, results taken at random
    initial begin : core_master
        forever begin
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
    end

    initial begin
        #(RUN_NS);
        $display("rst_n pulses %0d (%0d shorter than a clk period), ring_rst_n pulses %0d (%0d shorter than a clk period)",
                 core_falls, core_short, ring_falls, ring_short);
        $display("falls with iss_ready high %0d, res_valid high %0d, ring_out_valid high %0d",
                 falls_ready_open, falls_result_open, falls_ring_open);
        $display("reset changes: core %0d, ring %0d, table %0d", core_reset_changes, ring_reset_changes,
                 table_reset_changes);
        if (core_falls < 100 || core_short < 10 || ring_falls < 40 || ring_short < 3) begin
            fail("too few reset pulses");
        end
        if (falls_ready_open == 0 || falls_result_open == 0 || falls_ring_open == 0) begin
            fail("a pin never fell with its port open");
        end
        if (core_reset_changes < core_falls || ring_reset_changes < ring_falls || table_reset_changes < ring_falls) begin
            fail("register resets changed less often than the pins");
        end
        if (failed != 0) begin
            $fatal(1, "reset_tb failed, %0d errors", failed);
        end
        $display("reset_tb passed");
        $finish;
    end

endmodule
