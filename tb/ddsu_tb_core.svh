localparam realtime ISSUE_SKEW = 0.2;
localparam realtime READY_SKEW = 0.4;

int unsigned cycle = 0;

always @(posedge clk)
  cycle <= cycle + 1;

// issue side
int issue_queue[$];
bit issue_offered = 1'b0;
int offer_vector = 0;
logic [5:0] offer_tag = '0;
logic [5:0] next_tag = '0;
int issue_gap_percent = 0;
int issue_withdraw_percent = 0;

// scoreboard by tag
bit outstanding[64];
int outstanding_count = 0;
int outstanding_peak = 0;
int expect_vector[64];
int unsigned accept_cycle[64];
int unsigned blocked_until[64];
int accepted_total = 0;
int returned_total = 0;
int cancelled_total = 0;
int mismatch_total = 0;
int last_latency = 0;
int result_latency[64];

// result side
int ready_mode = 0;
int ready_percent = 100;
int stall_max = 0;
int unsigned res_valid_since = 0;
bit result_waiting = 1'b0;
logic [74:0] result_held = '0;

// throughput window
bit measure = 1'b0;
int measure_count = 0;
int unsigned measure_first = 0;
int unsigned measure_last = 0;
realtime measure_first_time = 0.0;
realtime measure_last_time = 0.0;

// reset and enable state
bit core_reset_event = 1'b0;
bit core_pin_event = 1'b0;
bit core_released = 1'b0;
int unsigned core_release_cycle = 0;
bit enable_clear = 1'b1;
int unsigned enable_write_cycle = 0;
bit enable_seen = 1'b0;
int unsigned enable_rise_cycle = 0;
int unsigned enable_clear_from = 2;
bit expect_edge5_accept = 1'b0;
int edge5_accepts = 0;

initial
  for (int t = 0; t < 64; t++) begin
    outstanding[t] = 1'b0;
    expect_vector[t] = 0;
    accept_cycle[t] = 0;
    blocked_until[t] = 0;
  end

// tags removed by a core reset stay unused for a while, so a stale result cannot match a new operation
function automatic logic [5:0] allocate_tag();
  logic [5:0] tag;
  for (int k = 0; k < 64; k++) begin
    tag = next_tag;
    next_tag = next_tag + 6'd1;
    if (!outstanding[tag] && cycle >= blocked_until[tag])
      return tag;
  end
  fail("64 operations accepted and not returned");
  return tag;
endfunction

function automatic string vector_text(int v);
  int file;
  file = 0;
  for (int i = 0; i < file_starts.size(); i++)
    if (file_starts[i] <= v)
      file = i;
  return $sformatf("%s vector %0d (%s)", file_names[file], v - file_starts[file],
                   operation_text(vector_a(v), vector_b(v), vector_sqrt(v), vector_rm(v)));
endfunction

// text of a vector, worked out in one process of its own so that the decoding is compiled once
int describe_request = 0;
string described = "";

initial
  forever begin
    wait (describe_request != 0);
    described = vector_text(describe_request - 1);
    describe_request = 0;
  end

task automatic describe(int v, output string text);
  describe_request = v + 1;
  wait (describe_request == 0);
  text = described;
endtask

// operands are sampled only at the accepting edge, so anything else is driven while idle
initial begin : issue_driver
  bit withdrawn;
  forever begin
    @(posedge clk);
    if (iss_valid && iss_ready)
      issue_offered = 1'b0;
    #(ISSUE_SKEW);
    if (!issue_offered && issue_queue.size() > 0 && random_below(100) >= issue_gap_percent) begin
      offer_vector = issue_queue.pop_front();
      offer_tag = allocate_tag();
      issue_offered = 1'b1;
    end
    withdrawn = issue_offered && random_below(100) < issue_withdraw_percent;
    if (issue_offered && !withdrawn) begin
      iss_valid = 1'b1;
      iss_op_a = vector_a(offer_vector);
      iss_op_b = vector_sqrt(offer_vector) ? {random_word(), random_word()} : vector_b(offer_vector);
      iss_sqrt = vector_sqrt(offer_vector);
      iss_rm = vector_rm(offer_vector);
      iss_tag = offer_tag;
    end else begin
      iss_valid = 1'b0;
      iss_op_a = {random_word(), random_word()};
      iss_op_b = {random_word(), random_word()};
      iss_sqrt = random_word() % 2;
      iss_rm = 3'(random_word());
      iss_tag = 6'(random_word());
    end
  end
end

initial begin : result_consumer
  int stall;
  stall = 0;
  forever begin
    @(posedge clk);
    #(READY_SKEW);
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = random_below(100) < ready_percent;
      2:
        if (stall > 0) begin
          stall--;
          res_ready = 1'b0;
        end else if (random_below(100) < 6) begin
          stall = random_below(stall_max + 1);
          res_ready = 1'b0;
        end else
          res_ready = 1'b1;
      default: res_ready = 1'b0;
    endcase
  end
end

function automatic void check_result();
  int v;
  logic [5:0] tag;
  tag = res_tag;
  if (!outstanding[tag]) begin
    if (cycle < blocked_until[tag])
      fail($sformatf("result with tag %0d of an operation accepted before the core reset", tag));
    else
      fail($sformatf("result with tag %0d that is not outstanding (duplicate or never accepted): %h flags %b",
                     tag, res_data, res_flags));
    return;
  end
  v = expect_vector[tag];
  if (res_data !== vector_result(v) || res_flags !== vector_flags(v)) begin
    mismatch_total++;
    fail($sformatf("mismatch %s: res_data %h (%s) flags %b, expected %h (%s) flags %b", vector_text(v),
                   res_data, decimal_text(res_data), res_flags, vector_result(v), decimal_text(vector_result(v)),
                   vector_flags(v)));
  end
  outstanding[tag] = 1'b0;
  outstanding_count--;
  returned_total++;
  last_latency = int'(res_valid_since - accept_cycle[tag]) - 1;
  result_latency[tag] = last_latency;
  if (measure) begin
    if (measure_count == 0) begin
      measure_first = cycle;
      measure_first_time = $realtime;
    end
    measure_last = cycle;
    measure_last_time = $realtime;
    measure_count++;
  end
endfunction

always @(posedge clk) begin : core_monitor
  // reset rules, judged once the reset has acted
  if (cycle >= 2 && !rst_n) begin
    if (iss_ready)
      fail("iss_ready high while rst_n is low");
    if (res_valid)
      fail("res_valid high while rst_n is low");
  end
  if (rst_n && core_released) begin
    if (cycle - core_release_cycle <= 3 && (iss_ready || res_valid))
      fail($sformatf("iss_ready %b res_valid %b at edge %0d after rst_n rose", iss_ready, res_valid,
                     cycle - core_release_cycle + 1));
    if (cycle == core_release_cycle + 4 && !enable_clear && ring_rst_n) begin
      if (!iss_ready)
        fail("iss_ready low at edge 5 after rst_n rose, with the enable set");
      else if (iss_valid)
        edge5_accepts++;
      else if (expect_edge5_accept)
        fail("bench: no operation offered at edge 5");
    end
  end
  if (enable_clear && cycle >= enable_clear_from && iss_ready)
    fail("iss_ready high while the enable is clear");
  if (iss_ready && !enable_seen) begin
    enable_seen = 1'b1;
    enable_rise_cycle = cycle;
  end

  // acceptance
  if (iss_valid && iss_ready && rst_n) begin
    if (outstanding[offer_tag])
      fail($sformatf("bench: tag %0d offered twice", offer_tag));
    outstanding[offer_tag] = 1'b1;
    expect_vector[offer_tag] = offer_vector;
    accept_cycle[offer_tag] = cycle;
    outstanding_count++;
    accepted_total++;
    if (outstanding_count > outstanding_peak)
      outstanding_peak = outstanding_count;
  end

  // result port
  if (res_valid && !result_waiting)
    res_valid_since = cycle;
  if (result_waiting && !core_reset_event && rst_n) begin
    if (!res_valid)
      fail($sformatf("res_valid fell without a transfer (tag %0d)", result_held[5:0]));
    else if ({res_data, res_flags, res_tag} != result_held)
      fail($sformatf("result changed while res_ready was low: %h %b tag %0d, then %h %b tag %0d",
                     result_held[74:11], result_held[10:6], result_held[5:0], res_data, res_flags, res_tag));
  end
  if (res_valid && res_ready && rst_n)
    check_result();
  result_waiting = res_valid && !res_ready && rst_n;
  result_held = {res_data, res_flags, res_tag};
  core_reset_event = 1'b0;
end

// a core reset removes every operation accepted before it
always @(negedge rst_n)
  if ($realtime > 1.0) begin
    core_reset_event = 1'b1;
    for (int t = 0; t < 64; t++)
      if (outstanding[t]) begin
        outstanding[t] = 1'b0;
        blocked_until[t] = cycle + 4000;
        issue_queue.push_back(expect_vector[t]);
        cancelled_total++;
      end
    outstanding_count = 0;
    // 1 ps is the bench's precision, so this is the first time step after the fall
    #0.001;
    if (iss_ready || res_valid)
      fail($sformatf("iss_ready %b res_valid %b just after rst_n fell", iss_ready, res_valid));
  end

always @(posedge rst_n) begin
  core_released = 1'b1;
  core_release_cycle = cycle;
end

always @(posedge rst_n or negedge rst_n or posedge ring_rst_n or negedge ring_rst_n)
  core_pin_event = 1'b1;

// no output may follow an input of the same cycle
initial begin : core_output_stability
  logic [76:0] result_first;
  logic [76:0] result_second;
  logic ready_first;
  logic ready_second;
  logic consumer_second;
  bit sampled;
  sampled = 1'b0;
  forever begin
    @(posedge clk);
    if (sampled && !core_pin_event) begin
      if ({res_valid, res_valid ? {res_data, res_flags, res_tag} : 76'd0} != result_second)
        fail("result port changed between clock edges after res_ready changed");
      if (iss_ready != ready_second && res_ready == consumer_second)
        fail($sformatf("iss_ready changed between clock edges: %b then %b, res_ready %b", ready_second, iss_ready, res_ready));
    end
    #0.1;
    core_pin_event = 1'b0;
    ready_first = iss_ready;
    result_first = {res_valid, res_valid ? {res_data, res_flags, res_tag} : 76'd0};
    #(ISSUE_SKEW);
    ready_second = iss_ready;
    consumer_second = res_ready;
    result_second = {res_valid, res_valid ? {res_data, res_flags, res_tag} : 76'd0};
    sampled = 1'b1;
    if (!core_pin_event) begin
      if (ready_second != ready_first)
        fail("iss_ready changed between clock edges after iss_valid or the operands changed");
      if (result_second != result_first)
        fail("result port changed between clock edges after iss_valid or the operands changed");
    end
  end
end

task automatic wait_cycles(int count);
  repeat (count) @(posedge clk);
endtask

task automatic issue_range(int first, int count);
  for (int v = first; v < first + count && v < vector_count; v++)
    issue_queue.push_back(v);
endtask

// everything queued is accepted and every accepted operation has returned
// operations already accepted, while later ones may wait for the enable
task automatic wait_in_flight(int limit, string where);
  int unsigned start;
  start = cycle;
  while (outstanding_count > 0 && cycle - start < limit)
    @(posedge clk);
  if (outstanding_count > 0)
    fail($sformatf("%0d operations in flight did not finish after %s", outstanding_count, where));
endtask

task automatic wait_drained(int limit, string where);
  int unsigned start;
  start = cycle;
  while ((issue_queue.size() > 0 || issue_offered || outstanding_count > 0) && cycle - start < limit)
    @(posedge clk);
  if (issue_queue.size() > 0 || issue_offered || outstanding_count > 0) begin
    fail($sformatf("%s: not drained after %0d cycles, %0d queued, %0d outstanding, iss_ready %b res_valid %b",
                   where, limit, issue_queue.size() + int'(issue_offered), outstanding_count, iss_ready, res_valid));
    for (int t = 0; t < 64; t++)
      if (outstanding[t]) begin
        string text;
        describe(expect_vector[t], text);
        $display("  lost: tag %0d accepted at cycle %0d, %s", t, accept_cycle[t], text);
      end
    finish_run();
  end
endtask

task automatic wait_ready(int limit, string where);
  int unsigned start;
  start = cycle;
  @(posedge clk);
  while (!iss_ready && cycle - start < limit)
    @(posedge clk);
  if (!iss_ready)
    fail($sformatf("%s: iss_ready still low after %0d cycles", where, limit));
endtask

// iss_ready rises 2 to 4 cycles after the storing ring edge, at most one ring cycle after the last byte
task automatic wait_enable(string where);
  int unsigned start;
  start = cycle;
  while (!enable_seen && cycle - start < 400)
    @(posedge clk);
  if (!enable_seen)
    fail($sformatf("%s: iss_ready still low 400 cycles after the control write", where));
  else if (enable_rise_cycle - enable_write_cycle < 2 || enable_rise_cycle - enable_write_cycle > 10)
    fail($sformatf("%s: iss_ready rose %0d cycles after the last byte of the control write", where,
                   enable_rise_cycle - enable_write_cycle));
endtask

// two operations from an idle unit, the second accepted gap cycles after the first
task automatic pair(int first, int second, int gap, int expect_first, int expect_second);
  int accepted_before;
  logic [5:0] tags[2];
  string text;
  ready_mode = 0;
  accepted_before = accepted_total;
  issue_queue.push_back(first);
  wait (accepted_total != accepted_before);
  tags[0] = offer_tag;
  repeat (gap - 1) @(posedge clk);
  #0.1;
  issue_queue.push_back(second);
  wait (accepted_total != accepted_before + 1);
  tags[1] = offer_tag;
  if (accept_cycle[tags[1]] - accept_cycle[tags[0]] != gap)
    fail($sformatf("bench: pair accepted %0d cycles apart, not %0d", accept_cycle[tags[1]] - accept_cycle[tags[0]], gap));
  wait_drained(500, "pair of operations");
  if (result_latency[tags[0]] != expect_first || result_latency[tags[1]] != expect_second) begin
    describe(second, text);
    fail($sformatf("pair %0d cycles apart: latencies %0d and %0d, expected %0d and %0d (second %s)", gap,
                   result_latency[tags[0]], result_latency[tags[1]], expect_first, expect_second, text));
  end
endtask

task automatic lone(int v, output int latency);
  issue_queue.push_back(v);
  wait_drained(500, "lone operation");
  latency = last_latency;
endtask
