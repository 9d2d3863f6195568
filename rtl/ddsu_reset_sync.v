module ddsu_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output wire direct_reset_n,
    output wire reset_n,
    output wire port_open
);

    wire stage0_n;

    // stage0 clears and stage1 presets, so the QN outputs need no inverter
    DFFASRHQNx1_ASAP7_75t_R u_stage0 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (async_reset_n),
        .SETN   (1'b1),
        .QN     (stage0_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (stage0_n),
        .RESETN (1'b1),
        .SETN   (async_reset_n),
        .QN     (direct_reset_n)
    );

    // the direct output falls with the pin, at any point of the cycle, so the
    // registers take their reset two edges later, once it can no longer fall
    // inside a setup window
    reg clocked_stage0;
    reg clocked_stage1;

    always @(posedge clk) begin
        clocked_stage0 <= direct_reset_n;
        clocked_stage1 <= clocked_stage0;
    end

    assign reset_n = clocked_stage1;
    assign port_open = direct_reset_n & clocked_stage1;

endmodule
