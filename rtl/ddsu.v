module ddsu #(
    parameter DIGITS_PER_PASS = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        iss_valid,
    output wire        iss_ready,
    input  wire [63:0] iss_op_a,
    input  wire [63:0] iss_op_b,
    input  wire        iss_sqrt,
    input  wire [2:0]  iss_rm,
    input  wire [5:0]  iss_tag,

    output wire        res_valid,
    input  wire        res_ready,
    output wire [63:0] res_data,
    output wire [4:0]  res_flags,
    output wire [5:0]  res_tag,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        ring_scan_in,
    output wire        ring_scan_out
);

    localparam K = DIGITS_PER_PASS;

    // chains are stitched in the layout
    assign scan_out = 8'd0;
    assign ring_scan_out = 1'b0;

    // resets
    wire core_reset_n;
    wire core_open;
    wire ring_direct_reset_n;
    wire ring_reset_n;
    wire ring_open;
    wire [1:0] table_reset_sync;
    wire table_reset_n;

    ddsu_reset_sync u_core_reset (
        .clk            (clk),
        .async_reset_n  (rst_n),
        .direct_reset_n (),
        .reset_n        (core_reset_n),
        .port_open      (core_open)
    );

    ddsu_reset_sync u_ring_reset (
        .clk            (ring_clk),
        .async_reset_n  (ring_rst_n),
        .direct_reset_n (ring_direct_reset_n),
        .reset_n        (ring_reset_n),
        .port_open      (ring_open)
    );

    // the direct ring reset closes the table side within a few core cycles, and
    // the clocked one keeps it closed until the ring node has cleared the enable;
    // each is itself a synchronizer input, so the synchronizer has no reset
    ddsu_sync #(
        .WIDTH (2)
    ) u_table_reset (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  ({ring_reset_n, ring_direct_reset_n}),
        .data_out (table_reset_sync)
    );

    assign table_reset_n = &table_reset_sync;

    // issue
    wire        unit_enable;
    wire [1:0]  slot_release;
    wire [1:0]  slot_held;
    wire        acc_valid;
    wire        acc_slot;
    wire [63:0] acc_op_a;
    wire [63:0] acc_op_b;
    wire        acc_sqrt;
    wire [2:0]  acc_rm;
    wire [5:0]  acc_tag;

    ddsu_issue u_issue (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .core_open    (core_open),
        .unit_enable  (unit_enable),
        .iss_valid    (iss_valid),
        .iss_ready    (iss_ready),
        .iss_op_a     (iss_op_a),
        .iss_op_b     (iss_op_b),
        .iss_sqrt     (iss_sqrt),
        .iss_rm       (iss_rm),
        .iss_tag      (iss_tag),
        .slot_release (slot_release),
        .slot_held    (slot_held),
        .acc_valid    (acc_valid),
        .acc_slot     (acc_slot),
        .acc_op_a     (acc_op_a),
        .acc_op_b     (acc_op_b),
        .acc_sqrt     (acc_sqrt),
        .acc_rm       (acc_rm),
        .acc_tag      (acc_tag)
    );

    // unpack
    wire        unp_valid;
    wire        unp_slot;
    wire        unp_sqrt;
    wire [2:0]  unp_rm;
    wire [5:0]  unp_tag;
    wire        unp_sign;
    wire        unp_special;
    wire [63:0] unp_special_data;
    wire [4:0]  unp_special_flags;
    wire [79:0] unp_num;
    wire [79:0] unp_den;
    wire [11:0] unp_exp;
    wire [11:0] unp_pref_exp;
    wire [9:0]  unp_seed_index;
    wire [1:0]  unp_seed_field;

    ddsu_unpack u_unpack (
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .acc_valid         (acc_valid),
        .acc_slot          (acc_slot),
        .acc_op_a          (acc_op_a),
        .acc_op_b          (acc_op_b),
        .acc_sqrt          (acc_sqrt),
        .acc_rm            (acc_rm),
        .acc_tag           (acc_tag),
        .unp_valid         (unp_valid),
        .unp_slot          (unp_slot),
        .unp_sqrt          (unp_sqrt),
        .unp_rm            (unp_rm),
        .unp_tag           (unp_tag),
        .unp_sign          (unp_sign),
        .unp_special       (unp_special),
        .unp_special_data  (unp_special_data),
        .unp_special_flags (unp_special_flags),
        .unp_num           (unp_num),
        .unp_den           (unp_den),
        .unp_exp           (unp_exp),
        .unp_pref_exp      (unp_pref_exp),
        .unp_seed_index    (unp_seed_index),
        .unp_seed_field    (unp_seed_field)
    );

    // seed tables
    wire        seed_valid;
    wire        seed_slot;
    wire [19:0] seed_value;
    wire        table_request;
    wire        table_write;
    wire [9:0]  table_address;
    wire [63:0] table_write_data;
    wire        table_done;
    wire [63:0] table_read_data;

    ddsu_seed u_seed (
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .table_reset_n    (table_reset_n),
        .scan_en          (scan_en),
        .unp_valid        (unp_valid),
        .unp_slot         (unp_slot),
        .unp_seed_index   (unp_seed_index),
        .unp_seed_field   (unp_seed_field),
        .seed_valid       (seed_valid),
        .seed_slot        (seed_slot),
        .seed_value       (seed_value),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data)
    );

    // iteration
    wire                back_allowed;
    wire                back_grant;
    wire                back_valid;
    wire                back_first;
    wire                back_last;
    wire [4*K-1:0]      back_drop_sum;
    wire [K-2:0]        back_drop_carry_low;
    wire [K-2:0]        back_drop_carry_high;
    wire                back_sqrt;
    wire [2:0]          back_rm;
    wire [5:0]          back_tag;
    wire                back_sign;
    wire                back_special;
    wire [63:0]         back_special_data;
    wire [4:0]          back_special_flags;
    wire [11:0]         back_exp;
    wire [11:0]         back_pref_exp;
    wire [71:0]         back_quotient;
    wire [23:0]         back_reference;

    ddsu_iter #(
        .DIGITS_PER_PASS (DIGITS_PER_PASS)
    ) u_iter (
        .clk                  (clk),
        .core_reset_n         (core_reset_n),
        .scan_en              (scan_en),
        .unp_valid            (unp_valid),
        .unp_slot             (unp_slot),
        .unp_sqrt             (unp_sqrt),
        .unp_rm               (unp_rm),
        .unp_tag              (unp_tag),
        .unp_sign             (unp_sign),
        .unp_special          (unp_special),
        .unp_special_data     (unp_special_data),
        .unp_special_flags    (unp_special_flags),
        .unp_num              (unp_num),
        .unp_den              (unp_den),
        .unp_exp              (unp_exp),
        .unp_pref_exp         (unp_pref_exp),
        .unp_seed_field       (unp_seed_field),
        .seed_valid           (seed_valid),
        .seed_slot            (seed_slot),
        .seed_value           (seed_value),
        .slot_release         (slot_release),
        .back_allowed         (back_allowed),
        .back_grant           (back_grant),
        .back_valid           (back_valid),
        .back_first           (back_first),
        .back_last            (back_last),
        .back_drop_sum        (back_drop_sum),
        .back_drop_carry_low  (back_drop_carry_low),
        .back_drop_carry_high (back_drop_carry_high),
        .back_sqrt            (back_sqrt),
        .back_rm              (back_rm),
        .back_tag             (back_tag),
        .back_sign            (back_sign),
        .back_special         (back_special),
        .back_special_data    (back_special_data),
        .back_special_flags   (back_special_flags),
        .back_exp             (back_exp),
        .back_pref_exp        (back_pref_exp),
        .back_quotient        (back_quotient),
        .back_reference       (back_reference)
    );

    // remainder check
    wire        rnd_valid;
    wire        rnd_ready;
    wire        rnd_sqrt;
    wire [2:0]  rnd_rm;
    wire [5:0]  rnd_tag;
    wire        rnd_sign;
    wire        rnd_special;
    wire [63:0] rnd_special_data;
    wire [4:0]  rnd_special_flags;
    wire [67:0] rnd_coeff;
    wire        rnd_sticky;
    wire [11:0] rnd_exp;
    wire [11:0] rnd_pref_exp;

    ddsu_rem #(
        .DIGITS_PER_PASS (DIGITS_PER_PASS)
    ) u_rem (
        .clk                  (clk),
        .core_reset_n         (core_reset_n),
        .scan_en              (scan_en),
        .back_grant           (back_grant),
        .back_allowed         (back_allowed),
        .back_valid           (back_valid),
        .back_first           (back_first),
        .back_last            (back_last),
        .back_drop_sum        (back_drop_sum),
        .back_drop_carry_low  (back_drop_carry_low),
        .back_drop_carry_high (back_drop_carry_high),
        .back_sqrt            (back_sqrt),
        .back_rm              (back_rm),
        .back_tag             (back_tag),
        .back_sign            (back_sign),
        .back_special         (back_special),
        .back_special_data    (back_special_data),
        .back_special_flags   (back_special_flags),
        .back_exp             (back_exp),
        .back_pref_exp        (back_pref_exp),
        .back_quotient        (back_quotient),
        .back_reference       (back_reference),
        .rnd_valid            (rnd_valid),
        .rnd_ready            (rnd_ready),
        .rnd_sqrt             (rnd_sqrt),
        .rnd_rm               (rnd_rm),
        .rnd_tag              (rnd_tag),
        .rnd_sign             (rnd_sign),
        .rnd_special          (rnd_special),
        .rnd_special_data     (rnd_special_data),
        .rnd_special_flags    (rnd_special_flags),
        .rnd_coeff            (rnd_coeff),
        .rnd_sticky           (rnd_sticky),
        .rnd_exp              (rnd_exp),
        .rnd_pref_exp         (rnd_pref_exp)
    );

    // pack and result buffer
    wire result_pending;

    ddsu_pack u_pack (
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .core_open         (core_open),
        .scan_en           (scan_en),
        .rnd_valid         (rnd_valid),
        .rnd_ready         (rnd_ready),
        .rnd_sqrt          (rnd_sqrt),
        .rnd_rm            (rnd_rm),
        .rnd_tag           (rnd_tag),
        .rnd_sign          (rnd_sign),
        .rnd_special       (rnd_special),
        .rnd_special_data  (rnd_special_data),
        .rnd_special_flags (rnd_special_flags),
        .rnd_coeff         (rnd_coeff),
        .rnd_sticky        (rnd_sticky),
        .rnd_exp           (rnd_exp),
        .rnd_pref_exp      (rnd_pref_exp),
        .res_valid         (res_valid),
        .res_ready         (res_ready),
        .res_data          (res_data),
        .res_flags         (res_flags),
        .res_tag           (res_tag),
        .result_pending    (result_pending)
    );

    // ring node and status
    ddsu_ring u_ring (
        .ring_clk         (ring_clk),
        .ring_reset_n     (ring_reset_n),
        .ring_open        (ring_open),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .scan_en          (scan_en),
        .clk              (clk),
        .table_reset_n    (table_reset_n),
        .core_reset_n     (core_reset_n),
        .slot_held        (slot_held),
        .result_pending   (result_pending),
        .unit_enable      (unit_enable),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data)
    );

endmodule
