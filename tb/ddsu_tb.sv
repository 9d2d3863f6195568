`timescale 1ns/1ps

module ddsu_tb;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic iss_valid = 1'b0;
  logic iss_ready;
  logic [63:0] iss_op_a = '0;
  logic [63:0] iss_op_b = '0;
  logic iss_sqrt = 1'b0;
  logic [2:0] iss_rm = '0;
  logic [5:0] iss_tag = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic [4:0] res_flags;
  logic [5:0] res_tag;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic ring_scan_in = 1'b0;
  logic ring_scan_out;

  ddsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_op_a(iss_op_a),
    .iss_op_b(iss_op_b),
    .iss_sqrt(iss_sqrt),
    .iss_rm(iss_rm),
    .iss_tag(iss_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_flags(res_flags),
    .res_tag(res_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_scan_in(ring_scan_in),
    .ring_scan_out(ring_scan_out)
  );

  // run settings
  string test = "workload";
  string cases_folder = "tests/cases";
  string table_file = "model/seed_table.hex";
  int unsigned seed = 1;
  realtime clk_period = 1.111;
  localparam realtime RING_PERIOD = 5.0;

  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("[%0.3f ns] %0d accepted, %0d returned, %0d removed by core resets, %0d mismatches, %0d ring bytes forwarded",
             $realtime, accepted_total, returned_total, cancelled_total, mismatch_total, forwarded_total);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  always @(error_count)
    if (error_count >= 200) begin
      $display("too many errors, stopping");
      finish_run();
    end

  // xorshift, so that a run repeats whatever the simulator's own generator does
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // clocks
  initial begin : core_clock
    real period;
    realtime high;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    #0.25;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  initial begin : ring_clock
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // vectors: op_a, op_b, sqrt nibble, rm nibble, result, flags
  localparam int VECTOR_SPACE = 8192;
  logic [207:0] vectors[VECTOR_SPACE];
  int vector_count = 0;
  logic [63:0] image[1024];

  function automatic logic [63:0] vector_a(int v);
    return vectors[v][207:144];
  endfunction

  function automatic logic [63:0] vector_b(int v);
    return vectors[v][143:80];
  endfunction

  function automatic logic vector_sqrt(int v);
    return vectors[v][76];
  endfunction

  function automatic logic [2:0] vector_rm(int v);
    return vectors[v][74:72];
  endfunction

  function automatic logic [63:0] vector_result(int v);
    return vectors[v][71:8];
  endfunction

  function automatic logic [4:0] vector_flags(int v);
    return vectors[v][4:0];
  endfunction

  // vector files, one after another
  logic [207:0] loaded[VECTOR_SPACE];
  string file_names[$];
  int file_starts[$];

  task automatic append_vectors(string name, int limit);
    int count;
    for (int v = 0; v < VECTOR_SPACE; v++)
      loaded[v] = '1;
    $readmemh({cases_folder, "/", name, ".hex"}, loaded);
    count = 0;
    while (count < limit && loaded[count][79:76] != 4'hF && vector_count < VECTOR_SPACE) begin
      vectors[vector_count] = loaded[count];
      vector_count++;
      count++;
    end
    if (count == 0)
      fail($sformatf("no vectors in %s/%s.hex", cases_folder, name));
    file_names.push_back({name, ".hex"});
    file_starts.push_back(vector_count - count);
    $display("[%0.3f ns] %s.hex: %0d vectors", $realtime, name, count);
  endtask

  task automatic load_vectors(string name);
    vector_count = 0;
    append_vectors(name, VECTOR_SPACE);
  endtask

  `include "ddsu_tb_decimal.svh"
  `include "ddsu_tb_core.svh"
  `include "ddsu_tb_ring.svh"

  // both resets low from time 0, released between clock edges
  task automatic start_up();
    #23.0;
    ring_rst_n = 1'b1;
    #3.3;
    rst_n = 1'b1;
    ring_step();
    ring_wait_armed();
  endtask

  task automatic enable_unit(string where);
    ring_enable();
    wait_enable(where);
  endtask

  function automatic int first_of_kind(bit sqrt, int after);
    for (int v = after; v < vector_count; v++)
      if (vector_sqrt(v) == sqrt)
        return v;
    return -1;
  endfunction

  // lone operations
  task automatic lone_latencies(int count, output int divide_latency, output int sqrt_latency);
    int latency;
    divide_latency = -1;
    sqrt_latency = -1;
    ready_mode = 0;
    for (int v = 0; v < count && v < vector_count; v++) begin
      int reference;
      lone(v, latency);
      reference = vector_sqrt(v) ? sqrt_latency : divide_latency;
      if (reference >= 0 && latency != reference) begin
        string text;
        describe(v, text);
        fail($sformatf("lone latency %0d, earlier %0d: %s", latency, reference, text));
      end
      if (vector_sqrt(v) && sqrt_latency < 0)
        sqrt_latency = latency;
      if (!vector_sqrt(v) && divide_latency < 0)
        divide_latency = latency;
    end
  endtask

  task automatic print_latencies(int divide_latency, int sqrt_latency);
    if (divide_latency >= 0)
      $display("FIGURE divide_latency_cycles %0d", divide_latency);
    if (sqrt_latency >= 0)
      $display("FIGURE sqrt_latency_cycles %0d", sqrt_latency);
  endtask

  // sustained workload
  task automatic run_workload();
    int divides[$];
    int latency;
    int worst;
    real interval;
    load_vectors("workload");
    start_up();
    boot_table(1'b1);
    enable_unit("enable after boot");

    worst = 0;
    for (int k = 0; k < 4; k++) begin
      int v;
      v = first_of_kind(1'b0, k == 0 ? 0 : divides[$] + 1);
      if (v < 0)
        break;
      divides.push_back(v);
      lone(v, latency);
      if (k > 0 && latency != worst)
        fail($sformatf("lone divide latency %0d, earlier %0d: vector %0d", latency, worst, v));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE divide_latency_cycles %0d", worst);
    if (worst > 56)
      fail($sformatf("lone divide latency %0d cycles, over 56", worst));

    // both slots wait for the multipliers, older slot first (latencies of the cycle model)
    pair(divides[0], divides[1], 4, 39, 46);
    pair(divides[2], divides[3], 21, 39, 43);

    divides.delete();
    for (int v = 0; v < vector_count; v++)
      if (!vector_sqrt(v))
        divides.push_back(v);
    if (divides.size() < 64)
      fail($sformatf("workload.hex holds %0d divides, 64 are needed", divides.size()));
    ready_mode = 0;
    measure = 1'b1;
    measure_count = 0;
    foreach (divides[i])
      issue_queue.push_back(divides[i]);
    wait_drained(200 * divides.size(), "back-to-back divides");
    measure = 1'b0;
    interval = (measure_count > 1) ? real'(measure_last - measure_first) / real'(measure_count - 1) : 0.0;
    $display("FIGURE divide_interval_cycles %0.2f", interval);
    if (interval > 28.0)
      fail($sformatf("back-to-back divides %0.2f cycles apart, over 28", interval));
    $display("FIGURE workload_start_ns %0.1f", measure_first_time);
    $display("FIGURE workload_end_ns %0.1f", measure_last_time);

    for (int v = 0; v < vector_count; v++)
      if (vector_sqrt(v))
        issue_queue.push_back(v);
    wait_drained(20000, "workload square roots");
  endtask

  // one vector file, back to back then stalled
  task automatic run_cases(string name, int lone_count);
    int divide_latency;
    int sqrt_latency;
    int half;
    load_vectors(name);
    need_vectors(0, vector_count);
    start_up();
    boot_table(1'b0);
    enable_unit("enable after boot");
    lone_latencies(lone_count, divide_latency, sqrt_latency);
    print_latencies(divide_latency, sqrt_latency);

    half = vector_count / 2;
    ready_mode = 0;
    issue_range(lone_count, half - lone_count);
    wait_drained(200 * half, "back to back");

    ready_mode = 1;
    ready_percent = 70;
    issue_gap_percent = 20;
    issue_withdraw_percent = 5;
    issue_range(half, vector_count - half);
    wait_drained(300 * (vector_count - half), "with stalls");
  endtask

  // long result stalls, gaps and withdrawn offers
  task automatic run_backpressure();
    int count;
    int first;
    load_vectors("random");
    count = (vector_count < 600) ? vector_count : 600;
    first = (vector_count > count) ? ((seed - 1) * count) % (vector_count - count + 1) : 0;
    need_vectors(first, count);
    start_up();
    boot_table(1'b0);
    enable_unit("enable after boot");
    ready_mode = 2;
    stall_max = 300;
    issue_gap_percent = 30;
    issue_withdraw_percent = 10;
    issue_range(first, count / 2);
    wait_drained(400 * count, "first half");
    ready_mode = 1;
    ready_percent = 20;
    issue_gap_percent = 0;
    issue_withdraw_percent = 0;
    issue_range(first + count / 2, count - count / 2);
    wait_drained(400 * count, "second half");
    $display("[%0.3f ns] at most %0d operations held at once", $realtime, outstanding_peak);
  endtask

  // shuffled vector files under stalls
  task automatic run_mixed();
    int order[$];
    vector_count = 0;
    append_vectors("special", VECTOR_SPACE);
    append_vectors("range", VECTOR_SPACE);
    append_vectors("sqrt", 300);
    append_vectors("exact", 200);
    need_vectors(0, vector_count);
    start_up();
    boot_table(1'b0);
    enable_unit("enable after boot");

    // pairs with square roots, older slot first (latencies of the cycle model)
    begin
      int root;
      int quotient;
      root = first_of_kind(1'b1, file_starts[2]);
      quotient = first_of_kind(1'b0, file_starts[3]);
      if (root < 0 || quotient < 0)
        fail("bench: no square root or divide for the pairs");
      else begin
        pair(root, quotient, 4, 57, 42);
        pair(quotient, root, 9, 39, 61);
        pair(root, root, 14, 54, 61);
      end
    end

    for (int v = 0; v < vector_count; v++)
      order.push_back(v);
    for (int i = vector_count - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    ready_mode = 2;
    stall_max = 60;
    issue_gap_percent = 10;
    issue_withdraw_percent = 5;
    foreach (order[i])
      issue_queue.push_back(order[i]);
    wait_drained(400 * vector_count, "shuffled vectors");
  endtask

  // a reset pin falls a few ps before an edge, just after one or mid-cycle
  function automatic realtime pin_phase(int kind, realtime period);
    case (kind)
      0: return period - 0.003;
      1: return 0.001;
      default: return period / 2.0;
    endcase
  endfunction

  function automatic string phase_name(int kind);
    case (kind)
      0: return "a few ps before";
      1: return "just after";
      default: return "midway between";
    endcase
  endfunction

  function automatic realtime pin_width(int kind);
    case (kind)
      0: return 0.004;
      1: return 0.45;
      2: return 2.4;
      default: return 12.3;
    endcase
  endfunction

  realtime clk_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  // a pin that rises in the time step of an edge of its clock races that edge, so the rise moves 7 ps on
  task automatic clear_of_edge(realtime edge_time, realtime period);
    realtime since;
    since = $realtime - edge_time;
    if (since < 0.002 || since > period - 0.002)
      #0.007;
  endtask

  task automatic core_reset_pulse(int hold, realtime phase);
    @(posedge clk);
    #(phase);
    rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #(phase + 0.2);
    rst_n = 1'b1;
  endtask

  bit core_reset_busy = 1'b0;

  task automatic core_reset_after_byte(int offset, int hold);
    @(last_byte_sampled);
    repeat (offset) @(posedge clk);
    #0.35;
    rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #0.55;
    rst_n = 1'b1;
    core_reset_busy = 1'b0;
  endtask

  // clk edges from the tenth byte of a table write to offering one or two operations, and from there to the
  // reset, so that the pin falls while their seed reads hold off the write at the nominal clocks
  int lookup_accept[4] = '{2, 3, 3, 3};
  int lookup_fall[4] = '{5, 4, 5, 4};
  int lookup_operations[4] = '{2, 1, 2, 2};

  int core_falls_ready = 0;
  int core_falls_result = 0;

  // operations offered accept_offset clk edges after the tenth byte of a table write, so that their seed
  // reads meet the write, and rst_n low from fall_offset edges after that
  task automatic wait_tenth_byte();
    do
      @(byte_sampled);
    while (sent_bytes != 10);
  endtask

  task automatic offer_for_lookups(int accept_offset, int first, int operations);
    repeat (accept_offset) @(posedge clk);
    #0.1;
    for (int i = 0; i < operations; i++)
      issue_queue.push_back(first + i);
  endtask

  task automatic core_reset_in_lookups(int accept_offset, int fall_offset, int first, int operations,
                                       realtime phase, realtime width);
    wait_tenth_byte();
    offer_for_lookups(accept_offset, first, operations);
    repeat (fall_offset) @(posedge clk);
    #(phase);
    core_falls_ready += int'(iss_ready);
    core_falls_result += int'(res_valid);
    rst_n = 1'b0;
    #(width);
    clear_of_edge(clk_edge_time, clk_period);
    rst_n = 1'b1;
    core_reset_busy = 1'b0;
  endtask

  task automatic wait_core_settled();
    wait (!core_reset_busy && rst_n);
    wait_cycles(4);
    ring_step();
  endtask

  // core resets
  task automatic run_core_reset();
    int count;
    int sweep[8];
    logic [63:0] sweep_word[8];
    int holds[4] = '{1, 6, 30, 2};
    int booted[$];
    logic [63:0] word;
    logic [63:0] words[3];
    load_vectors("random");
    count = (vector_count < 240) ? vector_count : 240;
    need_vectors(0, count);
    for (int k = 0; k < 8; k++) begin
      sweep[k] = unused_address(3 * k);
      sweep_word[k] = image[sweep[k]];
      needed[sweep[k]] = 1'b1;
    end
    for (int address = 0; address < 900; address++)
      if (needed[address])
        booted.push_back(address);
    start_up();
    boot_table(1'b0);
    enable_unit("enable after boot");

    // in traffic, iss_valid held
    ready_mode = 1;
    ready_percent = 60;
    expect_edge5_accept = 1'b1;
    issue_range(0, 120);
    for (int r = 0; r < 4; r++) begin
      wait_cycles(80 + random_below(120));
      if (r == 2) begin
        ready_mode = 3;
        wait (res_valid);
        wait_cycles(10);
      end
      core_reset_pulse(holds[r], 0.15 + 0.2 * r);
      ready_mode = 1;
      wait_cycles(6);
    end
    if (edge5_accepts != 4)
      fail($sformatf("%0d of 4 core resets had their first acceptance at edge 5", edge5_accepts));
    wait_drained(100000, "traffic with core resets");
    expect_edge5_accept = 1'b0;
    ring_step();
    check_status(64'h1, '1, "idle after core resets");

    // each cycle offset after a table write
    for (int offset = 0; offset <= 60; offset++) begin
      int k;
      int hold;
      k = offset % 8;
      hold = 1 + (offset * 7) % 23;
      sweep_word[k] = {4'h0, 8'(offset), 20'(random_word()), 32'(random_word())};
      core_reset_busy = 1'b1;
      fork
        core_reset_after_byte(offset, hold);
      join_none
      ring_write(sweep[k], sweep_word[k], 1'(offset), offset % 2 ? 4'(offset) : 4'd0);
      wait_core_settled();
      check_entry(sweep[k], sweep_word[k], $sformatf("core reset %0d cycles after a table write", offset));
    end

    // each cycle offset after a read request, answered while rst_n may still be low
    for (int offset = 0; offset <= 60; offset++) begin
      int address;
      int hold;
      logic [7:0] flag;
      address = booted[(offset * 7) % booted.size()];
      hold = 1 + (offset * 5) % 31;
      core_reset_busy = 1'b1;
      fork
        core_reset_after_byte(offset, hold);
      join_none
      ring_request(address);
      ring_answer(flag, word);
      if (flag != 8'h01 || word != sweep_or_image(address, sweep, sweep_word))
        fail($sformatf("core reset %0d cycles after a read request: word %0d flag %h data %h, expected %h",
                       offset, address, flag, word, sweep_or_image(address, sweep, sweep_word)));
      wait_core_settled();
    end

    // held across three broadcast writes
    expect_edge5_accept = 1'b1;
    ready_mode = 1;
    issue_range(120, 40);
    wait_cycles(60);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    ring_step();
    for (int k = 0; k < 3; k++) begin
      sweep_word[k] = {4'h0, 28'(random_word()), 32'(random_word())};
      ring_write(sweep[k], sweep_word[k], 1'b1, 4'(5 + 4 * k));
    end
    check_status(64'h11, '1, "status with rst_n low");
    @(posedge clk);
    #0.45;
    rst_n = 1'b1;
    wait_cycles(6);
    if (edge5_accepts != 5)
      fail("no acceptance at edge 5 after the reset held across table writes");
    ring_step();
    for (int k = 0; k < 8; k++)
      check_entry(sweep[k], sweep_word[k], "table read-back after the core resets");
    wait_drained(100000, "traffic after the long reset");

    // rst_n at three phases of the clk period while a table write waits for seed reads, a result waiting
    expect_edge5_accept = 1'b1;
    begin
      int accepts_before;
      accepts_before = edge5_accepts;
      for (int c = 0; c < 12; c++) begin
        int k;
        int j;
        k = c % 8;
        j = c % 4;
        sweep_word[k] = {4'h0, 8'(96 + c), 20'(random_word()), 32'(random_word())};
        ready_mode = 3;
        issue_queue.push_back((c * 37) % count);
        wait (res_valid);
        core_reset_busy = 1'b1;
        fork
          core_reset_in_lookups(lookup_accept[j], lookup_fall[j], (c * 11) % (count - 2), lookup_operations[j],
                                pin_phase(c / 4, clk_period), pin_width((c + c / 4) % 4));
        join_none
        ring_write(sweep[k], sweep_word[k], 1'(c), c % 2 ? 4'(c) : 4'd0);
        wait_core_settled();
        ready_mode = 0;
        check_entry(sweep[k], sweep_word[k], $sformatf("rst_n low %s clk edges while a table write waited",
                                                       phase_name(c / 4)));
        wait_drained(20000, $sformatf("operations after rst_n fell %s clk edges", phase_name(c / 4)));
      end
      if (edge5_accepts != accepts_before + 12)
        fail($sformatf("%0d of 12 resets at a phase of the clk period had their first acceptance at edge 5",
                       edge5_accepts - accepts_before));
      if (core_falls_ready == 0 || core_falls_result == 0)
        fail($sformatf("bench: rst_n fell %0d times with iss_ready high and %0d with res_valid high",
                       core_falls_ready, core_falls_result));
    end

    // results waiting when rst_n falls
    expect_edge5_accept = 1'b0;
    ready_mode = 3;
    issue_range(160, count - 160);
    wait (res_valid);
    wait_cycles(40);
    core_reset_pulse(3, 0.5);
    ready_mode = 1;
    ready_percent = 80;
    wait_drained(100000, "traffic after a reset with results waiting");
    ring_step();
    check_status(64'h1, '1, "idle at the end");
    foreach (booted[i])
      check_entry(booted[i], sweep_or_image(booted[i], sweep, sweep_word), "table read-back at the end");
  endtask

  function automatic logic [63:0] sweep_or_image(int address, int sweep[8], logic [63:0] sweep_word[8]);
    for (int k = 0; k < 8; k++)
      if (sweep[k] == address)
        return sweep_word[k];
    return image[address];
  endfunction

  bit ring_reset_busy = 1'b0;
  int ring_falls_open = 0;

  // operations offered accept_offset clk edges after the tenth byte of a table write, and ring_rst_n low
  // from fall_offset edges of clk after that byte, or of ring_clk after the last byte of the write
  task automatic ring_reset_in_lookups(int accept_offset, int first, int operations, bit on_ring_clk,
                                       int fall_offset, realtime phase, realtime width);
    wait_tenth_byte();
    fork
      offer_for_lookups(accept_offset, first, operations);
      begin
        if (on_ring_clk)
          repeat (1 + fall_offset) @(posedge ring_clk);
        else
          repeat (fall_offset) @(posedge clk);
        #(phase);
        ring_falls_open += int'(ring_out_valid);
        ring_rst_n = 1'b0;
        #(width);
        clear_of_edge(ring_edge_time, RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
    ring_reset_busy = 1'b0;
  endtask

  // ring resets
  task automatic run_ring_reset();
    int count;
    int target;
    int spare;
    logic [63:0] spare_word;
    logic [63:0] word;
    logic [63:0] previous;
    logic [63:0] read_back;
    byte_list cut;
    load_vectors("random");
    count = (vector_count < 64) ? vector_count : 64;
    need_vectors(0, count);
    target = unused_address(0);
    spare = unused_address(1);
    needed[target] = 1'b1;
    needed[spare] = 1'b1;
    start_up();
    boot_table(1'b0);
    enable_unit("enable after boot");

    // in traffic, then the first packet allowed
    ready_mode = 1;
    ready_percent = 80;
    issue_range(0, 40);
    wait_cycles(150);
    ring_reset_pulse(3);
    ring_step();
    ring_wait_armed();
    check_status(64'h0, 64'hFFFF_FFFF_FFFF_FFF1, "first packet after a ring reset in traffic");
    wait_in_flight(5000, "a ring reset");
    if (issue_queue.size() == 0 && !issue_offered)
      fail("bench: no operation left waiting for the enable");
    wait_cycles(100);
    ring_step();
    check_status(64'h0, '1, "status with the enable clear");
    enable_unit("enable after a ring reset in traffic");
    wait_drained(100000, "traffic after a ring reset");

    // table write cut at each byte
    for (int k = 0; k <= 10; k++) begin
      ring_send_cut(write_packet(target, 64'h4001_4001_4001_4001, 1'b1, 4'd0, 6'd0), k, 1 + k % 2);
      spare_word = {4'h0, 8'(k), 20'(random_word()), 32'(random_word())};
      ring_write(spare, spare_word, 1'(k), k % 2 ? 4'(k) : 4'd0);
      check_entry(target, image[target], $sformatf("table write cut by a ring reset at byte %0d", k));
      check_entry(spare, spare_word, $sformatf("first table write after a cut at byte %0d", k));
      check_status(64'h0, '1, $sformatf("enable after a table write cut at byte %0d", k));
      enable_unit($sformatf("enable after a table write cut at byte %0d", k));
    end

    // control write cut at each byte, its extra bytes shaped like control writes
    cut = bytes_of2(header(OP_CONTROL, 1'b0, 4'd0), 8'h01);
    repeat (3) begin
      cut.push_back(header(OP_CONTROL, 1'(random_word()), 4'd0));
      cut.push_back(8'h01);
    end
    for (int k = 0; k < 8; k++) begin
      ring_send_cut(cut, k, 1 + k % 2);
      spare_word = {4'h0, 8'(16 + k), 20'(random_word()), 32'(random_word())};
      ring_write(spare, spare_word, 1'(k), k % 2 ? 4'(k) : 4'd0);
      check_entry(spare, spare_word, $sformatf("first table write after a control write cut at byte %0d", k));
      check_status(64'h0, '1, $sformatf("enable after a control write cut at byte %0d", k));
      enable_unit($sformatf("enable after a control write cut at byte %0d", k));
    end

    // during a table write transfer, whole word or nothing
    previous = image[target];
    for (int t = 0; t <= 10; t++) begin
      word = {4'h0, 8'(32 + t), 20'(random_word()), 32'(random_word())};
      ring_wait_transfer(11);
      ring_send_cut(write_packet(target, word, 1'b1, 4'd0, 6'd0), 11 + t, 1);
      last_transfer_cycle = last_byte_cycle;
      read_entry(target, read_back, $sformatf("ring reset %0d cycles after a table write", t));
      if (read_back != word && read_back != previous)
        fail($sformatf("ring reset %0d cycles after a table write: word %0d reads %h, expected %h or %h",
                       t, target, read_back, word, previous));
      previous = read_back;
    end
    ring_write(target, image[target]);
    check_entry(target, image[target], "table word restored");

    // ring_rst_n at three phases of the clk period while the write waits for seed reads, and at three of the
    // ring_clk period with seed reads running, both while the packet's extra bytes pass
    begin
      int written;
      written = 0;
      previous = image[target];
      enable_unit("enable before ring resets at a phase of the clock period");
      for (int c = 0; c < 18; c++) begin
        byte_list packet;
        bit on_ring_clk;
        int kind;
        int j;
        int accept_offset;
        int operations;
        int fall_offset;
        realtime phase;
        string where;
        on_ring_clk = c >= 12;
        kind = on_ring_clk ? c % 3 : c / 4;
        j = c % 4;
        phase = pin_phase(kind, on_ring_clk ? RING_PERIOD : clk_period);
        where = $sformatf("ring reset %s %s edges", phase_name(kind), on_ring_clk ? "ring_clk" : "clk");
        accept_offset = on_ring_clk ? 3 : lookup_accept[j];
        operations = on_ring_clk ? 2 : lookup_operations[j];
        fall_offset = on_ring_clk ? int'(kind == 1) : lookup_accept[j] + lookup_fall[j];
        word = {4'h0, 8'(48 + c), 20'(random_word()), 32'(random_word())};
        packet = write_packet(target, word, 1'(c), c % 2 ? 4'(c) : 4'd0, 6'd0);
        repeat (6)
          packet.push_back(8'(random_word()));
        ring_wait_transfer(11);
        ring_reset_busy = 1'b1;
        fork
          ring_reset_in_lookups(accept_offset, (c * 5) % (count - 2), operations, on_ring_clk, fall_offset, phase,
                                pin_width((c + c / 4) % 4));
        join_none
        ring_send(packet);
        wait (!ring_reset_busy);
        ring_step();
        ring_wait_armed();
        last_transfer_cycle = last_byte_cycle - 6;
        read_entry(target, read_back, where);
        if (read_back != word && read_back != previous)
          fail($sformatf("%s: word %0d reads %h, expected %h or %h", where, target, read_back, word, previous));
        if (read_back == word)
          written++;
        previous = read_back;
        wait_in_flight(5000, where);
        check_status(64'h0, 64'h1, {"enable after a ", where});
        enable_unit({"enable after a ", where});
        wait_drained(20000, {"operations after a ", where});
      end
      $display("[%0.3f ns] %0d of 18 table writes met by a ring reset were written", $realtime, written);
      if (ring_falls_open == 0)
        fail("bench: ring_rst_n never fell with ring_out_valid high");
    end
    ring_write(target, image[target]);
    check_entry(target, image[target], "table word restored");

    // during a read transfer
    for (int t = 0; t <= 10; t++) begin
      byte_list request;
      request = bytes_of2(header(OP_REQUEST, 1'b0, 4'd0), {6'd0, 2'(spare >> 8)});
      request.push_back(8'(spare));
      ring_wait_transfer(3);
      ring_send_cut(request, 3 + t, 1 + t % 3);
      last_transfer_cycle = last_byte_cycle;
      check_entry(spare, spare_word, $sformatf("read after a ring reset %0d cycles into a read transfer", t));
    end

    check_status(64'h0, '1, "status before the last enable");
    enable_unit("last enable");
    ready_mode = 1;
    issue_range(40, count - 40);
    wait_drained(100000, "traffic at the end");
  endtask

  // ring protocol
  task automatic run_ring();
    int count;
    int spare[8];
    logic [63:0] words[8];
    logic [63:0] word;
    logic [7:0] flag;
    byte_list bytes;
    int unsigned request_end;
    load_vectors("random");
    count = (vector_count < 100) ? vector_count : 100;
    need_vectors(0, count);
    for (int k = 0; k < 8; k++)
      spare[k] = unused_address(5 * k);
    start_up();
    check_status(64'h0, '1, "status before the enable");
    boot_table(1'b1);
    ring_control({7'h55, 1'b1}, 1'b1, 4'd7);
    wait_enable("broadcast enable with a hop count");
    ring_step();
    check_status(64'h1, '1, "idle status");

    // whole table read-back
    for (int address = 0; address < 900; address++)
      check_entry(address, image[address], "table read-back");

    // packets for other nodes
    ring_wait_transfer(11);
    ring_send(write_packet(spare[0], 64'h0123_4567_89ab_cdef, 1'b0, 4'd3, 6'd0));
    check_entry(spare[0], image[spare[0]], "table write with hop count 3, not broadcast");
    ring_control(8'h00, 1'b0, 4'd2);
    wait_cycles(30);
    if (!iss_ready)
      fail("control write with hop count 2 cleared the enable");
    ring_step();
    check_status(64'h1, '1, "after a control write for another node");
    check_entry(5, image[5], "read before a request for another node");
    ring_request(7, 4'd1);
    ring_idle(10);
    ring_read(flag, word);
    if (flag != 8'h01 || word != image[5])
      fail($sformatf("read after a request with hop count 1: flag %h data %h, expected 01 and %h", flag, word,
                     image[5]));
    ring_read(flag, word, 4'd4);
    ring_read(flag, word, 4'd15);
    ring_send(bytes_of1(header(OP_STATUS, 1'b1, 4'd5)));
    ring_idle(10);
    ring_read(flag, word);
    if (flag != 8'h01 || word != image[5])
      fail($sformatf("read after a broadcast status request with hop count 5: flag %h data %h, expected 01 and %h",
                     flag, word, image[5]));

    // reserved opcodes, shaped like a write to word 5
    for (int k = 0; k < 9; k++) begin
      logic [2:0] opcode;
      opcode = (k % 3 == 0) ? 3'd0 : (k % 3 == 1) ? 3'd6 : 3'd7;
      bytes = write_packet(5, 64'h0fed_cba9_8765_4321, 1'(k), 4'd0, 6'd0);
      bytes[0] = header(opcode, 1'(k), 4'd0);
      while (bytes.size() > 1 + (k * 5) % 12)
        void'(bytes.pop_back());
      ring_send(bytes);
    end
    check_entry(5, image[5], "after reserved opcodes");
    check_status(64'h1, '1, "after reserved opcodes");

    // packets cut short
    for (int length = 1; length <= 10; length++) begin
      bytes = write_packet(spare[1], 64'h0bad_0bad_0bad_0bad, 1'b1, 4'd0, 6'd0);
      while (bytes.size() > length)
        void'(bytes.pop_back());
      ring_send(bytes);
    end
    check_entry(spare[1], image[spare[1]], "after table writes cut short");
    ring_send(bytes_of2(header(OP_REQUEST, 1'b0, 4'd0), 8'h00));
    ring_send(bytes_of1(header(OP_REQUEST, 1'b0, 4'd0)));
    ring_idle(10);
    ring_read(flag, word);
    if (flag != 8'h01 || word != image[spare[1]])
      fail($sformatf("read after requests cut short: flag %h data %h, expected 01 and %h", flag, word,
                     image[spare[1]]));
    ring_send(bytes_of1(header(OP_CONTROL, 1'b0, 4'd0)));
    wait_cycles(30);
    if (!iss_ready)
      fail("control write cut short cleared the enable");
    ring_step();

    // extra bytes after a table write
    bytes = write_packet(spare[2], 64'h0aaa_5555_3333_cccc, 1'b1, 4'd0, 6'd0);
    bytes.push_back(8'h40);
    bytes.push_back(8'h00);
    ring_wait_transfer(13);
    ring_send(bytes);
    last_transfer_cycle = last_byte_cycle - 2;
    check_entry(spare[2], 64'h0aaa_5555_3333_cccc, "table write with two extra bytes");
    ring_write(spare[2], image[spare[2]]);
    check_entry(spare[2], image[spare[2]], "table word restored");
    check_status(64'h1, '1, "after a packet with extra bytes");

    // words above the used range
    for (int k = 0; k < 3; k++) begin
      words[k] = {4'h0, 28'(random_word()), 32'(random_word())};
      ring_write(900 + 61 * k, words[k], 1'b1, 4'(k));
    end
    for (int k = 0; k < 3; k++)
      check_entry(900 + 61 * k, words[k], "word above the used range");

    // other packets during a write transfer
    word = {4'h0, 28'(random_word()), 32'(random_word())};
    ring_wait_transfer(11);
    ring_send(write_packet(spare[4], word, 1'b0, 4'd0, 6'd0));
    last_transfer_cycle = last_byte_cycle;
    bytes = write_packet(spare[5], 64'h0123_4567_89ab_cdef, 1'b0, 4'd0, 6'd0);
    bytes[0] = header(OP_READ, 1'b0, 4'd2);
    ring_send(bytes);
    ring_send(bytes_of2(header(OP_CONTROL, 1'b0, 4'd3), 8'h00));
    check_entry(spare[4], word, "table write followed by packets for other nodes");
    check_entry(spare[5], image[spare[5]], "address carried by a read packet for another node");
    ring_write(spare[4], image[spare[4]]);

    // read packet too early
    ring_request(spare[3]);
    request_end = last_byte_cycle;
    ring_read(flag, word);
    if (flag[7:1] != 7'd0 || (flag[0] && word != image[spare[3]]))
      fail($sformatf("early read: flag %h data %h, table word %h", flag, word, image[spare[3]]));
    while (ring_cycle < request_end + 10)
      ring_step();
    ring_read(flag, word);
    if (flag != 8'h01 || word != image[spare[3]])
      fail($sformatf("read 10 cycles after its request: flag %h data %h, expected 01 and %h", flag, word,
                     image[spare[3]]));

    // both slots held, results waiting
    ready_mode = 3;
    issue_range(0, 24);
    begin
      int low;
      int unsigned start;
      low = 0;
      start = cycle;
      while (low < 300 && cycle - start < 20000) begin
        @(posedge clk);
        low = iss_ready ? 0 : low + 1;
      end
      if (low < 300)
        fail("iss_ready never stayed low with res_ready held low");
    end
    ring_step();
    check_status(64'hF, '1, "status with both slots held and results waiting");
    ready_mode = 0;
    wait_drained(20000, "traffic held by res_ready");
    ring_step();
    check_status(64'h1, '1, "status after the results were taken");

    // one slot held, then one result waiting
    ready_mode = 3;
    begin
      int sqrt_vector;
      int accepted_before;
      logic [63:0] status;
      sqrt_vector = first_of_kind(1'b1, 0);
      if (sqrt_vector < 0)
        sqrt_vector = 0;
      accepted_before = accepted_total;
      issue_queue.push_back(sqrt_vector);
      while (accepted_total == accepted_before)
        @(posedge clk);
      ring_status(flag, status);
      if (flag != 8'h01 || (status != 64'h3 && status != 64'h5))
        fail($sformatf("status with one operation in a slot: flag %h status %h, expected 3 or 5", flag, status));
      wait_cycles(200);
      ring_step();
      check_status(64'h9, '1, "status with one result waiting");
    end
    ready_mode = 0;
    wait_drained(2000, "one operation");

    // table access under traffic
    ready_mode = 1;
    ready_percent = 70;
    issue_gap_percent = 30;
    issue_range(24, count - 24);
    for (int k = 0; k < 8; k++) begin
      words[k] = {4'h0, 28'(random_word()), 32'(random_word())};
      ring_write(spare[k], words[k], 1'(k), k % 2 ? 4'(k) : 4'd0);
    end
    for (int k = 0; k < 8; k++)
      check_entry(spare[k], words[k], "written under traffic");
    check_status(64'h1, 64'hFFFF_FFFF_FFFF_FFF1, "status under traffic");
    for (int k = 0; k < 8; k++)
      ring_write(spare[k], image[spare[k]]);
    for (int k = 0; k < 8; k++)
      check_entry(spare[k], image[spare[k]], "restored under traffic");
    wait_drained(100000, "traffic with table writes");
    issue_gap_percent = 0;

    // enable cleared under traffic
    ready_mode = 1;
    ready_percent = 50;
    issue_range(0, 40);
    wait_cycles(100);
    ring_step();
    ring_control(8'h00, 1'b1, 4'd9);
    wait_in_flight(5000, "the enable was cleared");
    if (issue_queue.size() == 0 && !issue_offered)
      fail("bench: no operation left waiting for the enable");
    ring_step();
    check_status(64'h0, '1, "status after clearing the enable");
    ring_control(8'h81, 1'b1, 4'd6);
    wait_enable("enable by a broadcast control write");
    wait_drained(100000, "traffic after the enable was set again");

    // overrun, cleared by a ring reset
    ring_step();
    ring_wait_transfer(11);
    ring_send(write_packet(spare[0], image[spare[0]], 1'b1, 4'd0, 6'd0));
    ring_send(bytes_of1(header(OP_STATUS, 1'b0, 4'd0)));
    last_transfer_cycle = last_byte_cycle;
    check_status(64'h21, '1, "status after an overrun");

    // the read-back register keeps the status through a later table write
    ring_write(spare[0], image[spare[0]]);
    ring_read(flag, word);
    if (flag != 8'h01 || word != 64'h21)
      fail($sformatf("read after a table write that followed a status request: flag %h data %h, expected 01 and 21",
                     flag, word));
    ring_idle(10);
    ring_read(flag, word);
    if (flag != 8'h01 || word != 64'h21)
      fail($sformatf("second read after a table write: flag %h data %h, expected 01 and 21", flag, word));
    ring_reset_pulse(2);
    ring_step();
    ring_wait_armed();
    check_status(64'h0, '1, "status after a ring reset");

    // a packet one cycle too early after a ring reset is neither decoded nor forwarded
    for (int k = 0; k < 2; k++) begin
      ring_reset_early(bytes_of2(header(OP_CONTROL, 1'(k), 4'd0), 8'h01), 1 + k);
      wait_cycles(30);
      if (iss_ready)
        fail("control write in the first cycle after a ring reset set the enable");
      check_status(64'h0, '1, "status after a control write one cycle too early");
    end
    enable_unit("enable after the ring reset");
    ring_step();
    check_status(64'h1, '1, "status at the end");
  endtask

  initial begin : run
    realtime watchdog;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("table=%s", table_file));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    for (int address = 0; address < 1024; address++)
      image[address] = '1;
    $readmemh(table_file, image);
    if (image[0][63:60] != 4'h0 || image[899][63:60] != 4'h0)
      fail($sformatf("seed table %s not loaded", table_file));
    $display("[%0.3f ns] test %s, seed %0d, clk period %0.3f ns", $realtime, test, seed, clk_period);
    case (test)
      "workload": watchdog = 400_000.0;
      "ring": watchdog = 600_000.0;
      default: watchdog = 500_000.0;
    endcase
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog));
        finish_run();
      end
    join_none
    // each run task is called once, since the simulator copies a task into every place that calls it
    if (test == "workload")
      run_workload();
    else if (test == "random" || test == "sqrt" || test == "special" || test == "range" || test == "exact")
      run_cases(test, test == "special" ? 16 : 4);
    else if (test == "backpressure")
      run_backpressure();
    else if (test == "mixed")
      run_mixed();
    else if (test == "core_reset")
      run_core_reset();
    else if (test == "ring_reset")
      run_ring_reset();
    else if (test == "ring")
      run_ring();
    else
      fail($sformatf("unknown test %s", test));
    wait_drained(20000, "end of run");
    wait_cycles(20);
    finish_run();
  end

endmodule
