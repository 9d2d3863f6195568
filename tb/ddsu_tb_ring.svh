localparam realtime RING_SKEW = 0.5;
localparam logic [2:0] OP_WRITE = 3'd1;
localparam logic [2:0] OP_CONTROL = 3'd2;
localparam logic [2:0] OP_REQUEST = 3'd3;
localparam logic [2:0] OP_STATUS = 3'd4;
localparam logic [2:0] OP_READ = 3'd5;
// a transfer completes within 10 ring cycles, so the next one ends 11 or more after it
localparam int TRANSFER_SPACING = 11;

typedef logic [7:0] byte_list[$];

int unsigned ring_cycle = 0;

always @(posedge ring_clk)
  ring_cycle <= ring_cycle + 1;

int unsigned last_byte_cycle = 0;
int unsigned last_transfer_cycle = 0;
event last_byte_sampled;
event byte_sampled;
int sent_bytes = 0;
int unsigned ring_release_cycle = 0;
bit ring_reset_event = 1'b0;
bit ring_pin_event = 1'b0;

// monitor state
bit monitor_previous_valid = 1'b0;
bit monitor_armed = 1'b0;
int monitor_since_release = 0;
bit monitor_packet_forward = 1'b0;
bit monitor_packet_read = 1'b0;
int monitor_position = 0;
bit monitor_due = 1'b0;
bit monitor_answer = 1'b0;
int monitor_answer_index = 0;
logic [7:0] monitor_expected = '0;
logic [7:0] read_capture[9];
int read_capture_count = 0;
int forwarded_total = 0;

function automatic logic [7:0] header(logic [2:0] opcode, logic broadcast, logic [3:0] hop);
  return {opcode, broadcast, hop};
endfunction

// ring_out against the bytes sampled one edge earlier
always @(posedge ring_clk) begin : ring_monitor
  bit in_reset;
  in_reset = !ring_rst_n || ring_reset_event;
  if (ring_cycle >= 2) begin
    if (in_reset) begin
      if (ring_out_valid)
        fail("ring_out_valid high while the ring is in reset");
    end else if (monitor_due) begin
      if (!ring_out_valid)
        fail($sformatf("ring_out_valid low where byte %0d of a packet was due", monitor_position));
      else if (monitor_answer) begin
        read_capture[monitor_answer_index] = ring_out_data;
        read_capture_count++;
      end else if (ring_out_data != monitor_expected)
        fail($sformatf("ring_out_data %h where %h was due (byte %0d of a packet)", ring_out_data,
                       monitor_expected, monitor_position));
      forwarded_total++;
    end else if (ring_out_valid)
      fail($sformatf("ring_out_valid high with no byte due (ring_out_data %h)", ring_out_data));
  end

  // the node is held in reset through edge 4 after the pin rises and then waits for an idle cycle
  if (in_reset) begin
    monitor_since_release = ring_rst_n ? 1 : 0;
    monitor_armed = 1'b0;
    monitor_packet_forward = 1'b0;
    monitor_due = 1'b0;
  end else begin
    if (monitor_since_release < 1000)
      monitor_since_release++;
    if (!ring_in_valid) begin
      if (monitor_since_release >= 4)
        monitor_armed = 1'b1;
      monitor_packet_forward = 1'b0;
      monitor_due = 1'b0;
    end else begin
      if (!monitor_previous_valid) begin
        monitor_position = 0;
        monitor_packet_forward = monitor_armed;
        monitor_packet_read = ring_in_data[7:5] == OP_READ && ring_in_data[3:0] == 4'd0;
        monitor_expected = {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
      end else begin
        monitor_position++;
        monitor_expected = ring_in_data;
      end
      monitor_due = monitor_packet_forward;
      monitor_answer = monitor_packet_read && monitor_position >= 1 && monitor_position <= 9;
      monitor_answer_index = monitor_position - 1;
    end
  end
  monitor_previous_valid = ring_in_valid;
  ring_reset_event = 1'b0;
end

always @(negedge ring_rst_n)
  if ($realtime > 1.0) begin
    ring_reset_event = 1'b1;
    enable_clear = 1'b1;
    enable_clear_from = cycle + 4;
    #0.001;
    if (ring_out_valid)
      fail("ring_out_valid high just after ring_rst_n fell");
  end

always @(posedge ring_rst_n)
  ring_release_cycle = ring_cycle;

always @(posedge ring_rst_n or negedge ring_rst_n)
  ring_pin_event = 1'b1;

initial begin : ring_output_stability
  logic [8:0] sample;
  bit sampled;
  sampled = 1'b0;
  forever begin
    @(posedge ring_clk);
    if (sampled && !ring_pin_event && {ring_out_valid, ring_out_valid ? ring_out_data : 8'd0} != sample)
      fail($sformatf("ring_out changed between ring_clk edges: %h then %h", sample, {ring_out_valid, ring_out_data}));
    #0.2;
    ring_pin_event = 1'b0;
    sample = {ring_out_valid, ring_out_valid ? ring_out_data : 8'd0};
    sampled = 1'b1;
  end
end

// the master moves just after a ring_clk edge, and what it drives is sampled at the next edge
task automatic master_step();
  @(posedge ring_clk);
  #(RING_SKEW);
endtask

task automatic master_idle(int count);
  ring_in_valid = 1'b0;
  ring_in_data = 8'(random_word());
  repeat (count) master_step();
endtask

// a packet may start in the cycle after edge 4, edge 1 being the first that sees ring_rst_n high
task automatic master_wait_armed();
  if (!ring_rst_n) begin
    wait (ring_rst_n);
    master_step();
  end
  while (ring_cycle < ring_release_cycle + 4)
    master_step();
endtask

task automatic master_wait_transfer(int length);
  while (ring_cycle + length - 1 < last_transfer_cycle + TRANSFER_SPACING)
    master_step();
endtask

// enable_action 1 or 2 marks a control write that sets or clears the enable
task automatic master_send(byte_list bytes, int enable_action);
  foreach (bytes[i]) begin
    ring_in_valid = 1'b1;
    ring_in_data = bytes[i];
    @(posedge ring_clk);
    sent_bytes = i + 1;
    ->byte_sampled;
    if (i == bytes.size() - 1) begin
      last_byte_cycle = ring_cycle;
      if (enable_action == 1) begin
        enable_clear = 1'b0;
        enable_seen = 1'b0;
        enable_write_cycle = cycle;
      end
      if (enable_action == 2 && !enable_clear) begin
        enable_clear = 1'b1;
        enable_clear_from = cycle + 12;
      end
      ->last_byte_sampled;
    end
    #(RING_SKEW);
  end
  master_idle(1);
endtask

task automatic master_reset_pulse(int hold);
  #1.2;
  ring_rst_n = 1'b0;
  repeat (hold) @(posedge ring_clk);
  #1.4;
  ring_rst_n = 1'b1;
endtask

// ring_rst_n falls in slot reset_slot of the packet, or of the idle cycles after it
task automatic master_send_cut(byte_list bytes, int reset_slot, int hold);
  int slots;
  slots = (reset_slot + 1 > bytes.size()) ? reset_slot + 1 : bytes.size();
  for (int i = 0; i < slots; i++) begin
    if (i < bytes.size()) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_word());
    end
    if (i == reset_slot)
      fork
        master_reset_pulse(hold);
      join_none
    @(posedge ring_clk);
    if (i == bytes.size() - 1)
      last_byte_cycle = ring_cycle;
    #(RING_SKEW);
  end
  master_idle(1);
  master_wait_armed();
endtask

// the packet starts one cycle early, its header sampled at edge 4 after ring_rst_n rises
task automatic master_reset_early(byte_list bytes, int hold);
  ring_in_valid = 1'b0;
  master_reset_pulse(hold);
  repeat (3) master_step();
  if (ring_cycle != ring_release_cycle + 3)
    fail($sformatf("bench: early packet %0d ring cycles after the release", ring_cycle - ring_release_cycle));
  master_send(bytes, 0);
  master_wait_armed();
endtask

// the answer of the node is captured by the monitor as it is forwarded
task automatic master_read(logic [3:0] hop, output logic [7:0] flag, output logic [63:0] data);
  byte_list bytes;
  bytes.push_back(header(OP_READ, 1'(random_word()), hop));
  repeat (9) bytes.push_back(8'(random_word()));
  read_capture_count = 0;
  master_send(bytes, 0);
  flag = 8'hFF;
  data = '0;
  if (hop == 4'd0) begin
    if (read_capture_count != 9)
      fail($sformatf("read packet answered with %0d of 9 bytes", read_capture_count));
    flag = read_capture[0];
    for (int i = 1; i <= 8; i++)
      data = {data[55:0], read_capture[i]};
  end
endtask

task automatic master_request(int address, logic [3:0] hop, logic [5:0] high);
  byte_list bytes;
  master_wait_transfer(3);
  bytes.push_back(header(OP_REQUEST, 1'(random_word()), hop));
  bytes.push_back({high, 2'(address >> 8)});
  bytes.push_back(8'(address));
  master_send(bytes, 0);
  if (hop == 4'd0)
    last_transfer_cycle = last_byte_cycle;
endtask

task automatic master_answer(output logic [7:0] flag, output logic [63:0] data);
  while (ring_cycle < last_byte_cycle + 10)
    master_step();
  master_read(4'd0, flag, data);
endtask

function automatic byte_list bytes_of1(logic [7:0] first);
  byte_list bytes;
  bytes.push_back(first);
  return bytes;
endfunction

function automatic byte_list bytes_of2(logic [7:0] first, logic [7:0] second);
  byte_list bytes;
  bytes.push_back(first);
  bytes.push_back(second);
  return bytes;
endfunction

function automatic byte_list write_packet(int address, logic [63:0] word, logic broadcast, logic [3:0] hop,
                                          logic [5:0] high);
  byte_list bytes;
  bytes.push_back(header(OP_WRITE, broadcast, hop));
  bytes.push_back({high, 2'(address >> 8)});
  bytes.push_back(8'(address));
  for (int i = 7; i >= 0; i--)
    bytes.push_back(word[8*i+:8]);
  return bytes;
endfunction

// one master process runs every ring command, so each step is compiled once
localparam int RING_SEND = 1;
localparam int RING_SEND_CUT = 2;
localparam int RING_WRITE = 3;
localparam int RING_CONTROL = 4;
localparam int RING_REQUEST = 5;
localparam int RING_STATUS = 6;
localparam int RING_READ = 7;
localparam int RING_ANSWER = 8;
localparam int RING_ENTRY = 9;
localparam int RING_STEP = 10;
localparam int RING_IDLE = 11;
localparam int RING_ARMED = 12;
localparam int RING_RESET = 13;
localparam int RING_WAIT_TRANSFER = 14;
localparam int RING_RESET_EARLY = 15;

int ring_command = 0;
byte_list command_bytes;
int command_address = 0;
logic [63:0] command_word = '0;
logic command_broadcast = 1'b0;
logic [3:0] command_hop = '0;
logic [5:0] command_high = '0;
int command_count = 0;
int command_action = 0;
logic [7:0] answer_flag = '0;
logic [63:0] answer_word = '0;

realtime ring_edge_time = 0.0;

always @(posedge ring_clk)
  ring_edge_time = $realtime;

initial begin : ring_master
  byte_list bytes;
  forever begin
    wait (ring_command != 0);
    // a command given between edges first moves to the usual point after an edge
    if ($realtime - ring_edge_time < RING_SKEW - 0.001 || $realtime - ring_edge_time > RING_SKEW + 0.001)
      master_step();
    case (ring_command)
      RING_SEND: master_send(command_bytes, command_action);
      RING_SEND_CUT: master_send_cut(command_bytes, command_count, command_action);
      RING_WRITE: begin
        master_wait_transfer(11);
        master_send(write_packet(command_address, command_word, command_broadcast, command_hop, command_high), 0);
        last_transfer_cycle = last_byte_cycle;
      end
      RING_CONTROL: begin
        bytes = bytes_of2(header(OP_CONTROL, command_broadcast, command_hop), command_word[7:0]);
        master_send(bytes, (command_broadcast || command_hop == 4'd0) ? (command_word[0] ? 1 : 2) : 0);
      end
      RING_REQUEST: master_request(command_address, command_hop, command_high);
      RING_STATUS: begin
        master_wait_transfer(1);
        master_send(bytes_of1(header(OP_STATUS, 1'b0, 4'd0)), 0);
        last_transfer_cycle = last_byte_cycle;
      end
      RING_READ: master_read(command_hop, answer_flag, answer_word);
      RING_ANSWER: master_answer(answer_flag, answer_word);
      RING_ENTRY: begin
        if (command_address < 0) begin
          master_wait_transfer(1);
          master_send(bytes_of1(header(OP_STATUS, 1'b0, 4'd0)), 0);
          last_transfer_cycle = last_byte_cycle;
        end else
          master_request(command_address, 4'd0, (random_below(4) == 0) ? 6'(random_word()) : 6'd0);
        master_answer(answer_flag, answer_word);
      end
      RING_STEP: master_step();
      RING_IDLE: master_idle(command_count);
      RING_ARMED: master_wait_armed();
      RING_RESET: master_reset_pulse(command_count);
      RING_WAIT_TRANSFER: master_wait_transfer(command_count);
      RING_RESET_EARLY: master_reset_early(command_bytes, command_count);
      default: fail("bench: unknown ring command");
    endcase
    ring_command = 0;
  end
end

task automatic ring_call(int command);
  ring_command = command;
  wait (ring_command == 0);
endtask

task automatic ring_step();
  ring_call(RING_STEP);
endtask

task automatic ring_idle(int count);
  command_count = count;
  ring_call(RING_IDLE);
endtask

task automatic ring_wait_armed();
  ring_call(RING_ARMED);
endtask

task automatic ring_wait_transfer(int length);
  command_count = length;
  ring_call(RING_WAIT_TRANSFER);
endtask

task automatic ring_reset_pulse(int hold);
  command_count = hold;
  ring_call(RING_RESET);
endtask

task automatic ring_reset_early(byte_list bytes, int hold);
  command_bytes = bytes;
  command_count = hold;
  ring_call(RING_RESET_EARLY);
endtask

task automatic ring_send(byte_list bytes, int enable_action = 0);
  command_bytes = bytes;
  command_action = enable_action;
  ring_call(RING_SEND);
endtask

task automatic ring_send_cut(byte_list bytes, int reset_slot, int hold);
  command_bytes = bytes;
  command_count = reset_slot;
  command_action = hold;
  ring_call(RING_SEND_CUT);
endtask

task automatic ring_write(int address, logic [63:0] word, logic broadcast = 1'b1, logic [3:0] hop = 4'd0,
                          logic [5:0] high = 6'd0);
  command_address = address;
  command_word = word;
  command_broadcast = broadcast;
  command_hop = hop;
  command_high = high;
  ring_call(RING_WRITE);
endtask

task automatic ring_control(logic [7:0] value, logic broadcast = 1'b0, logic [3:0] hop = 4'd0);
  command_word = {56'd0, value};
  command_broadcast = broadcast;
  command_hop = hop;
  ring_call(RING_CONTROL);
endtask

task automatic ring_enable();
  ring_control({7'(random_word()), 1'b1}, 1'(random_word()), 4'd0);
endtask

task automatic ring_request(int address, logic [3:0] hop = 4'd0);
  command_address = address;
  command_hop = hop;
  command_high = '0;
  ring_call(RING_REQUEST);
endtask

task automatic ring_read(output logic [7:0] flag, output logic [63:0] data, input logic [3:0] hop = 4'd0);
  command_hop = hop;
  ring_call(RING_READ);
  flag = answer_flag;
  data = answer_word;
endtask

task automatic ring_answer(output logic [7:0] flag, output logic [63:0] data);
  ring_call(RING_ANSWER);
  flag = answer_flag;
  data = answer_word;
endtask

task automatic read_entry(int address, output logic [63:0] word, input string where);
  command_address = address;
  ring_call(RING_ENTRY);
  word = answer_word;
  if (answer_flag != 8'h01)
    fail($sformatf("%s: read of table word %0d returned flag byte %h", where, address, answer_flag));
endtask

task automatic check_entry(int address, logic [63:0] expected, string where);
  command_address = address;
  ring_call(RING_ENTRY);
  if (answer_flag != 8'h01)
    fail($sformatf("%s: read of table word %0d returned flag byte %h", where, address, answer_flag));
  else if (answer_word != expected)
    fail($sformatf("%s: table word %0d reads %h, expected %h", where, address, answer_word, expected));
endtask

task automatic ring_status(output logic [7:0] flag, output logic [63:0] status);
  command_address = -1;
  ring_call(RING_ENTRY);
  flag = answer_flag;
  status = answer_word;
endtask

task automatic check_status(logic [63:0] expected, logic [63:0] mask, string where);
  command_address = -1;
  ring_call(RING_ENTRY);
  if (answer_flag != 8'h01)
    fail($sformatf("%s: status read returned flag byte %h", where, answer_flag));
  else if ((answer_word & mask) != (expected & mask))
    fail($sformatf("%s: status %h, expected %h under mask %h", where, answer_word, expected, mask));
endtask

// the seed words that the chosen vectors use, and word 0 for special operands
bit needed[1024];

initial
  for (int address = 0; address < 1024; address++)
    needed[address] = 1'b0;

int need_first = 0;
int need_count = 0;

initial
  forever begin
    int address;
    wait (need_count != 0);
    needed[0] = 1'b1;
    for (int v = need_first; v < need_first + need_count && v < vector_count; v++) begin
      address = vector_sqrt(v) ? seed_address(vector_a(v)) : seed_address(vector_b(v));
      if (address >= 0)
        needed[address] = 1'b1;
    end
    need_count = 0;
  end

task automatic need_vectors(int first, int count);
  if (count <= 0)
    return;
  need_first = first;
  need_count = count;
  wait (need_count == 0);
endtask

task automatic boot_table(bit full);
  int written;
  written = 0;
  for (int address = 0; address < 900; address++)
    if (full || needed[address]) begin
      ring_write(address, image[address], 1'b1, 4'(random_word()), (random_below(4) == 0) ? 6'(random_word()) : 6'd0);
      written++;
    end
  $display("[%0.3f ns] table: %0d words written", $realtime, written);
endtask

// addresses that no chosen vector uses, for writes under traffic
function automatic int unused_address(int skip);
  for (int address = 899; address >= 0; address--)
    if (!needed[address]) begin
      if (skip == 0)
        return address;
      skip--;
    end
  fail("bench: no unused table address");
  return 899;
endfunction
