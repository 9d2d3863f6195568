module ddsu_issue (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        core_open,
    input  wire        unit_enable,

    input  wire        iss_valid,
    output wire        iss_ready,
    input  wire [63:0] iss_op_a,
    input  wire [63:0] iss_op_b,
    input  wire        iss_sqrt,
    input  wire [2:0]  iss_rm,
    input  wire [5:0]  iss_tag,

    input  wire [1:0]  slot_release,
    output wire [1:0]  slot_held,

    output reg         acc_valid,
    output reg         acc_slot,
    output reg  [63:0] acc_op_a,
    output reg  [63:0] acc_op_b,
    output reg         acc_sqrt,
    output reg  [2:0]  acc_rm,
    output reg  [5:0]  acc_tag
);

    reg  [1:0] slot_taken;
    wire       ready;
    wire       accept;
    wire       allocated_slot;

    // core_open falls with rst_n, so the port closes before the next edge. It
    // reaches no register: one taken in the cycles before the clocked reset
    // arrives is cleared by it and never leaves the core.
    assign ready = core_reset_n & unit_enable & ~(slot_taken[0] & slot_taken[1]);
    assign iss_ready = core_open & ready;
    assign accept = iss_valid & ready;
    assign allocated_slot = slot_taken[0];
    assign slot_held = slot_taken;

    // slot allocation
    always @(posedge clk) begin
        if (!core_reset_n) begin
            slot_taken <= 2'b00;
        end else begin
            slot_taken[0] <= (slot_taken[0] & ~slot_release[0]) | (accept & ~allocated_slot);
            slot_taken[1] <= (slot_taken[1] & ~slot_release[1]) | (accept & allocated_slot);
        end
    end

    // input register
    always @(posedge clk) begin
        if (!core_reset_n) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            acc_slot <= allocated_slot;
            acc_op_a <= iss_op_a;
            acc_op_b <= iss_op_b;
            acc_sqrt <= iss_sqrt;
            acc_rm <= iss_rm;
            acc_tag <= iss_tag;
        end
    end

endmodule
