module ddsu_ring (
    input  wire        ring_clk,
    input  wire        ring_reset_n,
    input  wire        ring_open,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    input  wire        scan_en,

    input  wire        clk,
    input  wire        table_reset_n,
    input  wire        core_reset_n,
    input  wire [1:0]  slot_held,
    input  wire        result_pending,
    output wire        unit_enable,

    output reg         table_request,
    output reg         table_write,
    output reg  [9:0]  table_address,
    output reg  [63:0] table_write_data,
    input  wire        table_done,
    input  wire [63:0] table_read_data
);

    localparam OPCODE_TABLE_WRITE = 3'd1;
    localparam OPCODE_CONTROL_WRITE = 3'd2;
    localparam OPCODE_TABLE_READ = 3'd3;
    localparam OPCODE_STATUS_READ = 3'd4;
    localparam OPCODE_READ = 3'd5;

    // packet framing
    // previous_valid has no reset: it samples ring_in_valid during reset too,
    // so a header in the second cycle after release is recognised
    reg previous_valid;

    always @(posedge ring_clk) begin
        previous_valid <= ring_in_valid;
    end

    wire       header;
    wire [2:0] header_opcode;
    wire       header_act;

    assign header = ring_in_valid & ~previous_valid;
    assign header_opcode = ring_in_data[7:5];
    assign header_act = (ring_in_data[3:0] == 4'd0) | (ring_in_data[4] & ((header_opcode == OPCODE_TABLE_WRITE) | (header_opcode == OPCODE_CONTROL_WRITE)));

    reg       packet_active;
    reg       packet_act;
    reg [2:0] packet_opcode;
    reg [3:0] byte_index;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            packet_active <= 1'b0;
            packet_act <= 1'b0;
            packet_opcode <= 3'd0;
            byte_index <= 4'd0;
        end else if (header) begin
            packet_active <= 1'b1;
            packet_act <= header_act;
            packet_opcode <= header_opcode;
            byte_index <= 4'd1;
        end else if (ring_in_valid & packet_active) begin
            if (byte_index != 4'd15) begin
                byte_index <= byte_index + 4'd1;
            end
        end else begin
            packet_active <= 1'b0;
            packet_act <= 1'b0;
        end
    end

    // byte decode
    wire acting_byte;
    wire control_last;
    wire write_last;
    wire read_last;
    wire status_header;
    wire read_packet_byte;

    assign acting_byte = ring_in_valid & packet_active & packet_act;
    assign control_last = acting_byte & (packet_opcode == OPCODE_CONTROL_WRITE) & (byte_index == 4'd1);
    assign write_last = acting_byte & (packet_opcode == OPCODE_TABLE_WRITE) & (byte_index == 4'd10);
    assign read_last = acting_byte & (packet_opcode == OPCODE_TABLE_READ) & (byte_index == 4'd2);
    assign status_header = header & (header_opcode == OPCODE_STATUS_READ) & (ring_in_data[3:0] == 4'd0);
    assign read_packet_byte = acting_byte & (packet_opcode == OPCODE_READ) & (byte_index <= 4'd9);

    // field assembly
    reg [9:0]  packet_address;
    reg [55:0] packet_word;

    always @(posedge ring_clk) begin
        if (acting_byte) begin
            packet_word <= {packet_word[47:0], ring_in_data};
            if (byte_index == 4'd1) begin
                packet_address[9:8] <= ring_in_data[1:0];
            end
            if (byte_index == 4'd2) begin
                packet_address[7:0] <= ring_in_data;
            end
        end
    end

    // control register, of which only the enable has a function
    reg enable;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            enable <= 1'b0;
        end else if (control_last) begin
            enable <= ring_in_data[0];
        end
    end

    // transfer start and overrun
    reg  request;
    reg  overrun;
    reg  acknowledge;
    wire acknowledge_sync;
    wire transfer_packet;
    wire transfer_busy;
    wire transfer_start;
    wire answer_arrived;

    assign transfer_packet = write_last | read_last | status_header;
    assign transfer_busy = request | acknowledge_sync;
    assign transfer_start = transfer_packet & ~transfer_busy & ring_reset_n;
    assign answer_arrived = request & acknowledge_sync;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            overrun <= 1'b0;
        end else if (transfer_packet & transfer_busy) begin
            overrun <= 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            request <= 1'b0;
        end else if (transfer_start) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    // request bundle, held while request or its acknowledge is high
    reg        transfer_write;
    reg        transfer_status;
    reg [9:0]  transfer_address;
    reg [63:0] transfer_data;
    wire       transfer_clk;

    ddsu_clock_gate u_gate_transfer (
        .clk       (ring_clk),
        .enable    (transfer_start),
        .scan_en   (scan_en),
        .gated_clk (transfer_clk)
    );

    always @(posedge transfer_clk) begin
        transfer_write <= write_last;
        transfer_status <= status_header;
        transfer_data <= {packet_word, ring_in_data};
        if (read_last) begin
            transfer_address <= {packet_address[9:8], ring_in_data};
        end else begin
            transfer_address <= packet_address;
        end
    end

    // read-back register
    // a request lost to an overrun is still the latest one, so the answer
    // to the request before it must not set the flag
    reg  [63:0] readback;
    reg         readback_valid;
    reg         request_lost;
    reg  [63:0] answer;
    wire        request_packet;
    wire [63:0] answer_word;

    assign request_packet = read_last | status_header;
    assign answer_word = transfer_status ? {answer[63:6], overrun, answer[4:0]} : answer;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            request_lost <= 1'b0;
        end else if (transfer_start) begin
            request_lost <= 1'b0;
        end else if (request_packet & transfer_busy) begin
            request_lost <= 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            readback_valid <= 1'b0;
        end else if (request_packet) begin
            readback_valid <= 1'b0;
        end else if (answer_arrived & ~transfer_write & ~request_lost) begin
            readback_valid <= 1'b1;
        end
    end

    wire readback_load;
    wire readback_clk;

    assign readback_load = ~ring_reset_n | (answer_arrived & ~transfer_write);

    ddsu_clock_gate u_gate_readback (
        .clk       (ring_clk),
        .enable    (readback_load),
        .scan_en   (scan_en),
        .gated_clk (readback_clk)
    );

    always @(posedge readback_clk) begin
        if (!ring_reset_n) begin
            readback <= 64'd0;
        end else begin
            readback <= answer_word;
        end
    end

    // read packet data
    reg [7:0] readback_byte;

    always @(*) begin
        case (byte_index)
            4'd1: readback_byte = {7'd0, readback_valid};
            4'd2: readback_byte = readback[63:56];
            4'd3: readback_byte = readback[55:48];
            4'd4: readback_byte = readback[47:40];
            4'd5: readback_byte = readback[39:32];
            4'd6: readback_byte = readback[31:24];
            4'd7: readback_byte = readback[23:16];
            4'd8: readback_byte = readback[15:8];
            default: readback_byte = readback[7:0];
        endcase
    end

    // forwarding
    reg       out_valid;
    reg [7:0] out_data;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= ring_in_valid & (header | packet_active);
        end
    end

    always @(posedge ring_clk) begin
        if (header) begin
            out_data <= {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
        end else if (read_packet_byte) begin
            out_data <= readback_byte;
        end else begin
            out_data <= ring_in_data;
        end
    end

    // ring_open falls with ring_rst_n, so the port is quiet before the next edge
    assign ring_out_valid = out_valid & ring_open;
    assign ring_out_data = out_data;

    ddsu_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .reset_n  (ring_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // core end of the handshake
    wire request_sync;
    wire enable_sync;

    ddsu_sync u_request_sync (
        .clk      (clk),
        .reset_n  (table_reset_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    ddsu_sync u_enable_sync (
        .clk      (clk),
        .reset_n  (table_reset_n),
        .data_in  (enable),
        .data_out (enable_sync)
    );

    assign unit_enable = enable_sync & table_reset_n;

    reg  table_busy;
    wire transfer_begin;
    wire [63:0] status_word;

    assign transfer_begin = request_sync & ~acknowledge & ~table_busy & ~table_request;
    assign status_word = {58'd0, 1'b0, ~core_reset_n, result_pending, slot_held, unit_enable};

    always @(posedge clk) begin
        if (!table_reset_n) begin
            table_request <= 1'b0;
            table_busy <= 1'b0;
        end else begin
            table_request <= transfer_begin & ~transfer_status;
            table_busy <= (table_busy | table_request) & ~table_done;
        end
    end

    always @(posedge clk) begin
        if (!table_reset_n) begin
            acknowledge <= 1'b0;
        end else if (transfer_begin & transfer_status) begin
            acknowledge <= 1'b1;
        end else if (table_done) begin
            acknowledge <= 1'b1;
        end else if (~request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // the bundle is stable while request_sync is high, so it is captured once
    wire table_clk;
    wire answer_load;
    wire answer_clk;

    ddsu_clock_gate u_gate_table (
        .clk       (clk),
        .enable    (transfer_begin),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always @(posedge table_clk) begin
        table_write <= transfer_write;
        table_address <= transfer_address;
        table_write_data <= transfer_data;
    end

    assign answer_load = (transfer_begin & transfer_status) | (table_done & ~table_write);

    ddsu_clock_gate u_gate_answer (
        .clk       (clk),
        .enable    (answer_load),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (transfer_begin & transfer_status) begin
            answer <= status_word;
        end else begin
            answer <= table_read_data;
        end
    end

endmodule
