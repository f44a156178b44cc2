// Top registers: control, status, limits and the level configuration of the sequencer
//
// Every configuration word is a register on its own gated clock, enabled by the word's write strobe, so the
// word changes at one edge and is never seen half-written. CTRL's START, STOP and CLEAR become one-cycle
// pulses. Reads select a word by its address for the configuration control to capture.
module tsq_regs
  import tsq_pkg::*;
(
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic test_mode,
  input  logic write,
  input  logic [10:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic running,
  input  logic triggered,
  input  logic [2:0] level,
  input  logic [TIMESTAMP_WIDTH-1:0] trigger_timestamp,
  input  logic overflow,
  input  logic [INDEX_WIDTH:0] count,
  input  logic [31:0] drops,
  output logic sync_start,
  output logic start_request,
  output logic stop_request,
  output logic clear_request,
  output logic [1:0][TIMER_WIDTH-1:0] timer_limit,
  output logic [1:0][COUNTER_WIDTH-1:0] counter_limit,
  output level_config_t [LEVELS-1:0] level_config
);

  // Address decode
  // address is the AHB word address haddr[12:2]: top words at 0x000 to 0x01C, level words at 0x100 to 0x1FC.
  logic top_area;
  logic level_area;
  logic top_write;
  logic level_write;

  assign top_area = address[10:3] == 8'd0;
  assign level_area = address[10:6] == 5'd1;
  assign top_write = write & top_area;
  assign level_write = write & level_area;

  // Control
  logic control_write;

  assign control_write = top_write & (address[2:0] == 3'd0);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sync_start <= 1'b0;
      start_request <= 1'b0;
      stop_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (control_write) begin
        sync_start <= write_data[2];
      end
      start_request <= control_write & write_data[0];
      stop_request <= control_write & write_data[1] & ~write_data[0];
      clear_request <= control_write & write_data[3];
    end
  end

  // Limits
  // Reset opens every configuration clock gate. The registers reset asynchronously anyway, but a
  // simulation that starts with the reset already low shows no reset edge, and the open gate gives them
  // clock edges under reset instead.
  logic reset_held;

  assign reset_held = !smp_rst_n;

  for (genvar t = 0; t < 2; t++) begin : g_timer
    logic gated_clock;

    tsq_clock_gate u_gate (
      .clk(smp_clk),
      .enable(top_write & (address[2:0] == 3'(4 + t)) | reset_held),
      .test_enable(test_mode),
      .gated_clk(gated_clock)
    );

    logic [TIMER_WIDTH-1:0] limit;

    always_ff @(posedge gated_clock or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        limit <= '0;
      end else begin
        limit <= write_data[TIMER_WIDTH-1:0];
      end
    end

    assign timer_limit[t] = limit;
  end

  for (genvar c = 0; c < 2; c++) begin : g_counter
    logic gated_clock;

    tsq_clock_gate u_gate (
      .clk(smp_clk),
      .enable(top_write & (address[2:0] == 3'(6 + c)) | reset_held),
      .test_enable(test_mode),
      .gated_clk(gated_clock)
    );

    logic [COUNTER_WIDTH-1:0] limit;

    always_ff @(posedge gated_clock or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        limit <= '0;
      end else begin
        limit <= write_data[COUNTER_WIDTH-1:0];
      end
    end

    assign counter_limit[c] = limit;
  end

  // Level configuration
  // Word masks keep only the WORD_UNITS bits that have a recognizer; the others are not stored and read 0.
  localparam int LEVEL_WORDS = 8;
  localparam int OTHER_WIDTH = 26;
  localparam int BRANCH_WIDTH = 14;

  // The levels' readback runs as one chain from level 0 to level 7, in which each level adds its selected
  // word, rather than as one multiplexer over all 64 words. The chain is kept through synthesis so that the
  // placer can string it along the levels instead of gathering every word into one tree.
  (* keep *) logic [LEVELS-1:0][31:0] level_chain;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic [LEVEL_WORDS-1:0] strobe;
    logic [LEVEL_WORDS-1:0] gated_clock;
    logic [WORD_UNITS-1:0] a_word;
    logic [OTHER_WIDTH-1:0] a_other;
    logic [WORD_UNITS-1:0] b_word;
    logic [OTHER_WIDTH-1:0] b_other;
    logic [OCCUR_WIDTH-1:0] occur;
    logic [BRANCH_WIDTH-1:0] branch_a;
    logic [BRANCH_WIDTH-1:0] branch_b;
    logic [1:0] store;

    for (genvar w = 0; w < LEVEL_WORDS; w++) begin : g_word
      assign strobe[w] = level_write & (address[5:3] == 3'(l)) & (address[2:0] == 3'(w));

      tsq_clock_gate u_gate (
        .clk(smp_clk),
        .enable(strobe[w] | reset_held),
        .test_enable(test_mode),
        .gated_clk(gated_clock[w])
      );
    end

    always_ff @(posedge gated_clock[0] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        a_word <= '0;
      end else begin
        a_word <= write_data[WORD_UNITS-1:0];
      end
    end

    always_ff @(posedge gated_clock[1] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        a_other <= '0;
      end else begin
        a_other <= write_data[OTHER_WIDTH-1:0];
      end
    end

    always_ff @(posedge gated_clock[2] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        b_word <= '0;
      end else begin
        b_word <= write_data[WORD_UNITS-1:0];
      end
    end

    always_ff @(posedge gated_clock[3] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        b_other <= '0;
      end else begin
        b_other <= write_data[OTHER_WIDTH-1:0];
      end
    end

    always_ff @(posedge gated_clock[4] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        occur <= '0;
      end else begin
        occur <= write_data[OCCUR_WIDTH-1:0];
      end
    end

    always_ff @(posedge gated_clock[5] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        branch_a <= '0;
      end else begin
        branch_a <= write_data[BRANCH_WIDTH-1:0];
      end
    end

    always_ff @(posedge gated_clock[6] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        branch_b <= '0;
      end else begin
        branch_b <= write_data[BRANCH_WIDTH-1:0];
      end
    end

    always_ff @(posedge gated_clock[7] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        store <= '0;
      end else begin
        store <= write_data[1:0];
      end
    end

    // Fields
    assign level_config[l].condition_a.word_mask = a_word;
    assign level_config[l].condition_a.range_mask = a_other[7:0];
    assign level_config[l].condition_a.edge_mask = a_other[15:8];
    assign level_config[l].condition_a.arm_mask = a_other[19:16];
    assign level_config[l].condition_a.flag_mask = a_other[23:20];
    assign level_config[l].condition_a.mode_all = a_other[24];
    assign level_config[l].condition_a.invert = a_other[25];
    assign level_config[l].condition_b.word_mask = b_word;
    assign level_config[l].condition_b.range_mask = b_other[7:0];
    assign level_config[l].condition_b.edge_mask = b_other[15:8];
    assign level_config[l].condition_b.arm_mask = b_other[19:16];
    assign level_config[l].condition_b.flag_mask = b_other[23:20];
    assign level_config[l].condition_b.mode_all = b_other[24];
    assign level_config[l].condition_b.invert = b_other[25];
    assign level_config[l].occur = occur;
    assign level_config[l].branch_a.goto_level = branch_a[2:0];
    assign level_config[l].branch_a.trigger = branch_a[3];
    assign level_config[l].branch_a.pulse = branch_a[7:4];
    assign level_config[l].branch_a.restart = branch_a[9:8];
    assign level_config[l].branch_a.count = branch_a[11:10];
    assign level_config[l].branch_a.clear = branch_a[13:12];
    assign level_config[l].branch_b.goto_level = branch_b[2:0];
    assign level_config[l].branch_b.trigger = branch_b[3];
    assign level_config[l].branch_b.pulse = branch_b[7:4];
    assign level_config[l].branch_b.restart = branch_b[9:8];
    assign level_config[l].branch_b.count = branch_b[11:10];
    assign level_config[l].branch_b.clear = branch_b[13:12];
    assign level_config[l].store = store;

    // Readback
    logic [LEVEL_WORDS-1:0][31:0] readback;
    logic [31:0] selected;

    assign readback[0] = 32'(a_word);
    assign readback[1] = 32'(a_other);
    assign readback[2] = 32'(b_word);
    assign readback[3] = 32'(b_other);
    assign readback[4] = 32'(occur);
    assign readback[5] = 32'(branch_a);
    assign readback[6] = 32'(branch_b);
    assign readback[7] = 32'(store);
    assign selected = address[5:3] == 3'(l) ? readback[address[2:0]] : '0;

    if (l == 0) begin : g_first
      assign level_chain[l] = selected;
    end else begin : g_link
      assign level_chain[l] = level_chain[l - 1] | selected;
    end
  end

  // Read selection
  logic [7:0][31:0] top_readback;

  assign top_readback[0] = {29'd0, sync_start, 2'd0};
  assign top_readback[1] = {5'd0, count, 7'd0, overflow, 1'b0, level, 2'd0, triggered, running};
  assign top_readback[2] = drops;
  assign top_readback[3] = trigger_timestamp;
  assign top_readback[4] = timer_limit[0];
  assign top_readback[5] = timer_limit[1];
  assign top_readback[6] = 32'(counter_limit[0]);
  assign top_readback[7] = 32'(counter_limit[1]);

  assign read_data = top_area ? top_readback[address[2:0]] : level_area ? level_chain[LEVELS-1] : '0;

endmodule
