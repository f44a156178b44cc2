// Configuration control: the sample side of the AHB crossing, register access and the cfg_* bus master
//
// A request is pending while the synchronized request toggle differs from our acknowledge toggle. We copy the
// held address and data from the hclk side, access a top register in one cycle or a partition over the
// cfg_* bus in four, and then flip the acknowledge toggle. While the copy of hresetn is low we clear the
// request synchronizer and the acknowledge toggle, and an access already started completes without an
// acknowledge.
module tsq_config_ctrl
  import tsq_pkg::*;
(
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic hresetn,
  input  logic request,
  input  logic [10:0] access_address,
  input  logic access_write,
  input  logic [31:0] access_write_data,
  output logic acknowledge,
  output logic [31:0] access_read_data,
  output logic hresetn_copy,
  output logic reg_write,
  output logic [10:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  output logic [PARTITIONS-1:0] cfg_sel,
  output logic cfg_we,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [PARTITIONS-1:0][31:0] cfg_rdata
);

  // Crossing
  logic clearing;
  logic request_synced;
  logic request_delayed;

  tsq_sync u_hresetn_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .clear(1'b0),
    .data_in(hresetn),
    .data_out(hresetn_copy)
  );

  assign clearing = ~hresetn_copy;

  tsq_sync u_request_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .clear(clearing),
    .data_in(request),
    .data_out(request_synced)
  );

  // The extra stage makes the toggle arrive at least as late as the hresetn copy that clears it.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= request_synced & ~clearing;
    end
  end

  // Access sequence
  logic busy;
  logic start;
  logic access;
  logic partition_area;
  logic [1:0] partition_wait;
  logic done;
  logic [1:0] partition;

  assign start = (request_delayed ^ acknowledge) & ~busy & ~clearing;
  assign partition_area = reg_address[10:9] == 2'b10;
  assign partition = reg_address[8:7];
  assign done = (access & ~partition_area) | partition_wait[1];

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      busy <= 1'b0;
      access <= 1'b0;
      partition_wait <= '0;
      acknowledge <= 1'b0;
      cfg_sel <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      access <= start;
      partition_wait <= {partition_wait[0], |cfg_sel};
      for (int n = 0; n < PARTITIONS; n++) begin
        cfg_sel[n] <= access & partition_area & (partition == 2'(n));
      end
      if (clearing) begin
        acknowledge <= 1'b0;
      end else if (done) begin
        acknowledge <= ~acknowledge;
      end
    end
  end

  // Held access
  // The hclk side keeps address and data stable from the request until the acknowledge, so one copy is safe.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      reg_address <= '0;
      cfg_we <= 1'b0;
      reg_write_data <= '0;
    end else if (start) begin
      reg_address <= access_address;
      cfg_we <= access_write;
      reg_write_data <= access_write_data;
    end
  end

  assign reg_write = access & cfg_we;
  assign cfg_addr = reg_address[CFG_ADDR_WIDTH-1:0];
  assign cfg_wdata = reg_write_data;

  // Read data
  // No reset: hclk may still take this register on an acknowledge that returns after smp_rst_n asserts, so the
  // sample reset must neither clear it nor change it at an hclk edge.
  always_ff @(posedge smp_clk) begin
    if (done & ~cfg_we) begin
      access_read_data <= partition_area ? cfg_rdata[partition] : reg_read_data;
    end
  end

endmodule
