// One sample's branch decision at the level that a one-hot vector selects.
// The flag fields of each condition come as {invert, mode_all, flag_mask} from the stage-4 registers.
module tsq_seq_step
  import tsq_pkg::*;
(
  input  level_config_t [LEVELS-1:0] level_config,
  input  logic [LEVELS-1:0] level,
  input  logic [LEVELS-1:0] term_a,
  input  logic [LEVELS-1:0] term_b,
  input  logic [LEVELS-1:0][FLAGS+1:0] flag_config_a,
  input  logic [LEVELS-1:0][FLAGS+1:0] flag_config_b,
  input  logic occur_match,
  input  logic [FLAGS-1:0] flags,

  // Goto and actions of branches A [0] and B [1] at the level
  output logic [1:0][LEVELS-1:0] level_on,
  output logic [1:0] trigger_on,
  output logic [1:0][ARM_BITS-1:0] pulse_on,
  output logic [1:0][1:0] restart_on,
  output logic [1:0][1:0] count_on,
  output logic [1:0][1:0] clear_on,

  // Decision
  output logic meets_a,
  output logic take_a,
  output logic take_b,
  output logic store
);

  logic selected_term_a;
  logic selected_term_b;
  logic [FLAGS+1:0] level_flags_a;
  logic [FLAGS+1:0] level_flags_b;
  logic [FLAGS-1:0] flag_mask_a;
  logic [FLAGS-1:0] flag_mask_b;
  logic mode_all_a;
  logic mode_all_b;
  logic invert_a;
  logic invert_b;
  logic [1:0] store_mode;
  logic meets_b;

  // Join the registered event term with the flags.
  // With the invert bit applied to the term, ANY without invert and ALL with
  // invert reduce to term | OR(selected flag literals), the other two to
  // term & AND(selected flag literals), where a literal is the flag XOR invert.
  function automatic logic with_flags(
    input logic term,
    input logic [FLAGS-1:0] flag_bits,
    input logic [FLAGS-1:0] flag_mask,
    input logic mode_all,
    input logic invert
  );
    logic or_form;
    logic [FLAGS-1:0] literal;
    logic any_flag;
    logic every_flag;
    or_form = mode_all == invert;
    literal = flag_bits ^ {FLAGS{invert}};
    any_flag = |(literal & flag_mask & {FLAGS{or_form}});
    every_flag = &(literal | ~flag_mask | {FLAGS{or_form}});
    return (term | any_flag) & every_flag;
  endfunction

  // Select the level.
  // Each goto is decoded before the selection, which keeps the decoder off
  // the path to the next sample's level.
  always_comb begin
    selected_term_a = |(level & term_a);
    selected_term_b = |(level & term_b);
    flag_mask_a = '0;
    flag_mask_b = '0;
    mode_all_a = 1'b0;
    mode_all_b = 1'b0;
    invert_a = 1'b0;
    invert_b = 1'b0;
    store_mode = '0;
    level_on = '0;
    trigger_on = '0;
    pulse_on = '0;
    restart_on = '0;
    count_on = '0;
    clear_on = '0;
    for (int l = 0; l < LEVELS; l++) begin
      level_flags_a = flag_config_a[l];
      level_flags_b = flag_config_b[l];
      flag_mask_a |= level[l] ? level_flags_a[FLAGS-1:0] : '0;
      flag_mask_b |= level[l] ? level_flags_b[FLAGS-1:0] : '0;
      mode_all_a |= level[l] & level_flags_a[FLAGS];
      mode_all_b |= level[l] & level_flags_b[FLAGS];
      invert_a |= level[l] & level_flags_a[FLAGS+1];
      invert_b |= level[l] & level_flags_b[FLAGS+1];
      store_mode |= level[l] ? level_config[l].store : '0;
      level_on[0] |= level[l] ? LEVELS'(1) << level_config[l].branch_a.goto_level : '0;
      level_on[1] |= level[l] ? LEVELS'(1) << level_config[l].branch_b.goto_level : '0;
      trigger_on[0] |= level[l] & level_config[l].branch_a.trigger;
      trigger_on[1] |= level[l] & level_config[l].branch_b.trigger;
      pulse_on[0] |= level[l] ? level_config[l].branch_a.pulse : '0;
      pulse_on[1] |= level[l] ? level_config[l].branch_b.pulse : '0;
      restart_on[0] |= level[l] ? level_config[l].branch_a.restart : '0;
      restart_on[1] |= level[l] ? level_config[l].branch_b.restart : '0;
      count_on[0] |= level[l] ? level_config[l].branch_a.count : '0;
      count_on[1] |= level[l] ? level_config[l].branch_b.count : '0;
      clear_on[0] |= level[l] ? level_config[l].branch_a.clear : '0;
      clear_on[1] |= level[l] ? level_config[l].branch_b.clear : '0;
    end
  end

  // Branch A needs the occurrence count, branch B does not
  assign meets_a = with_flags(selected_term_a, flags, flag_mask_a, mode_all_a, invert_a);
  assign meets_b = with_flags(selected_term_b, flags, flag_mask_b, mode_all_b, invert_b);
  assign take_a = meets_a & occur_match;
  assign take_b = ~take_a & meets_b;

  always_comb begin
    case (store_mode)
      STORE_ALL: store = 1'b1;
      STORE_ON_A: store = meets_a;
      STORE_ON_B: store = meets_b;
      default: store = 1'b0;
    endcase
  end

endmodule
