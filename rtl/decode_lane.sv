// Decode lane: tile control, table RAM, color cache and delta channels around the code loop.
module decode_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // descriptors
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [4:0]  tile_x,
  input  logic [4:0]  tile_y,
  input  logic        tile_delta,
  input  logic [15:0] tile_length,

  // payload ring
  input  logic        payload_valid,
  output logic        payload_ready,
  input  logic [63:0] payload_data,
  output logic [7:0]  ring_free_words,
  output logic        lane_idle,

  // table loads
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,
  input  logic        limit_write,
  input  logic [1:0]  limit_context,
  input  logic [3:0]  limit_length,
  input  logic [12:0] limit_value,
  input  logic [7:0]  limit_offset,

  // status
  output logic        status_tile_short,
  output logic        status_tile_long,
  output logic        status_tile_error,
  output logic        busy,

  // reference rows
  output logic        reference_request_valid,
  input  logic        reference_request_ready,
  output logic [4:0]  reference_request_x,
  output logic [4:0]  reference_request_y,
  output logic [4:0]  reference_request_row,
  input  logic        reference_data_valid,
  input  logic [63:0] reference_data,

  // write-back
  output logic        writeback_valid,
  input  logic        writeback_ready,
  output logic [4:0]  writeback_x,
  output logic [4:0]  writeback_y,
  input  logic        writeback_read,
  input  logic [4:0]  writeback_row,
  input  logic [2:0]  writeback_word,
  output logic        writeback_data_valid,
  output logic [63:0] writeback_data,
  input  logic        writeback_row_done
);

  import hamlet_fbdec_pkg::*;

  // CLOCK GATE
  logic lane_clk;
  logic clock_enable;

  // The enable takes the valid inputs directly, which keeps the edge that samples them from being gated off.
  assign clock_enable = busy | tile_valid | payload_valid | table_write | limit_write | reference_data_valid
                      | writeback_read | writeback_row_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // DESCRIPTOR QUEUE
  logic        head_valid;
  logic [4:0]  head_x;
  logic [4:0]  head_y;
  logic        head_delta;
  logic [15:0] head_length;
  logic        next_valid;
  logic [4:0]  next_x;
  logic [4:0]  next_y;
  logic        next_delta;
  logic [15:0] next_length;
  logic        head_pop;
  logic        tile_push;

  assign tile_ready = !next_valid;
  assign tile_push = tile_valid && tile_ready;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_x <= '0;
      head_y <= '0;
      head_delta <= 1'b0;
      head_length <= '0;
      next_valid <= 1'b0;
      next_x <= '0;
      next_y <= '0;
      next_delta <= 1'b0;
      next_length <= '0;
    end else begin
      if (head_pop) begin
        head_valid <= next_valid;
        head_x <= next_x;
        head_y <= next_y;
        head_delta <= next_delta;
        head_length <= next_length;
        next_valid <= 1'b0;
      end
      if (tile_push) begin
        if (!head_valid || (head_pop && !next_valid)) begin
          head_valid <= 1'b1;
          head_x <= tile_x;
          head_y <= tile_y;
          head_delta <= tile_delta;
          head_length <= tile_length;
        end else begin
          next_valid <= 1'b1;
          next_x <= tile_x;
          next_y <= tile_y;
          next_delta <= tile_delta;
          next_length <= tile_length;
        end
      end
    end
  end

  assign lane_idle = !head_valid;

  // TILE CONTROL
  typedef enum logic [2:0] {
    TILE_IDLE,
    TILE_START,
    TILE_DECODE,
    TILE_DRAIN,
    TILE_FINISH
  } tile_state_t;

  tile_state_t tile_state;
  logic        tile_start;
  logic [3:0]  cache_issue_count;
  logic        cache_issue;
  logic [2:0]  cache_fetch_valid;
  logic [2:0]  cache_fetch_pair [3];

  logic        loop_tile_end;
  logic        loop_ended;
  logic        loop_short;
  logic        loop_long;
  logic        loop_error;
  logic [13:0] loop_unread_words;
  logic        loop_payload_idle;
  logic        loop_pixels_pending;
  logic        writer_done;
  logic        discard_pending;
  logic [5:0]  head_base;
  logic [5:0]  head_rows_filled;
  logic        writeback_free;

  assign cache_issue = (tile_state == TILE_START) && (cache_issue_count != 4'd8);
  assign head_pop = (tile_state == TILE_FINISH) && writeback_free;

  // The start pulse is registered and falls in the first cycle of TILE_START.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_state <= TILE_IDLE;
      tile_start <= 1'b0;
      cache_issue_count <= '0;
    end else begin
      tile_start <= 1'b0;
      case (tile_state)
        TILE_IDLE: begin
          cache_issue_count <= '0;
          if (head_valid && !discard_pending && loop_payload_idle) begin
            tile_state <= TILE_START;
            tile_start <= 1'b1;
          end
        end
        TILE_START: begin
          if (cache_issue) begin
            cache_issue_count <= cache_issue_count + 4'd1;
          end
          if ((cache_issue_count == 4'd8) && (cache_fetch_valid == 3'd0)) begin
            tile_state <= TILE_DECODE;
          end
        end
        TILE_DECODE: begin
          if (loop_tile_end) begin
            tile_state <= TILE_DRAIN;
          end
        end
        TILE_DRAIN: begin
          if (writer_done && !loop_pixels_pending && (head_rows_filled == 6'd32)) begin
            tile_state <= TILE_FINISH;
          end
        end
        default: begin
          if (head_pop) begin
            tile_state <= TILE_IDLE;
          end
        end
      endcase
    end
  end

  // STATUS
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_tile_short <= 1'b0;
      status_tile_long <= 1'b0;
      status_tile_error <= 1'b0;
    end else begin
      status_tile_short <= loop_tile_end && loop_short;
      status_tile_long <= loop_tile_end && loop_long;
      status_tile_error <= loop_tile_end && loop_error;
    end
  end

  // TABLE RAM PORT
  logic        table_enable_reg;
  logic        table_write_reg;
  logic [7:0]  table_address_reg;
  logic [31:0] table_write_data_reg;
  logic [31:0] table_output_reg;
  logic [31:0] table_read_data;
  logic [7:0]  table_macro_address;
  logic        loop_table_read_next;
  logic        loop_table_address_select;
  logic [7:0]  loop_table_address;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable_reg <= 1'b0;
      table_write_reg <= 1'b0;
      table_address_reg <= '0;
      table_write_data_reg <= '0;
      table_output_reg <= '0;
      cache_fetch_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        cache_fetch_pair[i] <= '0;
      end
    end else begin
      table_enable_reg <= table_write | cache_issue | loop_table_read_next;
      table_write_reg <= table_write;
      if (table_write) begin
        table_address_reg <= table_address;
        table_write_data_reg <= table_data;
      end else if (cache_issue) begin
        table_address_reg <= 8'(DICTIONARY_BASE) | {5'd0, cache_issue_count[2:0]};
      end
      table_output_reg <= table_read_data;
      cache_fetch_valid <= {cache_fetch_valid[1:0], cache_issue};
      cache_fetch_pair[0] <= cache_issue_count[2:0];
      cache_fetch_pair[1] <= cache_fetch_pair[0];
      cache_fetch_pair[2] <= cache_fetch_pair[1];
    end
  end

  assign table_macro_address = loop_table_address_select ? loop_table_address : table_address_reg;

  sram_table u_table_ram (
    .clk        (lane_clk),
    .enable     (table_enable_reg),
    .write      (table_write_reg),
    .address    (table_macro_address),
    .write_data (table_write_data_reg),
    .read_data  (table_read_data)
  );

  // COLOR CACHE
  logic [3:0]  lookup_index;
  logic [15:0] lookup_color;
  logic        cache_update;
  logic        cache_hit;
  logic [3:0]  cache_index;
  logic        pixel_valid;
  logic        pixel_run;
  logic [15:0] pixel_color;
  logic [4:0]  pixel_length;

  color_cache u_color_cache (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .load         (cache_fetch_valid[2]),
    .load_pair    (cache_fetch_pair[2]),
    .load_data    (table_output_reg),
    .update       (cache_update),
    .update_hit   (cache_hit),
    .update_index (cache_index),
    .update_color (pixel_color),
    .lookup_index (lookup_index),
    .lookup_color (lookup_color)
  );

  // DELTA CHANNELS
  logic [15:0] reference_pixel;
  logic [4:0]  delta_red;
  logic [5:0]  delta_green;
  logic [4:0]  delta_blue;
  logic [15:0] delta_pixel;

  delta_channel #(.WIDTH(5)) u_delta_red (
    .reference (reference_pixel[15:11]),
    .delta     (delta_red),
    .result    (delta_pixel[15:11])
  );

  delta_channel #(.WIDTH(6)) u_delta_green (
    .reference (reference_pixel[10:5]),
    .delta     (delta_green),
    .result    (delta_pixel[10:5])
  );

  delta_channel #(.WIDTH(5)) u_delta_blue (
    .reference (reference_pixel[4:0]),
    .delta     (delta_blue),
    .result    (delta_pixel[4:0])
  );

  // CODE LOOP
  logic        payload_request;
  logic        payload_grant;
  logic        payload_return;
  logic        reference_ready;
  logic [2:0]  writer_count;
  logic [63:0] port_read_data;

  lane_code_loop u_code_loop (
    .clk                  (lane_clk),
    .rst_n                (rst_n),
    .limit_write          (limit_write),
    .limit_context        (limit_context),
    .limit_length         (limit_length),
    .limit_value          (limit_value),
    .limit_offset         (limit_offset),
    .tile_start           (tile_start),
    .tile_length          (head_length),
    .tile_active          ((tile_state == TILE_START) || (tile_state == TILE_DECODE)),
    .decode_enable        (tile_state == TILE_DECODE),
    .tile_end             (loop_tile_end),
    .loop_ended           (loop_ended),
    .tile_short           (loop_short),
    .tile_long            (loop_long),
    .tile_error           (loop_error),
    .unread_words         (loop_unread_words),
    .payload_idle         (loop_payload_idle),
    .pixels_pending       (loop_pixels_pending),
    .payload_request      (payload_request),
    .payload_grant        (payload_grant),
    .payload_return       (payload_return),
    .payload_data         (port_read_data),
    .table_read_next      (loop_table_read_next),
    .table_address_select (loop_table_address_select),
    .table_address        (loop_table_address),
    .table_data           (table_output_reg),
    .lookup_index         (lookup_index),
    .lookup_color         (lookup_color),
    .cache_update         (cache_update),
    .cache_hit            (cache_hit),
    .cache_index          (cache_index),
    .reference_ready      (reference_ready),
    .delta_red            (delta_red),
    .delta_green          (delta_green),
    .delta_blue           (delta_blue),
    .delta_pixel          (delta_pixel),
    .pixel_valid          (pixel_valid),
    .pixel_run            (pixel_run),
    .pixel_color          (pixel_color),
    .pixel_length         (pixel_length),
    .writer_count         (writer_count)
  );

  // PIXEL WRITER
  logic        load_request;
  logic [8:0]  load_address;
  logic        load_grant;
  logic        load_return;
  logic        flush_request;
  logic [8:0]  flush_address;
  logic [63:0] flush_data;
  logic        flush_grant;

  lane_pixel_writer u_pixel_writer (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .tile_start      (tile_start),
    .loop_ended      (loop_ended && !loop_pixels_pending),
    .tile_base       (head_base),
    .rows_filled     (head_rows_filled),
    .writer_done     (writer_done),
    .pixel_valid     (pixel_valid),
    .pixel_run       (pixel_run),
    .pixel_color     (pixel_color),
    .pixel_length    (pixel_length),
    .event_count     (writer_count),
    .reference_ready (reference_ready),
    .reference_pixel (reference_pixel),
    .load_request    (load_request),
    .load_address    (load_address),
    .load_grant      (load_grant),
    .load_return     (load_return),
    .load_data       (port_read_data),
    .flush_request   (flush_request),
    .flush_address   (flush_address),
    .flush_data      (flush_data),
    .flush_grant     (flush_grant)
  );

  // ROW POOL
  logic        pool_busy;
  logic        fill_request;
  logic        fill_zero;
  logic [8:0]  fill_address;
  logic [63:0] fill_data;
  logic        fill_grant;
  logic        zero_written;
  logic [8:0]  writeback_address;

  lane_pool u_pool (
    .clk                     (lane_clk),
    .rst_n                   (rst_n),
    .head_valid              (head_valid),
    .head_delta              (head_delta),
    .head_x                  (head_x),
    .head_y                  (head_y),
    .next_valid              (next_valid),
    .next_delta              (next_delta),
    .next_x                  (next_x),
    .next_y                  (next_y),
    .head_pop                (head_pop),
    .head_base               (head_base),
    .head_rows_filled        (head_rows_filled),
    .writeback_free          (writeback_free),
    .pool_busy               (pool_busy),
    .reference_request_valid (reference_request_valid),
    .reference_request_ready (reference_request_ready),
    .reference_request_x     (reference_request_x),
    .reference_request_y     (reference_request_y),
    .reference_request_row   (reference_request_row),
    .reference_data_valid    (reference_data_valid),
    .reference_data          (reference_data),
    .fill_request            (fill_request),
    .fill_zero               (fill_zero),
    .fill_address            (fill_address),
    .fill_data               (fill_data),
    .fill_grant              (fill_grant),
    .zero_written            (zero_written),
    .writeback_valid         (writeback_valid),
    .writeback_ready         (writeback_ready),
    .writeback_x             (writeback_x),
    .writeback_y             (writeback_y),
    .writeback_read          (writeback_read),
    .writeback_row           (writeback_row),
    .writeback_word          (writeback_word),
    .writeback_address       (writeback_address),
    .writeback_row_done      (writeback_row_done)
  );

  // TILE RAM
  logic        ring_busy;
  logic        tile_ram_enable;
  logic        tile_ram_write;
  logic [8:0]  tile_ram_address;
  logic [63:0] tile_ram_write_data;
  logic [63:0] tile_ram_read_data;

  lane_tile_port u_tile_port (
    .clk                  (lane_clk),
    .rst_n                (rst_n),
    .payload_valid        (payload_valid),
    .payload_ready        (payload_ready),
    .payload_data         (payload_data),
    .ring_free_words      (ring_free_words),
    .ring_busy            (ring_busy),
    .writeback_read       (writeback_read),
    .writeback_address    (writeback_address),
    .writeback_data_valid (writeback_data_valid),
    .writeback_data       (writeback_data),
    .fill_request         (fill_request),
    .fill_zero            (fill_zero),
    .fill_address         (fill_address),
    .fill_data            (fill_data),
    .fill_grant           (fill_grant),
    .zero_written         (zero_written),
    .load_request         (load_request),
    .load_address         (load_address),
    .load_grant           (load_grant),
    .load_return          (load_return),
    .flush_request        (flush_request),
    .flush_address        (flush_address),
    .flush_data           (flush_data),
    .flush_grant          (flush_grant),
    .payload_request      (payload_request),
    .payload_grant        (payload_grant),
    .payload_return       (payload_return),
    .discard_load         (loop_tile_end),
    .discard_words        (loop_unread_words),
    .discard_pending      (discard_pending),
    .read_data            (port_read_data),
    .ram_enable           (tile_ram_enable),
    .ram_write            (tile_ram_write),
    .ram_address          (tile_ram_address),
    .ram_write_data       (tile_ram_write_data),
    .ram_read_data        (tile_ram_read_data)
  );

  sram_tile u_tile_ram (
    .clk        (lane_clk),
    .enable     (tile_ram_enable),
    .write      (tile_ram_write),
    .address    (tile_ram_address),
    .write_data (tile_ram_write_data),
    .read_data  (tile_ram_read_data)
  );

  // BUSY
  logic table_busy;
  logic status_busy;

  assign table_busy = table_enable_reg || (cache_fetch_valid != 3'd0);
  assign status_busy = status_tile_short || status_tile_long || status_tile_error;
  assign busy = head_valid || next_valid || (tile_state != TILE_IDLE) || pool_busy || ring_busy || table_busy || status_busy;

endmodule
