// written from the kit's Liberty ff group for runs in Verilator, whose
// ordering of the kit's sequential primitives releases the reset one edge early
module DFFASRHQNx1_ASAP7_75t_R (
    output reg  QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= ~D;
        end
    end

endmodule
