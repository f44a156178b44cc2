// Trigger path from the slice results to the buffer and trig_out (stages 3 to 6)
module tsq_trigger
  import tsq_pkg::*;
(
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic test_mode,

  // Slice results of the four partitions
  input  logic [PARTITIONS-1:0][WORD_UNITS-1:0] evt_word0,
  input  logic [PARTITIONS-1:0][WORD_UNITS-1:0] evt_word1,
  input  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_low_lt0,
  input  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_low_eq0,
  input  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_high_lt0,
  input  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_high_eq0,
  input  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_low_lt1,
  input  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_low_eq1,
  input  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_high_lt1,
  input  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_high_eq1,
  input  logic [PARTITIONS-1:0][EDGE_UNITS-1:0] evt_edge0,
  input  logic [PARTITIONS-1:0][EDGE_UNITS-1:0] evt_edge1,
  input  logic [PARTITIONS-1:0][SLICE_WIDTH-1:0] fwd_d0,
  input  logic [PARTITIONS-1:0][SLICE_WIDTH-1:0] fwd_d1,

  // Cascade pins
  input  logic [ARM_BITS-1:0] arm_in,
  output logic [ARM_BITS-1:0] trig_out,

  // Configuration and control
  input  level_config_t [LEVELS-1:0] level_config,
  input  logic [1:0][TIMER_WIDTH-1:0] timer_limit,
  input  logic [1:0][COUNTER_WIDTH-1:0] counter_limit,
  input  logic sync_start,
  input  logic start_request,
  input  logic stop_request,

  // Status
  output logic running,
  output logic triggered,
  output logic [2:0] level,
  output logic [TIMESTAMP_WIDTH-1:0] trigger_timestamp,

  // Stored pair to the buffer
  output logic store0,
  output logic store1,
  output logic [TIMESTAMP_WIDTH-1:0] timestamp,
  output logic [CHANNELS-1:0] data0,
  output logic [CHANNELS-1:0] data1
);

  // Stage 3
  logic [EVENTS-1:0] stage3_event0;
  logic [EVENTS-1:0] stage3_event1;
  logic [ARM_BITS-1:0] stage3_arm;
  logic stage3_start;
  logic [CHANNELS-1:0] stage3_data0;
  logic [CHANNELS-1:0] stage3_data1;

  // Stage 4
  logic [1:0][LEVELS-1:0] stage4_term_a;
  logic [1:0][LEVELS-1:0] stage4_term_b;
  logic [LEVELS-1:0][FLAGS+1:0] stage4_flag_config_a;
  logic [LEVELS-1:0][FLAGS+1:0] stage4_flag_config_b;
  logic stage4_start;
  logic [CHANNELS-1:0] stage4_data0;
  logic [CHANNELS-1:0] stage4_data1;

  tsq_combine u_combine (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .evt_word0(evt_word0),
    .evt_word1(evt_word1),
    .evt_low_lt0(evt_low_lt0),
    .evt_low_eq0(evt_low_eq0),
    .evt_high_lt0(evt_high_lt0),
    .evt_high_eq0(evt_high_eq0),
    .evt_low_lt1(evt_low_lt1),
    .evt_low_eq1(evt_low_eq1),
    .evt_high_lt1(evt_high_lt1),
    .evt_high_eq1(evt_high_eq1),
    .evt_edge0(evt_edge0),
    .evt_edge1(evt_edge1),
    .fwd_d0(fwd_d0),
    .fwd_d1(fwd_d1),
    .arm_in(arm_in),
    .sync_start(sync_start),
    .start_request(start_request),
    .event0(stage3_event0),
    .event1(stage3_event1),
    .arm(stage3_arm),
    .start(stage3_start),
    .data0(stage3_data0),
    .data1(stage3_data1)
  );

  tsq_condition u_condition (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .level_config(level_config),
    .sync_start(sync_start),
    .event0(stage3_event0),
    .event1(stage3_event1),
    .arm(stage3_arm),
    .start_in(stage3_start),
    .data0_in(stage3_data0),
    .data1_in(stage3_data1),
    .term_a(stage4_term_a),
    .term_b(stage4_term_b),
    .flag_config_a(stage4_flag_config_a),
    .flag_config_b(stage4_flag_config_b),
    .start(stage4_start),
    .data0(stage4_data0),
    .data1(stage4_data1)
  );

  tsq_sequencer u_sequencer (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .level_config(level_config),
    .timer_limit(timer_limit),
    .counter_limit(counter_limit),
    .sync_start(sync_start),
    .start_request(start_request),
    .stop_request(stop_request),
    .start_next(stage3_start),
    .term_a(stage4_term_a),
    .term_b(stage4_term_b),
    .flag_config_a(stage4_flag_config_a),
    .flag_config_b(stage4_flag_config_b),
    .start(stage4_start),
    .data0_in(stage4_data0),
    .data1_in(stage4_data1),
    .running(running),
    .triggered(triggered),
    .level(level),
    .trigger_timestamp(trigger_timestamp),
    .store0(store0),
    .store1(store1),
    .timestamp(timestamp),
    .data0(data0),
    .data1(data1),
    .trig_out(trig_out)
  );

endmodule
