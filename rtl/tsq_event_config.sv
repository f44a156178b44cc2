// Configuration registers of the slice and their readback
//
// The partition's register words sit in one indexed file, and register_address gives each index its word
// address. Every word has its own clock gate, opened by the word's write strobe in the cycle after the bus
// was registered, so its flops take the bus data without an enable mux. A read loads the readback register,
// which is gated the same way and holds its value until the next read.
module tsq_event_config
  import tsq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic select,
  input  logic write,
  input  logic [CFG_ADDR_WIDTH-1:0] address,
  input  logic [SLICE_WIDTH-1:0] data,
  output logic [WORD_UNITS-1:0][SLICE_WIDTH-1:0] word_value,
  output logic [WORD_UNITS-1:0][SLICE_WIDTH-1:0] word_care_not,
  output logic [RANGE_UNITS-1:0][SLICE_WIDTH-1:0] range_low,
  output logic [RANGE_UNITS-1:0][SLICE_WIDTH-1:0] range_high,
  output logic [RANGE_UNITS-1:0][SLICE_WIDTH-1:0] range_mask,
  output logic [EDGE_UNITS-1:0][SLICE_WIDTH-1:0] edge_rise,
  output logic [EDGE_UNITS-1:0][SLICE_WIDTH-1:0] edge_fall,
  output logic [SLICE_WIDTH-1:0] read_data
);

  // Register file layout
  localparam int RANGE_FIRST = 2 * WORD_UNITS;
  localparam int EDGE_FIRST = RANGE_FIRST + 3 * RANGE_UNITS;
  localparam int REGISTERS = EDGE_FIRST + 2 * EDGE_UNITS;
  localparam int RANGE_BASE = 'h40;
  localparam int RANGE_STRIDE = 4;
  localparam int EDGE_BASE = 'h60;

  function automatic int register_address(input int index);
    int range_index;
    if (index < RANGE_FIRST) begin
      return index;
    end
    if (index < EDGE_FIRST) begin
      range_index = index - RANGE_FIRST;
      return RANGE_BASE + RANGE_STRIDE * (range_index / 3) + range_index % 3;
    end
    return EDGE_BASE + index - EDGE_FIRST;
  endfunction

  logic write_access;
  logic read_access;
  logic [REGISTERS-1:0] selected;
  logic [REGISTERS-1:0][SLICE_WIDTH-1:0] registers;

  assign write_access = select & write;
  assign read_access = select & ~write;

  // Reset opens the clock gates, so that a simulation that starts with the reset already low still
  // gives the gated registers clock edges under reset.
  logic reset_held;

  assign reset_held = !rst_n;

  // Register words
  for (genvar i = 0; i < REGISTERS; i++) begin : g_register
    localparam logic [CFG_ADDR_WIDTH-1:0] ADDRESS = CFG_ADDR_WIDTH'(register_address(i));

    logic write_clock;
    logic [SLICE_WIDTH-1:0] stored;

    assign selected[i] = address == ADDRESS;

    tsq_clock_gate u_gate (
      .clk(clk),
      .enable(write_access & selected[i] | reset_held),
      .test_enable(test_mode),
      .gated_clk(write_clock)
    );

    always_ff @(posedge write_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= data;
      end
    end

    assign registers[i] = stored;
  end

  // Unit fields
  for (genvar k = 0; k < WORD_UNITS; k++) begin : g_word_fields
    assign word_value[k] = registers[2 * k];
    assign word_care_not[k] = registers[2 * k + 1];
  end

  for (genvar k = 0; k < RANGE_UNITS; k++) begin : g_range_fields
    assign range_low[k] = registers[RANGE_FIRST + 3 * k];
    assign range_high[k] = registers[RANGE_FIRST + 3 * k + 1];
    assign range_mask[k] = registers[RANGE_FIRST + 3 * k + 2];
  end

  for (genvar k = 0; k < EDGE_UNITS; k++) begin : g_edge_fields
    assign edge_rise[k] = registers[EDGE_FIRST + 2 * k];
    assign edge_fall[k] = registers[EDGE_FIRST + 2 * k + 1];
  end

  // Readback select, 0 for unmapped addresses
  // The OR over the words runs through the units in four chains, and the chain nets are kept through
  // synthesis. A balanced OR tree pairs words from all over the partition, and its wiring took about a
  // third of the partition's routing. The chains let the placer line the units up along them.
  localparam int UNITS = WORD_UNITS + RANGE_UNITS + EDGE_UNITS;
  localparam int READ_CHAINS = 4;
  localparam int CHAIN_UNITS = (UNITS + READ_CHAINS - 1) / READ_CHAINS;

  function automatic int unit_first(input int unit);
    if (unit < WORD_UNITS) begin
      return 2 * unit;
    end
    if (unit < WORD_UNITS + RANGE_UNITS) begin
      return RANGE_FIRST + 3 * (unit - WORD_UNITS);
    end
    return EDGE_FIRST + 2 * (unit - WORD_UNITS - RANGE_UNITS);
  endfunction

  function automatic int unit_words(input int unit);
    if (unit >= WORD_UNITS && unit < WORD_UNITS + RANGE_UNITS) begin
      return 3;
    end
    return 2;
  endfunction

  (* keep *) logic [UNITS-1:0][SLICE_WIDTH-1:0] read_chain;

  for (genvar u = 0; u < UNITS; u++) begin : g_read_unit
    logic [SLICE_WIDTH-1:0] unit_value;

    always_comb begin
      unit_value = '0;
      for (int w = 0; w < unit_words(u); w++) begin
        unit_value = unit_value | (registers[unit_first(u) + w] & {SLICE_WIDTH{selected[unit_first(u) + w]}});
      end
    end

    if (u % CHAIN_UNITS == 0) begin : g_start
      assign read_chain[u] = unit_value;
    end else begin : g_link
      assign read_chain[u] = read_chain[u - 1] | unit_value;
    end
  end

  logic [SLICE_WIDTH-1:0] read_value;

  always_comb begin
    read_value = '0;
    for (int u = CHAIN_UNITS - 1; u < UNITS + CHAIN_UNITS - 1; u += CHAIN_UNITS) begin
      read_value = read_value | read_chain[u < UNITS ? u : UNITS - 1];
    end
  end

  // Readback register
  logic read_clock;

  tsq_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_access | reset_held),
    .test_enable(test_mode),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
