// Pad registers of the SDRAM interface: command, address, mask and data outputs, read capture.
module sdram_phy (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE CONTROLLER
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] address,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq,
  input  logic        dq_enable,

  // READ DATA TO THE ARBITER
  output logic [15:0] read_data,

  // PAD SIDE
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic [15:0] sdram_dq_enable,   // one per pad, active high
  input  logic [15:0] sdram_dq_in
);

  // OUTPUT FLOPS, ONE PER PIN
  logic        ras_n_out_reg;
  logic        cas_n_out_reg;
  logic        we_n_out_reg;
  logic [1:0]  ba_out_reg;
  logic [11:0] address_out_reg;
  logic [1:0]  dqm_out_reg;
  logic [15:0] dq_out_reg;
  logic [15:0] dq_enable_out_reg;

  // READ PATH
  logic [15:0] capture_reg;
  logic [15:0] read_data_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ras_n_out_reg <= 1'b1;
      cas_n_out_reg <= 1'b1;
      we_n_out_reg <= 1'b1;
      ba_out_reg <= 2'd0;
      address_out_reg <= 12'd0;
      dqm_out_reg <= 2'b11;
      dq_out_reg <= 16'd0;
      dq_enable_out_reg <= 16'd0;
    end else begin
      ras_n_out_reg <= ras_n;
      cas_n_out_reg <= cas_n;
      we_n_out_reg <= we_n;
      ba_out_reg <= ba;
      address_out_reg <= address;
      dqm_out_reg <= dqm;
      dq_out_reg <= dq;
      dq_enable_out_reg <= {16{dq_enable}};
    end
  end

  assign sdram_ras_n = ras_n_out_reg;
  assign sdram_cas_n = cas_n_out_reg;
  assign sdram_we_n = we_n_out_reg;
  assign sdram_ba = ba_out_reg;
  assign sdram_a = address_out_reg;
  assign sdram_dqm = dqm_out_reg;
  assign sdram_dq_out = dq_out_reg;
  assign sdram_dq_enable = dq_enable_out_reg;

  // READ CAPTURE
  // These flops are placed beside the dq pads on a clock leaf at least 2.5 ns late, which the
  // read data need to meet setup at the slow corner. Keep them apart from the retiming stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_reg <= 16'd0;
    end else begin
      capture_reg <= sdram_dq_in;
    end
  end

  // RETIMING ONTO THE REGULAR TREE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_reg <= 16'd0;
    end else begin
      read_data_reg <= capture_reg;
    end
  end

  assign read_data = read_data_reg;

endmodule
