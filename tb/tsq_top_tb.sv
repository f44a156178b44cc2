`timescale 1ns/1ps

// Self-checking top-level testbench of tsq_top
module tsq_top_tb;

  import tsq_pkg::*;
  import tsq_model_pkg::*;

  // Top-level ports
  logic smp_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic [CHANNELS-1:0] smp_d0 = '0;
  logic [CHANNELS-1:0] smp_d1 = '0;
  logic [ENTRY_WIDTH-1:0] drn_data;
  logic drn_valid;
  logic drn_ready = 1'b0;
  logic [ARM_BITS-1:0] arm_in;
  logic [ARM_BITS-1:0] trig_out;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // Board around the chip: arm_in from the bench or looped back from trig_out, hready from the bus
  logic [3:0] arm_drive = 4'd0;
  logic [3:0] arm_loop = 4'd0;
  logic other_busy = 1'b0;

  assign arm_in = arm_drive | (trig_out & arm_loop);
  assign hready = other_busy ? 1'b0 : hreadyout;

  tsq_top dut (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_d0(smp_d0),
    .smp_d1(smp_d1),
    .drn_data(drn_data),
    .drn_valid(drn_valid),
    .drn_ready(drn_ready),
    .arm_in(arm_in),
    .trig_out(trig_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register addresses
  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] STATUS = 13'h004;
  localparam bit [12:0] DROPS = 13'h008;
  localparam bit [12:0] TRIG_TS = 13'h00C;
  localparam bit [12:0] TIMER0_LIMIT = 13'h010;
  localparam bit [12:0] TIMER1_LIMIT = 13'h014;
  localparam bit [12:0] COUNTER0_LIMIT = 13'h018;
  localparam bit [12:0] COUNTER1_LIMIT = 13'h01C;

  // Reset lengths and bus timing
  localparam real RESET_MIN_NS = 160.0;
  localparam int AHB_HANG_CYCLES = 200;

  // Responses
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;
  localparam int RESP_NONE = 3;

  // Generators
  localparam int GEN_RANDOM = 0;
  localparam int GEN_BIASED = 1;
  localparam int GEN_MARKER = 2;
  localparam int GEN_QUIET = 3;
  localparam int GEN_FIXED = 4;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_PATTERN = 4;

  localparam int MARKER = CHANNELS - 1;
  localparam int SECOND_MARKER = CHANNELS - 2;

  tsq_reference reference;
  string test_name = "workload";
  int seed = 1;
  real smp_half_ns = 6.1;
  real hclk_half_ns = 10.0;
  real hclk_phase_ns = 0.0;
  bit monitors_on = 1'b0;

  // Random numbers, own generator so that a run does not depend on the simulator's
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic sample_t random_sample();
    return {random_word(), random_word(), random_word()};
  endfunction

  function automatic sample_t sparse_bits(int count, int width);
    sample_t value;
    value = '0;
    for (int i = 0; i < count; i++)
      value[random_below(width)] = 1'b1;
    return value;
  endfunction

  function automatic sample_t deposit(sample_t value, sample_t mask);
    sample_t result;
    int j;
    result = '0;
    j = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        result[c] = value[j];
        j++;
      end
    return result;
  endfunction

  function automatic sample_t extract(sample_t x, sample_t mask);
    sample_t result;
    int j;
    result = '0;
    j = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        result[j] = x[c];
        j++;
      end
    return result;
  endfunction

  function automatic int pick_set_bit(sample_t value);
    int count;
    int target;
    count = 0;
    for (int c = 0; c < CHANNELS; c++)
      count += int'(value[c]);
    if (count == 0)
      return -1;
    target = random_below(count);
    for (int c = 0; c < CHANNELS; c++)
      if (value[c]) begin
        if (target == 0)
          return c;
        target--;
      end
    return -1;
  endfunction

  function void fail(string message);
    reference.fail(message);
  endfunction

  function void check(bit condition_met, string message);
    reference.check(condition_met, message);
  endfunction

  // Sample side: pairs, arm_in and drn_ready at the falling edge, outputs sampled 1 ns later

  typedef struct {
    bit has_data;
    sample_t d0;
    sample_t d1;
    bit [3:0] arm;
    bit marker0;
    bit marker1;
    bit has_markers;
    int tag;
  } pair_request_t;

  pair_request_t pair_q [$];
  int tag_edge [int];
  int next_tag = 1;

  int smp_cycle = 0;
  int gen_mode = GEN_RANDOM;
  int word_bias = 30;
  int range_bias = 25;
  int edge_bias = 25;
  int marker_rate = 50;
  int second_marker_rate = -1;
  bit [3:0] arm_random_mask = 4'd0;
  int arm_rate = 10;
  int ready_mode = READY_HIGH;
  int ready_rate = 50;
  int ready_high_len = 10;
  int ready_low_len = 40;
  int ready_phase = 0;
  bit ready_pattern_started = 0;
  int burst_left = 0;
  bit burst_level = 1'b1;
  sample_t last_sample = '0;
  sample_t fixed_sample = '0;
  sample_t held_channels = '0;
  sample_t held_value0 = '0;
  sample_t held_value1 = '0;

  bit sampled_valid = 1'b0;
  bit sampled_ready = 1'b0;
  logic [ENTRY_WIDTH-1:0] sampled_data = '0;
  bit smp_reset_since_sample = 1'b1;
  bit hold_pending = 1'b0;
  logic [ENTRY_WIDTH-1:0] hold_data = '0;
  int reset_edges = 0;

  int delivered_count = 0;
  int model_write_pair = -1;
  int deferred_write_tag = 0;
  bit [12:0] model_write_address;
  bit [31:0] model_write_data;
  int first_delivery_edge = -1;
  int last_delivery_edge = -1;
  int delivery_gaps = 0;
  int trig_pulses = 0;

  // A paused model sees no arm_in and no trig_out and so starts no run. Its entries go to captured instead,
  // for the test's own checks.
  bit model_paused = 1'b0;
  bit capturing = 1'b0;
  entry_t captured [$];

  function automatic sample_t biased_sample(sample_t previous);
    sample_t x;
    sample_t mask;
    sample_t low;
    sample_t high;
    sample_t value;
    int choice;
    int k;
    int channel;
    x = previous ^ (random_sample() & random_sample() & random_sample());
    choice = random_below(100);
    if (choice < word_bias) begin
      k = random_below(WORD_UNITS);
      x = (x & reference.regs.word_care_not[k]) | (reference.regs.word_value[k] & ~reference.regs.word_care_not[k]);
      if (chance(25)) begin
        channel = random_below(CHANNELS);
        x[channel] = ~x[channel];
      end
    end else if (choice < word_bias + range_bias) begin
      k = random_below(RANGE_UNITS);
      mask = reference.regs.range_mask[k];
      low = extract(reference.regs.range_low[k], mask);
      high = extract(reference.regs.range_high[k], mask);
      case (random_below(8))
        0: value = low;
        1: value = low - 1'b1;
        2: value = high;
        3: value = high + 1'b1;
        4: value = low + 1'b1;
        5: value = high - 1'b1;
        default: value = high > low ? low + (random_sample() % (high - low + 1'b1)) : random_sample();
      endcase
      x = (x & ~mask) | deposit(value, mask);
    end else if (choice < word_bias + range_bias + edge_bias) begin
      k = random_below(EDGE_UNITS);
      channel = pick_set_bit(reference.regs.edge_rise[k] | reference.regs.edge_fall[k]);
      if (channel >= 0)
        x[channel] = ~previous[channel];
    end
    return x;
  endfunction

  function automatic sample_t next_sample(sample_t previous);
    case (gen_mode)
      GEN_BIASED: return biased_sample(previous);
      GEN_MARKER: begin
        sample_t x;
        x = random_sample();
        x[MARKER] = chance(marker_rate);
        if (second_marker_rate >= 0)
          x[SECOND_MARKER] = chance(second_marker_rate);
        return x;
      end
      GEN_QUIET: return '0;
      GEN_FIXED: return fixed_sample;
      default: return random_sample();
    endcase
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_HIGH: return 1'b1;
      READY_RANDOM: return chance(ready_rate);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = ~burst_level;
          burst_left = burst_level ? random_range(1, 12) : random_range(1, 50);
        end
        burst_left--;
        return burst_level;
      end
      default: begin
        if (!ready_pattern_started)
          return 1'b1;
        ready_phase++;
        return (ready_phase - 1) % (ready_high_len + ready_low_len) < ready_high_len;
      end
    endcase
  endfunction

  always @(negedge smp_rst_n)
    smp_reset_since_sample = 1'b1;

  always @(negedge smp_clk) begin : sample_side
    pair_request_t request;
    bit reset_seen;
    request.has_data = 0;
    request.arm = 4'd0;
    request.has_markers = 0;
    request.tag = 0;
    if (pair_q.size() > 0)
      request = pair_q.pop_front();
    if (!request.has_data) begin
      request.d0 = next_sample(last_sample);
      request.d1 = next_sample(request.d0);
      request.d0 = request.d0 & ~held_channels | held_value0 & held_channels;
      request.d1 = request.d1 & ~held_channels | held_value1 & held_channels;
    end
    if (request.has_markers) begin
      request.d0[MARKER] = request.marker0;
      request.d1[MARKER] = request.marker1;
    end
    for (int b = 0; b < 4; b++)
      if (arm_random_mask[b] && chance(arm_rate))
        request.arm[b] = 1'b1;
    smp_d0 = request.d0;
    smp_d1 = request.d1;
    arm_drive = request.arm;
    last_sample = request.d1;
    if (request.tag != 0)
      tag_edge[request.tag] = smp_cycle + 1;
    drn_ready = next_ready();
    #1;
    reset_seen = smp_reset_since_sample;
    reference.record_pair(smp_cycle + 1, smp_d0, smp_d1, model_paused ? 4'd0 : arm_in);
    reference.record_trig(smp_cycle, monitors_on && !model_paused ? trig_out : 4'd0);
    if (monitors_on) begin
      if (trig_out[3:1] != 3'd0)
        trig_pulses++;
      if (!smp_rst_n) begin
        check(drn_valid == 1'b0, "drn_valid high during smp_rst_n");
        if (reset_edges >= 1)
          check(trig_out == 4'd0, "trig_out high during smp_rst_n");
      end else if (hold_pending && !reset_seen) begin
        check(drn_valid == 1'b1, "drn_valid fell before the entry was taken");
        check(drn_data == hold_data, $sformatf("drn_data changed from %h to %h before it was taken", hold_data, drn_data));
      end
      if (drn_valid && !ready_pattern_started)
        ready_pattern_started = 1;
    end
    hold_pending = smp_rst_n && drn_valid && !drn_ready;
    hold_data = drn_data;
    sampled_valid = drn_valid;
    sampled_ready = drn_ready;
    sampled_data = drn_data;
    smp_reset_since_sample = !smp_rst_n;
  end

  always @(posedge smp_clk) begin : sample_edge
    smp_cycle = smp_cycle + 1;
    reset_edges = smp_rst_n ? 0 : reset_edges + 1;
    if (monitors_on && sampled_valid && sampled_ready && smp_rst_n && !smp_reset_since_sample) begin
      if (model_paused || capturing)
        captured.push_back(sampled_data);
      if (!model_paused)
        reference.deliver(sampled_data);
      if (first_delivery_edge < 0)
        first_delivery_edge = smp_cycle;
      else if (smp_cycle != last_delivery_edge + 1)
        delivery_gaps++;
      last_delivery_edge = smp_cycle;
      delivered_count++;
    end
    reference.record_left(smp_cycle);
    if (model_write_pair >= 0 && smp_cycle - PROCESS_LAG >= model_write_pair) begin
      reference.advance(model_write_pair - 1);
      check(reference.next_pair == model_write_pair, $sformatf("bench: model at pair %0d for a write due at pair %0d", reference.next_pair,
            model_write_pair));
      reference.regs.write(model_write_address, model_write_data);
      model_write_pair = -1;
    end
    reference.advance(smp_cycle - PROCESS_LAG);
  end

  task automatic smp_wait(int count);
    repeat (count) @(posedge smp_clk);
  endtask

  task automatic hclk_wait(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Queue one pair with fixed content or arm bits, and wait for the edge that takes it
  task automatic drive_pair(pair_request_t request, output int edge_index);
    int tag;
    tag = next_tag++;
    request.tag = tag;
    pair_q.push_back(request);
    while (!tag_edge.exists(tag))
      @(posedge smp_clk);
    edge_index = tag_edge[tag];
    tag_edge.delete(tag);
  endtask

  task automatic arm_pulse(bit [3:0] bits, output int edge_index);
    pair_request_t request;
    request.has_data = 0;
    request.arm = bits;
    request.has_markers = 0;
    drive_pair(request, edge_index);
  endtask

  task automatic marker_pair(bit marker0, bit marker1, output int edge_index);
    pair_request_t request;
    request.has_data = 0;
    request.arm = 4'd0;
    request.has_markers = 1;
    request.marker0 = marker0;
    request.marker1 = marker1;
    drive_pair(request, edge_index);
  endtask

  task automatic data_pair(sample_t d0, sample_t d1, output int edge_index);
    pair_request_t request;
    request.has_data = 1;
    request.d0 = d0;
    request.d1 = d1;
    request.arm = 4'd0;
    request.has_markers = 0;
    drive_pair(request, edge_index);
  endtask

  // AHB-Lite master and protocol monitor

  typedef struct {
    bit select;
    bit write;
    bit [12:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
    int tag;
  } ahb_request_t;

  typedef struct {
    int response;
    bit [31:0] rdata;
    int first_edge;
    int last_edge;
    int first_hclk;
    int last_hclk;
    bit immediate_error;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  ahb_result_t ahb_done [int];
  int ahb_next_tag = 1;
  int hclk_cycle = 0;
  real hclk_rise_time = 0.0;
  bit ahb_hold = 1'b0;
  int ahb_hangs = 0;

  bit data_phase = 1'b0;
  ahb_request_t data_request;
  ahb_result_t data_result;
  int data_cycles = 0;
  bit data_error_first = 1'b0;
  bit address_present = 1'b0;
  ahb_request_t address_request;
  bit sampled_hready = 1'b1;
  bit sampled_hreadyout = 1'b1;
  bit sampled_hresp = 1'b0;
  logic [31:0] sampled_hrdata = '0;
  bit hreset_since_sample = 1'b1;
  bit read_check_on = 1'b1;
  int sample_resets = 0;
  int data_sample_resets = 0;

  function automatic void ahb_finish(int tag, ahb_result_t result);
    ahb_done[tag] = result;
  endfunction

  // The model follows every OKAY write in bus order and checks every OKAY read of a register it holds.
  // A transfer that overlapped smp_rst_n was performed before the reset, which cleared it again.
  function automatic void ahb_complete(int response);
    bit okay;
    int kind;
    okay = response == RESP_OKAY && data_sample_resets == sample_resets;
    kind = tsq_registers::kind(data_request.address);
    data_result.response = response;
    data_result.rdata = sampled_hrdata;
    data_result.last_edge = smp_cycle;
    data_result.last_hclk = hclk_cycle;
    if (data_request.write && kind == KIND_CTRL)
      reference.control_end(data_request.wdata, data_result.first_edge, smp_cycle, okay);
    else if (data_request.write && okay && data_request.tag != deferred_write_tag)
      reference.regs.write(data_request.address, data_request.wdata);
    if (!data_request.write && okay && read_check_on && kind != KIND_STATUS && kind != KIND_DROPS && kind != KIND_TRIG_TS)
      check(sampled_hrdata == reference.regs.read(data_request.address),
            $sformatf("register %h reads %h, model %h", data_request.address, sampled_hrdata, reference.regs.read(data_request.address)));
    ahb_finish(data_request.tag, data_result);
    data_phase = 0;
  endfunction

  function automatic bit ahb_is_ctrl(bit [12:0] address);
    return tsq_registers::kind(address) == KIND_CTRL;
  endfunction

  always @(negedge hresetn)
    hreset_since_sample = 1'b1;

  always @(negedge hclk) begin : ahb_master
    if (!hresetn) begin
      hsel = 1'b0;
      htrans = 2'b00;
      if (data_phase) begin
        if (data_request.write && ahb_is_ctrl(data_request.address))
          reference.control_end(data_request.wdata, data_result.first_edge, smp_cycle, 0);
        data_result.response = RESP_ABORT;
        data_result.last_edge = smp_cycle;
        ahb_finish(data_request.tag, data_result);
        data_phase = 0;
      end
      while (ahb_queue.size() > 0) begin
        ahb_result_t aborted;
        aborted.response = RESP_ABORT;
        aborted.first_edge = smp_cycle;
        aborted.last_edge = smp_cycle;
        ahb_finish(ahb_queue[0].tag, aborted);
        void'(ahb_queue.pop_front());
      end
      address_present = 0;
    end else begin
      address_present = ahb_queue.size() > 0 && !ahb_hold;
      if (address_present) begin
        address_request = ahb_queue[0];
        hsel = address_request.select;
        haddr = address_request.address;
        htrans = address_request.trans;
        hwrite = address_request.write;
        hsize = address_request.size;
      end else begin
        hsel = chance(20);
        haddr = 13'(random_word());
        htrans = chance(50) ? 2'b01 : 2'b00;
        hwrite = random_below(2) == 1;
        hsize = 3'(random_word());
      end
      hwdata = data_phase ? data_request.wdata : random_word();
    end
    #1;
    sampled_hready = hready;
    sampled_hreadyout = hreadyout;
    sampled_hresp = hresp;
    sampled_hrdata = hrdata;
    hreset_since_sample = !hresetn;
    if (monitors_on) begin
      if (!hresetn || !data_phase) begin
        check(sampled_hreadyout == 1'b1 && sampled_hresp == 1'b0, $sformatf("AHB idle response hreadyout %0d hresp %0d", sampled_hreadyout, sampled_hresp));
        check(sampled_hrdata == 32'h0, $sformatf("hrdata %h outside a read response", sampled_hrdata));
      end else begin
        if (sampled_hresp && !sampled_hreadyout) begin
          check(!data_error_first, "ERROR response longer than two cycles");
          if (data_cycles == 0)
            data_result.immediate_error = 1;
          data_error_first = 1;
        end else if (sampled_hresp) begin
          check(data_error_first, "ERROR response without its first cycle");
        end else begin
          check(!data_error_first, "ERROR response cut after its first cycle");
        end
        if (!(sampled_hreadyout && !sampled_hresp && !data_request.write))
          check(sampled_hrdata == 32'h0, $sformatf("hrdata %h outside the last cycle of a read", sampled_hrdata));
        if (data_cycles > AHB_HANG_CYCLES) begin
          fail($sformatf("AHB transfer to %h hangs", data_request.address));
          ahb_hangs++;
          if (ahb_hangs >= 3) begin
            $display("BENCH FAIL");
            $finish;
          end
          data_result.response = RESP_ABORT;
          ahb_finish(data_request.tag, data_result);
          data_phase = 0;
        end
      end
    end
  end

  always @(posedge hclk) begin : ahb_edge
    hclk_cycle = hclk_cycle + 1;
    hclk_rise_time = $realtime;
    if (hresetn && !hreset_since_sample) begin
      if (data_phase) begin
        data_cycles++;
        if (sampled_hready)
          ahb_complete(sampled_hresp ? RESP_ERROR : RESP_OKAY);
      end
      if (address_present && sampled_hready) begin
        void'(ahb_queue.pop_front());
        if (address_request.select && address_request.trans[1]) begin
          data_phase = 1;
          data_request = address_request;
          data_cycles = 0;
          data_error_first = 0;
          data_result.first_edge = smp_cycle;
          data_result.first_hclk = hclk_cycle;
          data_result.immediate_error = 0;
          data_result.rdata = '0;
          data_sample_resets = sample_resets;
          if (address_request.write && ahb_is_ctrl(address_request.address))
            reference.control_begin(address_request.wdata, smp_cycle);
        end else begin
          ahb_result_t none;
          none.response = RESP_NONE;
          none.first_edge = smp_cycle;
          none.last_edge = smp_cycle;
          ahb_finish(address_request.tag, none);
        end
      end
    end
  end

  function automatic int ahb_submit(ahb_request_t request);
    request.tag = ahb_next_tag++;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait(int tag, output ahb_result_t result);
    while (!ahb_done.exists(tag))
      @(posedge hclk);
    result = ahb_done[tag];
    ahb_done.delete(tag);
  endtask

  function automatic ahb_request_t make_request(bit write, bit [12:0] address, bit [31:0] wdata);
    ahb_request_t request;
    request.select = 1;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = 3'd2;
    request.trans = chance(20) ? 2'b11 : 2'b10;
    request.tag = 0;
    return request;
  endfunction

  task automatic ahb_transfer(ahb_request_t request, output ahb_result_t result);
    int tag;
    tag = ahb_submit(request);
    ahb_wait(tag, result);
  endtask

  // Word accesses that must answer OKAY; the low address bits are ignored by the slave
  task automatic reg_write(bit [12:0] address, bit [31:0] data);
    ahb_result_t result;
    ahb_transfer(make_request(1, address | 13'(random_below(4)), data), result);
    check(result.response == RESP_OKAY, $sformatf("write %h to %h answered %0d", data, address, result.response));
  endtask

  task automatic reg_read_result(bit [12:0] address, output bit [31:0] data, output ahb_result_t result);
    ahb_transfer(make_request(0, address | 13'(random_below(4)), 32'h0), result);
    check(result.response == RESP_OKAY, $sformatf("read of %h answered %0d", address, result.response));
    data = result.rdata;
  endtask

  task automatic reg_read(bit [12:0] address, output bit [31:0] data);
    ahb_result_t result;
    reg_read_result(address, data, result);
  endtask

  task automatic reg_check(bit [12:0] address);
    bit [31:0] data;
    reg_read(address, data);
  endtask

  task automatic reg_read_unchecked(bit [12:0] address, output bit [31:0] data);
    read_check_on = 1'b0;
    reg_read(address, data);
    read_check_on = 1'b1;
  endtask

  // Configuration

  function automatic bit [12:0] level_address(int level, int index);
    return 13'h100 + 13'(level * 'h20) + 13'(index * 4);
  endfunction

  function automatic bit [12:0] unit_address(int partition, int word);
    return 13'h1000 + 13'(partition * 'h200) + 13'(word * 4);
  endfunction

  task automatic write_vector(int word, sample_t value);
    for (int n = 0; n < PARTITIONS; n++)
      reg_write(unit_address(n, word), {random_below(4) == 0 ? 8'(random_word()) : 8'h00, value[24*n +: 24]});
  endtask

  function automatic bit [31:0] ctrl_value(bit start, bit stop, bit clear);
    return {28'd0, clear, reference.regs.sync_start, stop, start};
  endfunction

  task automatic set_sync_start(bit value);
    reg_write(CTRL, {29'd0, value, 2'b00});
  endtask

  task automatic write_level(int level, bit [31:0] a_word, bit [31:0] a_other, bit [31:0] b_word, bit [31:0] b_other,
                             bit [31:0] occur, bit [31:0] branch_a, bit [31:0] branch_b, bit [31:0] store);
    reg_write(level_address(level, REG_A_WORD), a_word);
    reg_write(level_address(level, REG_A_OTHER), a_other);
    reg_write(level_address(level, REG_B_WORD), b_word);
    reg_write(level_address(level, REG_B_OTHER), b_other);
    reg_write(level_address(level, REG_OCCUR), occur);
    reg_write(level_address(level, REG_BRANCH_A), branch_a);
    reg_write(level_address(level, REG_BRANCH_B), branch_b);
    reg_write(level_address(level, REG_STORE), store);
  endtask

  function automatic bit [31:0] other_field(bit [7:0] range_mask, bit [7:0] edge_mask, bit [3:0] arm_mask, bit [3:0] flag_mask, bit all, bit invert);
    return {6'd0, invert, all, flag_mask, arm_mask, edge_mask, range_mask};
  endfunction

  function automatic bit [31:0] branch_field(int goto_level, bit trigger, bit [3:0] pulse, bit [1:0] restart, bit [1:0] count, bit [1:0] clear);
    return {18'd0, clear, count, restart, pulse, trigger, 3'(goto_level)};
  endfunction

  function automatic bit [31:0] always_true();
    return other_field(8'd0, 8'd0, 4'd0, 4'd0, 1, 0);
  endfunction

  task automatic randomize_word_unit(int k);
    sample_t value;
    sample_t care_not;
    value = random_sample();
    case (random_below(6))
      0: care_not = '1;
      1: care_not = '0;
      2: care_not = random_sample() & random_sample();
      default: care_not = random_sample() | random_sample();
    endcase
    write_vector(2 * k, value);
    write_vector(2 * k + 1, care_not);
  endtask

  function automatic sample_t range_bus();
    int start;
    int width;
    int boundary;
    sample_t mask;
    mask = '0;
    case (random_below(6))
      0: begin
        width = random_range(2, 12);
        start = 24 * random_below(4) + random_below(24 - width + 1);
        for (int c = start; c < start + width; c++)
          mask[c] = 1'b1;
      end
      1: begin
        boundary = 24 * random_range(1, 3);
        start = boundary - random_range(1, 8);
        width = (boundary - start) + random_range(1, 8);
        for (int c = start; c < start + width; c++)
          mask[c] = 1'b1;
      end
      2: mask = random_sample() & random_sample() & random_sample();
      3: mask = '1;
      4: mask = '0;
      default: begin
        width = random_range(16, 40);
        start = random_below(CHANNELS - width + 1);
        for (int c = start; c < start + width; c++)
          mask[c] = 1'b1;
      end
    endcase
    return mask;
  endfunction

  task automatic write_range_unit(int k, sample_t mask, sample_t low, sample_t high);
    write_vector('h40 + 4 * k, deposit(low, mask) | (random_sample() & ~mask));
    write_vector('h41 + 4 * k, deposit(high, mask) | (random_sample() & ~mask));
    write_vector('h42 + 4 * k, mask);
  endtask

  task automatic randomize_range_unit(int k);
    sample_t mask;
    sample_t first;
    sample_t second;
    int width;
    mask = range_bus();
    width = 0;
    for (int c = 0; c < CHANNELS; c++)
      width += int'(mask[c]);
    first = random_sample() & ((width >= CHANNELS) ? '1 : ((sample_t'(1) << width) - 1'b1));
    second = random_sample() & ((width >= CHANNELS) ? '1 : ((sample_t'(1) << width) - 1'b1));
    case (random_below(8))
      0: write_range_unit(k, mask, first, first);
      1: write_range_unit(k, mask, first > second ? first : second, first > second ? second : first);
      default: write_range_unit(k, mask, first < second ? first : second, first < second ? second : first);
    endcase
  endtask

  task automatic randomize_edge_unit(int k);
    sample_t rise;
    sample_t fall;
    rise = sparse_bits(random_below(4), CHANNELS);
    fall = chance(30) ? rise : sparse_bits(random_below(4), CHANNELS);
    write_vector('h60 + 2 * k, rise);
    write_vector('h61 + 2 * k, fall);
  endtask

  function automatic bit [31:0] random_word_mask();
    bit [31:0] mask;
    mask = '0;
    for (int i = random_below(3); i > 0; i--)
      mask[random_below(WORD_UNITS)] = 1'b1;
    if (chance(15))
      mask[23:WORD_UNITS] = (WORD_UNITS < 24) ? 24'(random_word()) : '0;
    if (chance(10))
      mask[31:24] = 8'(random_word());
    return mask;
  endfunction

  function automatic bit [31:0] random_other();
    bit [7:0] range_mask;
    bit [7:0] edge_mask;
    bit [3:0] arm_mask;
    bit [3:0] flag_mask;
    bit [31:0] value;
    range_mask = chance(40) ? 8'(sparse_bits(random_range(1, 2), 8)) : 8'd0;
    edge_mask = chance(40) ? 8'(sparse_bits(random_range(1, 2), 8)) : 8'd0;
    arm_mask = chance(25) ? 4'(sparse_bits(1, 4)) : 4'd0;
    flag_mask = chance(35) ? 4'(sparse_bits(1, 4)) : 4'd0;
    value = other_field(range_mask, edge_mask, arm_mask, flag_mask, chance(35), chance(20));
    if (chance(10))
      value[31:26] = 6'(random_word());
    return value;
  endfunction

  function automatic bit [31:0] random_branch();
    bit [31:0] value;
    value = branch_field(random_below(LEVELS), chance(25), chance(45) ? 4'(random_word()) : 4'd0,
                         chance(30) ? 2'(random_word()) : 2'd0, chance(45) ? 2'(random_word()) : 2'd0, chance(20) ? 2'(random_word()) : 2'd0);
    if (chance(10))
      value[31:14] = 18'(random_word());
    return value;
  endfunction

  function automatic bit [31:0] random_occur();
    case (random_below(10))
      0, 1, 2, 3, 4, 5: return 32'd0;
      6, 7, 8: return 32'(random_range(1, 3));
      default: begin
        case (random_below(3))
          0: return 32'(random_range(4, 20));
          1: return {16'(random_word()), 16'(random_range(0, 6))};
          default: return 32'(random_range(0, 6)) | 32'(1) << random_range(3, 15);
        endcase
      end
    endcase
  endfunction

  task automatic randomize_level(int level);
    write_level(level, random_word_mask(), random_other(), random_word_mask(), random_other(), random_occur(),
                random_branch(), random_branch(), {30'(chance(10) ? random_word() : 0), 2'(random_word())});
  endtask

  // Limits spread over all bit positions, half of them small enough to be reached in a run
  function automatic bit [31:0] random_limit(int reachable);
    if (chance(50))
      return 32'(random_range(0, reachable));
    return random_word() >> random_below(32);
  endfunction

  task automatic randomize_limits();
    reg_write(TIMER0_LIMIT, random_limit(40));
    reg_write(TIMER1_LIMIT, random_limit(300));
    reg_write(COUNTER0_LIMIT, random_limit(6));
    reg_write(COUNTER1_LIMIT, random_limit(40));
  endtask

  task automatic randomize_units(int words, int ranges, int edges);
    for (int i = 0; i < words; i++)
      randomize_word_unit(random_below(WORD_UNITS));
    for (int i = 0; i < ranges; i++)
      randomize_range_unit(random_below(RANGE_UNITS));
    for (int i = 0; i < edges; i++)
      randomize_edge_unit(random_below(EDGE_UNITS));
  endtask

  task automatic clear_levels();
    for (int l = 0; l < LEVELS; l++)
      write_level(l, 0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  // Store every sample whose channel 95 is high, stay in level 0
  task automatic marker_config();
    write_vector(0, sample_t'(1) << MARKER);
    write_vector(1, ~(sample_t'(1) << MARKER));
    write_level(0, 32'h1, other_field(0, 0, 0, 0, 0, 0), 0, 0, 0, branch_field(0, 0, 0, 0, 0, 0), 0, STORE_ON_A);
  endtask

  // Runs

  task automatic settle_model();
    smp_wait(PROCESS_LAG + 4);
  endtask

  // With SYNC_START set: arm_in[0] for one cycle starts the run at the pair before
  task automatic start_by_arm(output int start_pair);
    int edge_index;
    arm_pulse(4'b0001, edge_index);
    start_pair = edge_index - START_EDGE;
  endtask

  task automatic stop_run();
    reg_write(CTRL, ctrl_value(0, 1, 0));
  endtask

  task automatic drain_all();
    int last;
    int rounds;
    ready_mode = READY_HIGH;
    rounds = 0;
    do begin
      last = delivered_count;
      smp_wait(40);
      rounds++;
    end while (delivered_count != last && rounds < 60);
    check(rounds < 60, "drain stream does not end");
    settle_model();
    reference.drained();
  endtask

  task automatic status_check(bit check_buffer);
    bit [31:0] status;
    bit [31:0] trig_ts;
    bit [31:0] drops;
    reg_read(STATUS, status);
    reg_read(TRIG_TS, trig_ts);
    reg_read(DROPS, drops);
    reference.status_quiet(status, trig_ts, check_buffer);
    if (check_buffer)
      reference.drops_quiet(drops);
  endtask

  task automatic status_during_run();
    bit [31:0] status;
    bit [31:0] trig_ts;
    ahb_result_t result;
    ahb_result_t trig_result;
    reg_read_result(STATUS, status, result);
    reg_read_result(TRIG_TS, trig_ts, trig_result);
    reference.status_during(status, result.first_edge, result.last_edge, trig_ts, trig_result.last_edge);
  endtask

  task automatic finish_run();
    stop_run();
    smp_wait(10);
    drain_all();
    status_check(1);
  endtask

  task automatic clear_buffer();
    reg_write(CTRL, ctrl_value(0, 0, 1));
  endtask

  // Resets

  task automatic assert_sample_reset();
    smp_rst_n = 1'b0;
    sample_resets++;
    reference.sample_reset(smp_cycle + 1);
    #0.4;
    if (monitors_on)
      check(drn_valid == 1'b0, "drn_valid did not fall at once with smp_rst_n");
  endtask

  task automatic sample_reset_pulse(real length_ns);
    #(random_range(1, 5) * 1.0);
    assert_sample_reset();
    #(length_ns - 0.4);
    smp_rst_n = 1'b1;
  endtask

  // hresetn is asserted at any time and released just after a rising edge of hclk
  task automatic host_reset_pulse(int cycles);
    real offset;
    offset = random_range(1, 8) * 1.0;
    @(posedge hclk);
    #(offset);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(offset);
    hresetn = 1'b1;
  endtask

  task automatic both_reset_pulse(int cycles);
    real offset;
    offset = random_range(1, 8) * 1.0;
    @(posedge hclk);
    #(offset);
    hresetn = 1'b0;
    assert_sample_reset();
    repeat (cycles) @(posedge hclk);
    #(offset - 0.4);
    hresetn = 1'b1;
    smp_rst_n = 1'b1;
  endtask

  // Both resets from time 0; with minimum set they last the specification's minimum
  task automatic power_on(bit minimum, bit through_test_mode);
    smp_rst_n = 1'b0;
    hresetn = 1'b0;
    if (through_test_mode) begin
      test_mode = 1'b1;
      hclk_wait(4);
      smp_rst_n = 1'b1;
      hresetn = 1'b1;
      hclk_wait(4);
      smp_rst_n = 1'b0;
      hresetn = 1'b0;
      hclk_wait(2);
      test_mode = 1'b0;
      hclk_wait(2);
    end
    repeat (2) @(posedge smp_clk);
    repeat (2) @(posedge hclk);
    monitors_on = 1'b1;
    if (minimum) begin
      if ($realtime < RESET_MIN_NS)
        #(RESET_MIN_NS - $realtime);
      smp_rst_n = 1'b1;
    end else begin
      hclk_wait(20);
    end
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #(random_range(0, 12) * 1.0);
    smp_rst_n = 1'b1;
    hclk_wait(12);
  endtask

  // Tests

  // Sustained storing of every sample with drn_ready high
  task automatic test_workload();
    int start_pair;
    int end_edge;
    int end_pair;
    int run_cycles;
    int delivered_before;
    int first_edge;
    bit [31:0] drops;
    real eval_rate;
    real drain_rate;
    power_on(0, 0);
    randomize_units(WORD_UNITS, RANGE_UNITS, EDGE_UNITS);
    reg_write(TIMER0_LIMIT, 32'd37);
    reg_write(COUNTER0_LIMIT, 32'd5);
    write_level(0, 0, other_field(0, 0, 4'b0010, 0, 0, 0), random_word_mask(),
                other_field(8'h0F, 8'hF0, 4'b1000, 4'b0001, 0, 0), 0,
                branch_field(1, 0, 0, 0, 0, 0), branch_field(0, 1, 4'b1110, 2'b01, 2'b01, 2'b00), STORE_ALL);
    write_level(1, 0, always_true(), 0, 0, 0, branch_field(2, 0, 0, 0, 0, 0), 0, STORE_ALL);
    set_sync_start(1);
    gen_mode = GEN_RANDOM;
    ready_mode = READY_HIGH;
    arm_random_mask = 4'b1100;
    arm_rate = 5;
    smp_wait(20);
    delivered_before = delivered_count;
    start_by_arm(start_pair);
    smp_wait(3000);
    arm_random_mask = 4'b0000;
    arm_pulse(4'b0010, end_edge);
    end_pair = end_edge - ARM_EDGE;
    first_edge = first_delivery_edge;
    smp_wait(30);
    drain_all();
    stop_run();
    settle_model();
    drain_all();
    status_check(1);
    reg_read(DROPS, drops);
    run_cycles = end_pair - start_pair + 1;
    check(reference.qualified_total == 2 * run_cycles,
          $sformatf("model qualified %0d samples in %0d cycles", reference.qualified_total, run_cycles));
    eval_rate = real'(delivered_count - delivered_before + int'(drops)) / real'(run_cycles);
    drain_rate = real'(delivered_count - delivered_before) / real'(last_delivery_edge - first_edge + 1);
    check(delivery_gaps == 0, $sformatf("drain stream had %0d gaps with drn_ready high", delivery_gaps));
    check(eval_rate >= 2.0, $sformatf("evaluated samples per cycle %0.4f", eval_rate));
    check(drain_rate >= 1.0, $sformatf("drained entries per cycle %0.4f", drain_rate));
    $display("FIGURE eval_samples_per_cycle %0.4f", eval_rate);
    $display("FIGURE drain_entries_per_cycle %0.4f", drain_rate);
    $display("FIGURE cycles %0d", smp_cycle);
    $display("workload: %0d pairs, %0d delivered, %0d dropped", run_cycles, delivered_count - delivered_before, drops);
  endtask

  // Every level moves on every sample for a while, steps counters and restarts timers
  task automatic chain_config();
    reg_write(TIMER0_LIMIT, 32'd9);
    reg_write(TIMER1_LIMIT, 32'd3);
    reg_write(COUNTER0_LIMIT, 32'd4);
    reg_write(COUNTER1_LIMIT, 32'd2);
    write_level(0, 0, always_true(), 0, 0, 0, branch_field(1, 0, 4'b0010, 2'b00, 2'b01, 2'b00), 0, STORE_ALL);
    write_level(1, 0, always_true(), 0, 0, 0, branch_field(2, 0, 4'b0100, 2'b01, 2'b11, 2'b00), 0, STORE_NONE);
    write_level(2, 0, other_field(0, 0, 0, 4'b0100, 0, 0), 0, always_true(), 0,
                branch_field(3, 1, 4'b1000, 2'b10, 2'b00, 2'b00), branch_field(0, 0, 4'b0010, 2'b00, 2'b00, 2'b00), STORE_ON_A);
    write_level(3, 0, other_field(0, 0, 0, 4'b0001, 0, 0), 0, other_field(0, 0, 0, 4'b0010, 0, 0), 1,
                branch_field(4, 0, 4'b0100, 2'b00, 2'b11, 2'b01), branch_field(3, 0, 4'b0000, 2'b00, 2'b10, 2'b00), STORE_ON_B);
    write_level(4, 0, other_field(0, 0, 0, 4'b1000, 0, 1), 0, always_true(), 2,
                branch_field(5, 0, 4'b0010, 2'b11, 2'b00, 2'b10), branch_field(5, 0, 4'b1000, 2'b00, 2'b01, 2'b00), STORE_ALL);
    write_level(5, 0, always_true(), 0, 0, 0, branch_field(6, 0, 4'b0100, 2'b00, 2'b01, 2'b11), 0, STORE_ON_A);
    write_level(6, 0, other_field(0, 0, 0, 4'b0011, 1, 0), 0, other_field(0, 0, 0, 4'b0011, 0, 1), 0,
                branch_field(7, 0, 4'b1000, 2'b01, 2'b00, 2'b00), branch_field(6, 0, 4'b0000, 2'b00, 2'b01, 2'b00), STORE_ON_B);
    write_level(7, 0, always_true(), 0, 0, 3, branch_field(0, 1, 4'b0110, 2'b11, 2'b00, 2'b01), 0, STORE_ALL);
  endtask

  task automatic sequencer_iteration(int iteration, bit local_start, int run_length);
    int start_pair;
    int restart_pair;
    if (iteration == 0) begin
      chain_config();
    end else begin
      randomize_units(3, 2, 2);
      for (int l = 0; l < LEVELS; l++)
        randomize_level(l);
      randomize_limits();
    end
    if (local_start)
      reg_write(level_address(0, REG_STORE), STORE_ALL);
    set_sync_start(!local_start);
    gen_mode = GEN_BIASED;
    arm_random_mask = local_start ? 4'b1111 : 4'b1110;
    arm_rate = random_range(3, 30);
    ready_mode = local_start ? READY_HIGH : READY_RANDOM;
    ready_rate = random_range(30, 95);
    smp_wait(20);
    if (local_start) begin
      // The start pair is found from the first entry, so the data around it must not repeat
      gen_mode = GEN_RANDOM;
      smp_wait(10);
      reg_write(CTRL, ctrl_value(1, chance(50), 0));
      smp_wait(10);
      gen_mode = GEN_BIASED;
    end else begin
      start_by_arm(start_pair);
    end
    smp_wait(run_length / 2);
    status_during_run();
    if (!local_start && chance(50)) begin
      start_by_arm(restart_pair);
      smp_wait(20);
    end
    ready_mode = chance(30) ? READY_BURSTS : READY_RANDOM;
    smp_wait(run_length / 2);
    status_during_run();
    finish_run();
    if (chance(50))
      clear_buffer();
    arm_random_mask = 4'd0;
    smp_wait(10);
  endtask

  // Counters stepped on every sample, one flag in condition A or B decides which samples are stored. Every
  // branch returns to level 0, so the other levels need no configuration.
  task automatic flag_iteration(int flag, bit on_a);
    int start_pair;
    bit [31:0] flag_condition;
    bit [31:0] counting;
    bit [1:0] restart;
    reg_write(TIMER0_LIMIT, random_limit(900));
    reg_write(TIMER1_LIMIT, random_limit(900));
    reg_write(COUNTER0_LIMIT, random_limit(900));
    reg_write(COUNTER1_LIMIT, random_limit(900));
    flag_condition = other_field(0, 0, 0, 4'(1 << flag), chance(50), chance(40));
    restart = chance(20) ? 2'b01 << random_below(2) : 2'b00;
    counting = branch_field(0, 0, 4'b0100, restart, 2'b11, 2'b00);
    if (on_a)
      write_level(0, 0, flag_condition, 0, always_true(), 0, counting, branch_field(0, 0, 4'b1000, restart, 2'b11, 2'b00), STORE_ON_A);
    else
      write_level(0, 0, always_true(), 0, flag_condition, 0, counting, 0, STORE_ON_B);
    set_sync_start(1);
    gen_mode = GEN_RANDOM;
    ready_mode = READY_RANDOM;
    ready_rate = 80;
    start_by_arm(start_pair);
    smp_wait(random_range(300, 500));
    finish_run();
    clear_buffer();
  endtask

  // Wait until the next pair queued is taken at edge_index
  task automatic wait_for_pair_edge(int edge_index);
    #1;
    while (smp_cycle < edge_index - 1) begin
      @(posedge smp_clk);
      #1;
    end
    check(smp_cycle == edge_index - 1 && pair_q.size() == 0, $sformatf("bench: pair for edge %0d queued at edge %0d", edge_index, smp_cycle));
  endtask

  // The first trigger of a run, late and on either sample. Only levels 0 and 1 are reached. The pair
  // is placed so that TRIG_TS gets every bit from 1 to 10 at 0 in one of the runs 341 and 682 pairs
  // long and at 1 in the other.
  task automatic trigger_iteration(bit on_sample1, int pair_offset);
    int start_pair;
    int edge_index;
    write_level(0, 32'h1, 0, 0, 0, 0, branch_field(1, 1, 4'b1110, 0, 0, 0), 0, STORE_NONE);
    write_level(1, 32'h1, 0, 0, 0, 0, branch_field(1, 1, 4'b0100, 0, 0, 0), 0, STORE_ON_A);
    set_sync_start(1);
    gen_mode = GEN_MARKER;
    marker_rate = 0;
    ready_mode = READY_HIGH;
    start_by_arm(start_pair);
    wait_for_pair_edge(start_pair + pair_offset);
    marker_pair(!on_sample1, on_sample1, edge_index);
    check(edge_index == start_pair + pair_offset, $sformatf("bench: trigger pair at edge %0d, not %0d", edge_index, start_pair + pair_offset));
    smp_wait(random_range(5, 30));
    marker_pair(1, 1, edge_index);
    smp_wait(20);
    finish_run();
  endtask

  // Level l takes branch A on a marker and branch B, to the next level, on a second marker, so both samples
  // take either branch after every outcome of sample 0. One branch of one level triggers, and it also needs
  // arm_in[3], which comes only at the end, so the run first takes every other branch many times.
  task automatic trigger_walk_config();
    write_vector(2, sample_t'(1) << SECOND_MARKER);
    write_vector(3, ~(sample_t'(1) << SECOND_MARKER));
    for (int l = 0; l < LEVELS; l++)
      write_level(l, 32'h1, 0, 32'h2, 0, random_range(0, 1), branch_field(chance(50) ? l : (l + 1) % LEVELS, 0, 4'b0100, 0, 0, 0),
                  branch_field((l + 1) % LEVELS, 0, 4'b1000, 0, 0, 0), STORE_ON_A);
  endtask

  task automatic trigger_walk(int level, bit branch_b);
    int start_pair;
    bit [12:0] branch_address;
    bit [12:0] condition_address;
    bit [12:0] other_branch_address;
    bit [31:0] branch;
    bit [31:0] other_branch;
    branch_address = level_address(level, branch_b ? REG_BRANCH_B : REG_BRANCH_A);
    condition_address = level_address(level, branch_b ? REG_B_OTHER : REG_A_OTHER);
    other_branch_address = level_address(level, branch_b ? REG_BRANCH_A : REG_BRANCH_B);
    branch = reference.regs.read(branch_address);
    other_branch = reference.regs.read(other_branch_address);
    reg_write(branch_address, branch | 32'h8);
    reg_write(condition_address, other_field(0, 0, 4'b1000, 0, 1, 0));
    reg_write(other_branch_address, {other_branch[31:3], 3'((level + 1) % LEVELS)});
    gen_mode = GEN_MARKER;
    marker_rate = 30;
    second_marker_rate = 30;
    ready_mode = READY_HIGH;
    start_by_arm(start_pair);
    smp_wait(random_range(200, 300));
    arm_random_mask = 4'b1000;
    arm_rate = 40;
    smp_wait(60);
    arm_random_mask = 4'd0;
    second_marker_rate = -1;
    finish_run();
    reg_write(branch_address, branch);
    reg_write(condition_address, 32'h0);
    reg_write(other_branch_address, other_branch);
  endtask

  // Small limits, and branches of levels 0 to 3 that restart, count and clear at random. Branch B leads to
  // the next of the four levels, branch A anywhere among them. Each condition
  // joins a marker with flags, mostly one, so that the flags decide on either sample after every outcome
  // of sample 0.
  task automatic flag_stress_iteration();
    int start_pair;
    bit [31:0] a_other;
    bit [31:0] b_other;
    bit [31:0] branch [2];
    reg_write(TIMER0_LIMIT, random_range(2, 10));
    reg_write(TIMER1_LIMIT, random_range(2, 10));
    reg_write(COUNTER0_LIMIT, chance(70) ? random_range(3, 6) : random_range(0, 2));
    reg_write(COUNTER1_LIMIT, chance(70) ? random_range(3, 6) : random_range(0, 2));
    for (int l = 0; l < 4; l++) begin
      a_other = other_field(0, 0, 0, chance(70) ? 4'(1 << random_below(4)) : 4'(random_range(1, 15)), chance(50), chance(25));
      b_other = other_field(0, 0, 0, chance(70) ? 4'(1 << random_below(4)) : 4'(random_range(1, 15)), chance(50), chance(25));
      for (int b = 0; b < 2; b++)
        branch[b] = branch_field(b == 1 ? (l + 1) % 4 : random_below(4), 0, 4'(1 << (b + 2)), chance(50) ? 2'(random_word()) : 2'b00, 2'(random_word()),
                                 chance(35) ? 2'(random_word()) : 2'b00);
      write_level(l, 32'h1, a_other, 32'h2, b_other, random_range(0, 2), branch[0], branch[1], random_range(2, 3));
    end
    gen_mode = GEN_MARKER;
    marker_rate = 40;
    second_marker_rate = 40;
    ready_mode = READY_HIGH;
    start_by_arm(start_pair);
    smp_wait(random_range(200, 300));
    second_marker_rate = -1;
    finish_run();
    clear_buffer();
  endtask

  // Level 0 alone: condition A is a marker with one flag, condition B a second marker with another, each in
  // the AND or the OR form. Both branches restart, count or clear at random what the two flags look at, so
  // sample 0's branch often changes the flag that sample 1 sees. Markers on half the samples give sample 0
  // every outcome, and limits of 2 to 5 keep the flags changing.
  function automatic bit [31:0] flag_condition_field(int flag, bit and_form);
    bit all;
    all = chance(50);
    return other_field(0, 0, 0, 4'(1 << flag), all, and_form ? !all : all);
  endfunction

  task automatic flag_pair_iteration(int flag_a, int flag_b, bit and_form_a, bit and_form_b);
    int start_pair;
    int flags [2];
    bit [31:0] branch [2];
    flags[0] = flag_a;
    flags[1] = flag_b;
    reg_write(TIMER0_LIMIT, random_range(2, 5));
    reg_write(TIMER1_LIMIT, random_range(2, 5));
    reg_write(COUNTER0_LIMIT, random_range(2, 5));
    reg_write(COUNTER1_LIMIT, random_range(2, 5));
    for (int b = 0; b < 2; b++) begin
      bit [1:0] restart;
      bit [1:0] count;
      bit [1:0] clear;
      restart = '0;
      count = '0;
      clear = '0;
      foreach (flags[f]) begin
        if (flags[f] < 2)
          restart[flags[f]] = chance(60);
        else if (chance(40))
          clear[flags[f] - 2] = 1'b1;
        else
          count[flags[f] - 2] = chance(80);
      end
      branch[b] = branch_field(0, 0, 4'(1 << (b + 2)), restart, count, clear);
    end
    write_level(0, 32'h1, flag_condition_field(flag_a, and_form_a), 32'h2, flag_condition_field(flag_b, and_form_b), random_range(0, 1),
                branch[0], branch[1], random_range(2, 3));
    gen_mode = GEN_MARKER;
    marker_rate = 50;
    second_marker_rate = 50;
    ready_mode = READY_HIGH;
    start_by_arm(start_pair);
    smp_wait(random_range(120, 180));
    second_marker_rate = -1;
    finish_run();
    clear_buffer();
  endtask

  // Each level's OCCUR has one bit from 4 to 15 set above a small count, and condition A holds on every
  // sample for 24 samples, so a lost high bit takes branch A and pulses
  task automatic occur_walk_config();
    for (int l = 0; l < LEVELS; l++)
      write_level(l, 0, always_true(), 0, other_field(0, 0, 4'(2 << (l % 2)), 0, 0, 0), 0,
                  branch_field(l, 0, 4'b0100, 0, 0, 0), branch_field((l + 1) % LEVELS, 0, 4'b1000, 0, 0, 0), STORE_NONE);
  endtask

  task automatic occur_walk(int walk);
    int start_pair;
    for (int l = 0; l < LEVELS; l++)
      reg_write(level_address(l, REG_OCCUR), 32'(1) << (4 + (walk + l) % 12) | 32'(random_range(0, 12)));
    gen_mode = GEN_RANDOM;
    ready_mode = READY_HIGH;
    arm_random_mask = 4'd0;
    start_by_arm(start_pair);
    for (int l = 0; l < LEVELS; l++) begin
      smp_wait(12);
      sweep_next(l);
    end
    finish_run();
  endtask

  // The occurrence count saturates at 65,535. It can pass OCCUR only when OCCUR is lowered below it during
  // the run, so we lower it to 10 early and let the count run on. A count that wrapped would take branch A
  // and pulse trig_out[2].
  task automatic occurrence_saturation();
    int start_pair;
    write_level(0, 0, always_true(), 0, 0, 32'hFFFF, branch_field(0, 0, 4'b0100, 0, 0, 0), 0, STORE_NONE);
    set_sync_start(1);
    gen_mode = GEN_QUIET;
    ready_mode = READY_HIGH;
    arm_random_mask = 4'd0;
    start_by_arm(start_pair);
    smp_wait(1000);
    reg_write(level_address(0, REG_OCCUR), 32'd10);
    smp_wait(32768 - 1000 + 200);
    status_during_run();
    finish_run();
  endtask

  // Every level takes branch A on a marker and branch B, to the next level, on a second marker, with OCCUR 0
  // or 1, so that either branch follows each outcome of sample 0 on sample 1. The two iterations swap the
  // pulse bits of the branches, so each bit is both set and clear for each branch of each level. With a local
  // start trig_out[0] carries pulses too, and level 0 stores every sample so that the first entry names the
  // start pair.
  task automatic pulse_walk(bit local_start, int iteration);
    int start_pair;
    bit [3:0] pulse_a;
    bit [3:0] pulse_b;
    pulse_a = iteration % 2 == 0 ? 4'b0101 : 4'b1010;
    pulse_b = ~pulse_a;
    write_vector(2, sample_t'(1) << SECOND_MARKER);
    write_vector(3, ~(sample_t'(1) << SECOND_MARKER));
    for (int l = 0; l < LEVELS; l++)
      write_level(l, 32'h1, 0, 32'h2, 0, random_range(0, 1), branch_field(l, 0, pulse_a, 0, 0, 0),
                  branch_field((l + 1) % LEVELS, 0, pulse_b, 0, 0, 0), l == 0 ? STORE_ALL : STORE_NONE);
    set_sync_start(!local_start);
    arm_random_mask = 4'd0;
    ready_mode = READY_HIGH;
    if (local_start) begin
      gen_mode = GEN_RANDOM;
      smp_wait(10);
      reg_write(CTRL, ctrl_value(1, 0, 0));
      smp_wait(10);
    end else begin
      start_by_arm(start_pair);
    end
    gen_mode = GEN_MARKER;
    marker_rate = 50;
    second_marker_rate = 40;
    smp_wait(random_range(150, 200));
    second_marker_rate = -1;
    finish_run();
    clear_buffer();
  endtask

  task automatic test_sequencer(bit local_start, int iterations);
    power_on(0, 0);
    randomize_units(WORD_UNITS, RANGE_UNITS, EDGE_UNITS);
    for (int i = 0; i < iterations; i++)
      sequencer_iteration(i, local_start || i % 3 == 2, random_range(200, 500));
    for (int i = 0; i < 8; i++)
      flag_iteration(i % 4, i / 4 == 0);
    write_vector(0, sample_t'(1) << MARKER);
    write_vector(1, ~(sample_t'(1) << MARKER));
    for (int i = 0; i < 2; i++)
      pulse_walk(local_start, i);
    for (int i = 0; i < 4; i++)
      trigger_iteration(i[0], i[1] ? 682 : 341);
    // Runs with an odd seed walk to each branch B, the others to each branch A
    trigger_walk_config();
    for (int level = 0; level < LEVELS; level++)
      trigger_walk(level, seed % 2);
    for (int i = 0; i < 4; i++)
      flag_stress_iteration();
    for (int i = 0; i < 8; i++)
      flag_pair_iteration(i % 4, (i + seed) % 4, chance(70), chance(70));
    occur_walk_config();
    for (int i = 0; i < 4; i++)
      occur_walk(seed % 3 + 3 * i);
    if ($test$plusargs("saturate"))
      occurrence_saturation();
    $display("sequencer: %0d runs, %0d A and %0d B branches, %0d pairs with both samples moving level, %0d occurrence hits",
             reference.runs_started, reference.taken_a, reference.taken_b, reference.double_moves, reference.occurrence_hits);
  endtask

  // One trigger unit family at a time, each sample that meets condition A stored
  task automatic units_phase(bit [31:0] a_word, bit [31:0] a_other, bit [31:0] b_word, bit [31:0] b_other, int length);
    int start_pair;
    write_level(0, a_word, a_other, b_word, b_other, 0, branch_field(0, 0, 4'b0100, 0, 0, 0),
                branch_field(0, 0, 4'b1010, 0, 0, 0), STORE_ON_A);
    start_by_arm(start_pair);
    smp_wait(length);
    finish_run();
    clear_buffer();
  endtask

  // Level L tests event first+L; arm_in[1] moves to the next level
  function automatic bit [31:0] single_event_word(int event_index);
    return event_index < WORD_UNITS ? 32'(1) << event_index : 32'h0;
  endfunction

  function automatic bit [31:0] single_event_other(int event_index, int variant);
    bit [31:0] value;
    value = event_index < WORD_UNITS ? 32'h0 : 32'(1) << (event_index - WORD_UNITS);
    if (variant == 1)
      value |= other_field(0, 0, 4'b1000, 0, 0, 0);
    else if (variant == 2)
      value |= other_field(0, 0, 0, 4'b0001, 1, 0);
    else if (variant == 3)
      value |= other_field(0, 0, 0, 0, 0, 1);
    return value;
  endfunction

  // Level L tests event first + (L + shift) % 8. Over the eight shifts every event is tested at every level,
  // and after the first walk of a condition only that condition's words are rewritten.
  task automatic event_walk(bit on_b, int first, int shift);
    int start_pair;
    int edge_index;
    int event_index;
    int variant;
    reg_write(TIMER0_LIMIT, 0);
    for (int l = 0; l < LEVELS; l++) begin
      event_index = first + (l + shift) % LEVELS;
      variant = (l + first / LEVELS + shift) % 4;
      if (first > 0 || shift > 0)
        for (int w = 0; w < 2; w++)
          reg_write(level_address(l, on_b ? REG_B_WORD + w : REG_A_WORD + w),
                    w == 0 ? single_event_word(event_index) : single_event_other(event_index, variant));
      else if (on_b)
        write_level(l, 0, other_field(0, 0, 4'b0010, 0, 0, 0), single_event_word(event_index), single_event_other(event_index, variant), 0,
                    branch_field((l + 1) % LEVELS, 0, 4'b0010, 0, 0, 0), branch_field(l, 0, 4'(4 << (l % 2)), 0, 0, 0), STORE_ON_B);
      else
        write_level(l, single_event_word(event_index), single_event_other(event_index, variant), 0, other_field(0, 0, 4'b0010, 0, 0, 0), 0,
                    branch_field(l, 0, 4'(4 << (l % 2)), 0, 0, 0), branch_field((l + 1) % LEVELS, 0, 4'b0010, 0, 0, 0), STORE_ON_A);
    end
    set_sync_start(1);
    arm_random_mask = 4'b1000;
    arm_rate = 15;
    start_by_arm(start_pair);
    for (int l = 0; l < LEVELS; l++) begin
      smp_wait(random_range(16, 28));
      arm_pulse(4'b0010, edge_index);
    end
    arm_random_mask = 4'd0;
    finish_run();
    clear_buffer();
  endtask

  // Unit sweeps: level l stores the samples that meet event first + l alone, and a pulse on arm_in[1] or
  // arm_in[2], by the parity of the level, moves it on. Each stimulus pair sits one channel away from the
  // unit's value or bound, so every channel of every unit decides the event on both samples.
  task automatic sweep_levels(int first, bit all);
    for (int l = 0; l < LEVELS; l++)
      write_level(l, single_event_word(first + l), single_event_other(first + l, 0) | other_field(0, 0, 0, 0, all, 0), 0,
                  other_field(0, 0, 4'(2 << (l % 2)), 0, 0, 0), 0,
                  branch_field(l, 0, 4'b0100, 0, 0, 0), branch_field((l + 1) % LEVELS, 0, 4'b1000, 0, 0, 0), STORE_ON_A);
  endtask

  task automatic sweep_next(int level);
    int edge_index;
    smp_wait(2);
    arm_pulse(4'(2 << (level % 2)), edge_index);
    smp_wait(3);
  endtask

  function automatic sample_t one_hot(int channel);
    return sample_t'(1) << channel;
  endfunction

  task automatic sweep_start();
    int start_pair;
    clear_buffer();
    gen_mode = GEN_QUIET;
    ready_mode = READY_HIGH;
    arm_random_mask = 4'd0;
    smp_wait(4);
    start_by_arm(start_pair);
    smp_wait(3);
  endtask

  // Word recognizers with random values and don't-care bits, then with the don't-care bits inverted
  task automatic word_sweep();
    int edge_index;
    int unit;
    sample_t value;
    for (int k = 0; k < WORD_UNITS; k++) begin
      write_vector(2 * k, random_sample());
      write_vector(2 * k + 1, random_sample());
    end
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        for (int k = 0; k < WORD_UNITS; k++)
          write_vector(2 * k + 1, ~reference.regs.word_care_not[k]);
      for (int first = 0; first < WORD_UNITS; first += LEVELS) begin
        sweep_levels(first, pass == 1);
        sweep_start();
        for (int l = 0; l < LEVELS; l++) begin
          unit = first + l;
          if (unit < WORD_UNITS) begin
            value = reference.regs.word_value[unit];
            data_pair(value, value, edge_index);
            for (int c = 0; c < CHANNELS; c++)
              data_pair(value ^ one_hot(c), value ^ one_hot((c + 37) % CHANNELS), edge_index);
          end
          sweep_next(l);
        end
        finish_run();
      end
    end
  endtask

  // Range comparators with the full mask and with a random mask, each sample one channel off a bound
  task automatic range_sweep();
    int edge_index;
    int width;
    sample_t mask;
    sample_t first;
    sample_t second;
    sample_t low;
    sample_t high;
    sample_t near_low;
    sample_t near_high;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < RANGE_UNITS; k++) begin
        mask = pass == 0 ? '1 : random_sample() | random_sample();
        width = 0;
        for (int c = 0; c < CHANNELS; c++)
          width += int'(mask[c]);
        first = random_sample() & ((width >= CHANNELS) ? '1 : ((sample_t'(1) << width) - 1'b1));
        second = random_sample() & ((width >= CHANNELS) ? '1 : ((sample_t'(1) << width) - 1'b1));
        write_range_unit(k, mask, first < second ? first : second, first < second ? second : first);
      end
      sweep_levels(WORD_UNITS, pass == 1);
      sweep_start();
      for (int l = 0; l < LEVELS; l++) begin
        if (l < RANGE_UNITS) begin
          mask = reference.regs.range_mask[l];
          low = reference.regs.range_low[l] & mask;
          high = reference.regs.range_high[l] & mask;
          for (int half = 0; half < 2; half++)
            for (int c = 0; c < CHANNELS; c++) begin
              near_low = (low | (random_sample() & ~mask)) ^ one_hot(c);
              near_high = (high | (random_sample() & ~mask)) ^ one_hot((c + 53) % CHANNELS);
              if (half == 0)
                data_pair(near_low, near_high, edge_index);
              else
                data_pair(near_high, near_low, edge_index);
            end
        end
        sweep_next(l);
      end
      finish_run();
    end
  endtask

  // Edge detectors with random enables, then inverted: every channel rises and falls on both samples
  task automatic edge_sweep();
    int edge_index;
    for (int k = 0; k < EDGE_UNITS; k++) begin
      write_vector('h60 + 2 * k, random_sample());
      write_vector('h61 + 2 * k, random_sample());
    end
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        for (int k = 0; k < EDGE_UNITS; k++) begin
          write_vector('h60 + 2 * k, ~reference.regs.edge_rise[k]);
          write_vector('h61 + 2 * k, ~reference.regs.edge_fall[k]);
        end
      sweep_levels(WORD_UNITS + RANGE_UNITS, pass == 1);
      sweep_start();
      for (int l = 0; l < LEVELS; l++) begin
        if (l < EDGE_UNITS) begin
          data_pair('0, '0, edge_index);
          for (int c = 0; c < CHANNELS; c++)
            data_pair(one_hot(c), '0, edge_index);
          data_pair('1, '1, edge_index);
          for (int c = 0; c < CHANNELS; c++)
            data_pair(~one_hot(c), '1, edge_index);
        end
        sweep_next(l);
      end
      finish_run();
    end
  endtask

  task automatic test_units();
    sample_t mask;
    power_on(0, 0);
    clear_levels();
    set_sync_start(1);
    ready_mode = READY_RANDOM;
    ready_rate = 70;
    arm_random_mask = 4'd0;

    // Word recognizers
    for (int k = 0; k < WORD_UNITS; k++)
      randomize_word_unit(k);
    gen_mode = GEN_BIASED;
    word_bias = 70;
    range_bias = 0;
    edge_bias = 0;
    units_phase(32'(((64'd1 << WORD_UNITS) - 1)), other_field(0, 0, 0, 0, 0, 0), 32'h3, other_field(0, 0, 0, 0, 1, 0), 300);
    units_phase(32'h0000_0021, other_field(0, 0, 0, 0, 1, 1), 32'h0000_0800, other_field(0, 0, 0, 0, 0, 0), 200);
    for (int k = 0; k < WORD_UNITS; k++) begin
      write_vector(2 * k, random_sample());
      write_vector(2 * k + 1, chance(25) ? sparse_bits(2, CHANNELS) : '0);
    end
    units_phase(32'(((64'd1 << WORD_UNITS) - 1)), other_field(0, 0, 0, 0, 0, 0), 0, 0, 400);

    // Range comparators: a bus inside one slice, buses across partitions, scattered and full masks
    mask = '0;
    mask[7:0] = 8'hFF;
    write_range_unit(0, mask, 96'h10, 96'h20);
    mask = '0;
    mask[27:20] = 8'hFF;
    write_range_unit(1, mask, 96'h10, 96'h20);
    mask = '0;
    mask[55:40] = 16'hFFFF;
    write_range_unit(2, mask, 96'h0123, 96'h8F00);
    mask = '0;
    mask[80:66] = '1;
    write_range_unit(3, mask, 96'h0040, 96'h0040);
    for (int k = 4; k < RANGE_UNITS; k++)
      randomize_range_unit(k);
    word_bias = 0;
    range_bias = 75;
    units_phase(0, other_field(8'h01, 0, 0, 0, 0, 0), 0, other_field(8'h02, 0, 0, 0, 0, 0), 250);
    units_phase(0, other_field(8'h02, 0, 0, 0, 0, 0), 0, other_field(8'h0C, 0, 0, 0, 0, 0), 250);
    units_phase(0, other_field(8'hFC, 0, 0, 0, 0, 0), 0, other_field(8'h03, 0, 0, 0, 1, 0), 250);
    gen_mode = GEN_RANDOM;
    units_phase(0, other_field(8'hFF, 0, 0, 0, 0, 1), 0, 0, 150);
    gen_mode = GEN_BIASED;

    // Edge detectors: enables across slices, both samples and the cycle boundary
    for (int k = 0; k < EDGE_UNITS; k++)
      randomize_edge_unit(k);
    write_vector('h60, sample_t'(1) << 23 | sample_t'(1) << 24);
    write_vector('h61, '0);
    write_vector('h62, '0);
    write_vector('h63, sample_t'(1) << 71 | sample_t'(1) << 5);
    range_bias = 0;
    edge_bias = 80;
    units_phase(0, other_field(0, 8'h01, 0, 0, 0, 0), 0, other_field(0, 8'h02, 0, 0, 0, 0), 250);
    units_phase(0, other_field(0, 8'hFC, 0, 0, 0, 0), 0, other_field(0, 8'h03, 0, 0, 1, 0), 250);
    gen_mode = GEN_RANDOM;
    units_phase(0, other_field(0, 8'hFF, 0, 0, 1, 1), 0, other_field(0, 8'h81, 0, 0, 0, 0), 150);

    // Every event alone in condition A and in condition B
    gen_mode = GEN_BIASED;
    word_bias = 30;
    range_bias = 25;
    edge_bias = 25;
    for (int on_b = 0; on_b < 2; on_b++)
      for (int first = 0; first < EVENTS; first += LEVELS)
        for (int shift = 0; shift < LEVELS; shift++)
          event_walk(on_b, first, shift);

    // Every channel of every unit, one at a time
    word_sweep();
    range_sweep();
    edge_sweep();
  endtask

  // Partition word registers written 61 hclk cycles (100 smp_clk cycles) apart, so that every write crosses
  // at the same phase and takes effect the same number of pairs after its address phase. Level 0 pulses
  // trig_out[2] on word unit k. From the address phase on every pair matches the unit as the write leaves it
  // but not as it was, so the first pulse names the first pair that sees the write, and the model takes the
  // write at that pair. Each unit's value slice is rewritten first and its don't-care slice set second, in
  // every partition.
  int order_hclk_base = -1;
  int order_offset = 0;
  int order_writes = 0;

  task automatic word_write_order(int k);
    bit [12:0] address;
    bit [31:0] data;
    sample_t value;
    sample_t care_not;
    sample_t pattern;
    int write_hclk;
    int start_pair;
    int first_pair;
    int switch_pair;
    int tag;
    ahb_result_t result;
    write_vector(2 * k, random_sample());
    write_vector(2 * k + 1, '0);
    write_level(0, 32'(1) << k, 0, 0, 0, 0, branch_field(0, 0, 4'b0100, 0, 0, 0), 0, STORE_NONE);
    set_sync_start(1);
    gen_mode = GEN_RANDOM;
    start_by_arm(start_pair);
    smp_wait(4);
    if (order_hclk_base < 0)
      order_hclk_base = hclk_cycle + 4;
    write_hclk = order_hclk_base;
    while (write_hclk < hclk_cycle + 4)
      write_hclk += 61;
    for (int n = 0; n < PARTITIONS; n++)
      for (int care = 0; care < 2; care++) begin
        value = reference.regs.word_value[k];
        care_not = reference.regs.word_care_not[k];
        if (care) begin
          address = unit_address(n, 2 * k + 1);
          data = 32'h00FF_FFFF;
          pattern = value;
          pattern[24*n +: 24] = ~value[24*n +: 24];
        end else begin
          address = unit_address(n, 2 * k);
          data = {8'h00, value[24*n +: 24] ^ 24'(random_range(1, 24'hFF_FFFF))};
          pattern = value;
          pattern[24*n +: 24] = data[23:0];
        end
        pattern = pattern & ~care_not | random_sample() & care_not;
        while (hclk_cycle < write_hclk - 1) begin
          @(posedge hclk);
          #1;
        end
        tag = ahb_submit(make_request(1, address, data));
        deferred_write_tag = tag;
        fixed_sample = pattern;
        gen_mode = GEN_FIXED;
        switch_pair = -1;
        first_pair = smp_cycle + 2;
        for (int i = 0; i < 50 && switch_pair < 0; i++) begin
          @(negedge smp_clk);
          #1.5;
          if (trig_out[2])
            switch_pair = smp_cycle - 5;
        end
        check(switch_pair > first_pair, $sformatf("write of %h to %h: no pulse, or a pulse before the write (pair %0d)", data, address, switch_pair));
        model_write_address = address;
        model_write_data = data;
        model_write_pair = switch_pair;
        ahb_wait(tag, result);
        deferred_write_tag = 0;
        check(result.response == RESP_OKAY && result.first_hclk == write_hclk,
              $sformatf("bench: write to %h started at hclk %0d, not %0d", address, result.first_hclk, write_hclk));
        if (order_writes == 0)
          order_offset = switch_pair - result.first_edge;
        else
          check(switch_pair - result.first_edge == order_offset,
                $sformatf("write to %h takes effect at pair %0d, %0d after its address phase, not %0d as the first", address, switch_pair,
                          switch_pair - result.first_edge, order_offset));
        smp_wait(8);
        gen_mode = GEN_RANDOM;
        write_hclk += 61;
        order_writes++;
      end
    smp_wait(4);
    finish_run();
  endtask

  // A pair on the pins in cycle 0 moves trig_out in cycle 6
  task automatic test_latency();
    int start_pair;
    int edge_index;
    int first_edge;
    int latency;
    sample_t pattern;
    power_on(0, 0);
    clear_levels();
    pattern = random_sample();
    write_vector(0, pattern);
    write_vector(1, '0);
    write_level(0, 32'h1, other_field(0, 0, 0, 0, 0, 0), 0, 0, 0, branch_field(0, 0, 4'b1111, 0, 0, 0), 0, STORE_NONE);
    gen_mode = GEN_QUIET;
    ready_mode = READY_HIGH;

    // With SYNC_START: bits 3 to 1, both samples, several phases against hclk
    set_sync_start(1);
    start_by_arm(start_pair);
    for (int i = 0; i < 12; i++) begin
      smp_wait(random_range(8, 20));
      if (i % 2 == 0)
        data_pair(pattern, '0, edge_index);
      else
        data_pair('0, pattern, edge_index);
      first_edge = -1;
      for (int wait_edge = 0; wait_edge < 10 && first_edge < 0; wait_edge++) begin
        @(negedge smp_clk);
        #2;
        if (trig_out[3:1] != 3'b000)
          first_edge = smp_cycle;
      end
      latency = first_edge - edge_index + 1;
      check(first_edge >= 0 && latency <= 7, $sformatf("trig_out latency %0d cycles", latency));
      check(latency == TRIG_EDGE + 1, $sformatf("trig_out latency %0d cycles, the pipeline table gives %0d", latency, TRIG_EDGE + 1));
      if (i == 0)
        $display("FIGURE trig_out_latency_cycles %0d", latency);
    end
    finish_run();

    // Local start: trig_out[0] carries pulses too, and the first entry names the start pair
    set_sync_start(0);
    reg_write(level_address(0, REG_STORE), STORE_ALL);
    gen_mode = GEN_RANDOM;
    reg_write(CTRL, ctrl_value(1, 0, 0));
    smp_wait(20);
    for (int i = 0; i < 4; i++) begin
      data_pair(pattern, random_sample(), edge_index);
      smp_wait(random_range(8, 14));
    end
    finish_run();

    // An entry stored into an empty FIFO reaches drn_data 4 to 6 cycles after its write
    reg_write(level_address(0, REG_STORE), STORE_ON_A);
    set_sync_start(1);
    clear_buffer();
    start_by_arm(start_pair);
    for (int i = 0; i < 6; i++) begin
      smp_wait(random_range(12, 20));
      data_pair(i % 2 ? random_sample() : pattern, i % 2 ? pattern : random_sample(), edge_index);
      first_edge = -1;
      for (int wait_edge = 0; wait_edge < 16 && first_edge < 0; wait_edge++) begin
        @(negedge smp_clk);
        #2;
        if (drn_valid)
          first_edge = smp_cycle;
      end
      latency = first_edge - (edge_index + WRITE_EDGE);
      check(first_edge >= 0 && latency >= 4 && latency <= 6, $sformatf("entry reached drn_data %0d cycles after its write", latency));
      if (i == 0)
        $display("FIGURE drain_latency_cycles %0d", latency);
    end
    finish_run();

    // Every partition word register takes effect the same number of pairs after its write
    for (int k = 0; k < WORD_UNITS; k++)
      word_write_order(k);
    $display("word write order: %0d writes, each %0d pairs after its address phase", order_writes, order_offset);
  endtask

  // Four chips: the bench plays the master's trig_out and the board's return path
  task automatic test_cascade();
    int start_pair;
    int edge_index;
    int pulse_edge;
    bit [31:0] status;
    power_on(0, 0);
    clear_levels();
    write_level(0, 0, always_true(), 0, 0, 0, branch_field(0, 0, 0, 0, 0, 0), 0, STORE_ALL);
    set_sync_start(1);
    gen_mode = GEN_RANDOM;
    ready_mode = READY_HIGH;

    // Slave: arm_in[0] starts at the pair before, which gets timestamp 0
    for (int i = 0; i < 3; i++) begin
      clear_buffer();
      smp_wait(random_range(10, 30));
      start_by_arm(start_pair);
      smp_wait(40);
      finish_run();
    end

    // START with SYNC_START only drives trig_out[0] for one cycle
    clear_buffer();
    reg_write(CTRL, ctrl_value(1, 0, 0));
    smp_wait(30);
    reg_read(STATUS, status);
    check(status[0] == 1'b0, "START with SYNC_START started the run without arm_in[0]");
    check(reference.pulses_seen == 1, $sformatf("%0d start pulses on trig_out[0]", reference.pulses_seen));
    drain_all();
    status_check(1);

    // Remote events act on the pair two edges before the one that takes them
    write_level(0, 0, other_field(0, 0, 4'b1110, 0, 0, 0), 0, other_field(0, 0, 4'b0011, 0, 0, 0), 0,
                branch_field(0, 0, 4'b1110, 0, 0, 0), branch_field(0, 0, 4'b0100, 0, 0, 0), STORE_ON_A);
    start_by_arm(start_pair);
    for (int i = 0; i < 12; i++) begin
      smp_wait(random_range(3, 12));
      arm_pulse(4'(2 << random_below(3)), edge_index);
    end
    arm_random_mask = 4'b1110;
    arm_rate = 20;
    smp_wait(200);
    arm_random_mask = 4'd0;
    finish_run();

    // Events this chip sends come back on arm_in 8 samples later
    arm_loop = 4'b1110;
    write_level(0, 32'h1, other_field(0, 0, 4'b0100, 0, 0, 0), 0, 0, 0, branch_field(0, 0, 4'b0110, 0, 0, 0), 0, STORE_ON_A);
    write_vector(0, sample_t'(1) << MARKER);
    write_vector(1, ~(sample_t'(1) << MARKER));
    gen_mode = GEN_MARKER;
    marker_rate = 3;
    clear_buffer();
    start_by_arm(start_pair);
    smp_wait(300);
    finish_run();
    arm_loop = 4'd0;

    // Master: START reaches its own arm_in[0] over the board and starts at the same stage
    write_level(0, 0, always_true(), 0, 0, 0, branch_field(0, 0, 0, 0, 0, 0), 0, STORE_ALL);
    gen_mode = GEN_RANDOM;
    arm_loop = 4'b0001;
    for (int i = 0; i < 3; i++) begin
      clear_buffer();
      smp_wait(random_range(5, 25));
      reg_write(CTRL, ctrl_value(1, 0, 0));
      smp_wait(30);
      reg_read(STATUS, status);
      check(status[0] == 1'b1, "master did not start from its own arm_in[0]");
      finish_run();
    end
    arm_loop = 4'd0;
    check(reference.arm_starts >= 8, $sformatf("only %0d starts from arm_in[0]", reference.arm_starts));

    // Order of a configuration write against the sample stream, over several hclk phases
    for (int i = 0; i < 4; i++)
      write_order_trial();
  endtask

  // A configuration write exactly 61 hclk cycles (100 smp_clk cycles) after a START write with SYNC_START, so
  // that both cross at the same phase and the write is performed exactly 100 edges after the START write. The
  // start pulse on trig_out[0] at edge T marks the START write as performed at edge T - 1, so the STORE write
  // takes effect at edge T + 100, where the pairs taken at edges T + 96 to T + 98 are in stages 3 to 5. Those
  // pairs carry no marker, so any order among them stores nothing, and the pairs taken at T + 95 and T + 99
  // have markers on both samples. The first must be stored with the old STORE (none), the second with the new
  // one (samples meeting A).
  task automatic write_order_trial();
    int start_pair;
    int pulse_edge;
    int edge_index;
    int write_hclk;
    ahb_result_t start_result;
    ahb_result_t store_result;
    write_level(0, 32'h1, 0, 0, 0, 0, branch_field(0, 0, 0, 0, 0, 0), 0, STORE_NONE);
    gen_mode = GEN_MARKER;
    marker_rate = 50;
    ready_mode = READY_HIGH;
    clear_buffer();
    start_by_arm(start_pair);
    smp_wait(random_range(5, 20));
    pulse_edge = -1;
    fork
      ahb_transfer(make_request(1, CTRL, ctrl_value(1, 0, 0)), start_result);
      begin
        for (int i = 0; i < 60 && pulse_edge < 0; i++) begin
          @(negedge smp_clk);
          #1.5;
          if (trig_out[0])
            pulse_edge = smp_cycle;
        end
      end
    join
    check(start_result.response == RESP_OKAY && pulse_edge >= 0, "no start pulse for the START write");
    $display("write order: START at edges %0d to %0d (hclk %0d), start pulse at edge %0d", start_result.first_edge, start_result.last_edge,
             start_result.first_hclk, pulse_edge);
    write_hclk = start_result.first_hclk + 61;
    check(hclk_cycle < write_hclk - 1, "bench: START write took longer than 60 hclk cycles");
    while (hclk_cycle < write_hclk - 1) begin
      @(posedge hclk);
      #1;
    end
    model_write_address = level_address(0, REG_STORE);
    model_write_data = STORE_ON_A;
    model_write_pair = pulse_edge + 96;
    fork
      begin
        deferred_write_tag = ahb_submit(make_request(1, level_address(0, REG_STORE), STORE_ON_A));
        ahb_wait(deferred_write_tag, store_result);
        deferred_write_tag = 0;
        check(store_result.response == RESP_OKAY && store_result.first_hclk == write_hclk,
              $sformatf("bench: STORE write started at hclk %0d, not %0d", store_result.first_hclk, write_hclk));
      end
      begin
        for (int offset = 95; offset <= 99; offset++) begin
          wait_for_pair_edge(pulse_edge + offset);
          marker_pair(offset == 95 || offset == 99, offset == 95 || offset == 99, edge_index);
          check(edge_index == pulse_edge + offset, $sformatf("bench: pair at edge %0d, not %0d", edge_index, pulse_edge + offset));
        end
      end
    join
    smp_wait(20);
    finish_run();
  endtask

  // Stalls, overflow, CLEAR and the write index
  task automatic test_buffer();
    int start_pair;
    int edge_index;
    int stored;
    bit first;
    bit [31:0] status;
    bit [31:0] drops;
    power_on(0, 0);
    clear_levels();
    marker_config();
    set_sync_start(1);
    gen_mode = GEN_MARKER;

    // drn_ready high for 10 cycles and low for 40 from the first entry on, then random stalls
    marker_rate = 60;
    ready_mode = READY_PATTERN;
    ready_high_len = 10;
    ready_low_len = 40;
    ready_pattern_started = 0;
    ready_phase = 0;
    start_by_arm(start_pair);
    smp_wait(400);
    ready_mode = READY_BURSTS;
    smp_wait(400);
    ready_mode = READY_RANDOM;
    ready_rate = 50;
    smp_wait(300);
    marker_rate = 95;
    ready_mode = READY_RANDOM;
    ready_rate = 10;
    smp_wait(300);
    finish_run();
    clear_buffer();

    // FIFO full: the drain holds four, the SRAMs 1,024
    ready_mode = READY_LOW;
    marker_rate = 0;
    smp_wait(20);
    start_by_arm(start_pair);
    stored = 0;
    for (int i = 0; i < 4; i++) begin
      marker_pair(1, 0, edge_index);
      stored++;
      smp_wait(4);
    end
    marker_pair(0, 1, edge_index);
    stored++;
    while (stored < BUFFER_DEPTH + DRAIN_DEPTH - 3) begin
      if (chance(20)) begin
        first = chance(50);
        marker_pair(first, 1'b1, edge_index);
        stored += 1 + int'(first);
      end else begin
        marker_pair(1, 1, edge_index);
        stored += 2;
      end
    end
    while (stored < BUFFER_DEPTH + DRAIN_DEPTH - 1) begin
      marker_pair(0, 1, edge_index);
      stored++;
    end
    smp_wait(30);
    reg_read(STATUS, status);
    check(status[26:16] == 11'(BUFFER_DEPTH - 1), $sformatf("COUNT %0d with one slot left", status[26:16]));
    check(status[8] == 1'b0, "OVERFLOW before any drop");
    marker_pair(1, 1, edge_index);
    smp_wait(20);
    reg_read(DROPS, drops);
    check(drops == 1, $sformatf("DROPS %0d after a pair with room for one", drops));
    marker_pair(1, 1, edge_index);
    marker_pair(0, 1, edge_index);
    marker_pair(1, 0, edge_index);
    smp_wait(20);
    reg_read(STATUS, status);
    check(status[26:16] == 11'(BUFFER_DEPTH), $sformatf("COUNT %0d when full", status[26:16]));
    check(status[8] == 1'b1, "OVERFLOW not set after drops");
    reg_read(DROPS, drops);
    check(drops == 5, $sformatf("DROPS %0d, expected 5", drops));
    settle_model();
    status_check(1);
    ready_mode = READY_RANDOM;
    ready_rate = 70;
    smp_wait(200);
    ready_mode = READY_LOW;
    smp_wait(20);
    settle_model();
    status_check(1);
    finish_run();
    reg_read(STATUS, status);
    check(status[8] == 1'b1, "OVERFLOW cleared without CLEAR");
    clear_buffer();
    smp_wait(10);
    reg_read(STATUS, status);
    check(status[8] == 1'b0 && status[26:16] == 0, $sformatf("STATUS %h after CLEAR", status));
    reg_read(DROPS, drops);
    check(drops == 0, $sformatf("DROPS %0d after CLEAR", drops));

    // CLEAR with entries in the SRAMs: only those already in the drain are delivered
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_LOW;
      start_by_arm(start_pair);
      for (int i = 0; i < 10 + round * 7; i++)
        marker_pair(chance(70), chance(70), edge_index);
      smp_wait(20);
      stop_run();
      smp_wait(30);
      settle_model();
      status_check(1);
      clear_buffer();
      smp_wait(10);
      settle_model();
      status_check(1);
      drain_all();
      status_check(1);
    end

    // Single and double stores from odd and even write indexes, drained at once
    ready_mode = READY_HIGH;
    start_by_arm(start_pair);
    for (int i = 0; i < 200; i++)
      marker_pair(chance(50), chance(50), edge_index);
    ready_mode = READY_RANDOM;
    ready_rate = 40;
    for (int i = 0; i < 200; i++)
      marker_pair(chance(50), chance(50), edge_index);
    finish_run();
  endtask

  // Every read-write register, in random order
  function automatic void storage_addresses(ref bit [12:0] addresses [$]);
    int j;
    bit [12:0] swap;
    addresses.delete();
    for (int a = 'h10; a < 'h20; a += 4)
      addresses.push_back(13'(a));
    for (int l = 0; l < LEVELS; l++)
      for (int r = 0; r < 8; r++)
        addresses.push_back(level_address(l, r));
    for (int n = 0; n < PARTITIONS; n++)
      for (int a = 0; a < 128; a++)
        if (tsq_registers::kind(unit_address(n, a)) == KIND_STORAGE)
          addresses.push_back(unit_address(n, a));
    for (int i = addresses.size() - 1; i > 0; i--) begin
      j = random_below(i + 1);
      swap = addresses[i];
      addresses[i] = addresses[j];
      addresses[j] = swap;
    end
  endfunction

  task automatic check_every_register();
    bit [12:0] addresses [$];
    storage_addresses(addresses);
    reg_check(CTRL);
    foreach (addresses[i])
      reg_check(addresses[i]);
  endtask

  // Random bits and then their complement in every read-write register, so that each implemented bit is
  // read at 0 and at 1 while the other registers hold different values
  task automatic complement_readback();
    bit [12:0] addresses [$];
    bit [31:0] pattern [bit [12:0]];
    bit [31:0] seen_one [bit [12:0]];
    bit [31:0] seen_zero [bit [12:0]];
    bit [31:0] written;
    bit [31:0] implemented;
    bit [31:0] data;

    storage_addresses(addresses);
    foreach (addresses[i]) begin
      pattern[addresses[i]] = random_word();
      seen_one[addresses[i]] = '0;
      seen_zero[addresses[i]] = '0;
    end

    for (int pass = 0; pass < 2; pass++) begin
      storage_addresses(addresses);
      foreach (addresses[i])
        reg_write(addresses[i], pass == 0 ? pattern[addresses[i]] : ~pattern[addresses[i]]);
      storage_addresses(addresses);
      foreach (addresses[i]) begin
        written = pass == 0 ? pattern[addresses[i]] : ~pattern[addresses[i]];
        implemented = tsq_registers::storage_mask(addresses[i]);
        reg_read(addresses[i], data);
        check(data == (written & implemented),
              $sformatf("register %h reads %h after %h was written", addresses[i], data, written));
        seen_one[addresses[i]] |= data;
        seen_zero[addresses[i]] |= ~data;
      end
    end

    foreach (pattern[address])
      check(seen_one[address] == tsq_registers::storage_mask(address) && seen_zero[address] == 32'hFFFF_FFFF,
            $sformatf("register %h bits read at 1 %h, at 0 %h", address, seen_one[address], seen_zero[address]));

    // CTRL holds only SYNC_START
    reg_write(CTRL, 32'hFFFF_FFF4);
    reg_read(CTRL, data);
    check(data == 32'h0000_0004, $sformatf("CTRL reads %h after FFFFFFF4 was written", data));
    reg_write(CTRL, 32'h0000_0000);
    reg_read(CTRL, data);
    check(data == 32'h0000_0000, $sformatf("CTRL reads %h after 0 was written", data));
  endtask

  // Register map, reserved bits, unmapped addresses, errors and bus corner cases
  task automatic test_ahb();
    bit [12:0] address;
    bit [31:0] data;
    bit [31:0] value;
    ahb_request_t request;
    ahb_result_t result;
    int tags [$];
    bit [12:0] unmapped [$];
    power_on(0, 1);

    // Every register written with random bits in random order, and read back in another
    begin
      bit [12:0] addresses [$];
      storage_addresses(addresses);
      foreach (addresses[i])
        reg_write(addresses[i], random_word());
    end
    reg_write(CTRL, 32'hFFFF_FFF4);
    for (int a = 0; a < 'h20; a += 4)
      reg_check(13'(a));
    check_every_register();
    for (int n = 0; n < PARTITIONS; n++)
      for (int a = 0; a < 128; a++)
        if (tsq_registers::kind(unit_address(n, a)) != KIND_STORAGE)
          reg_check(unit_address(n, a));
    complement_readback();

    // Read-only registers ignore writes
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(DROPS, 32'hFFFF_FFFF);
    reg_write(TRIG_TS, 32'hFFFF_FFFF);
    reg_read(STATUS, data);
    check(data == 32'h0, $sformatf("STATUS %h after a write", data));
    reg_read(DROPS, data);
    check(data == 32'h0, $sformatf("DROPS %h after a write", data));
    reg_read(TRIG_TS, data);
    check(data == 32'h0, $sformatf("TRIG_TS %h after a write", data));

    // Unmapped addresses read 0 and ignore writes
    for (int a = 'h20; a < 'h100; a += 'h1C)
      unmapped.push_back(13'(a));
    for (int a = 'h200; a < 'h1000; a += 'h7C)
      unmapped.push_back(13'(a));
    for (int a = 'h1800; a < 'h2000; a += 'hDC)
      unmapped.push_back(13'(a));
    for (int n = 0; n < PARTITIONS; n++) begin
      unmapped.push_back(unit_address(n, 2 * WORD_UNITS + random_below('h40 - 2 * WORD_UNITS)));
      unmapped.push_back(unit_address(n, 'h43 + 4 * random_below(8)));
      unmapped.push_back(unit_address(n, 'h70 + random_below(16)));
    end
    foreach (unmapped[i]) begin
      check(tsq_registers::kind(unmapped[i]) == KIND_UNMAPPED, $sformatf("bench: %h is mapped", unmapped[i]));
      reg_write(unmapped[i], random_word());
      reg_read(unmapped[i], data);
      check(data == 32'h0, $sformatf("unmapped %h reads %h", unmapped[i], data));
    end

    // Sizes other than word get the two-cycle ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      request = make_request(1, TIMER1_LIMIT, random_word());
      request.size = 3'(size);
      ahb_transfer(request, result);
      check(result.response == RESP_ERROR, $sformatf("hsize %0d write answered %0d", size, result.response));
      request = make_request(1, unit_address(random_below(4), 2 * random_below(WORD_UNITS)), random_word());
      request.size = 3'(size);
      ahb_transfer(request, result);
      check(result.response == RESP_ERROR, $sformatf("hsize %0d partition write answered %0d", size, result.response));
      request = make_request(0, TIMER1_LIMIT, 0);
      request.size = 3'(size);
      ahb_transfer(request, result);
      check(result.response == RESP_ERROR, $sformatf("hsize %0d read answered %0d", size, result.response));
    end
    reg_check(TIMER1_LIMIT);
    for (int n = 0; n < PARTITIONS; n++)
      for (int k = 0; k < WORD_UNITS; k++)
        reg_check(unit_address(n, 2 * k));

    // Back-to-back transfers, mixed, with errors among them
    for (int burst = 0; burst < 20; burst++) begin
      bit [12:0] addresses [$];
      bit writes [$];
      bit [31:0] expected [$];
      tags.delete();
      for (int i = 0; i < 8; i++) begin
        case (random_below(4))
          0: address = TIMER0_LIMIT + 13'(4 * random_below(4));
          1: address = level_address(random_below(LEVELS), random_below(8));
          2: address = unit_address(random_below(4), random_below(2 * WORD_UNITS));
          default: address = unit_address(random_below(4), 'h40 + random_below(48));
        endcase
        request = make_request(chance(50), address, random_word());
        if (chance(10))
          request.size = 3'd1;
        tags.push_back(ahb_submit(request));
        addresses.push_back(address);
        writes.push_back(request.write);
        expected.push_back(request.size == 3'd2 ? 32'(RESP_OKAY) : 32'(RESP_ERROR));
      end
      foreach (tags[i]) begin
        ahb_wait(tags[i], result);
        check(result.response == int'(expected[i]), $sformatf("back-to-back transfer %0d to %h answered %0d", i, addresses[i], result.response));
      end
      for (int i = 0; i < 4; i++)
        reg_check(addresses[random_below(8)]);
    end

    // Another slave holds hready low while this one is addressed
    for (int i = 0; i < 6; i++) begin
      @(negedge hclk);
      other_busy = 1'b1;
      value = random_word();
      tags.delete();
      tags.push_back(ahb_submit(make_request(1, COUNTER0_LIMIT, value)));
      hclk_wait(random_range(1, 6));
      @(negedge hclk);
      other_busy = 1'b0;
      ahb_wait(tags[0], result);
      check(result.response == RESP_OKAY, "write after another slave's wait states failed");
      reg_check(COUNTER0_LIMIT);
    end

    // IDLE and BUSY with hsel, and NONSEQ without hsel, are no transfers
    for (int i = 0; i < 12; i++) begin
      request = make_request(1, TIMER0_LIMIT, random_word());
      case (i % 3)
        0: request.trans = 2'b00;
        1: request.trans = 2'b01;
        default: request.select = 1'b0;
      endcase
      ahb_transfer(request, result);
      check(result.response == RESP_NONE, "bench: idle request started a transfer");
    end
    reg_check(TIMER0_LIMIT);

    // Accesses while a run stores and drains, and a test-mode stretch
    marker_config();
    set_sync_start(1);
    gen_mode = GEN_MARKER;
    marker_rate = 40;
    ready_mode = READY_RANDOM;
    begin
      int start_pair;
      start_by_arm(start_pair);
      for (int i = 0; i < 20; i++) begin
        address = level_address(1 + random_below(LEVELS - 1), random_below(8));
        reg_write(address, random_word());
        reg_check(address);
        address = unit_address(random_below(4), 'h60 + random_below(16));
        reg_check(address);
        status_during_run();
      end
      finish_run();
    end

    // Nothing above wrote a register that it did not mean to
    check_every_register();
  endtask

  // Every register at its reset value
  task automatic check_all_reset(bit partitions);
    bit [31:0] data;
    for (int a = 0; a < 'h20; a += 4) begin
      reg_read(13'(a), data);
      check(data == 32'h0, $sformatf("register %h reads %h after smp_rst_n", a, data));
    end
    for (int l = 0; l < LEVELS; l++)
      for (int r = 0; r < 8; r++) begin
        reg_read(level_address(l, r), data);
        check(data == 32'h0, $sformatf("level register %h reads %h after smp_rst_n", level_address(l, r), data));
      end
    if (partitions)
      for (int n = 0; n < PARTITIONS; n++)
        for (int a = 0; a < 'h70; a++)
          if (tsq_registers::kind(unit_address(n, a)) == KIND_STORAGE) begin
            reg_read(unit_address(n, a), data);
            check(data == 32'h0, $sformatf("partition register %h reads %h after smp_rst_n", unit_address(n, a), data));
          end
  endtask

  task automatic configure_everything(bit partitions);
    for (int l = 0; l < LEVELS; l++)
      for (int r = 0; r < 8; r++)
        reg_write(level_address(l, r), random_word());
    if (partitions)
      for (int n = 0; n < PARTITIONS; n++)
        for (int a = 0; a < 'h70; a++)
          if (tsq_registers::kind(unit_address(n, a)) == KIND_STORAGE)
            reg_write(unit_address(n, a), random_word());
    randomize_limits();
  endtask

  // A run that triggers, overflows and pulses, with drn_ready stalling
  task automatic busy_run(output int start_pair);
    marker_config();
    write_level(0, 32'h1, other_field(0, 0, 0, 0, 0, 0), 32'h0, always_true(), 0,
                branch_field(0, 1, 4'b1110, 2'b01, 2'b01, 0), branch_field(0, 0, 0, 0, 0, 0), STORE_ON_A);
    reg_write(level_address(0, REG_OCCUR), 1);
    set_sync_start(1);
    gen_mode = GEN_MARKER;
    marker_rate = 90;
    ready_mode = READY_LOW;
    start_by_arm(start_pair);
  endtask

  function automatic real next_hclk_rise(real after);
    real edge_time;
    edge_time = hclk_rise_time;
    while (edge_time <= after)
      edge_time += 2.0 * hclk_half_ns;
    return edge_time;
  endfunction

  // The sample domain leaves reset at the second smp_clk edge after smp_rst_n rises, and the hclk side's
  // two-flop copy follows at the second hclk edge after that. So a transfer that starts at that hclk edge is
  // still answered ERROR at once, and one that starts an edge later completes. Trial index places the
  // synchronized release at one of trials phases of hclk, away from the hclk edges themselves.
  task automatic release_trial(int index, int trials);
    real period;
    real phase_low;
    real phase_high;
    real release_edge;
    real first_rise;
    real phase;
    int first_hclk;
    bit expect_error;
    bit [31:0] value;
    ahb_result_t result;
    period = 2.0 * smp_half_ns;
    phase_low = index * 2.0 * hclk_half_ns / trials + 0.4;
    phase_high = (index + 1) * 2.0 * hclk_half_ns / trials - 0.4;
    expect_error = index % 2 == 0;
    hclk_wait(random_range(2, 6));
    #(random_range(1, 15) * 1.0);
    assert_sample_reset();
    #(RESET_MIN_NS);
    do begin
      @(posedge smp_clk);
      release_edge = $realtime + 2.0 * period;
      first_rise = next_hclk_rise(release_edge);
      phase = first_rise - release_edge;
    end while (phase < phase_low || phase > phase_high);
    #(0.5 + random_below(int'((period - 1.0) * 10.0)) / 10.0);
    smp_rst_n = 1'b1;
    while ($realtime < first_rise - 0.05)
      @(posedge hclk);
    #0.1;
    first_hclk = hclk_cycle;
    if (!expect_error) begin
      @(posedge hclk);
      #0.1;
    end
    value = random_word();
    ahb_transfer(make_request(1, TIMER0_LIMIT, value), result);
    check(result.first_hclk == first_hclk + (expect_error ? 1 : 2), "bench: release probe started at the wrong hclk edge");
    if (expect_error)
      check(result.response == RESP_ERROR && result.immediate_error,
            $sformatf("transfer at the second hclk edge after the sample domain left reset (%0.1f ns before the first) answered %0d, at once %0d",
                      phase, result.response, result.immediate_error));
    else
      check(result.response == RESP_OKAY,
            $sformatf("transfer at the third hclk edge after the sample domain left reset (%0.1f ns before the first) answered %0d",
                      phase, result.response));
    reg_check(TIMER0_LIMIT);
  endtask

  // The hclk side's copy of the sample reset falls at the second hclk edge after smp_rst_n falls. A transfer
  // that starts at that edge is waiting when the copy asserts and ends with ERROR after a wait state, and one
  // that starts an edge later is answered ERROR at once.
  task automatic assert_trial(bit waiting);
    int first_hclk;
    ahb_result_t result;
    @(posedge hclk);
    #(0.5 + random_below(190) / 10.0);
    fork
      begin
        assert_sample_reset();
        #(RESET_MIN_NS - 0.4);
        smp_rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        #0.1;
        first_hclk = hclk_cycle;
        if (!waiting) begin
          @(posedge hclk);
          #0.1;
        end
        ahb_transfer(make_request(chance(50), TIMER0_LIMIT, random_word()), result);
        check(result.first_hclk == first_hclk + (waiting ? 1 : 2), "bench: reset probe started at the wrong hclk edge");
        check(result.response == RESP_ERROR && result.immediate_error == !waiting,
              $sformatf("transfer %s the sample reset copy asserts answered %0d, at once %0d", waiting ? "waiting when" : "started after",
                        result.response, result.immediate_error));
      end
    join
    hclk_wait(16);
  endtask

  task automatic test_resets();
    int start_pair;
    int tag;
    int attempts;
    bit [31:0] data;
    bit [31:0] value;
    ahb_result_t result;
    ahb_request_t request;
    real release_time;

    // From whatever state the simulator starts in, both resets at their minimum length
    power_on(1, 0);
    check(hreadyout == 1'b1 && drn_valid == 1'b0 && trig_out == 4'd0, "outputs not at rest after the first reset");
    check_all_reset(1);
    status_check(1);

    // Sample reset alone in mid-traffic, with a transfer waiting
    configure_everything(1);
    busy_run(start_pair);
    smp_wait(700);
    ready_mode = READY_RANDOM;
    smp_wait(100);
    tag = ahb_submit(make_request(1, unit_address(3, 'h41), random_word()));
    hclk_wait(3);
    sample_reset_pulse(RESET_MIN_NS);
    ahb_wait(tag, result);
    check(result.response == RESP_ERROR || result.response == RESP_OKAY, $sformatf("transfer across smp_rst_n answered %0d", result.response));
    hclk_wait(12);
    check_all_reset(1);
    status_check(1);

    // Transfers that start while the sample reset is seen answer ERROR at once
    busy_run(start_pair);
    smp_wait(50);
    fork
      sample_reset_pulse(RESET_MIN_NS * 3.0);
      begin
        hclk_wait(4);
        for (int i = 0; i < 4; i++) begin
          request = make_request(i % 2, TIMER1_LIMIT, 32'hDEAD_0000 + i);
          ahb_transfer(request, result);
          check(result.response == RESP_ERROR && result.immediate_error, $sformatf("transfer during smp_rst_n answered %0d, at once %0d",
                result.response, result.immediate_error));
        end
      end
    join

    // First cycle after smp_rst_n rises: ERROR until the reset copy clears, then the write lands once
    attempts = 0;
    value = 32'h0;
    release_time = $realtime;
    do begin
      value = 32'hA000_0000 + attempts;
      ahb_transfer(make_request(1, TIMER1_LIMIT, value), result);
      attempts++;
    end while (result.response == RESP_ERROR && attempts < 30);
    check(attempts > 1, "first transfer after smp_rst_n was not answered with ERROR");
    check(result.response == RESP_OKAY && attempts < 12, $sformatf("%0d transfers until OKAY after smp_rst_n", attempts));
    reg_check(TIMER1_LIMIT);
    smp_wait(40);
    reg_check(TIMER1_LIMIT);
    status_check(1);

    // Exact hclk edge at which the sample reset ends for the bus, over the phases of hclk
    for (int i = 0; i < 12; i++)
      release_trial(i, 12);
    for (int i = 0; i < 6; i++)
      assert_trial(i % 2 == 0);
    check_all_reset(0);
    status_check(1);

    // Host reset alone in mid-run: the run and its configuration go on
    busy_run(start_pair);
    ready_mode = READY_BURSTS;
    smp_wait(100);
    for (int i = 0; i < 3; i++) begin
      value = random_word();
      tag = ahb_submit(make_request(1, COUNTER1_LIMIT, value));
      hclk_wait(random_range(1, 12));
      host_reset_pulse(8);
      ahb_wait(tag, result);
      reg_read_unchecked(COUNTER1_LIMIT, data);
      check(data == reference.regs.read(COUNTER1_LIMIT) || data == (value & 32'h00FF_FFFF),
            $sformatf("COUNTER1_LIMIT %h after hresetn, old %h new %h", data, reference.regs.read(COUNTER1_LIMIT), value));
      reference.regs.write(COUNTER1_LIMIT, data);
      reg_check(CTRL);
      reg_check(level_address(0, REG_STORE));
      smp_wait(50);
    end
    marker_rate = 0;
    smp_wait(30);
    finish_run();

    // First cycle after hresetn rises: a write, then a read, complete normally
    for (int i = 0; i < 4; i++) begin
      int release_hclk;
      real offset;
      value = random_word();
      offset = random_range(1, 8) * 1.0;
      @(posedge hclk);
      #(offset);
      hresetn = 1'b0;
      hclk_wait(8);
      request = make_request(i % 2 == 0, TIMER0_LIMIT, value);
      tag = ahb_submit(request);
      #(offset);
      hresetn = 1'b1;
      release_hclk = hclk_cycle;
      ahb_wait(tag, result);
      check(result.response == RESP_OKAY && result.first_hclk == release_hclk + 1,
            $sformatf("transfer in the first cycle after hresetn answered %0d, started %0d cycles after the release", result.response,
                      result.first_hclk - release_hclk));
      if (i % 2 == 0)
        reg_check(TIMER0_LIMIT);
      else
        check(result.rdata == reference.regs.read(TIMER0_LIMIT), $sformatf("read in the first cycle after hresetn gave %h", result.rdata));
    end

    // Both at their minimum length in mid-traffic, together and overlapping. Only the first case reads the
    // partition registers back, so only it writes them.
    for (int i = 0; i < 4; i++) begin
      configure_everything(i == 0);
      busy_run(start_pair);
      ready_mode = READY_BURSTS;
      smp_wait(random_range(50, 300));
      tag = ahb_submit(make_request(1, level_address(3, 5), random_word()));
      hclk_wait(random_range(0, 10));
      case (i)
        0: both_reset_pulse(8);
        1: fork
             sample_reset_pulse(RESET_MIN_NS);
             begin
               #(random_range(20, 120) * 1.0);
               host_reset_pulse(8);
             end
           join
        2: fork
             host_reset_pulse(8);
             begin
               #(random_range(20, 120) * 1.0);
               sample_reset_pulse(RESET_MIN_NS);
             end
           join
        default: fork
             host_reset_pulse(20);
             begin
               #(random_range(60, 120) * 1.0);
               sample_reset_pulse(RESET_MIN_NS);
             end
           join
      endcase
      ahb_wait(tag, result);
      hclk_wait(14);
      check_all_reset(i == 0);
      status_check(1);
    end

    // Sample reset after an odd and an even number of accesses repeats no write
    for (int i = 0; i < 4; i++) begin
      reg_write(TIMER0_LIMIT, random_word());
      if (i % 2)
        reg_check(TIMER0_LIMIT);
      smp_wait(random_range(1, 20));
      sample_reset_pulse(RESET_MIN_NS);
      hclk_wait(16);
      smp_wait(20);
      reg_read(TIMER0_LIMIT, data);
      check(data == 32'h0, $sformatf("TIMER0_LIMIT %h after smp_rst_n: a write was repeated", data));
    end
  endtask

  // A reset asserted in each hclk cycle of one crossing transfer
  task automatic sweep_point(int kind, bit [12:0] address, int offset, bit odd);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit [31:0] mask;
    int tag;
    ahb_result_t result;
    mask = tsq_registers::storage_mask(address);
    set_sync_start(1);
    old_value = random_word();
    reg_write(address, old_value);
    if (odd)
      reg_check(address);
    new_value = random_word();
    tag = ahb_submit(make_request(1, address, new_value));
    while (!(data_phase && data_request.tag == tag) && !ahb_done.exists(tag))
      @(posedge hclk);
    hclk_wait(offset);
    case (kind)
      0: sample_reset_pulse(RESET_MIN_NS);
      1: host_reset_pulse(8);
      default: both_reset_pulse(8);
    endcase
    ahb_wait(tag, result);
    hclk_wait(12);
    smp_wait(4);
    reg_read_unchecked(address, data);
    if (kind == 1) begin
      check(result.response == RESP_ABORT || result.response == RESP_OKAY, $sformatf("sweep: transfer answered %0d", result.response));
      check(data == (old_value & mask) || data == (new_value & mask),
            $sformatf("sweep offset %0d: %h reads %h after hresetn, old %h new %h", offset, address, data, old_value & mask, new_value & mask));
      reference.regs.write(address, data);
      reg_check(CTRL);
      new_value = random_word();
      reg_write(address, new_value);
      reg_check(address);
      smp_wait(40);
      reg_check(address);
      reg_check(CTRL);
    end else begin
      check(kind == 2 || result.response == RESP_ERROR || result.response == RESP_OKAY,
            $sformatf("sweep: transfer answered %0d", result.response));
      check(data == 32'h0, $sformatf("sweep offset %0d kind %0d: %h reads %h after smp_rst_n, the write was repeated", offset, kind, address, data));
      smp_wait(40);
      reg_read(address, data);
      check(data == 32'h0, $sformatf("sweep offset %0d kind %0d: %h reads %h later", offset, kind, address, data));
      reg_check(CTRL);
    end
  endtask

  task automatic test_reset_sweep();
    bit [12:0] addresses [3];
    power_on(0, 0);
    addresses[0] = TIMER1_LIMIT;
    addresses[1] = unit_address(2, 'h42);
    addresses[2] = level_address(6, REG_BRANCH_B);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 20; offset++)
        sweep_point(kind, addresses[(offset + kind) % 3], offset, offset % 2 == 1);
  endtask

  // Condition registers rewritten during a run

  // Range units 0 to 2 on partition 0 with both bounds and the mask at 1 << k. Channels 2:0 are held at 111
  // on sample 0 and at 110 on sample 1, so unit 0 is true on sample 0 only and units 1 and 2 on both.
  task automatic condition_write_config();
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 3; w++)
        write_vector('h40 + 4 * k + w, sample_t'(1) << k);
    held_channels = sample_t'(3'b111);
    held_value0 = sample_t'(3'b111);
    held_value1 = sample_t'(3'b110);
    reg_write(TIMER0_LIMIT, 32'h0);
    reg_write(TIMER1_LIMIT, 32'h8000_0001);
  endtask

  function automatic string stores_text(bit [1:0] stores);
    case (stores)
      2'b00: return "nothing";
      2'b01: return "sample 0";
      2'b10: return "sample 1";
      default: return "both samples";
    endcase
  endfunction

  function automatic string response_text(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORT: return "no response (hresetn)";
      default: return "no transfer";
    endcase
  endfunction

  // Stores are given as {sample 1, sample 0}. Every pair of the run must store as one of the two values
  // gives, a pair taken more than four edges before the write's address phase as the old value and a pair
  // taken after its response as the new one. A pair in the STOP window may also be left out of the run.
  function automatic void check_pair_stores(string label, int start_pair, ahb_result_t write_result, ahb_result_t stop_result,
                                            bit [1:0] old_stores, bit [1:0] new_stores);
    bit [1:0] stores [int];
    bit [1:0] seen;
    bit [TIMESTAMP_WIDTH-1:0] timestamp;
    sample_t driven;
    int pair;
    int stop_low;
    int stop_high;
    bit allowed;
    stop_low = stop_result.first_edge - 6;
    stop_high = stop_result.last_edge + 1;
    foreach (captured[i]) begin
      timestamp = captured[i][ENTRY_WIDTH-1:CHANNELS];
      pair = start_pair + int'(timestamp >> 1);
      driven = timestamp[0] ? reference.d1_history[pair % HISTORY] : reference.d0_history[pair % HISTORY];
      check(pair <= stop_high, $sformatf("%s: entry of pair %0d after the STOP window, which ends at %0d", label, pair, stop_high));
      check(captured[i][CHANNELS-1:0] == driven, $sformatf("%s: entry %h does not hold sample %0d of pair %0d", label, captured[i], timestamp[0], pair));
      if (!stores.exists(pair))
        stores[pair] = 2'b00;
      check(!stores[pair][timestamp[0]], $sformatf("%s: sample %0d of pair %0d delivered twice", label, timestamp[0], pair));
      stores[pair][timestamp[0]] = 1'b1;
    end
    for (pair = start_pair; pair <= stop_high; pair++) begin
      seen = stores.exists(pair) ? stores[pair] : 2'b00;
      if (pair >= stop_low)
        allowed = seen == old_stores || seen == new_stores || seen == 2'b00;
      else if (pair < write_result.first_edge - 4)
        allowed = seen == old_stores;
      else if (pair > write_result.last_edge)
        allowed = seen == new_stores;
      else
        allowed = seen == old_stores || seen == new_stores;
      check(allowed, $sformatf("%s: pair %0d, %0d edges after the write's address phase, stores %s, the old value %s and the new %s",
                               label, pair, pair - write_result.first_edge, stores_text(seen), stores_text(old_stores), stores_text(new_stores)));
    end
  endfunction

  // One run in which A_OTHER or B_OTHER of level 0 is written from old_value to new_value, delay pairs after
  // the start and up to one smp_clk period more, so that the address phase falls at another phase of hclk
  task automatic condition_write_trial(string label, bit on_a, bit [31:0] old_value, bit [31:0] new_value, int delay,
                                       bit [1:0] old_stores, bit [1:0] new_stores);
    bit [12:0] address;
    bit [31:0] status;
    int start_pair;
    int pulses_before;
    ahb_result_t write_result;
    ahb_result_t stop_result;
    address = level_address(0, on_a ? REG_A_OTHER : REG_B_OTHER);
    reg_write(address, old_value);

    // The model takes the write in bus order, so it follows only a run in which both values store alike
    model_paused = old_stores != new_stores;
    capturing = 1'b1;
    captured.delete();
    pulses_before = trig_pulses;
    start_by_arm(start_pair);
    smp_wait(delay);
    #(random_below(122) / 10.0);
    ahb_transfer(make_request(1, address, new_value), write_result);
    check(write_result.response == RESP_OKAY, $sformatf("%s: write answered %s", label, response_text(write_result.response)));
    smp_wait(20);
    ahb_transfer(make_request(1, CTRL, ctrl_value(0, 1, 0)), stop_result);
    check(stop_result.response == RESP_OKAY, $sformatf("%s: STOP answered %s", label, response_text(stop_result.response)));
    smp_wait(10);
    drain_all();

    check_pair_stores(label, start_pair, write_result, stop_result, old_stores, new_stores);
    check(trig_pulses == pulses_before, $sformatf("%s: trig_out pulsed in %0d cycles, and neither value takes a branch", label,
                                                  trig_pulses - pulses_before));
    reg_read(STATUS, status);
    check(status[1] == 1'b0, $sformatf("%s: STATUS.TRIGGERED set, and neither value takes a branch", label));
    model_paused = 1'b0;
    capturing = 1'b0;
    status_check(1);
  endtask

  // Runs delay pairs apart from first_delay on, modulo 21, so that the write lands 20 to 40 pairs into the run
  task automatic condition_write_group(string label, bit on_a, bit [31:0] old_value, bit [31:0] new_value, int runs, int first_delay,
                                       int step, bit [1:0] old_stores, bit [1:0] new_stores);
    int errors_before;
    int failed;
    failed = 0;
    for (int i = 0; i < runs; i++) begin
      errors_before = reference.errors;
      condition_write_trial(label, on_a, old_value, new_value, 20 + (first_delay + step * i) % 21, old_stores, new_stores);
      if (reference.errors != errors_before)
        failed++;
    end
    $display("condition write: %s, %0d runs, %0d failed", label, runs, failed);
  endtask

  task automatic test_condition_write();
    power_on(0, 0);
    clear_levels();
    condition_write_config();
    set_sync_start(1);
    gen_mode = GEN_RANDOM;
    ready_mode = READY_HIGH;
    arm_random_mask = 4'd0;

    // B as ALL of range unit 0 and timer1, then as ANY of timer1: false on both samples either way
    write_level(0, 0, 0, 0, 32'h0120_0001, 32'hFFFF, 0, 0, STORE_ON_B);
    condition_write_group("B_OTHER 01200001 to 00200000", 0, 32'h0120_0001, 32'h0020_0000, 8, 0, 3, 2'b00, 2'b00);

    // Branch B triggers and pulses trig_out[3:1], and must never be taken
    reg_write(level_address(0, REG_BRANCH_B), branch_field(0, 1, 4'b1110, 0, 0, 0));
    condition_write_group("B_OTHER 01200001 to 00200000, branch B triggering", 0, 32'h0120_0001, 32'h0020_0000, 6, 1, 4, 2'b00, 2'b00);
    reg_write(level_address(0, REG_BRANCH_B), 32'h0);

    // ANY of timer0 stores both samples, ANY of range unit 0 sample 0 alone
    condition_write_group("B_OTHER 00100000 to 00000001", 0, 32'h0010_0000, 32'h0000_0001, 6, 2, 4, 2'b11, 2'b01);

    // ALL of range units 0 and 1 and timer1 stores nothing, ANY of range unit 2 and timer1 both samples
    condition_write_group("B_OTHER 01200003 to 00200004", 0, 32'h0120_0003, 32'h0020_0004, 6, 3, 4, 2'b00, 2'b11);

    // Condition A with the same values, stored on A
    write_level(0, 0, 32'h0120_0001, 0, 0, 32'hFFFF, 0, 0, STORE_ON_A);
    condition_write_group("A_OTHER 01200001 to 00200000", 1, 32'h0120_0001, 32'h0020_0000, 4, 0, 5, 2'b00, 2'b00);
    condition_write_group("A_OTHER 01200003 to 00200004", 1, 32'h0120_0003, 32'h0020_0004, 4, 2, 5, 2'b00, 2'b11);
    held_channels = '0;
  endtask

  // CLEAR while the FIFO is full and dropping

  // Entries of a run with a CLEAR in it. Entries from before the CLEAR come in order from the start of the
  // run, exactly kept of them unless kept is negative. Then come both samples of every pair from the first
  // after the CLEAR to the last of the run, count_after entries unless it is negative.
  function automatic void check_clear_stream(string label, int start_pair, ahb_result_t clear_result, ahb_result_t stop_result, int kept,
                                             int count_after);
    bit [TIMESTAMP_WIDTH-1:0] timestamp;
    bit [TIMESTAMP_WIDTH-1:0] previous;
    sample_t driven;
    int pair;
    int entries_before;
    int entries_after;
    int first_pair;
    int last_pair;
    entries_before = 0;
    entries_after = 0;
    first_pair = -1;
    last_pair = -1;
    previous = '0;
    foreach (captured[i]) begin
      timestamp = captured[i][ENTRY_WIDTH-1:CHANNELS];
      pair = start_pair + int'(timestamp >> 1);
      driven = timestamp[0] ? reference.d1_history[pair % HISTORY] : reference.d0_history[pair % HISTORY];
      check(captured[i][CHANNELS-1:0] == driven, $sformatf("%s: entry %h does not hold sample %0d of pair %0d", label, captured[i], timestamp[0], pair));
      if (pair < clear_result.first_edge - 5) begin
        check(entries_after == 0 && timestamp == TIMESTAMP_WIDTH'(entries_before),
              $sformatf("%s: entry %0d from before the CLEAR has timestamp %0d", label, entries_before, timestamp));
        entries_before++;
      end else begin
        if (entries_after == 0) begin
          first_pair = pair;
          check(timestamp[0] == 1'b0, $sformatf("%s: the first entry after the CLEAR is sample 1 of pair %0d", label, pair));
        end else begin
          check(timestamp == previous + 1'b1,
                $sformatf("%s: timestamp %0d follows %0d after the CLEAR, so a sample of pair %0d or %0d is missing", label, timestamp,
                          previous, start_pair + int'(previous >> 1), pair));
        end
        previous = timestamp;
        last_pair = pair;
        entries_after++;
      end
    end
    if (kept >= 0)
      check(entries_before == kept, $sformatf("%s: %0d entries from before the CLEAR delivered, the drain held %0d", label, entries_before, kept));
    if (count_after >= 0)
      check(entries_after == count_after, $sformatf("%s: %0d entries delivered after the CLEAR, STATUS.COUNT read %0d", label, entries_after, count_after));
    check(entries_after > 0 && previous[0] == 1'b1, $sformatf("%s: %0d entries after the CLEAR, the last of pair %0d sample %0d", label, entries_after,
                                                      last_pair, previous[0]));
    check(first_pair <= clear_result.last_edge + 1,
          $sformatf("%s: first pair after the CLEAR at edge %0d, the CLEAR was answered at edge %0d", label, first_pair, clear_result.last_edge));
    check(last_pair >= stop_result.first_edge - 6 && last_pair <= stop_result.last_edge + 1,
          $sformatf("%s: last pair at edge %0d, outside the STOP window %0d to %0d", label, last_pair, stop_result.first_edge - 6,
                    stop_result.last_edge + 1));
  endfunction

  // One run that stores every sample. With drn_ready low the FIFO is full after 514 pairs (1,024 entries and
  // the drain's four) and drops both samples of every pair. With drn_ready high one entry leaves per cycle,
  // so after about 1,024 pairs every pair finds room for sample 0 alone. CLEAR comes while samples are
  // dropped, and STOP 5 to 40 cycles later.
  task automatic clear_full_trial(bit ready_high);
    string label;
    int start_pair;
    bit [31:0] status;
    bit [31:0] drops;
    ahb_result_t clear_result;
    ahb_result_t stop_result;
    label = ready_high ? "CLEAR with room for one entry" : "CLEAR with the FIFO full";
    ready_mode = ready_high ? READY_HIGH : READY_LOW;
    model_paused = 1'b1;
    captured.delete();
    start_by_arm(start_pair);
    smp_wait(ready_high ? 1100 : 530);
    reg_read(STATUS, status);
    reg_read(DROPS, drops);
    check(status[8] && drops != 0 && (ready_high || status[26:16] == 11'(BUFFER_DEPTH)),
          $sformatf("%s: STATUS %h and DROPS %0d before the CLEAR, the FIFO is not full and dropping", label, status, drops));

    smp_wait(random_range(0, 20));
    #(random_below(122) / 10.0);
    ahb_transfer(make_request(1, CTRL, ctrl_value(0, 0, 1)), clear_result);
    smp_wait(random_range(5, 40));
    ahb_transfer(make_request(1, CTRL, ctrl_value(0, 1, 0)), stop_result);
    reg_read(DROPS, drops);
    reg_read(STATUS, status);
    check(drops == 0, $sformatf("%s: DROPS %0d after the CLEAR (address phase at edge %0d)", label, drops, clear_result.first_edge));
    check(status[8] == 1'b0, $sformatf("%s: STATUS.OVERFLOW set after the CLEAR (address phase at edge %0d)", label, clear_result.first_edge));
    $display("clear full: %s, CLEAR address phase %0d pairs into the run, STOP address phase %0d pairs later", label,
             clear_result.first_edge - start_pair, stop_result.first_edge - clear_result.first_edge);

    drain_all();
    check_clear_stream(label, start_pair, clear_result, stop_result, ready_high ? -1 : DRAIN_DEPTH, ready_high ? -1 : int'(status[26:16]));
    reg_read(STATUS, status);
    reg_read(DROPS, drops);
    check(status[26:16] == 0 && status[8] == 1'b0 && drops == 0, $sformatf("%s: STATUS %h and DROPS %0d after the drain", label, status, drops));
    model_paused = 1'b0;
    status_check(1);
  endtask

  task automatic test_clear_full();
    int errors_before;
    int failed;
    failed = 0;
    power_on(0, 0);
    clear_levels();
    write_level(0, 0, 0, 0, 0, 0, 0, 0, STORE_ALL);
    set_sync_start(1);
    gen_mode = GEN_RANDOM;
    arm_random_mask = 4'd0;
    for (int i = 0; i < 7; i++) begin
      errors_before = reference.errors;
      clear_full_trial(i >= 4);
      if (reference.errors != errors_before)
        failed++;
    end
    $display("clear full: 4 runs with the FIFO full, 3 with room for one entry, %0d failed", failed);
  endtask

  // Sample reset under a read on its way back

  // A read of a register that holds A5A55A5A, with smp_rst_n asserted delay ns after the read's address phase
  task automatic reset_read_point(bit [12:0] address, real delay, inout int okay_count, inout int error_count);
    bit [31:0] expected;
    bit [31:0] data;
    real address_time;
    int tag;
    ahb_result_t result;
    expected = 32'hA5A5_5A5A & tsq_registers::storage_mask(address);
    reg_write(address, 32'hA5A5_5A5A);
    reg_read(address, data);
    tag = ahb_submit(make_request(0, address, 32'h0));
    while (!(data_phase && data_request.tag == tag))
      #0.5;
    address_time = hclk_rise_time - 2.0 * hclk_half_ns * (hclk_cycle - data_result.first_hclk);
    fork
      begin
        if (address_time + delay > $realtime)
          #(address_time + delay - $realtime);
        assert_sample_reset();
        #(RESET_MIN_NS - 0.4);
        smp_rst_n = 1'b1;
      end
      ahb_wait(tag, result);
    join
    if (result.response == RESP_OKAY)
      okay_count++;
    else
      error_count++;
    check(result.response == RESP_ERROR || result.response == RESP_OKAY && result.rdata == expected,
          $sformatf("read of %h with smp_rst_n %0.1f ns after its address phase answered %s with %h, the register held %h", address, delay,
                    response_text(result.response), result.rdata, expected));

    // The reset cleared the register, and the bus works again
    hclk_wait(16);
    reg_check(address);
  endtask

  task automatic test_reset_read();
    bit [12:0] addresses [2];
    bit [31:0] data;
    real span;
    int okay_count;
    int error_count;
    int errors_before;
    int failed;
    ahb_result_t result;
    power_on(0, 0);
    addresses[0] = TIMER0_LIMIT;
    addresses[1] = unit_address(1, 'h40);
    foreach (addresses[a]) begin
      reg_write(addresses[a], 32'hA5A5_5A5A);
      reg_read_result(addresses[a], data, result);
      span = (result.last_hclk - result.first_hclk + 1) * 2.0 * hclk_half_ns;
      okay_count = 0;
      error_count = 0;
      failed = 0;
      for (int point = 0; 1.0 + 3.0 * point <= span; point++) begin
        errors_before = reference.errors;
        reset_read_point(addresses[a], 1.0 + 3.0 * point, okay_count, error_count);
        if (reference.errors != errors_before)
          failed++;
      end
      check(okay_count > 0 && error_count > 0, $sformatf("reset under a read of %h: %0d OKAY and %0d ERROR, the sweep missed the window",
                                                          addresses[a], okay_count, error_count));
      $display("reset read: %h over %0.0f ns in 3 ns steps, %0d OKAY, %0d ERROR, %0d failed", addresses[a], span, okay_count, error_count,
               failed);
    end
  endtask

  // Main

  initial begin : main
    real period_ns;
    reference = new();
    period_ns = 12.2;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns))
      smp_half_ns = period_ns / 2.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < 8; i++)
      void'(random_word());
    hclk_phase_ns = real'(random_below(20000)) / 1000.0;
    $display("tsq_top_tb: test %s seed %0d smp_clk %0.2f ns hclk %0.2f ns phase %0.3f ns", test_name, seed,
             2.0 * smp_half_ns, 2.0 * hclk_half_ns, hclk_phase_ns);
    fork
      forever #(smp_half_ns) smp_clk = ~smp_clk;
      begin
        #(hclk_phase_ns);
        forever #(hclk_half_ns) hclk = ~hclk;
      end
      begin
        #(4_000_000.0);
        fail("watchdog: run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "sequencer": test_sequencer(0, 6);
      "sequencer_local": begin
        test_sequencer(1, 5);
        test_condition_write();
      end
      "units": test_units();
      "latency": test_latency();
      "cascade": test_cascade();
      "buffer": begin
        test_buffer();
        test_clear_full();
      end
      "ahb": test_ahb();
      "resets": test_resets();
      "reset_sweep": begin
        test_reset_sweep();
        test_reset_read();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle_model();
    reference.match();
    reference.final_check();
    $display("tsq_top_tb: %0d checks, %0d entries delivered, %0d errors", reference.checks, delivered_count, reference.errors);
    if (reference.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
