module ddsu_seed (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        table_reset_n,
    input  wire        scan_en,

    input  wire        unp_valid,
    input  wire        unp_slot,
    input  wire [9:0]  unp_seed_index,
    input  wire [1:0]  unp_seed_field,

    output reg         seed_valid,
    output reg         seed_slot,
    output reg  [19:0] seed_value,

    input  wire        table_request,
    input  wire        table_write,
    input  wire [9:0]  table_address,
    input  wire [63:0] table_write_data,
    output reg         table_done,
    output reg  [63:0] table_read_data
);

    // index register
    reg       lookup_valid;
    reg       lookup_slot;
    reg [1:0] lookup_field;
    reg [9:0] lookup_index;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= unp_valid;
        end
    end

    always @(posedge clk) begin
        lookup_slot <= unp_slot;
        lookup_field <= unp_seed_field;
        lookup_index <= unp_seed_index;
    end

    // ring access waits while a seed read holds the rams
    reg  table_pending;
    wire table_waiting;
    wire table_access;

    assign table_waiting = table_request | table_pending;
    assign table_access = table_waiting & ~lookup_valid;

    always @(posedge clk) begin
        if (!table_reset_n) begin
            table_pending <= 1'b0;
        end else begin
            table_pending <= table_waiting & lookup_valid;
        end
    end

    // ram port
    wire       ram_access;
    wire [1:0] ram_select;
    wire [7:0] ram_address;
    wire       ram_write;
    wire [3:0] ram_enable;

    assign ram_access = lookup_valid | table_access;
    assign ram_select = lookup_valid ? lookup_index[9:8] : table_address[9:8];
    assign ram_address = lookup_valid ? lookup_index[7:0] : table_address[7:0];
    assign ram_write = table_access & table_write;
    assign ram_enable[0] = ram_access & (ram_select == 2'd0);
    assign ram_enable[1] = ram_access & (ram_select == 2'd1);
    assign ram_enable[2] = ram_access & (ram_select == 2'd2);
    assign ram_enable[3] = ram_access & (ram_select == 2'd3);

    wire [63:0] ram_data0;
    wire [63:0] ram_data1;
    wire [63:0] ram_data2;
    wire [63:0] ram_data3;

    ddsu_seed_ram u_ram0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable[0]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (table_write_data),
        .read_data    (ram_data0)
    );

    ddsu_seed_ram u_ram1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable[1]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (table_write_data),
        .read_data    (ram_data1)
    );

    ddsu_seed_ram u_ram2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable[2]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (table_write_data),
        .read_data    (ram_data2)
    );

    ddsu_seed_ram u_ram3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (ram_enable[3]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (table_write_data),
        .read_data    (ram_data3)
    );

    // read cycle
    reg       read_valid;
    reg       read_slot;
    reg [1:0] read_field;
    reg       table_read;
    reg       table_finish;
    reg [1:0] read_select;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= lookup_valid;
        end
    end

    always @(posedge clk) begin
        if (!table_reset_n) begin
            table_read <= 1'b0;
            table_finish <= 1'b0;
        end else begin
            table_read <= table_access & ~table_write;
            table_finish <= table_access;
        end
    end

    always @(posedge clk) begin
        read_slot <= lookup_slot;
        read_field <= lookup_field;
        read_select <= ram_select;
    end

    // output select
    reg  [63:0] ram_word;
    reg  [19:0] field_value;

    always @(*) begin
        case (read_select)
            2'd0: ram_word = ram_data0;
            2'd1: ram_word = ram_data1;
            2'd2: ram_word = ram_data2;
            default: ram_word = ram_data3;
        endcase
    end

    always @(*) begin
        case (read_field)
            2'd1: field_value = ram_word[39:20];
            2'd2: field_value = ram_word[59:40];
            default: field_value = ram_word[19:0];
        endcase
    end

    always @(posedge clk) begin
        if (!core_reset_n) begin
            seed_valid <= 1'b0;
        end else begin
            seed_valid <= read_valid;
        end
    end

    // rd_out is X after a cycle without a read, so load only after one
    always @(posedge clk) begin
        if (read_valid) begin
            seed_slot <= read_slot;
            seed_value <= field_value;
        end
    end

    always @(posedge clk) begin
        if (!table_reset_n) begin
            table_done <= 1'b0;
        end else begin
            table_done <= table_finish;
        end
    end

    always @(posedge clk) begin
        if (table_read) begin
            table_read_data <= ram_word;
        end
    end

endmodule
