// Stage 4: event part of the branch conditions of all levels, for both samples.
//
// A condition is the OR (mode ANY) or the AND (mode ALL) of the events, arm_in
// bits and flags that its masks select, optionally inverted. The flags come from
// the timers and counters inside the loop, so here we reduce only the events and
// arm_in bits, apply the invert bit and register one term per condition, level and
// sample. The sequencer joins each term with the flags in one AND-OR step. The flag
// fields of A_OTHER and B_OTHER are registered beside the terms, so that a pair reads
// each condition's fields in stage 5 from the same value as its term in stage 4.
module tsq_condition
  import tsq_pkg::*;
(
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  level_config_t [LEVELS-1:0] level_config,
  input  logic sync_start,

  // Stage-3 registers
  input  logic [EVENTS-1:0] event0,
  input  logic [EVENTS-1:0] event1,
  input  logic [ARM_BITS-1:0] arm,
  input  logic start_in,
  input  logic [CHANNELS-1:0] data0_in,
  input  logic [CHANNELS-1:0] data1_in,

  // Stage-4 registers, indexed by sample and level
  output logic [1:0][LEVELS-1:0] term_a,
  output logic [1:0][LEVELS-1:0] term_b,
  output logic [LEVELS-1:0][FLAGS+1:0] flag_config_a,
  output logic [LEVELS-1:0][FLAGS+1:0] flag_config_b,
  output logic start,
  output logic [CHANNELS-1:0] data0,
  output logic [CHANNELS-1:0] data1
);

  logic [ARM_BITS-1:0] arm_events;
  logic [1:0][LEVELS-1:0] next_term_a;
  logic [1:0][LEVELS-1:0] next_term_b;
  logic [LEVELS-1:0][EVENTS+ARM_BITS-1:0] mask_a;
  logic [LEVELS-1:0][EVENTS+ARM_BITS-1:0] mask_b;
  logic [LEVELS-1:0] mode_all_a;
  logic [LEVELS-1:0] mode_all_b;
  logic [LEVELS-1:0] invert_a;
  logic [LEVELS-1:0] invert_b;
  logic [LEVELS-1:0][FLAGS+1:0] next_flag_config_a;
  logic [LEVELS-1:0][FLAGS+1:0] next_flag_config_b;

  // ANY or ALL over the selected events and arm_in bits, then invert
  function automatic logic event_term(
    input logic [EVENTS+ARM_BITS-1:0] mask,
    input logic mode_all,
    input logic invert,
    input logic [EVENTS+ARM_BITS-1:0] inputs
  );
    logic any_input;
    logic all_inputs;
    any_input = |(inputs & mask);
    all_inputs = &(inputs | ~mask);
    return (mode_all ? all_inputs : any_input) ^ invert;
  endfunction

  // In a cascade arm_in[0] is the start input and reads as 0
  assign arm_events = {arm[ARM_BITS-1:1], arm[0] & ~sync_start};

  // Masks in the order of the inputs
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      mask_a[l] = {
        level_config[l].condition_a.arm_mask,
        level_config[l].condition_a.edge_mask,
        level_config[l].condition_a.range_mask,
        level_config[l].condition_a.word_mask
      };
      mask_b[l] = {
        level_config[l].condition_b.arm_mask,
        level_config[l].condition_b.edge_mask,
        level_config[l].condition_b.range_mask,
        level_config[l].condition_b.word_mask
      };
      mode_all_a[l] = level_config[l].condition_a.mode_all;
      mode_all_b[l] = level_config[l].condition_b.mode_all;
      invert_a[l] = level_config[l].condition_a.invert;
      invert_b[l] = level_config[l].condition_b.invert;
      next_flag_config_a[l] = {invert_a[l], mode_all_a[l], level_config[l].condition_a.flag_mask};
      next_flag_config_b[l] = {invert_b[l], mode_all_b[l], level_config[l].condition_b.flag_mask};
    end
  end

  // Terms of both samples
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      next_term_a[0][l] = event_term(mask_a[l], mode_all_a[l], invert_a[l], {arm_events, event0});
      next_term_b[0][l] = event_term(mask_b[l], mode_all_b[l], invert_b[l], {arm_events, event0});
      next_term_a[1][l] = event_term(mask_a[l], mode_all_a[l], invert_a[l], {arm_events, event1});
      next_term_b[1][l] = event_term(mask_b[l], mode_all_b[l], invert_b[l], {arm_events, event1});
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      term_a <= '0;
      term_b <= '0;
      flag_config_a <= '0;
      flag_config_b <= '0;
      start <= 1'b0;
    end else begin
      term_a <= next_term_a;
      term_b <= next_term_b;
      flag_config_a <= next_flag_config_a;
      flag_config_b <= next_flag_config_b;
      start <= start_in;
    end
  end

  // Samples of the pair
  always_ff @(posedge smp_clk) begin
    data0 <= data0_in;
    data1 <= data1_in;
  end

endmodule
