// STRUVITE-TSQ top level: four event partitions, the trigger path, the sample buffer and the AHB crossing
module tsq_top
  import tsq_pkg::*;
(
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic [CHANNELS-1:0] smp_d0,
  input  logic [CHANNELS-1:0] smp_d1,
  output logic [ENTRY_WIDTH-1:0] drn_data,
  output logic drn_valid,
  input  logic drn_ready,
  input  logic [ARM_BITS-1:0] arm_in,
  output logic [ARM_BITS-1:0] trig_out,
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [12:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Sample reset
  logic sample_rst_n;

  tsq_reset_sync u_reset_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .test_mode(test_mode),
    .synced_rst_n(sample_rst_n)
  );

  // Event partitions
  logic [PARTITIONS-1:0] cfg_sel;
  logic cfg_we;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [PARTITIONS-1:0][31:0] cfg_rdata;
  logic [PARTITIONS-1:0][WORD_UNITS-1:0] evt_word0;
  logic [PARTITIONS-1:0][WORD_UNITS-1:0] evt_word1;
  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_low_lt0;
  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_low_eq0;
  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_high_lt0;
  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_high_eq0;
  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_low_lt1;
  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_low_eq1;
  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_high_lt1;
  logic [PARTITIONS-1:0][RANGE_UNITS-1:0] evt_high_eq1;
  logic [PARTITIONS-1:0][EDGE_UNITS-1:0] evt_edge0;
  logic [PARTITIONS-1:0][EDGE_UNITS-1:0] evt_edge1;
  logic [PARTITIONS-1:0][SLICE_WIDTH-1:0] fwd_d0;
  logic [PARTITIONS-1:0][SLICE_WIDTH-1:0] fwd_d1;
  logic [PARTITIONS-1:0][1:0] event_scan_out;

  tsq_event u_event0 (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .smp_d0(smp_d0[0 * SLICE_WIDTH +: SLICE_WIDTH]),
    .smp_d1(smp_d1[0 * SLICE_WIDTH +: SLICE_WIDTH]),
    .cfg_sel(cfg_sel[0]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0]),
    .evt_word0(evt_word0[0]),
    .evt_word1(evt_word1[0]),
    .evt_low_lt0(evt_low_lt0[0]),
    .evt_low_eq0(evt_low_eq0[0]),
    .evt_high_lt0(evt_high_lt0[0]),
    .evt_high_eq0(evt_high_eq0[0]),
    .evt_low_lt1(evt_low_lt1[0]),
    .evt_low_eq1(evt_low_eq1[0]),
    .evt_high_lt1(evt_high_lt1[0]),
    .evt_high_eq1(evt_high_eq1[0]),
    .evt_edge0(evt_edge0[0]),
    .evt_edge1(evt_edge1[0]),
    .fwd_d0(fwd_d0[0]),
    .fwd_d1(fwd_d1[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(event_scan_out[0])
  );

  tsq_event u_event1 (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .smp_d0(smp_d0[1 * SLICE_WIDTH +: SLICE_WIDTH]),
    .smp_d1(smp_d1[1 * SLICE_WIDTH +: SLICE_WIDTH]),
    .cfg_sel(cfg_sel[1]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1]),
    .evt_word0(evt_word0[1]),
    .evt_word1(evt_word1[1]),
    .evt_low_lt0(evt_low_lt0[1]),
    .evt_low_eq0(evt_low_eq0[1]),
    .evt_high_lt0(evt_high_lt0[1]),
    .evt_high_eq0(evt_high_eq0[1]),
    .evt_low_lt1(evt_low_lt1[1]),
    .evt_low_eq1(evt_low_eq1[1]),
    .evt_high_lt1(evt_high_lt1[1]),
    .evt_high_eq1(evt_high_eq1[1]),
    .evt_edge0(evt_edge0[1]),
    .evt_edge1(evt_edge1[1]),
    .fwd_d0(fwd_d0[1]),
    .fwd_d1(fwd_d1[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(event_scan_out[1])
  );

  tsq_event u_event2 (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .smp_d0(smp_d0[2 * SLICE_WIDTH +: SLICE_WIDTH]),
    .smp_d1(smp_d1[2 * SLICE_WIDTH +: SLICE_WIDTH]),
    .cfg_sel(cfg_sel[2]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2]),
    .evt_word0(evt_word0[2]),
    .evt_word1(evt_word1[2]),
    .evt_low_lt0(evt_low_lt0[2]),
    .evt_low_eq0(evt_low_eq0[2]),
    .evt_high_lt0(evt_high_lt0[2]),
    .evt_high_eq0(evt_high_eq0[2]),
    .evt_low_lt1(evt_low_lt1[2]),
    .evt_low_eq1(evt_low_eq1[2]),
    .evt_high_lt1(evt_high_lt1[2]),
    .evt_high_eq1(evt_high_eq1[2]),
    .evt_edge0(evt_edge0[2]),
    .evt_edge1(evt_edge1[2]),
    .fwd_d0(fwd_d0[2]),
    .fwd_d1(fwd_d1[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(event_scan_out[2])
  );

  tsq_event u_event3 (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .smp_d0(smp_d0[3 * SLICE_WIDTH +: SLICE_WIDTH]),
    .smp_d1(smp_d1[3 * SLICE_WIDTH +: SLICE_WIDTH]),
    .cfg_sel(cfg_sel[3]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3]),
    .evt_word0(evt_word0[3]),
    .evt_word1(evt_word1[3]),
    .evt_low_lt0(evt_low_lt0[3]),
    .evt_low_eq0(evt_low_eq0[3]),
    .evt_high_lt0(evt_high_lt0[3]),
    .evt_high_eq0(evt_high_eq0[3]),
    .evt_low_lt1(evt_low_lt1[3]),
    .evt_low_eq1(evt_low_eq1[3]),
    .evt_high_lt1(evt_high_lt1[3]),
    .evt_high_eq1(evt_high_eq1[3]),
    .evt_edge0(evt_edge0[3]),
    .evt_edge1(evt_edge1[3]),
    .fwd_d0(fwd_d0[3]),
    .fwd_d1(fwd_d1[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(event_scan_out[3])
  );

  // Partition scan outputs
  // The partitions' chains end at their north edges, and in the functional mode their last flops could not
  // reach the west edge inside the port budget. Outside test_mode these ports are held at 0.
  assign scan_out[7:0] = event_scan_out & {8{test_mode}};

  // The flow stitches the top's own chains onto these ports.
  assign scan_out[11:8] = '0;

  // Trigger path
  logic sync_start;
  logic start_request;
  logic stop_request;
  level_config_t [LEVELS-1:0] level_config;
  logic [1:0][TIMER_WIDTH-1:0] timer_limit;
  logic [1:0][COUNTER_WIDTH-1:0] counter_limit;
  logic running;
  logic triggered;
  logic [2:0] level;
  logic [TIMESTAMP_WIDTH-1:0] trigger_timestamp;
  logic store0;
  logic store1;
  logic [TIMESTAMP_WIDTH-1:0] timestamp;
  logic [CHANNELS-1:0] data0;
  logic [CHANNELS-1:0] data1;

  tsq_trigger u_trigger (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .test_mode(test_mode),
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
    .trig_out(trig_out),
    .level_config(level_config),
    .timer_limit(timer_limit),
    .counter_limit(counter_limit),
    .sync_start(sync_start),
    .start_request(start_request),
    .stop_request(stop_request),
    .running(running),
    .triggered(triggered),
    .level(level),
    .trigger_timestamp(trigger_timestamp),
    .store0(store0),
    .store1(store1),
    .timestamp(timestamp),
    .data0(data0),
    .data1(data1)
  );

  // Buffer and drain
  logic clear_request;
  logic read_allowed;
  logic read_issue;
  logic entry_valid;
  logic [ENTRY_WIDTH-1:0] entry_data;
  logic [INDEX_WIDTH:0] count;
  logic [31:0] drops;
  logic overflow;

  tsq_buffer u_buffer (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .store0(store0),
    .store1(store1),
    .timestamp(timestamp),
    .data0(data0),
    .data1(data1),
    .clear(clear_request),
    .read_allowed(read_allowed),
    .read_issue(read_issue),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .count(count),
    .drops(drops),
    .overflow(overflow)
  );

  tsq_drain u_drain (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .read_issue(read_issue),
    .read_allowed(read_allowed),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .drn_ready(drn_ready),
    .drn_valid(drn_valid),
    .drn_data(drn_data)
  );

  // Configuration crossing
  logic request;
  logic acknowledge;
  logic hresetn_copy;
  logic [10:0] access_address;
  logic access_write;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  tsq_ahb u_ahb (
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
    .smp_rst_n(sample_rst_n),
    .hresetn_copy(hresetn_copy),
    .request(request),
    .acknowledge(acknowledge),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  logic reg_write;
  logic [10:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  tsq_config_ctrl u_config_ctrl (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .hresetn(hresetn),
    .request(request),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .acknowledge(acknowledge),
    .access_read_data(access_read_data),
    .hresetn_copy(hresetn_copy),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .cfg_sel(cfg_sel),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  tsq_regs u_regs (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .test_mode(test_mode),
    .write(reg_write),
    .address(reg_address),
    .write_data(reg_write_data),
    .read_data(reg_read_data),
    .running(running),
    .triggered(triggered),
    .level(level),
    .trigger_timestamp(trigger_timestamp),
    .overflow(overflow),
    .count(count),
    .drops(drops),
    .sync_start(sync_start),
    .start_request(start_request),
    .stop_request(stop_request),
    .clear_request(clear_request),
    .timer_limit(timer_limit),
    .counter_limit(counter_limit),
    .level_config(level_config)
  );

endmodule
