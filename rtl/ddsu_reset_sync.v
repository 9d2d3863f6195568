module ddsu_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output wire reset_n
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
        .QN     (reset_n)
    );

endmodule
