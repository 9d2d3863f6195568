module ddsu_seed_ram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // the macro is not on a chain, so shift must not write or read it
    wire ram_enable;

    assign ram_enable = chip_enable & ~scan_en;

    fakeram_256x64 u_sram (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
