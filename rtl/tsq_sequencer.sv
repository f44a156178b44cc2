// Stages 5 and 6: the sequencer loop, store decisions, trigger actions and trig_out.
//
// Both samples of a pair are stepped in one cycle. Sample 0 is decided at the one-hot
// level, and sample 1 is decided in parallel for each outcome of sample 0 (branch A,
// branch B, no branch with or without A met) at the level, occurrence match and flags
// that this outcome leaves, so that sample 0's outcome only selects among them. The
// timer and counter flags are loop registers computed with the limits for every value
// the next pair can start from, which keeps the magnitude compares out of the loop.
module tsq_sequencer
  import tsq_pkg::*;
(
  input  logic smp_clk,
  input  logic smp_rst_n,

  // Configuration and control
  input  level_config_t [LEVELS-1:0] level_config,
  input  logic [1:0][TIMER_WIDTH-1:0] timer_limit,
  input  logic [1:0][COUNTER_WIDTH-1:0] counter_limit,
  input  logic sync_start,
  input  logic start_request,
  input  logic stop_request,

  // Start marker of the pair in stage 3, which the loop takes in the next cycle
  input  logic start_next,

  // Stage-4 registers
  input  logic [1:0][LEVELS-1:0] term_a,
  input  logic [1:0][LEVELS-1:0] term_b,
  input  logic [LEVELS-1:0][FLAGS+1:0] flag_config_a,
  input  logic [LEVELS-1:0][FLAGS+1:0] flag_config_b,
  input  logic start,
  input  logic [CHANNELS-1:0] data0_in,
  input  logic [CHANNELS-1:0] data1_in,

  // Status
  output logic running,
  output logic triggered,
  output logic [2:0] level,
  output logic [TIMESTAMP_WIDTH-1:0] trigger_timestamp,

  // Stage-5 registers to the buffer
  output logic store0,
  output logic store1,
  output logic [TIMESTAMP_WIDTH-1:0] timestamp,
  output logic [CHANNELS-1:0] data0,
  output logic [CHANNELS-1:0] data1,

  // Stage-6 register
  output logic [ARM_BITS-1:0] trig_out
);

  // Outcomes of sample 0 that sample 1 is decided for
  localparam int OUTCOMES = 4;
  localparam int ON_A = 0;
  localparam int ON_B = 1;
  localparam int STAY = 2;
  localparam int STAY_MET = 3;

  // Loop registers
  logic [LEVELS-1:0] level_onehot;
  logic [OCCUR_WIDTH-1:0] occurrence;
  logic [1:0][TIMER_WIDTH-1:0] timer;
  logic [1:0][COUNTER_WIDTH-1:0] counter;

  // Flag registers: at the current value, one step on, and after a restart or clear
  logic [1:0] timer_flag;
  logic [1:0] timer_flag_stepped;
  logic [1:0] timer_flag_restarted;
  logic [1:0] counter_flag;
  logic [1:0] counter_flag_counted;
  logic [1:0] counter_flag_cleared;

  // Stage 5 and 6
  logic [ARM_BITS-1:0] pulse;

  // Precomputed sums, one bit wider than the value for the compares
  logic [OCCUR_WIDTH-1:0] occurrence_plus1;
  logic [OCCUR_WIDTH-1:0] occurrence_plus2;
  logic [1:0][TIMER_WIDTH:0] timer_sum2;
  logic [1:0][TIMER_WIDTH:0] timer_sum3;
  logic [1:0][TIMER_WIDTH-1:0] timer_plus2;
  logic [1:0][COUNTER_WIDTH:0] counter_sum1;
  logic [1:0][COUNTER_WIDTH:0] counter_sum2;
  logic [1:0][COUNTER_WIDTH:0] counter_sum3;
  logic [1:0][COUNTER_WIDTH-1:0] counter_plus1;
  logic [1:0][COUNTER_WIDTH-1:0] counter_plus2;
  logic [TIMESTAMP_WIDTH-1:0] pair_timestamp;

  // Precomputed compares
  logic [OCCUR_WIDTH-1:0] occur_at_level;
  logic occur_now;
  logic occur_plus1;
  logic [LEVELS-1:0] occur_zero;
  logic [1:0] timer_limit_zero;
  logic [1:0] timer_limit_one;
  logic [1:0] timer_limit_two;
  logic [1:0] timer_plus2_reached;
  logic [1:0] timer_plus3_reached;
  logic [1:0] counter_limit_zero;
  logic [1:0] counter_limit_one;
  logic [1:0] counter_limit_two;
  logic [1:0] counter_reached;
  logic [1:0] counter_plus1_reached;
  logic [1:0] counter_plus2_reached;
  logic [1:0] counter_plus3_reached;

  // Sample 0
  logic [FLAGS-1:0] flags0;
  logic [1:0][LEVELS-1:0] level_on0;
  logic [1:0] trigger_on0;
  logic [1:0][ARM_BITS-1:0] pulse_on0;
  logic [1:0][1:0] restart_on0;
  logic [1:0][1:0] count_on0;
  logic [1:0][1:0] clear_on0;
  logic meets_a0;
  logic take_a0;
  logic take_b0;
  logic taken0;
  logic store_sample0;
  logic trigger0;
  logic [ARM_BITS-1:0] pulse0;
  logic [1:0] restart0;
  logic [1:0] count0;
  logic [1:0] clear0;

  // Sample 1 for each outcome of sample 0
  logic [OUTCOMES-1:0][1:0] restart_by_outcome;
  logic [OUTCOMES-1:0][1:0] count_by_outcome;
  logic [OUTCOMES-1:0][1:0] clear_by_outcome;
  logic [OUTCOMES-1:0][FLAGS-1:0] flags1_by_outcome;
  logic [OUTCOMES-1:0][LEVELS-1:0] level1_by_outcome;
  logic [OUTCOMES-1:0] occur_match1_by_outcome;
  logic [OUTCOMES-1:0][1:0][LEVELS-1:0] level_on1_by_outcome;
  logic [OUTCOMES-1:0][1:0] trigger_on1_by_outcome;
  logic [OUTCOMES-1:0][1:0][ARM_BITS-1:0] pulse_on1_by_outcome;
  logic [OUTCOMES-1:0][1:0][1:0] restart_on1_by_outcome;
  logic [OUTCOMES-1:0][1:0][1:0] count_on1_by_outcome;
  logic [OUTCOMES-1:0][1:0][1:0] clear_on1_by_outcome;
  logic [OUTCOMES-1:0] meets_a1_by_outcome;
  logic [OUTCOMES-1:0] take_a1_by_outcome;
  logic [OUTCOMES-1:0] take_b1_by_outcome;
  logic [OUTCOMES-1:0] store1_by_outcome;
  logic [OUTCOMES-1:0][LEVELS-1:0] level_after1_by_outcome;
  logic [OUTCOMES-1:0] trigger1_by_outcome;
  logic [OUTCOMES-1:0][ARM_BITS-1:0] pulse1_by_outcome;
  logic [OUTCOMES-1:0][1:0] restart1_by_outcome;
  logic [OUTCOMES-1:0][1:0] count1_by_outcome;
  logic [OUTCOMES-1:0][1:0] clear1_by_outcome;

  // Sample 1 for the outcome that happened
  logic [OUTCOMES-1:0] outcome0;
  logic [LEVELS-1:0] level_after1;
  logic meets_a1;
  logic taken1;
  logic store_sample1;
  logic trigger1;
  logic [ARM_BITS-1:0] pulse1;
  logic [1:0] restart1;
  logic [1:0] count1;
  logic [1:0] clear1;

  // Next state
  logic initialize;
  logic [OCCUR_WIDTH-1:0] occurrence_next;
  logic [1:0][TIMER_WIDTH-1:0] timer_next;
  logic [1:0] timer_flag_next;
  logic [1:0] timer_flag_stepped_next;
  logic [1:0][COUNTER_WIDTH-1:0] counter_next;
  logic [1:0] counter_flag_next;
  logic [1:0] counter_flag_counted_next;

  // Value >= limit as a tree of greater and equal pairs, so that the compare
  // takes log2 of the width in gate levels whatever the synthesis script
  function automatic logic at_least(
    input logic [TIMER_WIDTH:0] value,
    input logic [TIMER_WIDTH:0] limit
  );
    logic [TIMER_WIDTH:0] greater;
    logic [TIMER_WIDTH:0] equal;
    greater = value & ~limit;
    equal = ~(value ^ limit);
    for (int span = 1; span <= TIMER_WIDTH; span = span * 2) begin
      for (int i = 0; i + span <= TIMER_WIDTH; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // Occurrence count and its compares
  assign occurrence_plus1 = &occurrence ? occurrence : occurrence + 1'b1;
  assign occurrence_plus2 = &occurrence[OCCUR_WIDTH-1:1] ? '1 : occurrence + OCCUR_WIDTH'(2);

  always_comb begin
    occur_at_level = '0;
    for (int l = 0; l < LEVELS; l++) begin
      occur_at_level |= level_onehot[l] ? level_config[l].occur : '0;
      occur_zero[l] = level_config[l].occur == '0;
    end
  end

  assign occur_now = occurrence == occur_at_level;
  assign occur_plus1 = occurrence_plus1 == occur_at_level;

  // Timer values of the next pair and their flags.
  // A sum that overflows the value saturates, and it also reaches every limit.
  for (genvar t = 0; t < 2; t++) begin : g_timer
    assign timer_sum2[t] = {1'b0, timer[t]} + (TIMER_WIDTH + 1)'(2);
    assign timer_sum3[t] = {1'b0, timer[t]} + (TIMER_WIDTH + 1)'(3);
    assign timer_plus2[t] = timer_sum2[t][TIMER_WIDTH] ? '1 : timer_sum2[t][TIMER_WIDTH-1:0];
    assign timer_limit_zero[t] = timer_limit[t] == '0;
    assign timer_limit_one[t] = timer_limit[t] <= TIMER_WIDTH'(1);
    assign timer_limit_two[t] = timer_limit[t] <= TIMER_WIDTH'(2);
    assign timer_plus2_reached[t] = at_least(timer_sum2[t], {1'b0, timer_limit[t]});
    assign timer_plus3_reached[t] = at_least(timer_sum3[t], {1'b0, timer_limit[t]});
  end

  // Counter values of the next pair and their flags
  for (genvar c = 0; c < 2; c++) begin : g_counter
    assign counter_sum1[c] = {1'b0, counter[c]} + (COUNTER_WIDTH + 1)'(1);
    assign counter_sum2[c] = {1'b0, counter[c]} + (COUNTER_WIDTH + 1)'(2);
    assign counter_sum3[c] = {1'b0, counter[c]} + (COUNTER_WIDTH + 1)'(3);
    assign counter_plus1[c] = counter_sum1[c][COUNTER_WIDTH] ? '1 : counter_sum1[c][COUNTER_WIDTH-1:0];
    assign counter_plus2[c] = counter_sum2[c][COUNTER_WIDTH] ? '1 : counter_sum2[c][COUNTER_WIDTH-1:0];
    assign counter_limit_zero[c] = counter_limit[c] == '0;
    assign counter_limit_one[c] = counter_limit[c] <= COUNTER_WIDTH'(1);
    assign counter_limit_two[c] = counter_limit[c] <= COUNTER_WIDTH'(2);
    assign counter_reached[c] = at_least((TIMER_WIDTH + 1)'(counter[c]), (TIMER_WIDTH + 1)'(counter_limit[c]));
    assign counter_plus1_reached[c] = at_least((TIMER_WIDTH + 1)'(counter_sum1[c]), (TIMER_WIDTH + 1)'(counter_limit[c]));
    assign counter_plus2_reached[c] = at_least((TIMER_WIDTH + 1)'(counter_sum2[c]), (TIMER_WIDTH + 1)'(counter_limit[c]));
    assign counter_plus3_reached[c] = at_least((TIMER_WIDTH + 1)'(counter_sum3[c]), (TIMER_WIDTH + 1)'(counter_limit[c]));
  end

  // Sample 0
  assign flags0 = {counter_flag, timer_flag};

  tsq_seq_step u_step0 (
    .level_config(level_config),
    .level(level_onehot),
    .term_a(term_a[0]),
    .term_b(term_b[0]),
    .flag_config_a(flag_config_a),
    .flag_config_b(flag_config_b),
    .occur_match(occur_now),
    .flags(flags0),
    .level_on(level_on0),
    .trigger_on(trigger_on0),
    .pulse_on(pulse_on0),
    .restart_on(restart_on0),
    .count_on(count_on0),
    .clear_on(clear_on0),
    .meets_a(meets_a0),
    .take_a(take_a0),
    .take_b(take_b0),
    .store(store_sample0)
  );

  // Actions of the branch that sample 0 takes
  assign taken0 = take_a0 | take_b0;
  assign trigger0 = (take_a0 & trigger_on0[0]) | (take_b0 & trigger_on0[1]);
  assign pulse0 = ({ARM_BITS{take_a0}} & pulse_on0[0]) | ({ARM_BITS{take_b0}} & pulse_on0[1]);
  assign restart0 = ({2{take_a0}} & restart_on0[0]) | ({2{take_b0}} & restart_on0[1]);
  assign count0 = ({2{take_a0}} & count_on0[0]) | ({2{take_b0}} & count_on0[1]);
  assign clear0 = ({2{take_a0}} & clear_on0[0]) | ({2{take_b0}} & clear_on0[1]);

  // Level, occurrence match and flags that each outcome leaves to sample 1
  assign level1_by_outcome[ON_A] = level_on0[0];
  assign level1_by_outcome[ON_B] = level_on0[1];
  assign level1_by_outcome[STAY] = level_onehot;
  assign level1_by_outcome[STAY_MET] = level_onehot;

  assign occur_match1_by_outcome[ON_A] = |(level_on0[0] & occur_zero);
  assign occur_match1_by_outcome[ON_B] = |(level_on0[1] & occur_zero);
  assign occur_match1_by_outcome[STAY] = occur_now;
  assign occur_match1_by_outcome[STAY_MET] = occur_plus1;

  assign restart_by_outcome = {2'b00, 2'b00, restart_on0[1], restart_on0[0]};
  assign count_by_outcome = {2'b00, 2'b00, count_on0[1], count_on0[0]};
  assign clear_by_outcome = {2'b00, 2'b00, clear_on0[1], clear_on0[0]};

  // Sample 1 for each outcome
  for (genvar o = 0; o < OUTCOMES; o++) begin : g_sample1
    for (genvar t = 0; t < 2; t++) begin : g_timer_flag
      assign flags1_by_outcome[o][t] = restart_by_outcome[o][t] ? timer_flag_restarted[t] : timer_flag_stepped[t];
    end

    for (genvar c = 0; c < 2; c++) begin : g_counter_flag
      assign flags1_by_outcome[o][2 + c] = clear_by_outcome[o][c] ? counter_flag_cleared[c] :
                                           count_by_outcome[o][c] ? counter_flag_counted[c] : counter_flag[c];
    end

    tsq_seq_step u_step1 (
      .level_config(level_config),
      .level(level1_by_outcome[o]),
      .term_a(term_a[1]),
      .term_b(term_b[1]),
      .flag_config_a(flag_config_a),
      .flag_config_b(flag_config_b),
      .occur_match(occur_match1_by_outcome[o]),
      .flags(flags1_by_outcome[o]),
      .level_on(level_on1_by_outcome[o]),
      .trigger_on(trigger_on1_by_outcome[o]),
      .pulse_on(pulse_on1_by_outcome[o]),
      .restart_on(restart_on1_by_outcome[o]),
      .count_on(count_on1_by_outcome[o]),
      .clear_on(clear_on1_by_outcome[o]),
      .meets_a(meets_a1_by_outcome[o]),
      .take_a(take_a1_by_outcome[o]),
      .take_b(take_b1_by_outcome[o]),
      .store(store1_by_outcome[o])
    );

    assign level_after1_by_outcome[o] = take_a1_by_outcome[o] ? level_on1_by_outcome[o][0] :
                                        take_b1_by_outcome[o] ? level_on1_by_outcome[o][1] : level1_by_outcome[o];
    assign trigger1_by_outcome[o] = (take_a1_by_outcome[o] & trigger_on1_by_outcome[o][0]) | (take_b1_by_outcome[o] & trigger_on1_by_outcome[o][1]);
    assign pulse1_by_outcome[o] = ({ARM_BITS{take_a1_by_outcome[o]}} & pulse_on1_by_outcome[o][0]) | ({ARM_BITS{take_b1_by_outcome[o]}} & pulse_on1_by_outcome[o][1]);
    assign restart1_by_outcome[o] = ({2{take_a1_by_outcome[o]}} & restart_on1_by_outcome[o][0]) | ({2{take_b1_by_outcome[o]}} & restart_on1_by_outcome[o][1]);
    assign count1_by_outcome[o] = ({2{take_a1_by_outcome[o]}} & count_on1_by_outcome[o][0]) | ({2{take_b1_by_outcome[o]}} & count_on1_by_outcome[o][1]);
    assign clear1_by_outcome[o] = ({2{take_a1_by_outcome[o]}} & clear_on1_by_outcome[o][0]) | ({2{take_b1_by_outcome[o]}} & clear_on1_by_outcome[o][1]);
  end

  // Sample 0's outcome selects sample 1
  assign outcome0[ON_A] = take_a0;
  assign outcome0[ON_B] = take_b0;
  assign outcome0[STAY] = ~taken0 & ~meets_a0;
  assign outcome0[STAY_MET] = ~taken0 & meets_a0;

  always_comb begin
    level_after1 = '0;
    meets_a1 = 1'b0;
    taken1 = 1'b0;
    store_sample1 = 1'b0;
    trigger1 = 1'b0;
    pulse1 = '0;
    restart1 = '0;
    count1 = '0;
    clear1 = '0;
    for (int o = 0; o < OUTCOMES; o++) begin
      level_after1 |= outcome0[o] ? level_after1_by_outcome[o] : '0;
      meets_a1 |= outcome0[o] & meets_a1_by_outcome[o];
      taken1 |= outcome0[o] & (take_a1_by_outcome[o] | take_b1_by_outcome[o]);
      store_sample1 |= outcome0[o] & store1_by_outcome[o];
      trigger1 |= outcome0[o] & trigger1_by_outcome[o];
      pulse1 |= outcome0[o] ? pulse1_by_outcome[o] : '0;
      restart1 |= outcome0[o] ? restart1_by_outcome[o] : '0;
      count1 |= outcome0[o] ? count1_by_outcome[o] : '0;
      clear1 |= outcome0[o] ? clear1_by_outcome[o] : '0;
    end
  end

  // Occurrence count after both samples
  always_comb begin
    if (taken1) begin
      occurrence_next = '0;
    end else if (taken0) begin
      occurrence_next = OCCUR_WIDTH'(meets_a1);
    end else begin
      case ({meets_a1, meets_a0})
        2'b11: occurrence_next = occurrence_plus2;
        2'b10, 2'b01: occurrence_next = occurrence_plus1;
        default: occurrence_next = occurrence;
      endcase
    end
  end

  // Timers after both samples
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (restart1[t]) begin
        timer_next[t] = '0;
        timer_flag_next[t] = timer_limit_zero[t];
        timer_flag_stepped_next[t] = timer_limit_one[t];
      end else if (restart0[t]) begin
        timer_next[t] = TIMER_WIDTH'(1);
        timer_flag_next[t] = timer_limit_one[t];
        timer_flag_stepped_next[t] = timer_limit_two[t];
      end else begin
        timer_next[t] = timer_plus2[t];
        timer_flag_next[t] = timer_plus2_reached[t];
        timer_flag_stepped_next[t] = timer_plus3_reached[t];
      end
    end
  end

  // Counters after both samples, clear winning over count
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (clear1[c] || (clear0[c] && !count1[c])) begin
        counter_next[c] = '0;
        counter_flag_next[c] = counter_limit_zero[c];
        counter_flag_counted_next[c] = counter_limit_one[c];
      end else if (clear0[c]) begin
        counter_next[c] = COUNTER_WIDTH'(1);
        counter_flag_next[c] = counter_limit_one[c];
        counter_flag_counted_next[c] = counter_limit_two[c];
      end else begin
        case ({count1[c], count0[c]})
          2'b11: begin
            counter_next[c] = counter_plus2[c];
            counter_flag_next[c] = counter_plus2_reached[c];
            counter_flag_counted_next[c] = counter_plus3_reached[c];
          end
          2'b10, 2'b01: begin
            counter_next[c] = counter_plus1[c];
            counter_flag_next[c] = counter_plus1_reached[c];
            counter_flag_counted_next[c] = counter_plus2_reached[c];
          end
          default: begin
            counter_next[c] = counter[c];
            counter_flag_next[c] = counter_reached[c];
            counter_flag_counted_next[c] = counter_plus1_reached[c];
          end
        endcase
      end
    end
  end

  // Timestamp of sample 0; sample 1 is one more
  assign pair_timestamp = start ? '0 : timestamp + TIMESTAMP_WIDTH'(2);

  // A stop in the same cycle as the marker cancels that start
  assign initialize = start_next & ~stop_request;

  // Run control and loop
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      running <= 1'b0;
      level_onehot <= LEVELS'(1);
      occurrence <= '0;
      timer <= '0;
      timer_flag <= '0;
      timer_flag_stepped <= '0;
      counter <= '0;
      counter_flag <= '0;
      counter_flag_counted <= '0;
      triggered <= 1'b0;
    end else begin
      if (stop_request) begin
        running <= 1'b0;
      end else if (start_next) begin
        running <= 1'b1;
      end
      if (initialize) begin
        level_onehot <= LEVELS'(1);
        occurrence <= '0;
        timer <= '0;
        timer_flag <= timer_limit_zero;
        timer_flag_stepped <= timer_limit_one;
        counter <= '0;
        counter_flag <= counter_limit_zero;
        counter_flag_counted <= counter_limit_one;
        triggered <= 1'b0;
      end else if (running) begin
        level_onehot <= level_after1;
        occurrence <= occurrence_next;
        timer <= timer_next;
        timer_flag <= timer_flag_next;
        timer_flag_stepped <= timer_flag_stepped_next;
        counter <= counter_next;
        counter_flag <= counter_flag_next;
        counter_flag_counted <= counter_flag_counted_next;
        triggered <= triggered | trigger0 | trigger1;
      end
    end
  end

  // Flags of a restarted timer and a cleared counter, one cycle behind the limits
  // like the other flag registers, so that a pair never sees two limit values
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      timer_flag_restarted <= '0;
      counter_flag_cleared <= '0;
    end else begin
      timer_flag_restarted <= timer_limit_zero;
      counter_flag_cleared <= counter_limit_zero;
    end
  end

  // First trigger of the run
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      trigger_timestamp <= '0;
    end else if (initialize) begin
      trigger_timestamp <= '0;
    end else if (running && !triggered) begin
      if (trigger0) begin
        trigger_timestamp <= pair_timestamp;
      end else if (trigger1) begin
        trigger_timestamp <= {pair_timestamp[TIMESTAMP_WIDTH-1:1], 1'b1};
      end
    end
  end

  // Stage 5 to the buffer and trig_out
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      store0 <= 1'b0;
      store1 <= 1'b0;
      timestamp <= '0;
      pulse <= '0;
    end else begin
      store0 <= running & store_sample0;
      store1 <= running & store_sample1;
      pulse <= {ARM_BITS{running}} & (pulse0 | pulse1);
      if (running) begin
        timestamp <= pair_timestamp;
      end
    end
  end

  always_ff @(posedge smp_clk) begin
    data0 <= data0_in;
    data1 <= data1_in;
  end

  // Stage 6: in a cascade trig_out[0] carries only the start pulse
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      trig_out <= '0;
    end else begin
      trig_out[ARM_BITS-1:1] <= pulse[ARM_BITS-1:1];
      trig_out[0] <= sync_start ? start_request : pulse[0];
    end
  end

  // Binary level for STATUS
  always_comb begin
    level = '0;
    for (int l = 0; l < LEVELS; l++) begin
      if (level_onehot[l]) begin
        level = level | 3'(l);
      end
    end
  end

endmodule
