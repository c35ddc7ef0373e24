// Scan-out line fetch from the framebuffer into the line buffers, SDRAM clock.
module scanout_fetch (
  input  logic        clk_sdram,
  input  logic        rst_sdram_n,
  input  logic        crossing_rst_n,        // scan-out crossing reset, SDRAM side

  // CONFIGURATION, STATIC
  input  logic        scanout_enable,
  input  logic [11:0] fb_row,
  input  logic [10:0] h_active,
  input  logic [9:0]  v_active,
  input  logic [5:0]  guard,

  // LINE REQUESTS FROM THE PIXEL DOMAIN
  input  logic        request_toggle,
  input  logic [9:0]  request_line,          // held while request_toggle is in flight
  output logic        done_toggle,
  output logic [9:0]  done_line,

  // ARBITER
  output logic        fetch_request_valid,
  input  logic        fetch_request_ready,
  output logic [1:0]  fetch_bank,
  output logic [11:0] fetch_row,
  output logic [8:0]  fetch_column,
  output logic [7:0]  fetch_words,
  input  logic        fetch_data_valid,
  input  logic [15:0] fetch_data,
  output logic [9:0]  fetch_line,
  output logic        scanout_running,

  // LINE BUFFER WRITE PORTS
  output logic [1:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,

  // STATUS
  output logic        dropped                // one cycle
);

  localparam logic [9:0] IDLE_LINE = 10'h3FF;
  localparam int BURST_WORDS = 128;

  // SYNCHRONIZERS
  logic enabled;
  logic request_synced;
  logic request_seen_reg;
  logic request_pulse;

  sync_bit u_enable_sync (
    .clk   (clk_sdram),
    .rst_n (crossing_rst_n),
    .d     (scanout_enable),
    .q     (enabled)
  );

  sync_bit u_request_sync (
    .clk   (clk_sdram),
    .rst_n (crossing_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      request_seen_reg <= 1'b0;
    end else begin
      request_seen_reg <= request_synced;
    end
  end

  assign request_pulse = request_synced ^ request_seen_reg;

  // FETCH LINE
  // The fetch line follows every request, blanking lines included, so the raster
  // hold sees the guard lines ahead of line 0.
  logic       running_reg;
  logic [9:0] line_reg;

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      running_reg <= 1'b0;
      line_reg <= IDLE_LINE;
    end else if (!enabled) begin
      running_reg <= 1'b0;
      line_reg <= IDLE_LINE;
    end else if (request_pulse) begin
      running_reg <= 1'b1;
      line_reg <= request_line;
    end
  end

  assign scanout_running = running_reg;
  assign fetch_line = line_reg;

  // LINE CONTROL
  // A request that arrives while a line is still being fetched abandons that line,
  // because the display has already shown it black. Words of bursts already granted
  // are drained and dropped before the new line starts.
  logic        line_active_reg;
  logic        line_pending_reg;
  logic [9:0]  target_line_reg;
  logic [9:0]  pending_line_reg;
  logic [10:0] issue_position_reg;      // pixel of the next burst
  logic [10:0] receive_position_reg;    // pixel of the next word
  logic [11:0] in_flight_reg;           // words granted but not yet received
  logic        granted;
  logic        word_taken;
  logic        last_word;
  logic        start_line;

  assign granted = fetch_request_valid && fetch_request_ready;
  assign word_taken = fetch_data_valid && line_active_reg && in_flight_reg != 12'd0;
  assign last_word = word_taken && receive_position_reg == h_active - 11'd1;
  assign start_line = line_pending_reg && !line_active_reg && in_flight_reg == 12'd0
                      && !fetch_request_valid;

  // WARM-UP LINES
  // The first GUARD requests after the fetch line leaves its idle value fetch nothing.
  // A tile write that started while scan-out was idle is then finished before any line
  // is read, and after an enable line 0 comes only after the guard lines.
  logic [5:0] warmup_reg;
  logic       skip_request;

  assign skip_request = running_reg ? (warmup_reg != 6'd0) : (guard != 6'd0);

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      warmup_reg <= '0;
    end else if (request_pulse && enabled) begin
      if (!running_reg) begin
        warmup_reg <= (guard != 6'd0) ? guard - 6'd1 : 6'd0;
      end else if (warmup_reg != 6'd0) begin
        warmup_reg <= warmup_reg - 6'd1;
      end
    end
  end

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      line_pending_reg <= 1'b0;
      pending_line_reg <= '0;
    end else if (!enabled) begin
      line_pending_reg <= 1'b0;
    end else if (request_pulse) begin
      line_pending_reg <= request_line < v_active && !skip_request;
      pending_line_reg <= request_line;
    end else if (start_line) begin
      line_pending_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      line_active_reg <= 1'b0;
      target_line_reg <= '0;
    end else if (!enabled || request_pulse || last_word) begin
      line_active_reg <= 1'b0;
    end else if (start_line) begin
      line_active_reg <= 1'b1;
      target_line_reg <= pending_line_reg;
    end
  end

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      in_flight_reg <= '0;
    end else if (granted && !fetch_data_valid) begin
      in_flight_reg <= in_flight_reg + 12'(fetch_words);
    end else if (granted && fetch_data_valid) begin
      in_flight_reg <= in_flight_reg + 12'(fetch_words) - 12'd1;
    end else if (fetch_data_valid && in_flight_reg != 12'd0) begin
      in_flight_reg <= in_flight_reg - 12'd1;
    end
  end

  // BURST REQUESTS
  logic [10:0] words_left;
  logic [7:0]  next_words;

  assign words_left = h_active - issue_position_reg;
  assign next_words = (words_left >= 11'(BURST_WORDS)) ? 8'(BURST_WORDS) : words_left[7:0];

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      fetch_request_valid <= 1'b0;
      issue_position_reg <= '0;
      fetch_bank <= '0;
      fetch_row <= '0;
      fetch_column <= '0;
      fetch_words <= '0;
    end else if (start_line) begin
      issue_position_reg <= '0;
    end else if (granted) begin
      fetch_request_valid <= 1'b0;
      issue_position_reg <= issue_position_reg + 11'(fetch_words);
    end else if (!fetch_request_valid && line_active_reg && !request_pulse && enabled
                 && issue_position_reg < h_active) begin
      fetch_request_valid <= 1'b1;
      fetch_bank <= target_line_reg[1:0];
      fetch_row <= fb_row + {3'd0, target_line_reg[9:2], issue_position_reg[9]};
      fetch_column <= issue_position_reg[8:0];
      fetch_words <= next_words;
    end
  end

  // LINE BUFFER WRITE
  // Two pixels make a word, pixel 2i in the low half.
  logic [15:0] low_pixel_reg;
  logic        last_write_reg;

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      receive_position_reg <= '0;
      low_pixel_reg <= '0;
    end else if (start_line) begin
      receive_position_reg <= '0;
    end else if (word_taken) begin
      receive_position_reg <= receive_position_reg + 11'd1;
      if (!receive_position_reg[0]) begin
        low_pixel_reg <= fetch_data;
      end
    end
  end

  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
      last_write_reg <= 1'b0;
    end else begin
      write_enable <= '0;
      last_write_reg <= 1'b0;
      if (word_taken && receive_position_reg[0]) begin
        write_enable[target_line_reg[0]] <= 1'b1;
        write_address <= receive_position_reg[9:1];
        write_data <= {fetch_data, low_pixel_reg};
        last_write_reg <= last_word;
      end
    end
  end

  // LINE DONE
  // The toggle flips one cycle after the last write is presented, when the
  // macro has taken it.
  always_ff @(posedge clk_sdram or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      done_toggle <= 1'b0;
      done_line <= '0;
    end else if (last_write_reg) begin
      done_toggle <= ~done_toggle;
      done_line <= target_line_reg;
    end
  end

  // DROPPED LINE
  // A reset of the pixel domain alone resets this crossing while the SDRAM side runs on.
  logic enabled_own;
  logic crossing_up;
  logic crossing_up_reg;

  sync_bit u_own_enable_sync (
    .clk   (clk_sdram),
    .rst_n (rst_sdram_n),
    .d     (scanout_enable),
    .q     (enabled_own)
  );

  sync_bit u_crossing_sync (
    .clk   (clk_sdram),
    .rst_n (rst_sdram_n),
    .d     (crossing_rst_n),
    .q     (crossing_up)
  );

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      crossing_up_reg <= 1'b0;
      dropped <= 1'b0;
    end else begin
      crossing_up_reg <= crossing_up;
      dropped <= crossing_up_reg && !crossing_up && enabled_own;
    end
  end

endmodule
