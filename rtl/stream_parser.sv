// Packet parser: table loads, tile dispatch to the lanes and the position scoreboard.
module stream_parser
  import hamlet_fbdec_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  // HOST BYTES
  input  logic                          byte_valid,
  output logic                          byte_ready,
  input  logic [7:0]                    byte_data,
  input  logic                          host_link_up,

  // STREAM CONTROL
  input  logic                          stream_start,      // pulse from CONTROL.stream_start
  output logic                          stream_enabled,

  // TILE DESCRIPTORS
  output logic [LANES-1:0]              tile_valid,
  input  logic [LANES-1:0]              tile_ready,
  output logic [LANES-1:0][4:0]         tile_x,
  output logic [LANES-1:0][4:0]         tile_y,
  output logic [LANES-1:0]              tile_delta,
  output logic [LANES-1:0][15:0]        tile_length,

  // PAYLOAD
  output logic [LANES-1:0]              payload_valid,
  input  logic [LANES-1:0]              payload_ready,
  output logic [LANES-1:0][63:0]        payload_data,
  input  logic [LANES-1:0][7:0]         ring_free_words,
  input  logic [LANES-1:0]              lane_idle,

  // TABLE LOAD
  output logic [LANES-1:0]              table_write,
  output logic [LANES-1:0][7:0]         table_address,
  output logic [LANES-1:0][31:0]        table_data,
  output logic [LANES-1:0]              limit_write,
  output logic [LANES-1:0][1:0]         limit_context,
  output logic [LANES-1:0][3:0]         limit_length,
  output logic [LANES-1:0][12:0]        limit_value,
  output logic [LANES-1:0][7:0]         limit_offset,

  // COMPLETIONS AND SDRAM STATE
  input  logic                          tile_done_valid,
  input  logic [4:0]                    tile_done_x,
  input  logic [4:0]                    tile_done_y,
  input  logic                          combiner_idle,
  input  logic                          sdram_link_up,
  input  logic                          sdram_quiet,

  // STATUS
  output logic                          status_bad_packet,
  output logic                          status_core_dropped,
  output logic                          status_stream_stopped   // level
);

  typedef enum logic [3:0] {
    S_TYPE,
    S_TABLE_WAIT,
    S_TABLE,
    S_HEADER,
    S_CHECK,
    S_DISPATCH,
    S_DESCRIPTOR,
    S_PAYLOAD,
    S_DROP
  } parser_state_t;

  localparam int SECTION_COUNTS = 12;
  localparam int SYMBOLS_CONTEXT0 = 128;
  localparam int SYMBOLS_CONTEXT1 = 64;
  localparam int SYMBOLS_CONTEXT2 = 32;
  localparam int DICTIONARY_BYTES = 128;
  localparam int SECTION_DICTIONARY = 6;

  parser_state_t              state;
  logic                       flushing;          // feeding zero bytes to finish a tile cut off by a host reset

  logic [7:0]                 byte_reg;
  logic                       byte_reg_valid;
  logic                       byte_consume;
  logic [7:0]                 current_byte;
  logic                       current_valid;

  logic                       stream_enabled_reg;
  logic                       drop_now;

  // header
  logic [2:0]                 header_index;
  logic [4:0]                 tile_x_reg;
  logic [4:0]                 tile_y_reg;
  logic                       tile_delta_reg;
  logic [15:0]                tile_length_reg;
  logic                       position_bad;
  logic [13:0]                tile_words;
  logic                       tile_oversize;
  logic [15:0]                bytes_left;

  // dispatch
  logic [LANES-1:0]           lane_fits;
  logic [LANES-1:0]           lane_eligible;
  logic [LANE_BITS-1:0]       last_lane;
  logic [LANE_BITS-1:0]       chosen_lane;
  logic [LANES-1:0]           chosen_onehot;
  logic                       lane_found;
  logic                       dispatch_go;
  logic [LANE_BITS-1:0]       tile_lane;
  logic [LANES-1:0]           tile_valid_reg;
  logic                       descriptor_accept;

  // payload packing
  logic [55:0]                pack_data;
  logic [2:0]                 pack_index;
  logic [63:0]                pack_word;
  logic                       pack_completes;
  logic                       payload_take;
  logic [63:0]                payload_out_data;
  logic                       payload_out_valid;
  logic [LANE_BITS-1:0]       payload_out_lane;
  logic                       payload_accept;

  // table load
  logic [2:0]                 table_section;
  logic [7:0]                 section_left;
  logic [1:0]                 settle_count;
  logic [7:0]                 table_address_count;
  logic [23:0]                dictionary_bytes;
  logic [1:0]                 dictionary_index;
  logic                       table_write_reg;
  logic [7:0]                 table_address_reg;
  logic [31:0]                table_data_reg;
  logic [3:0]                 count_length;
  logic [12:0]                code_first;
  logic [7:0]                 code_base;
  logic [12:0]                first_now;
  logic [7:0]                 base_now;
  logic [12:0]                code_sum;
  logic                       limit_stage_valid;
  logic [12:0]                limit_stage_sum;
  logic [7:0]                 limit_stage_offset;
  logic [3:0]                 limit_stage_length;
  logic [1:0]                 limit_stage_context;
  logic                       limit_write_reg;
  logic [1:0]                 limit_context_reg;
  logic [3:0]                 limit_length_reg;
  logic [12:0]                limit_value_reg;
  logic [7:0]                 limit_offset_reg;

  // scoreboard
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0] scoreboard;
  logic                       busy_hit;
  logic                       quiet_wait;        // no dispatch until the SDRAM side is quiet after a reset
  logic                       clear_scoreboard;
  logic                       scoreboard_set;
  logic [TILE_ROWS-1:0]       set_row;
  logic [TILE_COLUMNS-1:0]    set_column;
  logic [TILE_ROWS-1:0]       clear_row;
  logic [TILE_COLUMNS-1:0]    clear_column;

  // status
  logic                       bad_packet_reg;
  logic                       core_dropped_reg;

  // STREAM CONTROL
  // A tile of zero length is whole once its descriptor is out.
  assign drop_now = !host_link_up && (state != S_TYPE) && !flushing && !((state == S_DESCRIPTOR) && (tile_length_reg == 16'd0));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_enabled_reg <= 1'b0;
    end else begin
      if (!host_link_up) begin
        stream_enabled_reg <= 1'b0;
      end else if (stream_start) begin
        stream_enabled_reg <= 1'b1;
      end
    end
  end

  assign stream_enabled = stream_enabled_reg;

  // BYTE INPUT REGISTER
  always_comb begin
    byte_consume = 1'b0;
    case (state)
      S_TYPE:    byte_consume = byte_reg_valid;
      S_TABLE:   byte_consume = byte_reg_valid;
      S_HEADER:  byte_consume = byte_reg_valid;
      S_DROP:    byte_consume = byte_reg_valid;
      S_PAYLOAD: byte_consume = payload_take && !flushing;
      default:   byte_consume = 1'b0;
    endcase
  end

  assign byte_ready = stream_enabled_reg && host_link_up && !flushing && (!byte_reg_valid || byte_consume);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      byte_reg <= '0;
      byte_reg_valid <= 1'b0;
    end else begin
      if (!host_link_up) begin
        byte_reg_valid <= 1'b0;
      end else if (byte_ready) begin
        byte_reg_valid <= byte_valid;
      end else if (byte_consume) begin
        byte_reg_valid <= 1'b0;
      end
      if (byte_ready && byte_valid) begin
        byte_reg <= byte_data;
      end
    end
  end

  assign current_byte = flushing ? 8'h00 : byte_reg;
  assign current_valid = flushing || byte_reg_valid;

  // LANE CHOICE
  assign tile_oversize = tile_words > 14'(RING_WORDS);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (tile_oversize) begin
        lane_fits[k] = lane_idle[k] && (ring_free_words[k] == 8'(RING_WORDS));
      end else begin
        lane_fits[k] = tile_words <= {6'b0, ring_free_words[k]};
      end
      lane_eligible[k] = lane_fits[k] && tile_ready[k];
    end
  end

  // Scanned from the far end. The nearest eligible lane after the last one wins.
  always_comb begin
    chosen_lane = last_lane;
    chosen_onehot = '0;
    lane_found = 1'b0;
    for (int step = LANES; step >= 1; step--) begin
      for (int k = 0; k < LANES; k++) begin
        if (((int'(last_lane) + step) % LANES == k) && lane_eligible[k]) begin
          chosen_lane = LANE_BITS'(k);
          chosen_onehot = '0;
          chosen_onehot[k] = 1'b1;
          lane_found = 1'b1;
        end
      end
    end
  end

  assign dispatch_go = (state == S_DISPATCH) && !quiet_wait && !busy_hit && lane_found;
  assign descriptor_accept = (state == S_DESCRIPTOR) && |(tile_valid_reg & tile_ready);

  // PAYLOAD PACKING
  assign pack_completes = (pack_index == 3'd7) || (bytes_left == 16'd1);
  assign payload_accept = |(payload_valid & payload_ready);
  assign payload_take = (state == S_PAYLOAD) && current_valid && (!pack_completes || !payload_out_valid || payload_accept);

  always_comb begin
    pack_word = {8'h00, pack_data};
    for (int i = 0; i < 8; i++) begin
      if (pack_index == 3'(i)) begin
        pack_word[8*i +: 8] = current_byte;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pack_data <= '0;
      pack_index <= '0;
      payload_out_data <= '0;
      payload_out_valid <= 1'b0;
      payload_out_lane <= '0;
    end else begin
      if (payload_take && pack_completes) begin
        payload_out_data <= pack_word;
        payload_out_valid <= 1'b1;
        payload_out_lane <= tile_lane;
        pack_data <= '0;
        pack_index <= '0;
      end else begin
        if (payload_accept) begin
          payload_out_valid <= 1'b0;
        end
        if (payload_take) begin
          pack_data <= pack_word[55:0];
          pack_index <= pack_index + 3'd1;
        end
      end
    end
  end

  // MAIN STATE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= S_TYPE;
      flushing <= 1'b0;
      header_index <= '0;
      tile_x_reg <= '0;
      tile_y_reg <= '0;
      tile_delta_reg <= 1'b0;
      tile_length_reg <= '0;
      position_bad <= 1'b0;
      tile_words <= '0;
      bytes_left <= '0;
      last_lane <= LANE_BITS'(LANES - 1);
      tile_lane <= '0;
      tile_valid_reg <= '0;
      settle_count <= '0;
      table_section <= '0;
      section_left <= '0;
      bad_packet_reg <= 1'b0;
      core_dropped_reg <= 1'b0;
    end else begin
      bad_packet_reg <= 1'b0;
      core_dropped_reg <= drop_now;

      if (drop_now && (state == S_DESCRIPTOR || state == S_PAYLOAD)) begin
        flushing <= 1'b1;
      end

      if (drop_now && !(state == S_DESCRIPTOR || state == S_PAYLOAD)) begin
        state <= S_TYPE;
      end else begin
        case (state)
          S_TYPE: begin
            if (byte_reg_valid) begin
              header_index <= '0;
              position_bad <= 1'b0;
              if (byte_reg == PACKET_TABLE) begin
                settle_count <= '0;
                state <= S_TABLE_WAIT;
              end else if (byte_reg == PACKET_TILE) begin
                state <= S_HEADER;
              end else begin
                bad_packet_reg <= 1'b1;
              end
            end
          end

          // Lane idle flags lag a dispatch by a cycle or two, so they are
          // trusted only after a short wait.
          S_TABLE_WAIT: begin
            if (settle_count != 2'd3) begin
              settle_count <= settle_count + 2'd1;
            end else if ((&lane_idle) && !payload_out_valid) begin
              table_section <= '0;
              section_left <= 8'(SECTION_COUNTS);
              state <= S_TABLE;
            end
          end

          S_TABLE: begin
            if (byte_reg_valid) begin
              if (section_left == 8'd1) begin
                table_section <= table_section + 3'd1;
                case (table_section)
                  3'd0: section_left <= 8'(SYMBOLS_CONTEXT0);
                  3'd1: section_left <= 8'(SECTION_COUNTS);
                  3'd2: section_left <= 8'(SYMBOLS_CONTEXT1);
                  3'd3: section_left <= 8'(SECTION_COUNTS);
                  3'd4: section_left <= 8'(SYMBOLS_CONTEXT2);
                  3'd5: section_left <= 8'(DICTIONARY_BYTES);
                  default: section_left <= '0;
                endcase
                if (table_section == 3'(SECTION_DICTIONARY)) begin
                  state <= S_TYPE;
                end
              end else begin
                section_left <= section_left - 8'd1;
              end
            end
          end

          S_HEADER: begin
            if (byte_reg_valid) begin
              header_index <= header_index + 3'd1;
              case (header_index)
                3'd0: begin
                  tile_x_reg <= byte_reg[4:0];
                  if (byte_reg > 8'(TILE_COLUMNS - 1)) begin
                    position_bad <= 1'b1;
                  end
                end
                3'd1: begin
                  tile_y_reg <= byte_reg[4:0];
                  if (byte_reg > 8'(TILE_ROWS - 1)) begin
                    position_bad <= 1'b1;
                  end
                end
                3'd2: tile_delta_reg <= byte_reg[0];
                3'd3: tile_length_reg[7:0] <= byte_reg;
                default: begin
                  tile_length_reg[15:8] <= byte_reg;
                  state <= S_CHECK;
                end
              endcase
            end
          end

          S_CHECK: begin
            tile_words <= 14'((17'(tile_length_reg) + 17'd7) >> 3);
            bytes_left <= tile_length_reg;
            if (position_bad) begin
              bad_packet_reg <= 1'b1;
              state <= (tile_length_reg == 16'd0) ? S_TYPE : S_DROP;
            end else begin
              state <= S_DISPATCH;
            end
          end

          S_DISPATCH: begin
            if (dispatch_go) begin
              tile_lane <= chosen_lane;
              last_lane <= chosen_lane;
              tile_valid_reg <= chosen_onehot;
              state <= S_DESCRIPTOR;
            end
          end

          S_DESCRIPTOR: begin
            if (descriptor_accept) begin
              tile_valid_reg <= '0;
              state <= (tile_length_reg == 16'd0) ? S_TYPE : S_PAYLOAD;
            end
          end

          S_PAYLOAD: begin
            if (payload_take) begin
              bytes_left <= bytes_left - 16'd1;
              if (bytes_left == 16'd1) begin
                flushing <= 1'b0;
                state <= S_TYPE;
              end
            end
          end

          S_DROP: begin
            if (byte_reg_valid) begin
              bytes_left <= bytes_left - 16'd1;
              if (bytes_left == 16'd1) begin
                state <= S_TYPE;
              end
            end
          end

          default: state <= S_TYPE;
        endcase
      end
    end
  end

  // TABLE WRITES
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_write_reg <= 1'b0;
      table_address_reg <= '0;
      table_data_reg <= '0;
      table_address_count <= '0;
      dictionary_bytes <= '0;
      dictionary_index <= '0;
    end else begin
      table_write_reg <= 1'b0;
      if (state == S_TABLE_WAIT) begin
        table_address_count <= '0;
        dictionary_index <= '0;
      end else if (state == S_TABLE && byte_reg_valid && !drop_now) begin
        if (table_section == 3'(SECTION_DICTIONARY)) begin
          dictionary_index <= dictionary_index + 2'd1;
          for (int i = 0; i < 3; i++) begin
            if (dictionary_index == 2'(i)) begin
              dictionary_bytes[8*i +: 8] <= byte_reg;
            end
          end
          if (dictionary_index == 2'd3) begin
            table_write_reg <= 1'b1;
            table_address_reg <= table_address_count;
            table_data_reg <= {byte_reg, dictionary_bytes};
            table_address_count <= table_address_count + 8'd1;
          end
        end else if (table_section[0]) begin
          table_write_reg <= 1'b1;
          table_address_reg <= table_address_count;
          table_data_reg <= {24'h000000, byte_reg};
          table_address_count <= table_address_count + 8'd1;
        end
      end
    end
  end

  // LIMIT AND OFFSET DERIVATION
  // Codes are counted modulo 2^13, which is exact for the 13-bit limit and
  // the 8-bit offset even when a table breaks the prefix rule.
  assign first_now = (count_length == 4'd1) ? 13'd0 : code_first;
  assign base_now = (count_length == 4'd1) ? 8'd0 : code_base;
  assign code_sum = first_now + {5'b0, byte_reg};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_length <= 4'd1;
      code_first <= '0;
      code_base <= '0;
      limit_stage_valid <= 1'b0;
      limit_stage_sum <= '0;
      limit_stage_offset <= '0;
      limit_stage_length <= '0;
      limit_stage_context <= '0;
    end else begin
      limit_stage_valid <= 1'b0;
      if (state == S_TABLE_WAIT) begin
        count_length <= 4'd1;
      end else if (state == S_TABLE && byte_reg_valid && !drop_now && !table_section[0] && (table_section != 3'(SECTION_DICTIONARY))) begin
        limit_stage_valid <= 1'b1;
        limit_stage_sum <= code_sum;
        limit_stage_offset <= base_now - first_now[7:0];
        limit_stage_length <= count_length;
        limit_stage_context <= table_section[2:1];
        code_first <= {code_sum[11:0], 1'b0};
        code_base <= base_now + byte_reg;
        count_length <= (count_length == 4'(MAX_CODE_BITS)) ? 4'd1 : count_length + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      limit_write_reg <= 1'b0;
      limit_context_reg <= '0;
      limit_length_reg <= '0;
      limit_value_reg <= '0;
      limit_offset_reg <= '0;
    end else begin
      limit_write_reg <= limit_stage_valid;
      if (limit_stage_valid) begin
        limit_context_reg <= limit_stage_context;
        limit_length_reg <= limit_stage_length;
        limit_value_reg <= limit_stage_sum << (4'(MAX_CODE_BITS) - limit_stage_length);
        limit_offset_reg <= limit_stage_offset;
      end
    end
  end

  // POSITION SCOREBOARD
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy_hit <= 1'b0;
    end else if (tile_y_reg < 5'(TILE_ROWS)) begin
      busy_hit <= scoreboard[tile_y_reg][tile_x_reg];
    end else begin
      busy_hit <= 1'b0;
    end
  end

  assign clear_scoreboard = quiet_wait && sdram_link_up && sdram_quiet && combiner_idle && (&lane_idle);

  always_comb begin
    for (int y = 0; y < TILE_ROWS; y++) begin
      set_row[y] = scoreboard_set && (tile_y_reg == 5'(y));
      clear_row[y] = clear_scoreboard || (tile_done_valid && (tile_done_y == 5'(y)));
    end
    for (int x = 0; x < TILE_COLUMNS; x++) begin
      set_column[x] = tile_x_reg == 5'(x);
      clear_column[x] = clear_scoreboard || (tile_done_x == 5'(x));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scoreboard <= '0;
    end else begin
      for (int y = 0; y < TILE_ROWS; y++) begin
        for (int x = 0; x < TILE_COLUMNS; x++) begin
          scoreboard[y][x] <= (scoreboard[y][x] && !(clear_row[y] && clear_column[x])) || (set_row[y] && set_column[x]);
        end
      end
    end
  end

  // The busy bit is set a cycle after the dispatch, from the same position
  // registers. The next lookup comes at least six cycles later.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scoreboard_set <= 1'b0;
    end else begin
      scoreboard_set <= dispatch_go;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      quiet_wait <= 1'b1;
    end else if (!sdram_link_up) begin
      quiet_wait <= 1'b1;
    end else if (clear_scoreboard) begin
      quiet_wait <= 1'b0;
    end
  end

  // OUTPUTS TO THE LANES
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      tile_x[k] = tile_x_reg;
      tile_y[k] = tile_y_reg;
      tile_delta[k] = tile_delta_reg;
      tile_length[k] = tile_length_reg;
      payload_valid[k] = payload_out_valid && (payload_out_lane == LANE_BITS'(k));
      payload_data[k] = payload_out_data;
      table_write[k] = table_write_reg;
      table_address[k] = table_address_reg;
      table_data[k] = table_data_reg;
      limit_write[k] = limit_write_reg;
      limit_context[k] = limit_context_reg;
      limit_length[k] = limit_length_reg;
      limit_value[k] = limit_value_reg;
      limit_offset[k] = limit_offset_reg;
    end
  end

  assign tile_valid = tile_valid_reg;
  assign status_bad_packet = bad_packet_reg;
  assign status_core_dropped = core_dropped_reg;
  assign status_stream_stopped = !stream_enabled_reg;

endmodule
