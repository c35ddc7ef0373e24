// Display timing, line buffer read and 12-bit DDR panel output, pixel clock.
module scanout_display #(
  parameter int CLOCK_DELAY_LONG = 12,      // delay cells of about 0.25 ns fast, 0.6 ns slow
  parameter int CLOCK_DELAY_MEDIUM = 1,     // about 0.13 ns fast, 0.3 ns slow
  parameter int CLOCK_DELAY_SHORT = 1       // about 0.09 ns fast, 0.2 ns slow
) (
  input  logic             clk_pixel,
  input  logic             rst_pixel_n,
  input  logic             test_mode,
  input  logic [3:0]       scan_out,        // chain ends, shown on disp_data[3:0] in test mode
  input  logic             crossing_rst_n,   // scan-out crossing reset, pixel side

  // CONFIGURATION, STATIC
  input  logic             scanout_enable,
  input  logic [10:0]      h_active,
  input  logic [11:0]      h_total,
  input  logic [11:0]      h_sync_start,
  input  logic [11:0]      h_sync_end,
  input  logic [9:0]       v_active,
  input  logic [9:0]       v_total,
  input  logic [9:0]       v_sync_start,
  input  logic [9:0]       v_sync_end,
  input  logic [5:0]       guard,

  // LINE REQUESTS TO THE SDRAM DOMAIN
  output logic             request_toggle,
  output logic [9:0]       request_line,
  input  logic             done_toggle,
  input  logic [9:0]       done_line,       // held while done_toggle is in flight

  // LINE BUFFER READ PORTS
  output logic [1:0]       read_enable,
  output logic [8:0]       read_address,
  input  logic [1:0][31:0] read_data,

  // PANEL
  output logic             disp_clk,
  output logic             disp_de,
  output logic             disp_hsync,
  output logic             disp_vsync,
  output logic [11:0]      disp_data,

  // STATUS
  output logic             late_line,        // one cycle
  output logic             dropped           // one cycle
);

  // ENABLE
  logic enabled;

  sync_bit u_enable_sync (
    .clk   (clk_pixel),
    .rst_n (rst_pixel_n),
    .d     (scanout_enable),
    .q     (enabled)
  );

  // TIMING GENERATOR
  // While disabled the counters wait GUARD lines ahead of the end of the frame, so the
  // first requests after an enable walk the fetch line through the guard lines.
  logic [11:0] h_count_reg;
  logic [9:0]  v_count_reg;
  logic        frame_started_reg;
  logic [9:0]  v_start;
  logic        line_start;
  logic        last_line;

  assign v_start = v_total - 10'd1 - {4'd0, guard};
  assign line_start = enabled && h_count_reg == 12'd0;
  assign last_line = v_count_reg == v_total - 10'd1;

  always_ff @(posedge clk_pixel or negedge rst_pixel_n) begin
    if (!rst_pixel_n) begin
      h_count_reg <= '0;
      v_count_reg <= '0;
      frame_started_reg <= 1'b0;
    end else if (!enabled) begin
      h_count_reg <= '0;
      v_count_reg <= v_start;
      frame_started_reg <= 1'b0;
    end else if (h_count_reg == h_total - 12'd1) begin
      h_count_reg <= '0;
      if (last_line) begin
        v_count_reg <= '0;
        frame_started_reg <= 1'b1;
      end else begin
        v_count_reg <= v_count_reg + 10'd1;
      end
    end else begin
      h_count_reg <= h_count_reg + 12'd1;
    end
  end

  // LINE REQUESTS
  // Every line start asks for the next line, blanking lines included. Line l goes
  // into buffer l[0], and each buffer remembers which line it was last asked for.
  logic [9:0]      next_line;
  logic [1:0][9:0] expected_line_reg;
  logic [1:0]      buffer_ready_reg;
  logic            done_synced;
  logic            done_seen_reg;
  logic            done_pulse;

  assign next_line = last_line ? 10'd0 : v_count_reg + 10'd1;

  sync_bit u_done_sync (
    .clk   (clk_pixel),
    .rst_n (crossing_rst_n),
    .d     (done_toggle),
    .q     (done_synced)
  );

  always_ff @(posedge clk_pixel or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      done_seen_reg <= 1'b0;
    end else begin
      done_seen_reg <= done_synced;
    end
  end

  assign done_pulse = done_synced ^ done_seen_reg;

  always_ff @(posedge clk_pixel or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      request_toggle <= 1'b0;
      request_line <= '0;
    end else if (line_start) begin
      request_toggle <= ~request_toggle;
      request_line <= next_line;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk_pixel or negedge crossing_rst_n) begin
      if (!crossing_rst_n) begin
        expected_line_reg[b] <= '0;
        buffer_ready_reg[b] <= 1'b0;
      end else if (line_start && next_line[0] == 1'(b)) begin
        expected_line_reg[b] <= next_line;
        buffer_ready_reg[b] <= 1'b0;
      end else if (done_pulse && done_line[0] == 1'(b) && done_line == expected_line_reg[b]) begin
        buffer_ready_reg[b] <= 1'b1;
      end
    end
  end

  // LINE CHECK
  // A line whose buffer is not ready at its first pixel is shown black and counted.
  logic active_line;
  logic line_ready;
  logic line_show;
  logic line_show_reg;

  assign active_line = v_count_reg < v_active;
  assign line_ready = buffer_ready_reg[v_count_reg[0]] && expected_line_reg[v_count_reg[0]] == v_count_reg;
  assign line_show = line_start ? line_ready : line_show_reg;

  always_ff @(posedge clk_pixel or negedge rst_pixel_n) begin
    if (!rst_pixel_n) begin
      line_show_reg <= 1'b0;
      late_line <= 1'b0;
    end else begin
      late_line <= 1'b0;
      if (line_start) begin
        line_show_reg <= line_ready;
        late_line <= active_line && frame_started_reg && !line_ready;
      end
    end
  end

  // READ ADDRESS STAGE
  logic       active_b_reg;
  logic       hsync_b_reg;
  logic       vsync_b_reg;
  logic       half_b_reg;
  logic       buffer_b_reg;

  always_ff @(posedge clk_pixel or negedge rst_pixel_n) begin
    if (!rst_pixel_n) begin
      read_enable <= '0;
      read_address <= '0;
      active_b_reg <= 1'b0;
      hsync_b_reg <= 1'b0;
      vsync_b_reg <= 1'b0;
      half_b_reg <= 1'b0;
      buffer_b_reg <= 1'b0;
    end else begin
      active_b_reg <= enabled && active_line && h_count_reg < {1'b0, h_active};
      hsync_b_reg <= enabled && h_count_reg >= h_sync_start && h_count_reg < h_sync_end;
      vsync_b_reg <= enabled && v_count_reg >= v_sync_start && v_count_reg < v_sync_end;
      half_b_reg <= h_count_reg[0];
      buffer_b_reg <= v_count_reg[0];
      read_address <= h_count_reg[9:1];
      read_enable <= '0;
      if (enabled && active_line && h_count_reg < {1'b0, h_active} && line_show) begin
        read_enable[v_count_reg[0]] <= 1'b1;
      end
    end
  end

  // MACRO ACCESS STAGE
  logic active_c_reg;
  logic show_c_reg;
  logic hsync_c_reg;
  logic vsync_c_reg;
  logic half_c_reg;
  logic buffer_c_reg;

  always_ff @(posedge clk_pixel or negedge rst_pixel_n) begin
    if (!rst_pixel_n) begin
      active_c_reg <= 1'b0;
      show_c_reg <= 1'b0;
      hsync_c_reg <= 1'b0;
      vsync_c_reg <= 1'b0;
      half_c_reg <= 1'b0;
      buffer_c_reg <= 1'b0;
    end else begin
      active_c_reg <= active_b_reg;
      show_c_reg <= line_show_reg;
      hsync_c_reg <= hsync_b_reg;
      vsync_c_reg <= vsync_b_reg;
      half_c_reg <= half_b_reg;
      buffer_c_reg <= buffer_b_reg;
    end
  end

  // READ DATA STAGE
  // Each buffer output goes straight into its own register.
  logic [1:0][31:0] read_data_reg;
  logic             active_d_reg;
  logic             show_d_reg;
  logic             hsync_d_reg;
  logic             vsync_d_reg;
  logic             half_d_reg;
  logic             buffer_d_reg;

  always_ff @(posedge clk_pixel or negedge rst_pixel_n) begin
    if (!rst_pixel_n) begin
      read_data_reg <= '0;
      active_d_reg <= 1'b0;
      show_d_reg <= 1'b0;
      hsync_d_reg <= 1'b0;
      vsync_d_reg <= 1'b0;
      half_d_reg <= 1'b0;
      buffer_d_reg <= 1'b0;
    end else begin
      read_data_reg <= read_data;
      active_d_reg <= active_c_reg;
      show_d_reg <= show_c_reg;
      hsync_d_reg <= hsync_c_reg;
      vsync_d_reg <= vsync_c_reg;
      half_d_reg <= half_c_reg;
      buffer_d_reg <= buffer_c_reg;
    end
  end

  // RGB565 TO RGB888
  logic [31:0] word;
  logic [15:0] pixel;
  logic [7:0]  red;
  logic [7:0]  green;
  logic [7:0]  blue;

  assign word = read_data_reg[buffer_d_reg];
  assign pixel = (active_d_reg && show_d_reg) ? (half_d_reg ? word[31:16] : word[15:0]) : 16'd0;
  assign red = {pixel[15:11], pixel[15:13]};
  assign green = {pixel[10:5], pixel[10:9]};
  assign blue = {pixel[4:0], pixel[4:2]};

  // DDR OUTPUT REGISTERS
  // Each half pixel is loaded on the edge before the half in which its mux shows it: the high half on the falling
  // edge, the low half on the rising edge. A register then never changes while it is shown, so the outputs switch
  // only with the mux select, which is clk_pixel, and the panel window no longer depends on the clock tree.
  logic [11:0] high_half_reg;
  logic [11:0] low_half_reg;
  logic        high_de_reg;
  logic        low_de_reg;
  logic        high_hsync_reg;
  logic        low_hsync_reg;
  logic        high_vsync_reg;
  logic        low_vsync_reg;

  always_ff @(negedge clk_pixel or negedge rst_pixel_n) begin
    if (!rst_pixel_n) begin
      high_half_reg <= '0;
      high_de_reg <= 1'b0;
      high_hsync_reg <= 1'b0;
      high_vsync_reg <= 1'b0;
    end else begin
      high_half_reg <= {red, green[7:4]};
      high_de_reg <= active_d_reg;
      high_hsync_reg <= hsync_d_reg;
      high_vsync_reg <= vsync_d_reg;
    end
  end

  always_ff @(posedge clk_pixel or negedge rst_pixel_n) begin
    if (!rst_pixel_n) begin
      low_half_reg <= '0;
      low_de_reg <= 1'b0;
      low_hsync_reg <= 1'b0;
      low_vsync_reg <= 1'b0;
    end else begin
      low_half_reg <= {green[3:0], blue};
      low_de_reg <= active_d_reg;
      low_hsync_reg <= hsync_d_reg;
      low_vsync_reg <= vsync_d_reg;
    end
  end

  // DDR OUTPUT MUXES
  // Every output, disp_clk included, is a select mux and a DDR mux of the same cells, placed beside its pad.
  // In test mode the data and strobe selects are held low, so the outputs show only their rising-edge registers
  // and disp_data[3:0] the scan chain ends, and nothing reaches a pad from a falling edge.
  logic [14:0] low_out;
  logic [14:0] high_out;
  logic [14:0] panel_out;
  logic [14:0] out_select;

  assign low_out[3:0] = test_mode ? scan_out : low_half_reg[3:0];
  assign low_out[11:4] = low_half_reg[11:4];
  assign low_out[14:12] = {low_vsync_reg, low_hsync_reg, low_de_reg};
  assign high_out = {high_vsync_reg, high_hsync_reg, high_de_reg, high_half_reg};

  for (genvar i = 0; i < 15; i++) begin : g_output
    clock_mux u_select (
      .clk_functional (clk_pixel),
      .clk_test       (1'b0),
      .select_test    (test_mode),
      .clk_out        (out_select[i])
    );

    (* keep, dont_touch = "true" *)
    sg13g2_mux2_2 u_mux (
      .A0 (low_out[i]),
      .A1 (high_out[i]),
      .S  (out_select[i]),
      .X  (panel_out[i])
    );
  end

  assign disp_data = panel_out[11:0];
  assign disp_de = panel_out[12];
  assign disp_hsync = panel_out[13];
  assign disp_vsync = panel_out[14];

  // The delay line puts each disp_clk edge into the half that the clk_pixel edge of the same name opens. In test
  // mode disp_clk follows the scan clock without it.
  logic clk_pixel_delayed;
  logic clock_select;

  delay_line #(
    .LONG_STAGES   (CLOCK_DELAY_LONG),
    .MEDIUM_STAGES (CLOCK_DELAY_MEDIUM),
    .SHORT_STAGES  (CLOCK_DELAY_SHORT)
  ) u_clock_delay (
    .in  (clk_pixel),
    .out (clk_pixel_delayed)
  );

  clock_mux u_clock_select (
    .clk_functional (clk_pixel_delayed),
    .clk_test       (clk_pixel),
    .select_test    (test_mode),
    .clk_out        (clock_select)
  );

  (* keep, dont_touch = "true" *)
  sg13g2_mux2_2 u_clock_mux (
    .A0 (1'b0),
    .A1 (1'b1),
    .S  (clock_select),
    .X  (disp_clk)
  );

  // DROPPED LINE
  // A reset of the SDRAM domain alone resets this crossing while the display runs on.
  logic crossing_up;
  logic crossing_up_reg;

  sync_bit u_crossing_sync (
    .clk   (clk_pixel),
    .rst_n (rst_pixel_n),
    .d     (crossing_rst_n),
    .q     (crossing_up)
  );

  always_ff @(posedge clk_pixel or negedge rst_pixel_n) begin
    if (!rst_pixel_n) begin
      crossing_up_reg <= 1'b0;
      dropped <= 1'b0;
    end else begin
      crossing_up_reg <= crossing_up;
      dropped <= crossing_up_reg && !crossing_up && enabled;
    end
  end

endmodule
