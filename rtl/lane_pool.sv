// Pixel row pool of a decode lane: row allocation, reference fill and write-back.
module lane_pool (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor queue
  input  logic        head_valid,
  input  logic        head_delta,
  input  logic [4:0]  head_x,
  input  logic [4:0]  head_y,
  input  logic        next_valid,
  input  logic        next_delta,
  input  logic [4:0]  next_x,
  input  logic [4:0]  next_y,
  input  logic        head_pop,           // decoded head tile moves to write-back
  output logic [5:0]  head_base,
  output logic [5:0]  head_rows_filled,
  output logic        writeback_free,
  output logic        pool_busy,

  // reference rows from the write combiner
  output logic        reference_request_valid,
  input  logic        reference_request_ready,
  output logic [4:0]  reference_request_x,
  output logic [4:0]  reference_request_y,
  output logic [4:0]  reference_request_row,
  input  logic        reference_data_valid,
  input  logic [63:0] reference_data,

  // fill writes into the tile RAM
  output logic        fill_request,
  output logic        fill_zero,
  output logic [8:0]  fill_address,
  output logic [63:0] fill_data,
  input  logic        fill_grant,         // reference word written
  input  logic        zero_written,       // zero word written in the cycle before

  // write-back of the finished tile
  output logic        writeback_valid,
  input  logic        writeback_ready,
  output logic [4:0]  writeback_x,
  output logic [4:0]  writeback_y,
  input  logic        writeback_read,
  input  logic [4:0]  writeback_row,
  input  logic [2:0]  writeback_word,
  output logic [8:0]  writeback_address,
  input  logic        writeback_row_done
);

  localparam int POOL_ROWS = hamlet_fbdec_pkg::POOL_ROWS;

  function automatic logic [5:0] next_position(input logic [5:0] position);
    return (position == 6'(POOL_ROWS - 1)) ? 6'd0 : position + 6'd1;
  endfunction

  // ROW STATE
  logic [POOL_ROWS-1:0] row_busy;
  logic [5:0] alloc_position;
  logic [5:0] fill_position;
  logic [2:0] fill_word;
  logic [5:0] alloc_head;
  logic [5:0] alloc_next;
  logic [5:0] filled_head;
  logic [5:0] filled_next;
  logic [5:0] base_next;

  // ALLOCATION
  logic       alloc_for_head;
  logic       alloc_for_next;
  logic       alloc_delta;
  logic [4:0] alloc_row;
  logic       fill_for_head;
  logic       fill_for_next;
  logic       fill_delta;
  logic       zero_pending;
  logic       fill_advance;
  logic       position_busy;
  logic       alloc;

  assign alloc_for_head = head_valid && (alloc_head != 6'd32);
  assign alloc_for_next = !alloc_for_head && next_valid && (alloc_next != 6'd32);
  assign alloc_delta = alloc_for_head ? head_delta : next_delta;
  assign alloc_row = alloc_for_head ? alloc_head[4:0] : alloc_next[4:0];

  assign fill_for_head = (filled_head != alloc_head);
  assign fill_for_next = !fill_for_head && (filled_next != alloc_next);
  assign fill_delta = fill_for_head ? head_delta : next_delta;

  // A reference request waits until every zero row ahead of it is filled, because reference words are
  // written into the oldest unfilled row.
  assign zero_pending = (fill_for_head || fill_for_next) && !fill_delta;
  always_comb begin
    position_busy = 1'b0;
    for (int i = 0; i < POOL_ROWS; i++) begin
      position_busy = position_busy | (row_busy[i] && (alloc_position == 6'(i)));
    end
  end

  assign alloc = (alloc_for_head || alloc_for_next) && !position_busy
               && (!alloc_delta || (!reference_request_valid && !zero_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_request_valid <= 1'b0;
      reference_request_x <= '0;
      reference_request_y <= '0;
      reference_request_row <= '0;
    end else begin
      if (reference_request_ready) begin
        reference_request_valid <= 1'b0;
      end
      if (alloc && alloc_delta) begin
        reference_request_valid <= 1'b1;
        reference_request_x <= alloc_for_head ? head_x : next_x;
        reference_request_y <= alloc_for_head ? head_y : next_y;
        reference_request_row <= alloc_row;
      end
    end
  end

  // REFERENCE WORDS
  // Four words cover the reference data that can arrive during one burst of eight write-back reads. A word
  // that finds the buffer full is counted and later filled as zero, which keeps the row count right after an
  // overflow (only a link drop can send words that fast).
  logic [63:0] reference_slot [4];
  logic [1:0]  reference_head;
  logic [1:0]  reference_tail;
  logic [2:0]  reference_count;
  logic [3:0]  reference_missing;
  logic        reference_pop;
  logic        reference_store;

  assign reference_pop = fill_grant && fill_delta && (reference_count != 3'd0);
  assign reference_store = reference_data_valid && (reference_count != 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        reference_slot[i] <= '0;
      end
      reference_head <= '0;
      reference_tail <= '0;
      reference_count <= '0;
      reference_missing <= '0;
    end else begin
      if (reference_store) begin
        reference_slot[reference_tail] <= reference_data;
        reference_tail <= reference_tail + 2'd1;
      end
      if (reference_pop) begin
        reference_head <= reference_head + 2'd1;
      end
      reference_count <= reference_count + 3'(reference_store) - 3'(reference_pop);
      reference_missing <= reference_missing + 4'(reference_data_valid && !reference_store)
                         - 4'(fill_grant && fill_delta && (reference_count == 3'd0));
    end
  end

  // FILL
  // A zero word is confirmed a cycle after its grant, which keeps the row counters off the arbiter path.
  assign fill_request = (fill_for_head || fill_for_next)
                      && (fill_delta ? ((reference_count != 3'd0) || (reference_missing != 4'd0)) : !zero_written);
  assign fill_advance = fill_grant || zero_written;
  assign fill_zero = !fill_delta;
  assign fill_address = {fill_position, fill_word};
  assign fill_data = (fill_delta && (reference_count != 3'd0)) ? reference_slot[reference_head] : 64'd0;

  logic row_filled;

  assign row_filled = fill_advance && (fill_word == 3'd7);

  // WRITE-BACK SLOT
  logic       writeback_active;
  logic [5:0] writeback_base;
  logic [5:0] writeback_rows_done;
  logic [6:0] read_sum;
  logic [5:0] read_row;
  logic [6:0] done_sum;
  logic [5:0] done_row;

  assign read_sum = 7'(writeback_base) + 7'(writeback_row);
  assign read_row = (read_sum >= 7'(POOL_ROWS)) ? 6'(read_sum - 7'(POOL_ROWS)) : read_sum[5:0];
  assign writeback_address = {read_row, writeback_word};

  // Rows are done in order, so a done pulse names the row at the done count. After a link drop the
  // combiner releases rows that were never read.
  assign done_sum = 7'(writeback_base) + 7'(writeback_rows_done);
  assign done_row = (done_sum >= 7'(POOL_ROWS)) ? 6'(done_sum - 7'(POOL_ROWS)) : done_sum[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_valid <= 1'b0;
      writeback_x <= '0;
      writeback_y <= '0;
      writeback_base <= '0;
      writeback_rows_done <= '0;
    end else begin
      if (writeback_ready) begin
        writeback_valid <= 1'b0;
      end
      if (writeback_row_done) begin
        writeback_rows_done <= writeback_rows_done + 6'd1;
        if (writeback_rows_done == 6'd31) begin
          writeback_active <= 1'b0;
        end
      end
      if (head_pop) begin
        writeback_active <= 1'b1;
        writeback_valid <= 1'b1;
        writeback_x <= head_x;
        writeback_y <= head_y;
        writeback_base <= head_base;
        writeback_rows_done <= '0;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy <= '0;
      alloc_position <= '0;
      fill_position <= '0;
      fill_word <= '0;
      alloc_head <= '0;
      alloc_next <= '0;
      filled_head <= '0;
      filled_next <= '0;
      head_base <= '0;
      base_next <= '0;
    end else begin
      logic [5:0] alloc_head_new;
      logic [5:0] alloc_next_new;
      logic [5:0] filled_head_new;
      logic [5:0] filled_next_new;
      logic [5:0] head_base_new;
      logic [5:0] base_next_new;

      alloc_head_new = alloc_head + 6'(alloc && alloc_for_head);
      alloc_next_new = alloc_next + 6'(alloc && alloc_for_next);
      filled_head_new = filled_head + 6'(row_filled && fill_for_head);
      filled_next_new = filled_next + 6'(row_filled && fill_for_next);
      head_base_new = (alloc && alloc_for_head && (alloc_row == 5'd0)) ? alloc_position : head_base;
      base_next_new = (alloc && alloc_for_next && (alloc_row == 5'd0)) ? alloc_position : base_next;

      if (head_pop) begin
        alloc_head <= alloc_next_new;
        filled_head <= filled_next_new;
        head_base <= base_next_new;
        alloc_next <= '0;
        filled_next <= '0;
      end else begin
        alloc_head <= alloc_head_new;
        filled_head <= filled_head_new;
        head_base <= head_base_new;
        alloc_next <= alloc_next_new;
        filled_next <= filled_next_new;
        base_next <= base_next_new;
      end

      if (alloc) begin
        alloc_position <= next_position(alloc_position);
      end
      if (fill_advance) begin
        fill_word <= fill_word + 3'd1;
        if (fill_word == 3'd7) begin
          fill_position <= next_position(fill_position);
        end
      end

      for (int i = 0; i < POOL_ROWS; i++) begin
        if (alloc && (alloc_position == 6'(i))) begin
          row_busy[i] <= 1'b1;
        end else if (writeback_row_done && (done_row == 6'(i))) begin
          row_busy[i] <= 1'b0;
        end
      end
    end
  end

  assign head_rows_filled = filled_head;
  assign writeback_free = !writeback_active;
  assign pool_busy = (row_busy != '0) || reference_request_valid || (reference_count != 3'd0) || (reference_missing != 4'd0) || writeback_active;

  // ASSERTIONS
`ifndef SYNTHESIS
  reference_buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    reference_data_valid |-> reference_store);
  pop_only_filled: assert property (@(posedge clk) disable iff (!rst_n)
    head_pop |-> (filled_head == 6'd32) && writeback_free);
`endif

endmodule
