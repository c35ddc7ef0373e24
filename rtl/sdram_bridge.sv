// Clock crossing between the write combiner and the SDRAM arbiter.
module sdram_bridge
  import hamlet_fbdec_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    clk_sdram,
  input  logic                    rst_sdram_n,
  input  logic                    test_mode,

  // CORE SIDE
  input  logic                    request_valid,
  output logic                    request_ready,
  input  logic [LANE_BITS+15:0]   request_data,
  output logic                    grant_valid,
  input  logic                    grant_ready,
  output logic [LANE_BITS+4:0]    grant_data,
  input  logic                    write_data_valid,
  output logic                    write_data_ready,
  input  logic [63:0]             write_data,
  output logic [4:0]              write_data_count,
  output logic                    read_data_valid,
  input  logic                    read_data_ready,
  output logic [LANE_BITS+63:0]   read_data,
  output logic                    completion_valid,
  input  logic                    completion_ready,
  output logic [9:0]              completion_data,
  output logic                    sdram_quiet,
  output logic                    sdram_link_up,
  output logic                    core_dropped,

  // SDRAM SIDE
  output logic                    bridge_request_valid,
  input  logic                    bridge_request_ready,
  output logic [LANE_BITS+15:0]   bridge_request_data,
  input  logic                    bridge_grant_valid,
  output logic                    bridge_grant_ready,
  input  logic [LANE_BITS+4:0]    bridge_grant_data,
  output logic                    bridge_write_data_valid,
  input  logic                    bridge_write_data_ready,
  output logic [63:0]             bridge_write_data,
  output logic [4:0]              bridge_write_data_count,
  input  logic                    bridge_read_data_valid,
  output logic                    bridge_read_data_ready,
  input  logic [LANE_BITS+63:0]   bridge_read_data,
  output logic [4:0]              bridge_read_data_count,
  input  logic                    bridge_completion_valid,
  output logic                    bridge_completion_ready,
  input  logic [9:0]              bridge_completion_data,
  input  logic                    bridge_sdram_quiet,
  output logic                    bridge_link_up,
  output logic                    sdram_dropped
);

  logic link_rst_in_n;
  logic link_rst_core_n;
  logic link_rst_sdram_n;
  logic core_link_up_prev;
  logic sdram_link_up_prev;
  logic core_dropped_reg;
  logic sdram_dropped_reg;

  // CROSSING RESETS
  assign link_rst_in_n = rst_core_n && rst_sdram_n;

  reset_sync u_link_reset_core (
    .clk        (clk_core),
    .rst_n_in   (link_rst_in_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_core_n),
    .rst_n_out  (link_rst_core_n)
  );

  reset_sync u_link_reset_sdram (
    .clk        (clk_sdram),
    .rst_n_in   (link_rst_in_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_sdram_n),
    .rst_n_out  (link_rst_sdram_n)
  );

  sync_bit #(.WIDTH(1), .STAGES(2)) u_core_link_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_rst_core_n),
    .q     (sdram_link_up)
  );

  sync_bit #(.WIDTH(1), .STAGES(2)) u_sdram_link_sync (
    .clk   (clk_sdram),
    .rst_n (rst_sdram_n),
    .d     (link_rst_sdram_n),
    .q     (bridge_link_up)
  );

  // DROP PULSES
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_link_up_prev <= 1'b0;
      core_dropped_reg <= 1'b0;
    end else begin
      core_link_up_prev <= sdram_link_up;
      core_dropped_reg <= core_link_up_prev && !sdram_link_up;
    end
  end

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      sdram_link_up_prev <= 1'b0;
      sdram_dropped_reg <= 1'b0;
    end else begin
      sdram_link_up_prev <= bridge_link_up;
      sdram_dropped_reg <= sdram_link_up_prev && !bridge_link_up;
    end
  end

  assign core_dropped = core_dropped_reg;
  assign sdram_dropped = sdram_dropped_reg;

  // QUIET FLAG
  sync_bit #(.WIDTH(1), .STAGES(2)) u_quiet_sync (
    .clk   (clk_core),
    .rst_n (link_rst_core_n),
    .d     (bridge_sdram_quiet),
    .q     (sdram_quiet)
  );

  // CORE TO SDRAM
  async_fifo #(.WIDTH(LANE_BITS + 16), .DEPTH_LOG2(3)) u_request_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (link_rst_core_n),
    .wr_valid (request_valid),
    .wr_ready (request_ready),
    .wr_data  (request_data),
    .wr_count (),
    .rd_clk   (clk_sdram),
    .rd_rst_n (link_rst_sdram_n),
    .rd_valid (bridge_request_valid),
    .rd_ready (bridge_request_ready),
    .rd_data  (bridge_request_data),
    .rd_count ()
  );

  // Sixteen words hold the row being drained and the whole next row, since
  // the arbiter opens a page burst only when a row is complete.
  async_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) u_write_data_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (link_rst_core_n),
    .wr_valid (write_data_valid),
    .wr_ready (write_data_ready),
    .wr_data  (write_data),
    .wr_count (write_data_count),
    .rd_clk   (clk_sdram),
    .rd_rst_n (link_rst_sdram_n),
    .rd_valid (bridge_write_data_valid),
    .rd_ready (bridge_write_data_ready),
    .rd_data  (bridge_write_data),
    .rd_count (bridge_write_data_count)
  );

  // SDRAM TO CORE
  async_fifo #(.WIDTH(LANE_BITS + 5), .DEPTH_LOG2(2)) u_grant_fifo (
    .wr_clk   (clk_sdram),
    .wr_rst_n (link_rst_sdram_n),
    .wr_valid (bridge_grant_valid),
    .wr_ready (bridge_grant_ready),
    .wr_data  (bridge_grant_data),
    .wr_count (),
    .rd_clk   (clk_core),
    .rd_rst_n (link_rst_core_n),
    .rd_valid (grant_valid),
    .rd_ready (grant_ready),
    .rd_data  (grant_data),
    .rd_count ()
  );

  // Sixteen words hold the two row reads the arbiter may have in flight, which it
  // issues only when the fill count leaves room for them.
  async_fifo #(.WIDTH(LANE_BITS + 64), .DEPTH_LOG2(4)) u_read_data_fifo (
    .wr_clk   (clk_sdram),
    .wr_rst_n (link_rst_sdram_n),
    .wr_valid (bridge_read_data_valid),
    .wr_ready (bridge_read_data_ready),
    .wr_data  (bridge_read_data),
    .wr_count (bridge_read_data_count),
    .rd_clk   (clk_core),
    .rd_rst_n (link_rst_core_n),
    .rd_valid (read_data_valid),
    .rd_ready (read_data_ready),
    .rd_data  (read_data),
    .rd_count ()
  );

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(2)) u_completion_fifo (
    .wr_clk   (clk_sdram),
    .wr_rst_n (link_rst_sdram_n),
    .wr_valid (bridge_completion_valid),
    .wr_ready (bridge_completion_ready),
    .wr_data  (bridge_completion_data),
    .wr_count (),
    .rd_clk   (clk_core),
    .rd_rst_n (link_rst_core_n),
    .rd_valid (completion_valid),
    .rd_ready (completion_ready),
    .rd_data  (completion_data),
    .rd_count ()
  );

endmodule
