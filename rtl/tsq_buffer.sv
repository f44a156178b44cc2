// Sample buffer: a 1,024-entry FIFO in two banks of four SRAMs, with drop counting and read capture
//
// Bank b holds the entries whose index has bit 0 equal to b, at SRAM address index[9:1], and column j holds
// channels 24j to 24j+23 with timestamp bits 8j to 8j+7. The stage-5 store decisions go straight to the SRAMs'
// input registers, sample 0 first, so two stores of a pair always land in different banks. Reads issue one
// entry per cycle against the drain's credit, no earlier than two edges after the entry's write was
// registered, and the captured words are passed to the drain one cycle after the capture.
module tsq_buffer
  import tsq_pkg::*;
(
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic store0,
  input  logic store1,
  input  logic [TIMESTAMP_WIDTH-1:0] timestamp,
  input  logic [CHANNELS-1:0] data0,
  input  logic [CHANNELS-1:0] data1,
  input  logic clear,
  input  logic read_allowed,
  output logic read_issue,
  output logic entry_valid,
  output logic [ENTRY_WIDTH-1:0] entry_data,
  output logic [INDEX_WIDTH:0] count,
  output logic [31:0] drops,
  output logic overflow
);

  // Pointers and room
  logic [INDEX_WIDTH-1:0] write_index;
  logic [SRAM_ADDR_WIDTH-1:0] even_address;
  logic [INDEX_WIDTH-1:0] read_index;
  logic room_one;
  logic room_two;
  logic readable;

  // Write decisions
  logic first_write;
  logic second_write;
  logic [1:0] write_count;
  logic [1:0] store_count;
  logic [1:0] drop_count;

  // The pair in stage 5 when CLEAR acts falls before it, so its stores are not written and its drops are cleared.
  assign first_write = (store0 | store1) & room_one & ~clear;
  assign second_write = store0 & store1 & room_two & ~clear;
  assign write_count = {second_write, first_write & ~second_write};
  assign store_count = {store0 & store1, store0 ^ store1};
  assign drop_count = store_count - write_count;

  // Bank inputs
  // The bank at the write index's parity takes the first store of the pair, the other bank the second.
  logic [1:0] bank_write;
  logic [1:0] bank_sample0;
  logic [1:0][SRAM_ADDR_WIDTH-1:0] bank_address;
  logic [ENTRY_WIDTH-1:0] sample0_entry;
  logic [ENTRY_WIDTH-1:0] sample1_entry;
  logic [1:0][ENTRY_WIDTH-1:0] bank_entry;
  logic [1:0][3:0][31:0] column_data;

  assign bank_write[0] = write_index[0] ? second_write : first_write;
  assign bank_write[1] = write_index[0] ? first_write : second_write;
  assign bank_sample0[0] = ~write_index[0] & store0;
  assign bank_sample0[1] = write_index[0] & store0;
  assign bank_address[0] = even_address;
  assign bank_address[1] = write_index[INDEX_WIDTH-1:1];

  // Sample 0 always has an even timestamp, so sample 1's timestamp needs no adder on the way to the SRAMs.
  assign sample0_entry = {timestamp, data0};
  assign sample1_entry = {timestamp[TIMESTAMP_WIDTH-1:1], 1'b1, data1};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_entry[b] = bank_sample0[b] ? sample0_entry : sample1_entry;
    for (genvar j = 0; j < 4; j++) begin : g_column
      assign column_data[b][j] = {bank_entry[b][CHANNELS + 8 * j +: 8], bank_entry[b][SLICE_WIDTH * j +: SLICE_WIDTH]};
    end
  end

  // Read issue
  logic [1:0] bank_read;

  assign read_issue = read_allowed & readable;
  assign bank_read[0] = read_issue & ~read_index[0];
  assign bank_read[1] = read_issue & read_index[0];

  // SRAM banks
  logic [1:0][3:0][31:0] capture;

  tsq_sram u_bank0_col0 (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .write_enable(bank_write[0]),
    .write_address(bank_address[0]),
    .write_data(column_data[0][0]),
    .read_enable(bank_read[0]),
    .read_address(read_index[INDEX_WIDTH-1:1]),
    .capture(capture[0][0])
  );

  tsq_sram u_bank0_col1 (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .write_enable(bank_write[0]),
    .write_address(bank_address[0]),
    .write_data(column_data[0][1]),
    .read_enable(bank_read[0]),
    .read_address(read_index[INDEX_WIDTH-1:1]),
    .capture(capture[0][1])
  );

  tsq_sram u_bank0_col2 (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .write_enable(bank_write[0]),
    .write_address(bank_address[0]),
    .write_data(column_data[0][2]),
    .read_enable(bank_read[0]),
    .read_address(read_index[INDEX_WIDTH-1:1]),
    .capture(capture[0][2])
  );

  tsq_sram u_bank0_col3 (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .write_enable(bank_write[0]),
    .write_address(bank_address[0]),
    .write_data(column_data[0][3]),
    .read_enable(bank_read[0]),
    .read_address(read_index[INDEX_WIDTH-1:1]),
    .capture(capture[0][3])
  );

  tsq_sram u_bank1_col0 (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .write_enable(bank_write[1]),
    .write_address(bank_address[1]),
    .write_data(column_data[1][0]),
    .read_enable(bank_read[1]),
    .read_address(read_index[INDEX_WIDTH-1:1]),
    .capture(capture[1][0])
  );

  tsq_sram u_bank1_col1 (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .write_enable(bank_write[1]),
    .write_address(bank_address[1]),
    .write_data(column_data[1][1]),
    .read_enable(bank_read[1]),
    .read_address(read_index[INDEX_WIDTH-1:1]),
    .capture(capture[1][1])
  );

  tsq_sram u_bank1_col2 (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .write_enable(bank_write[1]),
    .write_address(bank_address[1]),
    .write_data(column_data[1][2]),
    .read_enable(bank_read[1]),
    .read_address(read_index[INDEX_WIDTH-1:1]),
    .capture(capture[1][2])
  );

  tsq_sram u_bank1_col3 (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .write_enable(bank_write[1]),
    .write_address(bank_address[1]),
    .write_data(column_data[1][3]),
    .read_enable(bank_read[1]),
    .read_address(read_index[INDEX_WIDTH-1:1]),
    .capture(capture[1][3])
  );

  // Next pointers and room
  logic [INDEX_WIDTH-1:0] write_index_next;
  logic [SRAM_ADDR_WIDTH-1:0] even_address_next;
  logic [INDEX_WIDTH-1:0] read_index_next;
  logic [INDEX_WIDTH:0] count_next;

  // Bank 0 writes at the first even index at or after the write index. We keep that address in its own
  // register, so that both banks' address pins come straight from flip-flops across the SRAM field.
  assign write_index_next = write_index + INDEX_WIDTH'(write_count);
  assign even_address_next = write_index_next[INDEX_WIDTH-1:1] + SRAM_ADDR_WIDTH'(write_index_next[0]);

  // readable leaves out the entries registered at this edge, so a read is registered two edges after its write.
  assign read_index_next = clear ? write_index : read_index + INDEX_WIDTH'(read_issue);
  assign count_next = clear ? '0 : count + (INDEX_WIDTH + 1)'(write_count) - (INDEX_WIDTH + 1)'(read_issue);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_index <= '0;
      even_address <= '0;
      read_index <= '0;
      count <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
      readable <= 1'b0;
    end else begin
      write_index <= write_index_next;
      even_address <= even_address_next;
      read_index <= read_index_next;
      count <= count_next;
      room_one <= count_next < (INDEX_WIDTH + 1)'(BUFFER_DEPTH);
      room_two <= count_next < (INDEX_WIDTH + 1)'(BUFFER_DEPTH - 1);
      readable <= ~clear & (count != (INDEX_WIDTH + 1)'(read_issue));
    end
  end

  // Drops and overflow
  logic [32:0] drops_sum;

  assign drops_sum = {1'b0, drops} + 33'(drop_count);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      drops <= '0;
      overflow <= 1'b0;
    end else if (clear) begin
      drops <= '0;
      overflow <= 1'b0;
    end else begin
      drops <= drops_sum[32] ? '1 : drops_sum[31:0];
      overflow <= overflow | (|drop_count);
    end
  end

  // Read pipeline
  logic read_bank;
  logic read_done;
  logic capture_bank;
  logic [1:0][ENTRY_WIDTH-1:0] captured_entry;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      read_done <= 1'b0;
      read_bank <= 1'b0;
      entry_valid <= 1'b0;
      capture_bank <= 1'b0;
    end else begin
      read_done <= read_issue;
      read_bank <= read_index[0];
      entry_valid <= read_done;
      capture_bank <= read_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_capture
    for (genvar j = 0; j < 4; j++) begin : g_column
      assign captured_entry[b][SLICE_WIDTH * j +: SLICE_WIDTH] = capture[b][j][SLICE_WIDTH-1:0];
      assign captured_entry[b][CHANNELS + 8 * j +: 8] = capture[b][j][31:SLICE_WIDTH];
    end
  end

  assign entry_data = captured_entry[capture_bank];

endmodule
