// Four-cycle canonical code loop with the payload bit window and pixel assembly.
module lane_code_loop (
  input  logic        clk,
  input  logic        rst_n,

  // limit and offset loads
  input  logic        limit_write,
  input  logic [1:0]  limit_context,
  input  logic [3:0]  limit_length,
  input  logic [12:0] limit_value,
  input  logic [7:0]  limit_offset,

  // tile control
  input  logic        tile_start,
  input  logic [15:0] tile_length,
  input  logic        tile_active,        // payload may be fetched
  input  logic        decode_enable,      // codes may start
  output logic        tile_end,
  output logic        loop_ended,
  output logic        tile_short,
  output logic        tile_long,
  output logic        tile_error,
  output logic [13:0] unread_words,       // payload words of the tile not yet read
  output logic        payload_idle,
  output logic        pixels_pending,

  // payload words from the ring
  output logic        payload_request,
  input  logic        payload_grant,
  input  logic        payload_return,
  input  logic [63:0] payload_data,

  // table RAM
  output logic        table_read_next,
  output logic        table_address_select,
  output logic [7:0]  table_address,
  input  logic [31:0] table_data,

  // color cache
  output logic [3:0]  lookup_index,
  input  logic [15:0] lookup_color,
  output logic        cache_update,
  output logic        cache_hit,
  output logic [3:0]  cache_index,

  // delta reconstruction
  input  logic        reference_ready,
  output logic [4:0]  delta_red,
  output logic [5:0]  delta_green,
  output logic [4:0]  delta_blue,
  input  logic [15:0] delta_pixel,

  // pixel events to the writer
  output logic        pixel_valid,
  output logic        pixel_run,
  output logic [15:0] pixel_color,
  output logic [4:0]  pixel_length,
  input  logic [2:0]  writer_count
);

  import hamlet_fbdec_pkg::*;

  localparam logic [1:0] KIND_DICTIONARY = 2'd0;
  localparam logic [1:0] KIND_DELTA = 2'd1;
  localparam logic [1:0] KIND_LITERAL = 2'd2;

  // LIMIT AND OFFSET FLOPS
  logic [12:0] limit_reg [3][12];
  logic [6:0]  offset_reg [3][12];        // bit 7 never reaches a table address

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        for (int l = 0; l < 12; l++) begin
          limit_reg[c][l] <= '0;
          offset_reg[c][l] <= '0;
        end
      end
    end else if (limit_write) begin
      for (int c = 0; c < 3; c++) begin
        for (int l = 0; l < 12; l++) begin
          if ((limit_context == 2'(c)) && (limit_length == 4'(l + 1))) begin
            limit_reg[c][l] <= limit_value;
            offset_reg[c][l] <= limit_offset[6:0];
          end
        end
      end
    end
  end

  // LOOP STATE
  logic [75:0] window_reg;                // next payload bits, first bit at 75
  logic [6:0]  window_count;              // valid bits in window_reg
  logic [63:0] spare_word;
  logic        spare_valid;
  logic        read_in_flight;
  logic [13:0] words_to_read;
  logic        words_unread;              // words_to_read is not zero
  logic [13:0] words_to_merge;
  logic [18:0] remaining_bits;            // payload bits not yet consumed
  logic [10:0] pixels_left;
  logic [1:0]  context_reg;
  logic [1:0]  pixel_kind;
  logic [4:0]  red_reg;                   // red value or red delta
  logic [5:0]  green_reg;                 // green value or green delta
  logic        ended;

  logic        stage_2;
  logic        stage_3;
  logic        stage_4;
  logic [11:0] length_onehot;
  logic [3:0]  length_reg;
  logic        code_invalid;
  logic        code_truncated;
  logic        dictionary_stage_4;
  logic        dictionary_wait_1;
  logic        dictionary_wait_2;
  logic        dictionary_high;

  // STAGE 1, LENGTH DECODE
  logic [11:0] window_top;
  logic [11:0] below_limit;
  logic [11:0] first_below;
  logic [3:0]  length_next;

  logic [12:0] limit_context_select [12];
  logic [6:0]  offset_context_select [12];

  assign window_top = window_reg[75:64];

  always_comb begin
    for (int l = 0; l < 12; l++) begin
      case (context_reg)
        2'd1: begin
          limit_context_select[l] = limit_reg[1][l];
          offset_context_select[l] = offset_reg[1][l];
        end
        2'd2: begin
          limit_context_select[l] = limit_reg[2][l];
          offset_context_select[l] = offset_reg[2][l];
        end
        default: begin
          limit_context_select[l] = limit_reg[0][l];
          offset_context_select[l] = offset_reg[0][l];
        end
      endcase
      below_limit[l] = ({1'b0, window_top} < limit_context_select[l]);
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    length_next = '0;
    for (int l = 0; l < 12; l++) begin
      first_below[l] = below_limit[l] & ~seen;
      if (below_limit[l] && !seen) begin
        length_next = 4'(l + 1);
      end
      seen = seen | below_limit[l];
    end
  end

  // CODE START
  logic [3:0] events_in_flight;
  logic       writer_space;
  logic       bits_ready;
  logic       delta_wait;
  logic       loop_free;
  logic       code_start;

  assign events_in_flight = 4'(writer_count) + 4'(pixel_valid) + 4'(dictionary_stage_4) + 4'(dictionary_wait_1) + 4'(dictionary_wait_2);
  assign writer_space = (events_in_flight < 4'd4);
  assign bits_ready = (window_count >= 7'd12) || (words_to_merge == 14'd0);
  assign delta_wait = (context_reg == 2'd2) && (pixel_kind == KIND_DELTA) && (!reference_ready || pixels_pending);
  assign loop_free = !stage_2 && !stage_3 && !stage_4;
  assign code_start = decode_enable && !ended && loop_free && (pixels_left != 11'd0) && (remaining_bits != 19'd0)
                    && bits_ready && writer_space && !delta_wait;

  // STAGE 2, SYMBOL INDEX
  logic [6:0] top_bits;
  logic [6:0] offset_select;
  logic [6:0] symbol_index;

  always_comb begin
    top_bits = '0;
    offset_select = '0;
    for (int l = 0; l < 12; l++) begin
      if (length_onehot[l]) begin
        top_bits = top_bits | 7'(window_top >> (11 - l));
        offset_select = offset_select | offset_context_select[l];
      end
    end
  end

  assign symbol_index = offset_select + top_bits;

  // The stage 2 index drives the macro address without a flop. The macro registers the address itself,
  // and a flop here would make the loop five cycles.
  always_comb begin
    if (dictionary_stage_4) begin
      table_address = 8'(DICTIONARY_BASE) | {3'b000, table_data[5:1]};
    end else begin
      case (context_reg)
        2'd1: table_address = 8'(CONTEXT1_BASE) | {2'b00, symbol_index[5:0]};
        2'd2: table_address = 8'(CONTEXT2_BASE) | {3'b000, symbol_index[4:0]};
        default: table_address = {1'b0, symbol_index[6:0]};
      endcase
    end
  end

  assign table_address_select = stage_2 | dictionary_stage_4;
  assign table_read_next = code_start | (stage_3 && (context_reg == 2'd1) && (pixel_kind == KIND_DICTIONARY) && !code_invalid && !code_truncated);

  // STAGE 4, SYMBOL DECODE
  logic [7:0]  symbol;
  logic        symbol_hit;
  logic        symbol_run;
  logic        symbol_dictionary;
  logic        symbol_delta;
  logic        symbol_literal;
  logic [4:0]  run_request;
  logic [4:0]  run_clipped;

  assign symbol = table_data[7:0];
  assign symbol_hit = (symbol[7:4] == 4'h0);
  assign symbol_run = (symbol[7:4] == 4'h1);
  assign symbol_dictionary = (symbol == 8'(SYMBOL_DICTIONARY));
  assign symbol_delta = (symbol[7:5] == 3'b010);
  assign symbol_literal = (symbol[7:5] == 3'b011);
  assign run_request = {1'b0, symbol[3:0]} + 5'd1;
  assign run_clipped = (pixels_left < 11'(run_request)) ? pixels_left[4:0] : run_request;

  assign lookup_index = symbol[3:0];
  assign delta_red = red_reg;
  assign delta_green = green_reg;
  assign delta_blue = symbol[4:0];

  // PAYLOAD WINDOW
  logic [63:0] stream_word;
  logic        merge;

  // Byte 0 sits in bits 7:0 of a ring word and its bit 7 is the first payload bit.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      stream_word[63 - 8 * b -: 8] = spare_word[8 * b +: 8];
    end
  end

  assign merge = spare_valid && (window_count <= 7'd12) && !stage_2;
  assign payload_request = tile_active && !ended && !spare_valid && !read_in_flight && words_unread;
  assign payload_idle = !read_in_flight;
  assign unread_words = words_to_read;
  assign loop_ended = ended;
  assign pixels_pending = dictionary_stage_4 | dictionary_wait_1 | dictionary_wait_2 | pixel_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_word <= '0;
      spare_valid <= 1'b0;
      read_in_flight <= 1'b0;
      words_to_read <= '0;
      words_unread <= 1'b0;
    end else begin
      if (payload_grant) begin
        read_in_flight <= 1'b1;
        words_to_read <= words_to_read - 14'd1;
        words_unread <= (words_to_read != 14'd1);
      end
      if (payload_return) begin
        read_in_flight <= 1'b0;
        spare_word <= payload_data;
        spare_valid <= 1'b1;
      end else if (merge) begin
        spare_valid <= 1'b0;
      end
      if (tile_start) begin
        spare_valid <= 1'b0;
        words_to_read <= 14'((17'(tile_length) + 17'd7) >> 3);
        words_unread <= (tile_length != 16'd0);
      end
    end
  end

  // WINDOW SHIFT AND MERGE
  // Outside stage 2 the window shifts by zero, which keeps stage 2 off the select of all 76 bits. A merge
  // never meets a shift and the bits below window_count are zero, which lets the new word be ORed in.
  logic [3:0]  shift_amount;
  logic [75:0] merge_bits;

  assign shift_amount = stage_2 ? length_reg : 4'd0;
  assign merge_bits = merge ? ({stream_word, 12'd0} >> window_count[3:0]) : 76'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_reg <= '0;
      window_count <= '0;
      words_to_merge <= '0;
      remaining_bits <= '0;
    end else if (tile_start) begin
      window_reg <= '0;
      window_count <= '0;
      words_to_merge <= 14'((17'(tile_length) + 17'd7) >> 3);
      remaining_bits <= {tile_length, 3'b000};
    end else begin
      window_reg <= (window_reg << shift_amount) | merge_bits;
      window_count <= window_count - 7'(shift_amount) + (merge ? 7'd64 : 7'd0);
      if (stage_2) begin
        remaining_bits <= remaining_bits - 19'(length_reg);
      end
      if (merge) begin
        words_to_merge <= words_to_merge - 14'd1;
      end
    end
  end

  // CODE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2 <= 1'b0;
      stage_3 <= 1'b0;
      stage_4 <= 1'b0;
      length_onehot <= '0;
      length_reg <= '0;
      code_invalid <= 1'b0;
      code_truncated <= 1'b0;
    end else begin
      stage_2 <= code_start;
      stage_3 <= stage_2;
      stage_4 <= stage_3;
      if (code_start) begin
        length_onehot <= first_below;
        length_reg <= length_next;
        code_invalid <= (below_limit == 12'd0);
      end
      if (stage_2) begin
        code_truncated <= (remaining_bits < 19'(length_reg));
      end
    end
  end

  // SYMBOLS AND PIXELS
  logic code_ok;
  logic end_now;
  logic end_short_now;
  logic end_long_now;
  logic end_error_now;

  assign code_ok = stage_4 && !code_invalid && !code_truncated;

  always_comb begin
    end_now = 1'b0;
    end_short_now = 1'b0;
    end_long_now = 1'b0;
    end_error_now = 1'b0;
    if (stage_4) begin
      if (code_invalid) begin
        end_now = 1'b1;
        end_error_now = 1'b1;
      end else if (code_truncated) begin
        end_now = 1'b1;
        end_short_now = 1'b1;
      end else if ((context_reg == 2'd0) && !(symbol_hit || symbol_run || symbol_dictionary || symbol_delta || symbol_literal)) begin
        end_now = 1'b1;
        end_error_now = 1'b1;
      end
    end else if (decode_enable && !ended && loop_free) begin
      if (pixels_left == 11'd0) begin
        end_now = 1'b1;
        end_long_now = (remaining_bits >= 19'd8);
      end else if (remaining_bits == 19'd0) begin
        end_now = 1'b1;
        end_short_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= 1'b0;
      tile_end <= 1'b0;
      tile_short <= 1'b0;
      tile_long <= 1'b0;
      tile_error <= 1'b0;
    end else begin
      tile_end <= 1'b0;
      if (tile_start) begin
        ended <= 1'b0;
      end else if (end_now) begin
        ended <= 1'b1;
        tile_end <= 1'b1;
        tile_short <= end_short_now;
        tile_long <= end_long_now;
        tile_error <= end_error_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_reg <= '0;
      pixel_kind <= '0;
      red_reg <= '0;
      green_reg <= '0;
      pixels_left <= '0;
      dictionary_stage_4 <= 1'b0;
      dictionary_wait_1 <= 1'b0;
      dictionary_wait_2 <= 1'b0;
      dictionary_high <= 1'b0;
      pixel_valid <= 1'b0;
      pixel_run <= 1'b0;
      pixel_color <= '0;
      pixel_length <= '0;
      cache_update <= 1'b0;
      cache_hit <= 1'b0;
      cache_index <= '0;
    end else begin
      pixel_valid <= 1'b0;
      cache_update <= 1'b0;
      dictionary_stage_4 <= stage_3 && (context_reg == 2'd1) && (pixel_kind == KIND_DICTIONARY) && !code_invalid && !code_truncated;
      dictionary_wait_1 <= dictionary_stage_4;
      dictionary_wait_2 <= dictionary_wait_1;
      if (dictionary_stage_4) begin
        dictionary_high <= table_data[0];
      end

      // dictionary color, two cycles after its index code
      if (dictionary_wait_2) begin
        pixel_valid <= 1'b1;
        pixel_run <= 1'b0;
        pixel_color <= dictionary_high ? table_data[31:16] : table_data[15:0];
        pixel_length <= 5'd1;
        cache_update <= 1'b1;
        cache_hit <= 1'b0;
      end

      if (tile_start) begin
        context_reg <= '0;
        pixels_left <= 11'd1024;
      end else if (code_ok) begin
        case (context_reg)
          2'd0: begin
            if (symbol_hit) begin
              pixel_valid <= 1'b1;
              pixel_run <= 1'b0;
              pixel_color <= lookup_color;
              pixel_length <= 5'd1;
              cache_update <= 1'b1;
              cache_hit <= 1'b1;
              cache_index <= symbol[3:0];
              pixels_left <= pixels_left - 11'd1;
            end else if (symbol_run) begin
              pixel_valid <= 1'b1;
              pixel_run <= 1'b1;
              pixel_length <= run_clipped;
              pixels_left <= pixels_left - 11'(run_clipped);
            end else if (symbol_dictionary) begin
              pixel_kind <= KIND_DICTIONARY;
              context_reg <= 2'd1;
            end else if (symbol_delta) begin
              pixel_kind <= KIND_DELTA;
              red_reg <= symbol[4:0];
              context_reg <= 2'd1;
            end else if (symbol_literal) begin
              pixel_kind <= KIND_LITERAL;
              red_reg <= symbol[4:0];
              context_reg <= 2'd1;
            end
          end
          2'd1: begin
            green_reg <= symbol[5:0];
            if (pixel_kind == KIND_DICTIONARY) begin
              context_reg <= 2'd0;
              pixels_left <= pixels_left - 11'd1;
            end else begin
              context_reg <= 2'd2;
            end
          end
          default: begin
            pixel_valid <= 1'b1;
            pixel_run <= 1'b0;
            pixel_color <= (pixel_kind == KIND_DELTA) ? delta_pixel : {red_reg, green_reg, symbol[4:0]};
            pixel_length <= 5'd1;
            cache_update <= 1'b1;
            cache_hit <= 1'b0;
            context_reg <= 2'd0;
            pixels_left <= pixels_left - 11'd1;
          end
        endcase
      end
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // A started code reaches stage 4 exactly three cycles later and no stage is skipped or held.
  // The history of each stage is kept in flops reset with the loop. The lane clock stops during a
  // core reset, so an attempt begun before it would otherwise end at the first edge after it.
  logic [2:0] start_history;
  logic       stage_2_before;
  logic       stage_3_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_history <= '0;
      stage_2_before <= 1'b0;
      stage_3_before <= 1'b0;
    end else begin
      start_history <= {start_history[1:0], code_start};
      stage_2_before <= stage_2;
      stage_3_before <= stage_3;
    end
  end

  stage_2_follows_start: assert property (@(posedge clk) disable iff (!rst_n) start_history[0] |-> stage_2);
  stage_3_follows_2: assert property (@(posedge clk) disable iff (!rst_n) stage_2_before |-> stage_3);
  stage_4_follows_3: assert property (@(posedge clk) disable iff (!rst_n) stage_3_before |-> stage_4);
  stage_4_from_start: assert property (@(posedge clk) disable iff (!rst_n) stage_4 |-> start_history[2]);
`endif

endmodule
