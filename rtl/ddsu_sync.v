module ddsu_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage0;
    reg [WIDTH-1:0] stage1;

    always @(posedge clk) begin
        if (!reset_n) begin
            stage0 <= {WIDTH{1'b0}};
            stage1 <= {WIDTH{1'b0}};
        end else begin
            stage0 <= data_in;
            stage1 <= stage0;
        end
    end

    assign data_out = stage1;

endmodule
