`timescale 1ns / 1ps

module fourstate_tb;

    localparam real CLK_HALF = 0.5555;
    localparam real RING_HALF = 2.5;
    localparam int MAX_REPORTS = 10;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        iss_valid = 1'b0;
    logic [63:0] iss_op_a = 64'd0;
    logic [63:0] iss_op_b = 64'd0;
    logic        iss_sqrt = 1'b0;
    logic [2:0]  iss_rm = 3'd0;
    logic [5:0]  iss_tag = 6'd0;
    logic        res_ready = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    wire         iss_ready;
    wire         res_valid;
    wire  [63:0] res_data;
    wire  [4:0]  res_flags;
    wire  [5:0]  res_tag;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    wire  [7:0]  scan_out;
    wire         ring_scan_out;

    always #(CLK_HALF) clk = ~clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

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

    // control outputs, sampled mid-cycle
    bit watching = 1'b0;
    int unknowns = 0;
    int stalls = 0;
    int results = 0;

    task automatic unknown(input string what);
        unknowns++;
        if (unknowns <= MAX_REPORTS)
            $error("%0.3f ns: %s is unknown", $realtime, what);
    endtask

    always @(negedge clk) begin
        if (watching) begin
            if ($isunknown(iss_ready))
                unknown("iss_ready");
            if ($isunknown(res_valid))
                unknown("res_valid");
            if (res_valid === 1'b1 && $isunknown(res_flags))
                unknown("res_flags with res_valid");
            if (res_valid === 1'b1 && $isunknown(res_tag))
                unknown("res_tag with res_valid");
        end
    end

    always @(negedge ring_clk) begin
        if (watching && $isunknown(ring_out_valid))
            unknown("ring_out_valid");
    end

    always @(posedge clk) begin
        if (res_valid === 1'b1 && res_ready === 1'b1)
            results++;
    end

    // back-pressure on the result port
    bit [15:0] ready_lfsr = 16'hace1;
    always @(negedge clk) begin
        ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        res_ready <= ready_lfsr[0] | ready_lfsr[3];
    end

    // ring packets
    task automatic send_packet(input byte packet [$]);
        foreach (packet[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = packet[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        repeat (12) @(negedge ring_clk);
    endtask

    task automatic write_table(input int address, input logic [63:0] word);
        byte packet [$];
        packet = {8'h30, 8'(address >> 8), 8'(address)};
        for (int i = 7; i >= 0; i--)
            packet.push_back(word[i * 8 +: 8]);
        send_packet(packet);
    endtask

    task automatic enable_unit();
        send_packet('{8'h50, 8'h01});
    endtask

    // offer one operation and hold it until accepted
    task automatic issue(input logic [63:0] a, input logic [63:0] b, input bit sqrt, input int tag);
        int waited = 0;
        @(negedge clk);
        iss_valid = 1'b1;
        iss_op_a = a;
        iss_op_b = b;
        iss_sqrt = sqrt;
        iss_rm = 3'(tag % 5);
        iss_tag = 6'(tag);
        do begin
            @(posedge clk);
            waited++;
        end while (iss_ready !== 1'b1 && waited < 400);
        if (waited >= 400) begin
            stalls++;
            $error("operation %0d was not accepted in 400 cycles", tag);
        end
        @(negedge clk);
        iss_valid = 1'b0;
    endtask

    task automatic wait_results(input int expected);
        int cycles = 0;
        while (results < expected && cycles < 4000) begin
            @(posedge clk);
            cycles++;
        end
        if (results < expected) begin
            stalls++;
            $error("%0d of %0d results returned", results, expected);
        end
    endtask

    // operands, DPD decimal64
    localparam logic [63:0] ONE = 64'h2238_0000_0000_0001;
    localparam logic [63:0] TWO = 64'h2238_0000_0000_0002;
    localparam logic [63:0] SEVEN = 64'h2238_0000_0000_0007;
    localparam logic [63:0] TEN = 64'h223c_0000_0000_0001;
    localparam logic [63:0] ZERO = 64'h2238_0000_0000_0000;
    localparam logic [63:0] MINUS_ONE = 64'ha238_0000_0000_0001;
    localparam logic [63:0] QUIET_NAN = 64'h7c00_0000_0000_0000;
    localparam logic [63:0] INFINITY = 64'h7800_0000_0000_0000;

    logic [63:0] seed_table [0:1023];
    string seed_file;

    initial begin
        if (!$value$plusargs("seed_table=%s", seed_file))
            $fatal(1, "+seed_table=FILE not given");
        $readmemh(seed_file, seed_table);
        if ($isunknown(seed_table[0]))
            $fatal(1, "seed table %s not read", seed_file);

        // both resets from time zero
        #1;
        watching = 1'b1;
        repeat (10) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);

        // every operation below is special or has 1 or 10 as divisor or radicand, so only word 0 is read
        write_table(0, seed_table[0]);
        enable_unit();

        issue(SEVEN, ONE, 1'b0, 1);
        issue(TWO, ONE, 1'b0, 2);
        issue(ONE, ZERO, 1'b0, 3);
        issue(ZERO, ZERO, 1'b0, 4);
        issue(QUIET_NAN, ONE, 1'b0, 5);
        issue(INFINITY, SEVEN, 1'b0, 6);
        issue(ONE, ONE, 1'b1, 7);
        issue(TEN, ONE, 1'b1, 8);
        issue(MINUS_ONE, ONE, 1'b1, 9);
        wait_results(9);

        // core reset in mid-traffic, with an operation offered through the release
        issue(SEVEN, ONE, 1'b0, 10);
        issue(ONE, ONE, 1'b1, 11);
        repeat (7) @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        results = 0;
        rst_n = 1'b1;
        issue(SEVEN, ONE, 1'b0, 12);
        wait_results(1);

        // ring reset alone, then enable again
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
        enable_unit();
        results = 0;
        issue(TEN, ONE, 1'b1, 13);
        wait_results(1);

        repeat (20) @(negedge clk);
        if (unknowns != 0 || stalls != 0)
            $fatal(1, "four-state FAIL: %0d unknown control outputs, %0d stalls", unknowns, stalls);
        $display("four-state PASS: control outputs known from reset on, %0d operations", 13);
        $finish;
    end

endmodule
