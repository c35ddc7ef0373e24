// Dual-clock FIFO with Gray-coded pointers and first-word fall-through.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_count,   // words used, as seen by the writer

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_count    // words ready, as seen by the reader
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // POINTERS
  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_pointer_next;
  logic [POINTER_BITS-1:0] rd_gray_at_wr;
  logic [POINTER_BITS-1:0] rd_pointer_at_wr;
  logic                    wr_ready_reg;
  logic                    wr_push;
  logic [POINTER_BITS-1:0] wr_pointer_after;
  logic [POINTER_BITS-1:0] wr_count_after;
  logic [WIDTH-1:0]        storage [DEPTH];

  logic [POINTER_BITS-1:0] rd_pointer;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_pointer_next;
  logic [POINTER_BITS-1:0] wr_gray_at_rd;
  logic [POINTER_BITS-1:0] wr_pointer_at_rd;
  logic                    rd_pop;

  // WRITE SIDE
  sync_bit #(.WIDTH(POINTER_BITS), .STAGES(2)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign rd_pointer_at_wr = gray_to_binary(rd_gray_at_wr);
  assign wr_count = wr_pointer - rd_pointer_at_wr;
  assign wr_ready = wr_ready_reg;
  assign wr_push = wr_valid && wr_ready;
  assign wr_pointer_next = wr_pointer + POINTER_BITS'(1);

  // Ready comes from a flop to keep the full compare off the storage
  // enables. It counts the read pointer as seen now, which can only be
  // behind, so a word freed in this cycle is offered one cycle late.
  assign wr_pointer_after = wr_push ? wr_pointer_next : wr_pointer;
  assign wr_count_after = wr_pointer_after - rd_pointer_at_wr;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ready_reg <= 1'b0;
      wr_pointer <= '0;
      wr_gray <= '0;
    end else begin
      wr_ready_reg <= !wr_count_after[DEPTH_LOG2];
      if (wr_push) begin
        wr_pointer <= wr_pointer_next;
        wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
      end
    end
  end

  // STORAGE
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (wr_push) begin
      storage[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  sync_bit #(.WIDTH(POINTER_BITS), .STAGES(2)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign wr_pointer_at_rd = gray_to_binary(wr_gray_at_rd);
  assign rd_count = wr_pointer_at_rd - rd_pointer;
  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign rd_pop = rd_valid && rd_ready;
  assign rd_pointer_next = rd_pointer + POINTER_BITS'(1);
  assign rd_data = storage[rd_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
    end
  end

endmodule
