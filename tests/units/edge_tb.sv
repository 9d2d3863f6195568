module edge_tb;

    localparam int RECORDS = 16384;
    localparam int WIDTH = 568;
    localparam int LIMIT = 20;

    logic clk = 1'b0;
    logic direct_reset_n = 1'b0;
    logic reset_stage = 1'b0;
    logic core_reset_n = 1'b0;
    wire  core_open;
    int   cycle = 0;
    int   passed = 0;
    int   failed = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // as in the top's synchronizer, the port gate falls with the pin and the
    // clocked reset two edges later
    always @(posedge clk) begin
        reset_stage <= direct_reset_n;
        core_reset_n <= reset_stage;
    end

    assign core_open = direct_reset_n & core_reset_n;

    task automatic fail(input string text);
        failed++;
        if (failed <= LIMIT) begin
            $display("FAIL at cycle %0d: %s", cycle, text);
        end
    endtask

    // stimulus
    logic [WIDTH-1:0] vectors [0:RECORDS-1];
    int count = 0;

    typedef struct packed {
        logic [63:0] op_a;
        logic [63:0] op_b;
        logic [3:0]  sqrt;
        logic [3:0]  rm;
        logic [7:0]  tag;
        logic [3:0]  special;
        logic [63:0] special_data;
        logic [7:0]  special_flags;
        logic [3:0]  sign;
        logic [79:0] num;
        logic [79:0] den;
        logic [11:0] exp;
        logic [11:0] pref;
        logic [11:0] index;
        logic [3:0]  field;
        logic [67:0] coeff;
        logic [3:0]  sticky;
        logic [63:0] result;
        logic [7:0]  flags;
    } vector_t;

    function automatic vector_t vector_at(input int n);
        return vector_t'(vectors[n]);
    endfunction

    // units under test
    logic        acc_valid = 1'b0;
    logic        acc_slot = 1'b0;
    logic [63:0] acc_op_a = '0;
    logic [63:0] acc_op_b = '0;
    logic        acc_sqrt = 1'b0;
    logic [2:0]  acc_rm = '0;
    logic [5:0]  acc_tag = '0;

    wire         unp_valid;
    wire         unp_slot;
    wire         unp_sqrt;
    wire  [2:0]  unp_rm;
    wire  [5:0]  unp_tag;
    wire         unp_sign;
    wire         unp_special;
    wire  [63:0] unp_special_data;
    wire  [4:0]  unp_special_flags;
    wire  [79:0] unp_num;
    wire  [79:0] unp_den;
    wire  [11:0] unp_exp;
    wire  [11:0] unp_pref_exp;
    wire  [9:0]  unp_seed_index;
    wire  [1:0]  unp_seed_field;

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

    logic        rnd_valid = 1'b0;
    wire         rnd_ready;
    logic        rnd_sqrt = 1'b0;
    logic [2:0]  rnd_rm = '0;
    logic [5:0]  rnd_tag = '0;
    logic        rnd_sign = 1'b0;
    logic        rnd_special = 1'b0;
    logic [63:0] rnd_special_data = '0;
    logic [4:0]  rnd_special_flags = '0;
    logic [67:0] rnd_coeff = '0;
    logic        rnd_sticky = 1'b0;
    logic [11:0] rnd_exp = '0;
    logic [11:0] rnd_pref_exp = '0;
    wire         res_valid;
    logic        res_ready = 1'b0;
    wire  [63:0] res_data;
    wire  [4:0]  res_flags;
    wire  [5:0]  res_tag;
    wire         result_pending;

    ddsu_pack u_pack (
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .core_open         (core_open),
        .scan_en           (1'b0),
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

    logic        unit_enable = 1'b0;
    logic        iss_valid = 1'b0;
    wire         iss_ready;
    logic [63:0] iss_op_a = '0;
    logic [63:0] iss_op_b = '0;
    logic        iss_sqrt = 1'b0;
    logic [2:0]  iss_rm = '0;
    logic [5:0]  iss_tag = '0;
    logic [1:0]  slot_release = '0;
    wire  [1:0]  slot_held;
    wire         issue_valid;
    wire         issue_slot;
    wire  [63:0] issue_op_a;
    wire  [63:0] issue_op_b;
    wire         issue_sqrt;
    wire  [2:0]  issue_rm;
    wire  [5:0]  issue_tag;

    ddsu_issue u_issue (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .core_open    (core_open),
        .unit_enable  (unit_enable),
`ifdef SINGLE_ISSUE
        .single_issue (1'b0),
`endif
        .iss_valid    (iss_valid),
        .iss_ready    (iss_ready),
        .iss_op_a     (iss_op_a),
        .iss_op_b     (iss_op_b),
        .iss_sqrt     (iss_sqrt),
        .iss_rm       (iss_rm),
        .iss_tag      (iss_tag),
        .slot_release (slot_release),
        .slot_held    (slot_held),
        .acc_valid    (issue_valid),
        .acc_slot     (issue_slot),
        .acc_op_a     (issue_op_a),
        .acc_op_b     (issue_op_b),
        .acc_sqrt     (issue_sqrt),
        .acc_rm       (issue_rm),
        .acc_tag      (issue_tag)
    );

    // unpack feed and check
    int   unpack_fed = 0;
    int   unpack_checked = 0;
    int   unpack_queue[$];
    logic unpack_run = 1'b0;

    always @(posedge clk) begin
        vector_t v;
        if (unpack_run && unpack_fed < count && ($urandom_range(0, 3) != 0)) begin
            v = vector_at(unpack_fed);
            acc_valid <= 1'b1;
            acc_slot <= unpack_fed[0];
            acc_op_a <= v.op_a;
            acc_op_b <= v.op_b;
            acc_sqrt <= v.sqrt[0];
            acc_rm <= v.rm[2:0];
            acc_tag <= v.tag[5:0];
            unpack_queue.push_back(unpack_fed);
            unpack_fed++;
        end else begin
            acc_valid <= 1'b0;
            acc_op_a <= {$urandom, $urandom};
            acc_op_b <= {$urandom, $urandom};
        end
    end

    // pack records built from unpack's own outputs and the vector's T
    typedef struct packed {
        logic        sqrt;
        logic [2:0]  rm;
        logic [5:0]  tag;
        logic        sign;
        logic        special;
        logic [63:0] special_data;
        logic [4:0]  special_flags;
        logic [67:0] coeff;
        logic        sticky;
        logic [11:0] exp;
        logic [11:0] pref;
    } round_t;

    round_t round_queue[$];
    int     round_index[$];

    always @(posedge clk) begin
        vector_t v;
        round_t r;
        logic [1:0] rm;
        if (unp_valid) begin
            if (unpack_queue.size() == 0) begin
                fail("unpack gave a record that was never fed");
            end else begin
                int n;
                logic [2:0] mapped;
                logic good;
                n = unpack_queue.pop_front();
                v = vector_at(n);
                mapped = (v.rm[2:0] > 3'd4) ? 3'd0 : v.rm[2:0];
                good = (unp_slot == n[0]) && (unp_sqrt == v.sqrt[0]) && (unp_rm == mapped) && (unp_tag == v.tag[5:0]) && (unp_special == v.special[0]);
                if (v.special[0]) begin
                    good = good && (unp_special_data == v.special_data) && (unp_special_flags == v.special_flags[4:0]);
                    good = good && (unp_num == v.num) && (unp_den == v.den) && (unp_seed_index == 10'd0);
                end else begin
                    good = good && (unp_sign == v.sign[0]) && (unp_num == v.num) && (unp_den == v.den);
                    good = good && (unp_exp == v.exp) && (unp_pref_exp == v.pref);
                    good = good && (unp_seed_index == v.index[9:0]) && (unp_seed_field == v.field[1:0]);
                end
                if (good) begin
                    passed++;
                end else begin
                    fail($sformatf("unpack vector %0d a %016h b %016h sqrt %0d: special %0d %016h/%02h num %020h den %020h exp %0d pref %0d index %0d field %0d",
                                   n, v.op_a, v.op_b, v.sqrt, unp_special, unp_special_data, unp_special_flags, unp_num, unp_den,
                                   $signed(unp_exp), $signed(unp_pref_exp), unp_seed_index, unp_seed_field));
                    fail($sformatf("                    expected special %0d %016h/%02h num %020h den %020h exp %0d pref %0d index %0d field %0d",
                                   v.special, v.special_data, v.special_flags, v.num, v.den, $signed(v.exp), $signed(v.pref), v.index, v.field));
                end
                unpack_checked++;
                r.sqrt = unp_sqrt;
                r.rm = unp_rm;
                r.tag = unp_tag;
                r.sign = unp_sign;
                r.special = unp_special;
                r.special_data = unp_special_data;
                r.special_flags = unp_special_flags;
                r.coeff = v.coeff;
                r.sticky = v.sticky[0];
                r.exp = unp_exp;
                r.pref = unp_pref_exp;
                round_queue.push_back(r);
                round_index.push_back(n);
            end
        end
    end

    // pack feed: rnd_* holds while rnd_valid waits for rnd_ready
    int   taken_index[$];
    int   taken_cycle[$];
    int   pack_taken = 0;
    logic pack_gaps = 1'b1;

    always @(posedge clk) begin
        round_t r;
        if (rnd_valid & rnd_ready) begin
            taken_index.push_back(round_index.pop_front());
            taken_cycle.push_back(cycle);
            void'(round_queue.pop_front());
            pack_taken++;
        end
        if (!core_reset_n) begin
            rnd_valid <= 1'b0;
        end else if (rnd_valid & ~rnd_ready) begin
            rnd_valid <= 1'b1;
        end else if (round_queue.size() != 0 && (!pack_gaps || $urandom_range(0, 2) != 0)) begin
            r = round_queue[0];
            rnd_valid <= 1'b1;
            rnd_sqrt <= r.sqrt;
            rnd_rm <= r.rm;
            rnd_tag <= r.tag;
            rnd_sign <= r.sign;
            rnd_special <= r.special;
            rnd_special_data <= r.special_data;
            rnd_special_flags <= r.special_flags;
            rnd_coeff <= r.coeff;
            rnd_sticky <= r.sticky;
            rnd_exp <= r.exp;
            rnd_pref_exp <= r.pref;
        end else begin
            rnd_valid <= 1'b0;
            rnd_coeff <= 68'({$urandom, $urandom, $urandom});
            rnd_exp <= 12'($urandom);
        end
    end

    // result check, with the latency checked while res_ready stays high
    int   pack_checked = 0;
    int   latency_checked = 0;
    int   ready_streak = 0;
    logic ready_random = 1'b1;

    always @(posedge clk) begin
        ready_streak <= res_ready ? ready_streak + 1 : 0;
        res_ready <= ready_random ? ($urandom_range(0, 2) == 0) : 1'b1;
        if (!core_open && res_valid !== 1'b0) begin
            fail("res_valid high while the port is closed");
        end
        if (res_valid & res_ready) begin
            if (taken_index.size() == 0) begin
                fail("pack gave a result that was never taken");
            end else begin
                int n;
                int taken;
                vector_t v;
                n = taken_index.pop_front();
                taken = taken_cycle.pop_front();
                v = vector_at(n);
                if ((res_data == v.result) && (res_flags == v.flags[4:0]) && (res_tag == v.tag[5:0])) begin
                    passed++;
                end else begin
                    fail($sformatf("pack vector %0d a %016h b %016h sqrt %0d rm %0d T %017h sticky %0d exp %0d: %016h/%02h tag %0d, expected %016h/%02h tag %0d",
                                   n, v.op_a, v.op_b, v.sqrt, v.rm, v.coeff, v.sticky, $signed(v.exp), res_data, res_flags, res_tag,
                                   v.result, v.flags, v.tag));
                end
                if (!ready_random && ready_streak > 8) begin
                    latency_checked++;
                    if (cycle - taken != 3) begin
                        fail($sformatf("pack vector %0d offered %0d edges after it was taken, expected 3", n, cycle - taken));
                    end
                end
                pack_checked++;
            end
        end
    end

    // issue unit against a reference of its slots
    logic [1:0]  model_held = 2'b00;
    logic        model_valid = 1'b0;
    logic        model_slot;
    logic [63:0] model_op_a;
    logic [5:0]  model_tag;
    int          issue_checked = 0;
    int          issue_accepted = 0;
    logic        issue_run = 1'b0;

    always @(posedge clk) begin
        logic ready;
        logic accept;
        logic [1:0] release_now;
        logic [1:0] held;
        ready = core_reset_n & unit_enable & ~(model_held[0] & model_held[1]);
        if (issue_run) begin
            issue_checked++;
            if (iss_ready !== (core_open & ready) || slot_held !== model_held) begin
                fail($sformatf("issue ready %b held %b, expected %b %b", iss_ready, slot_held, core_open & ready, model_held));
            end
            if (issue_valid !== model_valid) begin
                fail($sformatf("issue acc_valid %b, expected %b", issue_valid, model_valid));
            end else if (model_valid && (issue_slot !== model_slot || issue_op_a !== model_op_a || issue_tag !== model_tag)) begin
                fail($sformatf("issue slot %b tag %0d, expected %b %0d", issue_slot, issue_tag, model_slot, model_tag));
            end
        end
        accept = iss_valid & ready;
        release_now = slot_release;
        held = model_held & ~release_now;
        if (accept) begin
            issue_accepted++;
            held[model_held[0]] = 1'b1;
        end
        model_valid <= core_reset_n & accept;
        model_slot <= model_held[0];
        model_op_a <= iss_op_a;
        model_tag <= iss_tag;
        model_held <= core_reset_n ? held : 2'b00;

        iss_valid <= issue_run & ($urandom_range(0, 1) == 1);
        iss_op_a <= {$urandom, $urandom};
        iss_tag <= 6'($urandom);
        unit_enable <= issue_run ? ($urandom_range(0, 15) != 0) : unit_enable;
        slot_release <= held & {$urandom_range(0, 7) == 0, $urandom_range(0, 7) == 0};
    end

    // reset edges: ports close at once, nothing survives
    task automatic reset_pulse(input int edges);
        int waited;

        // wait for both ports open, so that closing them is seen
        waited = 0;
        do begin
            @(posedge clk);
            #3;
            waited++;
        end while (!(iss_ready && res_valid) && waited < 1000);
        if (!(iss_ready && res_valid)) begin
            fail("no cycle with both ports open before the reset");
        end
        direct_reset_n = 1'b0;
        #1;
        if (iss_ready !== 1'b0 || res_valid !== 1'b0) begin
            fail($sformatf("ports open with reset asserted: iss_ready %b res_valid %b", iss_ready, res_valid));
        end else begin
            passed++;
        end
        @(negedge core_reset_n);
        #1;
        if (rnd_ready !== 1'b0) begin
            fail("rnd_ready high with the clocked reset asserted");
        end else begin
            passed++;
        end
        repeat (edges) @(posedge clk);
        direct_reset_n <= 1'b1;
        @(posedge core_open);
    endtask

    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while ((unpack_fed < count || unpack_checked < unpack_fed || round_queue.size() != 0 || pack_checked < pack_taken) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
    endtask

    string path;

    initial begin
        if (!$value$plusargs("stimulus=%s", path)) begin
            path = "edge_stimulus.hex";
        end
        for (int n = 0; n < RECORDS; n++) begin
            vectors[n] = '1;
        end
        $readmemh(path, vectors);
        while (count < RECORDS && vectors[count][WIDTH-1-64-64 -: 4] != 4'hF) begin
            count++;
        end
        if (count == 0) begin
            $fatal(1, "no vectors read from %s", path);
        end
        $display("%0d vectors from %s", count, path);

        repeat (3) @(posedge clk);
        direct_reset_n <= 1'b1;
        @(posedge core_open);

        // every vector through unpack and pack, under random back-pressure
        unpack_run = 1'b1;
        issue_run = 1'b1;
        drain(count * 40);

        // latency with res_ready held high
        ready_random = 1'b0;
        pack_gaps = 1'b1;
        unpack_run = 1'b0;
        repeat (20) @(posedge clk);
        unpack_fed = 0;
        unpack_run = 1'b1;
        drain(count * 40);
        unpack_run = 1'b0;

        // reset in mid traffic, then the whole list again
        ready_random = 1'b1;
        unpack_fed = 0;
        unpack_run = 1'b1;
        repeat (300) @(posedge clk);
        unpack_run = 1'b0;
        reset_pulse(3);
        unpack_queue.delete();
        round_queue.delete();
        round_index.delete();
        taken_index.delete();
        taken_cycle.delete();
        pack_checked = 0;
        pack_taken = 0;
        unpack_checked = 0;
        repeat (5) @(posedge clk);
        if (res_valid || unp_valid || result_pending) begin
            fail("a record survived the reset");
        end
        unpack_fed = 0;
        unpack_run = 1'b1;
        drain(count * 40);
        issue_run = 1'b0;

        if (unpack_checked != count || pack_checked != count) begin
            fail($sformatf("last pass checked %0d unpack and %0d pack records of %0d", unpack_checked, pack_checked, count));
        end
        if (latency_checked == 0) begin
            fail("no latency was measured");
        end
        $display("issue: %0d cycles checked, %0d operations accepted", issue_checked, issue_accepted);
        $display("pack: %0d results timed at 3 edges", latency_checked);
        $display("edge_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "edge_tb failed");
        end
        $finish;
    end

endmodule
