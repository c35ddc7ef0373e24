// Lane side of the SDRAM traffic: requests, row write-back, reference data and completions.
module write_combiner
  import hamlet_fbdec_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // REFERENCE REQUESTS AND DATA
  input  logic [LANES-1:0]        reference_request_valid,
  output logic [LANES-1:0]        reference_request_ready,
  input  logic [LANES-1:0][4:0]   reference_request_x,
  input  logic [LANES-1:0][4:0]   reference_request_y,
  input  logic [LANES-1:0][4:0]   reference_request_row,
  output logic [LANES-1:0]        reference_data_valid,
  output logic [LANES-1:0][63:0]  reference_data,

  // WRITE-BACK
  input  logic [LANES-1:0]        writeback_valid,
  output logic [LANES-1:0]        writeback_ready,
  input  logic [LANES-1:0][4:0]   writeback_x,
  input  logic [LANES-1:0][4:0]   writeback_y,
  output logic [LANES-1:0]        writeback_read,
  output logic [LANES-1:0][4:0]   writeback_row,
  output logic [LANES-1:0][2:0]   writeback_word,
  input  logic [LANES-1:0]        writeback_data_valid,
  input  logic [LANES-1:0][63:0]  writeback_data,
  output logic [LANES-1:0]        writeback_row_done,

  // BRIDGE
  output logic                    request_valid,
  input  logic                    request_ready,
  output logic [LANE_BITS+15:0]   request_data,      // lane, kind, x, y, row
  input  logic                    grant_valid,
  output logic                    grant_ready,
  input  logic [LANE_BITS+4:0]    grant_data,        // lane, row
  output logic                    write_data_valid,
  input  logic                    write_data_ready,  // unused, room for the row is checked per grant
  output logic [63:0]             write_data,
  input  logic [4:0]              write_data_count,
  input  logic                    read_data_valid,
  output logic                    read_data_ready,
  input  logic [LANE_BITS+63:0]   read_data,         // lane, data
  input  logic                    completion_valid,
  output logic                    completion_ready,
  input  logic [9:0]              completion_data,   // x, y
  input  logic                    sdram_link_up,

  // PARSER
  output logic                    tile_done_valid,
  output logic [4:0]              tile_done_x,
  output logic [4:0]              tile_done_y,
  output logic                    combiner_idle
);

  localparam int ROW_WORDS = 8;
  localparam int WRITE_FIFO_WORDS = 16;
  localparam int OWED_BITS = 7;
  localparam int OUTSTANDING_BITS = 6;
  localparam logic KIND_WRITE = 1'b0;
  localparam logic KIND_READ = 1'b1;

  typedef enum logic [1:0] {
    G_IDLE,
    G_READ,
    G_WAIT
  } grant_state_t;

  // request register
  logic                         request_reg_valid;
  logic [LANE_BITS+15:0]        request_reg_data;
  logic [LANE_BITS-1:0]         last_request_lane;
  logic [LANE_BITS-1:0]         chosen_lane;
  logic [LANES-1:0]             chosen_onehot;
  logic                         chosen_found;
  logic [LANES-1:0]             lane_wants;
  logic                         chosen_write;
  logic                         offer_start;
  logic                         offer_valid;
  logic [LANES-1:0]             offer_onehot;
  logic [LANE_BITS-1:0]         offer_lane;
  logic                         offer_write;
  logic [4:0]                   offer_x;
  logic [4:0]                   offer_y;
  logic [4:0]                   offer_row;

  // grant engine
  grant_state_t                 grant_state;
  logic [LANES-1:0]             grant_onehot;
  logic [4:0]                   grant_row;
  logic [2:0]                   read_word;
  logic [3:0]                   words_received;
  logic                         grant_take;
  logic                         lane_data_valid;
  logic [63:0]                  lane_data;
  logic                         write_reg_valid;
  logic [63:0]                  write_reg_data;
  logic                         row_finished;

  // reference data and completions
  logic                         reference_reg_valid;
  logic [LANE_BITS-1:0]         reference_reg_lane;
  logic [63:0]                  reference_reg_data;
  logic                         tile_done_reg_valid;
  logic [4:0]                   tile_done_reg_x;
  logic [4:0]                   tile_done_reg_y;

  // accounting for a link reset
  logic [LANES-1:0][OWED_BITS-1:0] rows_owed;          // rows of accepted tiles not yet released
  logic [LANES-1:0][OWED_BITS-1:0] reference_owed;     // reference words not yet delivered
  logic [OUTSTANDING_BITS-1:0]  tiles_outstanding;
  logic                         dropping;
  logic [LANES-1:0]             drop_row_done;
  logic [LANES-1:0]             drop_reference;
  logic [LANES-1:0]             owed_rows_any;
  logic [LANES-1:0]             owed_reference_any;
  logic [LANE_BITS-1:0]         drop_reference_lane;
  logic                         drop_reference_found;
  logic [LANES-1:0]             lane_writeback_accept;
  logic [LANES-1:0]             lane_reference_accept;
  logic [LANES-1:0]             lane_row_done;
  logic [LANES-1:0]             lane_reference_delivered;
  logic [LANES-1:0]             rows_room;
  logic [LANES-1:0]             reference_room;

  // REQUEST CHOICE
  // A lane's write-back goes ahead of its own reference request. A reference
  // read of a row then always follows the write of that row.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_wants[k] = (writeback_valid[k] && rows_room[k]) || (reference_request_valid[k] && reference_room[k]);
    end
  end

  always_comb begin
    chosen_lane = last_request_lane;
    chosen_onehot = '0;
    chosen_found = 1'b0;
    for (int step = LANES; step >= 1; step--) begin
      for (int k = 0; k < LANES; k++) begin
        if (((int'(last_request_lane) + step) % LANES == k) && lane_wants[k]) begin
          chosen_lane = LANE_BITS'(k);
          chosen_onehot = '0;
          chosen_onehot[k] = 1'b1;
          chosen_found = 1'b1;
        end
      end
    end
  end

  assign chosen_write = |(chosen_onehot & writeback_valid & rows_room);

  // The chosen lane is offered ready from a flop in the next cycle, which
  // keeps the lanes' valid-to-ready path out of this cycle.
  assign offer_start = !offer_valid && !request_reg_valid && chosen_found && sdram_link_up && !dropping
                    && (tiles_outstanding != '1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offer_valid <= 1'b0;
      offer_onehot <= '0;
      offer_lane <= '0;
      offer_write <= 1'b0;
      last_request_lane <= LANE_BITS'(LANES - 1);
    end else begin
      offer_valid <= offer_start;
      if (offer_start) begin
        offer_onehot <= chosen_onehot;
        offer_lane <= chosen_lane;
        offer_write <= chosen_write;
        last_request_lane <= chosen_lane;
      end
    end
  end

  always_comb begin
    offer_x = '0;
    offer_y = '0;
    offer_row = '0;
    for (int k = 0; k < LANES; k++) begin
      writeback_ready[k] = offer_valid && offer_onehot[k] && offer_write;
      reference_request_ready[k] = offer_valid && offer_onehot[k] && !offer_write;
      lane_writeback_accept[k] = writeback_ready[k] && writeback_valid[k];
      lane_reference_accept[k] = reference_request_ready[k] && reference_request_valid[k];
      if (offer_onehot[k]) begin
        offer_x = offer_write ? writeback_x[k] : reference_request_x[k];
        offer_y = offer_write ? writeback_y[k] : reference_request_y[k];
        offer_row = offer_write ? 5'd0 : reference_request_row[k];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_reg_valid <= 1'b0;
      request_reg_data <= '0;
    end else begin
      if (!sdram_link_up) begin
        request_reg_valid <= 1'b0;
      end else if ((|lane_writeback_accept) || (|lane_reference_accept)) begin
        request_reg_valid <= 1'b1;
        request_reg_data <= {offer_lane, offer_write ? KIND_WRITE : KIND_READ, offer_x, offer_y, offer_row};
      end else if (request_ready) begin
        request_reg_valid <= 1'b0;
      end
    end
  end

  assign request_valid = request_reg_valid;
  assign request_data = request_reg_data;

  // ROW WRITE-BACK
  // A grant is taken only when the write FIFO has room for the whole row,
  // because the lane's read data cannot be stalled.
  assign grant_take = (grant_state == G_IDLE) && grant_valid && sdram_link_up && !dropping
                   && (write_data_count <= 5'(WRITE_FIFO_WORDS - ROW_WORDS));
  assign grant_ready = grant_take;

  always_comb begin
    lane_data_valid = 1'b0;
    lane_data = '0;
    for (int k = 0; k < LANES; k++) begin
      if (grant_onehot[k]) begin
        lane_data_valid = writeback_data_valid[k];
        lane_data = writeback_data[k];
      end
    end
  end

  assign row_finished = (grant_state == G_WAIT) && (words_received == 4'(ROW_WORDS));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grant_state <= G_IDLE;
      grant_onehot <= '0;
      grant_row <= '0;
      read_word <= '0;
      words_received <= '0;
    end else begin
      case (grant_state)
        G_IDLE: begin
          words_received <= '0;
          read_word <= '0;
          if (grant_take) begin
            grant_row <= grant_data[4:0];
            for (int k = 0; k < LANES; k++) begin
              grant_onehot[k] <= grant_data[LANE_BITS+4:5] == LANE_BITS'(k);
            end
            grant_state <= G_READ;
          end
        end

        G_READ: begin
          read_word <= read_word + 3'd1;
          if (read_word == 3'(ROW_WORDS - 1)) begin
            grant_state <= G_WAIT;
          end
        end

        default: begin
          if (row_finished) begin
            grant_onehot <= '0;
            grant_state <= G_IDLE;
          end
        end
      endcase

      if (lane_data_valid && (grant_state != G_IDLE) && !row_finished) begin
        words_received <= words_received + 4'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      writeback_read[k] = (grant_state == G_READ) && grant_onehot[k];
      writeback_row[k] = grant_row;
      writeback_word[k] = read_word;
    end
  end

  // Words of a row cut off by a link reset are read out and discarded.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_reg_valid <= 1'b0;
      write_reg_data <= '0;
    end else begin
      write_reg_valid <= lane_data_valid && (grant_state != G_IDLE) && sdram_link_up;
      if (lane_data_valid) begin
        write_reg_data <= lane_data;
      end
    end
  end

  assign write_data_valid = write_reg_valid;
  assign write_data = write_reg_data;

  // REFERENCE DATA
  assign read_data_ready = 1'b1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reference_reg_valid <= 1'b0;
      reference_reg_lane <= '0;
      reference_reg_data <= '0;
    end else begin
      if (read_data_valid) begin
        reference_reg_valid <= 1'b1;
        reference_reg_lane <= read_data[LANE_BITS+63:64];
        reference_reg_data <= read_data[63:0];
      end else if (dropping && drop_reference_found) begin
        reference_reg_valid <= 1'b1;
        reference_reg_lane <= drop_reference_lane;
        reference_reg_data <= '0;
      end else begin
        reference_reg_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      reference_data_valid[k] = reference_reg_valid && (reference_reg_lane == LANE_BITS'(k));
      reference_data[k] = reference_reg_data;
    end
  end

  // COMPLETIONS
  assign completion_ready = 1'b1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tile_done_reg_valid <= 1'b0;
      tile_done_reg_x <= '0;
      tile_done_reg_y <= '0;
    end else begin
      tile_done_reg_valid <= completion_valid;
      if (completion_valid) begin
        tile_done_reg_x <= completion_data[9:5];
        tile_done_reg_y <= completion_data[4:0];
      end
    end
  end

  assign tile_done_valid = tile_done_reg_valid;
  assign tile_done_x = tile_done_reg_x;
  assign tile_done_y = tile_done_reg_y;

  // LINK RESET RECOVERY
  // After the SDRAM side resets, its queued grants and reads are gone while
  // the lanes still wait for them. The rows they owe are released one a cycle
  // and the reference words they owe are sent as zeros.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      owed_rows_any[k] = rows_owed[k] != '0;
      owed_reference_any[k] = reference_owed[k] != '0;
    end
  end

  always_comb begin
    drop_reference_lane = '0;
    drop_reference_found = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (owed_reference_any[k]) begin
        drop_reference_lane = LANE_BITS'(k);
        drop_reference_found = 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      drop_row_done[k] = dropping && (grant_state == G_IDLE) && owed_rows_any[k];
      drop_reference[k] = dropping && !read_data_valid && drop_reference_found && (drop_reference_lane == LANE_BITS'(k));
      lane_row_done[k] = (row_finished && grant_onehot[k]) || drop_row_done[k];
      lane_reference_delivered[k] = (read_data_valid && (read_data[LANE_BITS+63:64] == LANE_BITS'(k))) || drop_reference[k];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rows_room <= '0;
      reference_room <= '0;
      rows_owed <= '0;
      reference_owed <= '0;
    end else begin
      // The room flags lag the counters by a cycle, and each limit leaves
      // space for two more requests to cover it.
      for (int k = 0; k < LANES; k++) begin
        rows_room[k] <= rows_owed[k] <= OWED_BITS'(2**OWED_BITS - 1 - 2 * 32);
        reference_room[k] <= reference_owed[k] <= OWED_BITS'(2**OWED_BITS - 1 - 2 * ROW_WORDS);
      end
      for (int k = 0; k < LANES; k++) begin
        rows_owed[k] <= rows_owed[k] + (lane_writeback_accept[k] ? OWED_BITS'(32) : '0) - OWED_BITS'(lane_row_done[k]);
        reference_owed[k] <= reference_owed[k] + (lane_reference_accept[k] ? OWED_BITS'(ROW_WORDS) : '0) - OWED_BITS'(lane_reference_delivered[k]);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropping <= 1'b0;
      tiles_outstanding <= '0;
    end else begin
      if (!sdram_link_up) begin
        dropping <= 1'b1;
        tiles_outstanding <= '0;
      end else begin
        if (dropping && (grant_state == G_IDLE) && !(|owed_rows_any) && !(|owed_reference_any)) begin
          dropping <= 1'b0;
        end
        tiles_outstanding <= tiles_outstanding + OUTSTANDING_BITS'(|lane_writeback_accept) - OUTSTANDING_BITS'(tile_done_reg_valid && (tiles_outstanding != '0));
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writeback_row_done <= '0;
    end else begin
      writeback_row_done <= lane_row_done;
    end
  end

  assign combiner_idle = (tiles_outstanding == '0) && !dropping && !(|writeback_valid) && !offer_valid && !request_reg_valid;

endmodule
