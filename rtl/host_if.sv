// Host bus port: input registers, ready flow control and the byte FIFO into the core clock.
module host_if (
  input  logic       clk_host,
  input  logic       rst_host_n,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       test_mode,

  // HOST BUS
  input  logic [7:0] host_data,
  input  logic       host_valid,
  output logic       host_ready,

  // CORE SIDE
  input  logic       stream_enabled,   // level from the parser
  output logic       byte_valid,
  input  logic       byte_ready,
  output logic [7:0] byte_data,
  output logic       host_link_up      // host FIFO out of reset, core clock
);

  localparam int FIFO_DEPTH_LOG2 = 3;
  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;

  logic                     link_rst_host_n;
  logic                     link_rst_core_n;
  logic                     link_rst_in_n;
  logic                     stream_enabled_host;
  logic [7:0]               host_data_reg;
  logic                     host_valid_reg;
  logic                     host_ready_reg;
  logic                     ready_shown_reg;   // host_ready as the host saw it at the last edge
  logic                     byte_taken;
  logic                     fifo_wr_ready;
  logic [FIFO_DEPTH_LOG2:0] fifo_wr_count;
  logic [FIFO_DEPTH_LOG2+1:0] fifo_committed;
  logic                     ready_next;

  // CROSSING RESET
  assign link_rst_in_n = rst_host_n && rst_core_n;

  reset_sync u_link_reset_host (
    .clk        (clk_host),
    .rst_n_in   (link_rst_in_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_host_n),
    .rst_n_out  (link_rst_host_n)
  );

  reset_sync u_link_reset_core (
    .clk        (clk_core),
    .rst_n_in   (link_rst_in_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_core_n),
    .rst_n_out  (link_rst_core_n)
  );

  sync_bit #(.WIDTH(1), .STAGES(2)) u_link_up_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_rst_core_n),
    .q     (host_link_up)
  );

  sync_bit #(.WIDTH(1), .STAGES(2)) u_stream_enabled_sync (
    .clk   (clk_host),
    .rst_n (link_rst_host_n),
    .d     (stream_enabled),
    .q     (stream_enabled_host)
  );

  // INPUT REGISTERS
  always_ff @(posedge clk_host or negedge link_rst_host_n) begin
    if (!link_rst_host_n) begin
      host_data_reg <= '0;
      host_valid_reg <= 1'b0;
      ready_shown_reg <= 1'b0;
    end else begin
      host_data_reg <= host_data;
      host_valid_reg <= host_valid;
      ready_shown_reg <= host_ready_reg;
    end
  end

  assign byte_taken = host_valid_reg && ready_shown_reg;

  // READY
  // A byte taken now is written at the next edge, and the host may send one
  // more on the ready already shown, so ready for the edge after that is
  // given only while both of those and one further byte still fit.
  assign fifo_committed = {1'b0, fifo_wr_count} + (FIFO_DEPTH_LOG2+2)'(byte_taken) + (FIFO_DEPTH_LOG2+2)'(host_ready_reg);
  assign ready_next = stream_enabled_host && (fifo_committed <= (FIFO_DEPTH_LOG2+2)'(FIFO_DEPTH - 1));

  always_ff @(posedge clk_host or negedge link_rst_host_n) begin
    if (!link_rst_host_n) begin
      host_ready_reg <= 1'b0;
    end else begin
      host_ready_reg <= ready_next;
    end
  end

  assign host_ready = host_ready_reg;

`ifndef SYNTHESIS
  always_ff @(posedge clk_host) begin
    if (link_rst_host_n && byte_taken) begin
      assert (fifo_wr_ready) else $error("host byte taken with the FIFO full");
    end
  end
`endif

  // BYTE FIFO
  async_fifo #(.WIDTH(8), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_byte_fifo (
    .wr_clk   (clk_host),
    .wr_rst_n (link_rst_host_n),
    .wr_valid (byte_taken),
    .wr_ready (fifo_wr_ready),
    .wr_data  (host_data_reg),
    .wr_count (fifo_wr_count),
    .rd_clk   (clk_core),
    .rd_rst_n (link_rst_core_n),
    .rd_valid (byte_valid),
    .rd_ready (byte_ready),
    .rd_data  (byte_data),
    .rd_count ()
  );

endmodule
