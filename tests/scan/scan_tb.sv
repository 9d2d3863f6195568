`timescale 1ns / 1ps

module scan_tb;

    localparam int CHAINS = 9;
    localparam int RING = 8;
    localparam int CHECKS = 64;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    logic        ring_scan_in = 1'b0;
    wire  [7:0]  scan_out;
    wire         ring_scan_out;
    wire         iss_ready;
    wire         res_valid;
    wire  [63:0] res_data;
    wire  [4:0]  res_flags;
    wire  [5:0]  res_tag;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;

    // shift mode runs both clocks at 10 ns, with the ring clock offset
    always #5 clk = ~clk;
    initial begin
        #2.5;
        forever #5 ring_clk = ~ring_clk;
    end

    // the tester holds both resets high
    ddsu dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .iss_valid      (1'b0),
        .iss_ready      (iss_ready),
        .iss_op_a       (64'd0),
        .iss_op_b       (64'd0),
        .iss_sqrt       (1'b0),
        .iss_rm         (3'd0),
        .iss_tag        (6'd0),
        .res_valid      (res_valid),
        .res_ready      (1'b0),
        .res_data       (res_data),
        .res_flags      (res_flags),
        .res_tag        (res_tag),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ring_scan_in   (ring_scan_in),
        .ring_scan_out  (ring_scan_out)
    );

    int length [CHAINS];
    int invert [CHAINS];
    int checked [CHAINS];
    int mismatches [CHAINS];

    // one chain: drive on the falling edge, compare before the next rising edge
    task automatic shift_chain(input int chain);
        bit pattern [$];
        logic observed;
        logic expected;
        int cycle;
        bit [31:0] lfsr;

        lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
        for (cycle = 0; cycle < length[chain] + CHECKS; cycle++) begin
            if (chain == RING)
                @(negedge ring_clk);
            else
                @(negedge clk);
            if (cycle >= length[chain]) begin
                observed = (chain == RING) ? ring_scan_out : scan_out[chain];
                expected = pattern[cycle - length[chain]] ^ invert[chain][0];
                checked[chain]++;
                if (observed !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 4)
                        $display("chain %0d cycle %0d: scan out %b, expected %b", chain, cycle, observed, expected);
                end
            end
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            pattern.push_back(lfsr[0]);
            if (chain == RING)
                ring_scan_in = lfsr[0];
            else
                scan_in[chain] = lfsr[0];
        end
    endtask

    initial begin
        int failed;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain]))
                $fatal(1, "chain %0d: length or inversion not given", chain);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int index = chain;
            fork
                shift_chain(index);
            join_none
        end
        wait fork;

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d length %0d inverted %0d checked %0d mismatches %0d %s",
                     chain, length[chain], invert[chain], checked[chain], mismatches[chain],
                     (length[chain] > 0 && mismatches[chain] == 0 && checked[chain] == CHECKS) ? "PASS" : "FAIL");
            if (length[chain] == 0 || mismatches[chain] != 0 || checked[chain] != CHECKS)
                failed++;
        end
        if (failed != 0)
            $fatal(1, "scan shift FAIL: %0d of %0d chains", failed, CHAINS);
        $display("scan shift PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
