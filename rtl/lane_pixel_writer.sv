// Writes decoded pixels into the pool rows, one read-modify-write per four-pixel word.
module lane_pixel_writer (
  input  logic        clk,
  input  logic        rst_n,

  // tile control
  input  logic        tile_start,
  input  logic        loop_ended,         // no further pixel events of this tile
  input  logic [5:0]  tile_base,          // pool row of tile row 0
  input  logic [5:0]  rows_filled,        // tile rows holding their reference
  output logic        writer_done,

  // pixel events from the code loop
  input  logic        pixel_valid,
  input  logic        pixel_run,
  input  logic [15:0] pixel_color,
  input  logic [4:0]  pixel_length,
  output logic [2:0]  event_count,

  // reference pixel for a delta code
  output logic        reference_ready,
  output logic [15:0] reference_pixel,

  // tile RAM
  output logic        load_request,
  output logic [8:0]  load_address,
  input  logic        load_grant,
  input  logic        load_return,
  input  logic [63:0] load_data,
  output logic        flush_request,
  output logic [8:0]  flush_address,
  output logic [63:0] flush_data,
  input  logic        flush_grant
);

  // EVENT QUEUE
  logic [21:0] event_slot [4];
  logic [1:0]  event_head;
  logic [1:0]  event_tail;
  logic        event_pop;
  logic        event_is_run;
  logic [15:0] event_color;
  logic [4:0]  event_length;

  assign event_is_run = event_slot[event_head][21];
  assign event_color = event_slot[event_head][20:5];
  assign event_length = event_slot[event_head][4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        event_slot[i] <= '0;
      end
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
    end else begin
      if (pixel_valid) begin
        event_slot[event_tail] <= {pixel_run, pixel_color, pixel_length};
        event_tail <= event_tail + 2'd1;
      end
      if (event_pop) begin
        event_head <= event_head + 2'd1;
      end
      event_count <= event_count + 3'(pixel_valid) - 3'(event_pop);
    end
  end

  // CURRENT WORD
  logic [63:0] word_reg;
  logic        word_valid;
  logic        word_dirty;
  logic [8:0]  word_address;
  logic [10:0] write_pixel;               // next pixel of the tile to place
  logic        load_in_flight;
  logic        flush_valid;

  logic [6:0]  row_sum;
  logic [5:0]  pool_row;
  logic        row_ready;
  logic        need_word;

  assign row_sum = 7'(tile_base) + 7'(write_pixel[9:5]);
  assign pool_row = (row_sum >= 7'd36) ? 6'(row_sum - 7'd36) : row_sum[5:0];
  assign row_ready = (6'(write_pixel[9:5]) < rows_filled);
  assign need_word = !word_valid && !load_in_flight && !write_pixel[10] && (!loop_ended || (event_count != 3'd0));

  assign load_request = need_word && row_ready;
  assign load_address = {pool_row, write_pixel[4:2]};

  assign reference_pixel = word_reg[16 * write_pixel[1:0] +: 16];
  assign reference_ready = word_valid && (event_count == 3'd0);

  // EVENT PLACEMENT
  logic [63:0] merged_word;
  logic [10:0] run_end;
  logic        run_leaves_word;
  logic        word_complete;

  // Each slot is written through a constant select. A variable offset here becomes a part-select at a
  // negative offset in the synthesized netlist, which the simulator reads as offset zero.
  always_comb begin
    merged_word = word_reg;
    for (int p = 0; p < 4; p++) begin
      if (write_pixel[1:0] == 2'(p)) begin
        merged_word[16 * p +: 16] = event_color;
      end
    end
  end

  assign run_end = write_pixel + 11'(event_length);
  assign run_leaves_word = (run_end[10:2] != write_pixel[10:2]);
  assign word_complete = (write_pixel[1:0] == 2'd3);

  // A finished word moves to the flush buffer. The event waits while that buffer is still full.
  always_comb begin
    event_pop = 1'b0;
    if (event_count != 3'd0) begin
      if (event_is_run) begin
        if (word_valid) begin
          event_pop = !(run_leaves_word && word_dirty && flush_valid);
        end else begin
          event_pop = !load_in_flight && !load_request;
        end
      end else begin
        event_pop = word_valid && !(word_complete && flush_valid);
      end
    end
  end

  logic flush_now;
  logic flush_last;

  assign flush_last = loop_ended && (event_count == 3'd0) && word_valid && word_dirty && !flush_valid;
  assign flush_now = (event_pop && (event_is_run ? (word_valid && run_leaves_word && word_dirty) : word_complete)) || flush_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_reg <= '0;
      word_valid <= 1'b0;
      word_dirty <= 1'b0;
      word_address <= '0;
      write_pixel <= '0;
      load_in_flight <= 1'b0;
      flush_valid <= 1'b0;
      flush_address <= '0;
      flush_data <= '0;
    end else begin
      if (load_grant) begin
        load_in_flight <= 1'b1;
        word_address <= load_address;
      end
      if (load_return) begin
        load_in_flight <= 1'b0;
        word_reg <= load_data;
        word_valid <= 1'b1;
        word_dirty <= 1'b0;
      end
      if (flush_grant) begin
        flush_valid <= 1'b0;
      end

      if (event_pop) begin
        if (event_is_run) begin
          write_pixel <= run_end;
          if (run_leaves_word) begin
            word_valid <= 1'b0;
            word_dirty <= 1'b0;
          end
        end else begin
          write_pixel <= write_pixel + 11'd1;
          word_reg <= merged_word;
          word_dirty <= 1'b1;
          if (word_complete) begin
            word_valid <= 1'b0;
            word_dirty <= 1'b0;
          end
        end
      end

      if (flush_now) begin
        flush_valid <= 1'b1;
        flush_address <= word_address;
        flush_data <= (event_pop && !event_is_run) ? merged_word : word_reg;
      end
      if (flush_last) begin
        word_dirty <= 1'b0;
      end

      if (tile_start) begin
        write_pixel <= '0;
        word_valid <= 1'b0;
        word_dirty <= 1'b0;
      end
    end
  end

  assign flush_request = flush_valid;
  assign writer_done = loop_ended && (event_count == 3'd0) && !(word_valid && word_dirty) && !flush_valid && !load_in_flight;

  // ASSERTIONS
`ifndef SYNTHESIS
  event_queue_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    pixel_valid |-> (event_count < 3'd4) || event_pop);
`endif

endmodule
