module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    integer i;

    // read data is only defined after a read cycle, so a design that samples
    // rd_out at any other time sees X
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {128{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
            rd_out <= {128{1'bx}};
        end else begin
            rd_out <= {128{1'bx}};
            if (we_in !== 1'b0) begin
                if (^addr_in === 1'bx) begin
                    for (i = 0; i < 256; i = i + 1)
                        mem[i] <= {128{1'bx}};
                end else begin
                    mem[addr_in] <= {128{1'bx}};
                end
            end
        end
    end

endmodule
