// Scan-out: line fetch, the two line buffers and the panel output.
module scanout (
  input  logic        clk_sdram,
  input  logic        rst_sdram_n,
  input  logic        clk_pixel,
  input  logic        rst_pixel_n,
  input  logic        test_mode,
  input  logic [3:0]  scan_out,

  // CONFIGURATION, STATIC
  input  logic        scanout_enable,
  input  logic [11:0] fb_row,
  input  logic [5:0]  guard,
  input  logic [10:0] h_active,
  input  logic [11:0] h_total,
  input  logic [11:0] h_sync_start,
  input  logic [11:0] h_sync_end,
  input  logic [9:0]  v_active,
  input  logic [9:0]  v_total,
  input  logic [9:0]  v_sync_start,
  input  logic [9:0]  v_sync_end,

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

  // PANEL
  output logic        disp_clk,
  output logic        disp_de,
  output logic        disp_hsync,
  output logic        disp_vsync,
  output logic [11:0] disp_data,

  // STATUS
  output logic        late_line,            // pixel clock
  output logic        pixel_dropped,        // pixel clock
  output logic        sdram_dropped         // SDRAM clock
);

  // CROSSING RESETS
  // Both sides of the line handshake are reset when either domain is.
  logic both_rst_n;
  logic fetch_crossing_rst_n;
  logic display_crossing_rst_n;

  assign both_rst_n = rst_sdram_n & rst_pixel_n;

  reset_sync u_fetch_reset (
    .clk        (clk_sdram),
    .rst_n_in   (both_rst_n),
    .test_mode  (test_mode),
    .rst_n_test (both_rst_n),
    .rst_n_out  (fetch_crossing_rst_n)
  );

  reset_sync u_display_reset (
    .clk        (clk_pixel),
    .rst_n_in   (both_rst_n),
    .test_mode  (test_mode),
    .rst_n_test (both_rst_n),
    .rst_n_out  (display_crossing_rst_n)
  );

  // LINE HANDSHAKE
  logic       request_toggle;
  logic [9:0] request_line;
  logic       done_toggle;
  logic [9:0] done_line;

  // LINE BUFFERS
  logic [1:0]       write_enable;
  logic [8:0]       write_address;
  logic [31:0]      write_data;
  logic [1:0]       read_enable;
  logic [8:0]       read_address;
  logic [1:0][31:0] read_data;

  scanout_fetch u_fetch (
    .clk_sdram           (clk_sdram),
    .rst_sdram_n         (rst_sdram_n),
    .crossing_rst_n      (fetch_crossing_rst_n),
    .scanout_enable      (scanout_enable),
    .fb_row              (fb_row),
    .h_active            (h_active),
    .v_active            (v_active),
    .guard               (guard),
    .request_toggle      (request_toggle),
    .request_line        (request_line),
    .done_toggle         (done_toggle),
    .done_line           (done_line),
    .fetch_request_valid (fetch_request_valid),
    .fetch_request_ready (fetch_request_ready),
    .fetch_bank          (fetch_bank),
    .fetch_row           (fetch_row),
    .fetch_column        (fetch_column),
    .fetch_words         (fetch_words),
    .fetch_data_valid    (fetch_data_valid),
    .fetch_data          (fetch_data),
    .fetch_line          (fetch_line),
    .scanout_running     (scanout_running),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .dropped             (sdram_dropped)
  );

  for (genvar b = 0; b < 2; b++) begin : u_line_ram
    sram_line u_sram (
      .write_clk     (clk_sdram),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (clk_pixel),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b])
    );
  end

  scanout_display u_display (
    .clk_pixel      (clk_pixel),
    .rst_pixel_n    (rst_pixel_n),
    .test_mode      (test_mode),
    .scan_out       (scan_out),
    .crossing_rst_n (display_crossing_rst_n),
    .scanout_enable (scanout_enable),
    .h_active       (h_active),
    .h_total        (h_total),
    .h_sync_start   (h_sync_start),
    .h_sync_end     (h_sync_end),
    .v_active       (v_active),
    .v_total        (v_total),
    .v_sync_start   (v_sync_start),
    .v_sync_end     (v_sync_end),
    .guard          (guard),
    .request_toggle (request_toggle),
    .request_line   (request_line),
    .done_toggle    (done_toggle),
    .done_line      (done_line),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .disp_clk       (disp_clk),
    .disp_de        (disp_de),
    .disp_hsync     (disp_hsync),
    .disp_vsync     (disp_vsync),
    .disp_data      (disp_data),
    .late_line      (late_line),
    .dropped        (pixel_dropped)
  );

endmodule
