// Multi-flop synchronizer for independent bits entering a clock domain.
module sync_bit #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage samples an asynchronous input and feeds only the next stage.
  logic [WIDTH-1:0] sync_stage1_reg;
  logic [WIDTH-1:0] sync_stage2_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1_reg <= '0;
    end else begin
      sync_stage1_reg <= d;
    end
  end

  // MIDDLE STAGES
  if (STAGES > 2) begin : g_middle
    logic [WIDTH-1:0] sync_middle_reg [STAGES-2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES - 2; i++) begin
          sync_middle_reg[i] <= '0;
        end
      end else begin
        sync_middle_reg[0] <= sync_stage1_reg;
        for (int i = 1; i < STAGES - 2; i++) begin
          sync_middle_reg[i] <= sync_middle_reg[i-1];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage2_reg <= '0;
      end else begin
        sync_stage2_reg <= sync_middle_reg[STAGES-3];
      end
    end
  end else begin : g_direct
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage2_reg <= '0;
      end else begin
        sync_stage2_reg <= sync_stage1_reg;
      end
    end
  end

  assign q = sync_stage2_reg;

endmodule
