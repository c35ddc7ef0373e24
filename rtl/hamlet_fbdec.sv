// Tile-update decoder chip with its pad ring.
module hamlet_fbdec
  import hamlet_fbdec_pkg::*;
(
  // CLOCKS, RESET AND TEST
  input  wire        clk_core,
  input  wire        clk_sdram,
  input  wire        clk_pixel,
  input  wire        clk_host,
  input  wire        clk_ring,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  // HOST BUS
  input  wire [7:0]  host_data,
  input  wire        host_valid,
  output wire        host_ready,

  // REGISTER RING
  input  wire        ring_in,
  output wire        ring_out,

  // SDRAM
  output wire        sdram_clk,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [11:0] sdram_a,
  output wire [1:0]  sdram_dqm,
  inout  wire [15:0] sdram_dq,

  // PANEL
  output wire        disp_clk,
  output wire        disp_de,
  output wire        disp_hsync,
  output wire        disp_vsync,
  output wire [11:0] disp_data
);

  // PAD SIDE SIGNALS
  logic        clk_core_in;
  logic        clk_sdram_in;
  logic        clk_pixel_in;
  logic        clk_host_in;
  logic        clk_ring_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [7:0]  host_data_in;
  logic        host_valid_in;
  logic        host_ready_out;
  logic        ring_in_in;
  logic        ring_out_out;
  logic        sdram_clk_out;
  logic        sdram_ras_n_out;
  logic        sdram_cas_n_out;
  logic        sdram_we_n_out;
  logic [1:0]  sdram_ba_out;
  logic [11:0] sdram_a_out;
  logic [1:0]  sdram_dqm_out;
  logic [15:0] sdram_dq_out;
  logic [15:0] sdram_dq_enable;
  logic [15:0] sdram_dq_in;
  logic        disp_clk_out;
  logic        disp_de_out;
  logic        disp_hsync_out;
  logic        disp_vsync_out;
  logic [11:0] disp_data_out;

  // The pads follow the ring order, the west and east sides from south to north and
  // the south and north sides from west to east.

  // WEST SIDE
  pad_out u_pad_sdram_clk (.pad (sdram_clk), .from_core (sdram_clk_out));
  pad_out u_pad_sdram_dqm_0 (.pad (sdram_dqm[0]), .from_core (sdram_dqm_out[0]));
  pad_inout u_pad_sdram_dq_7 (.pad (sdram_dq[7]), .from_core (sdram_dq_out[7]), .output_enable (sdram_dq_enable[7]), .to_core (sdram_dq_in[7]));
  pad_inout u_pad_sdram_dq_6 (.pad (sdram_dq[6]), .from_core (sdram_dq_out[6]), .output_enable (sdram_dq_enable[6]), .to_core (sdram_dq_in[6]));
  pad_inout u_pad_sdram_dq_5 (.pad (sdram_dq[5]), .from_core (sdram_dq_out[5]), .output_enable (sdram_dq_enable[5]), .to_core (sdram_dq_in[5]));
  pad_inout u_pad_sdram_dq_4 (.pad (sdram_dq[4]), .from_core (sdram_dq_out[4]), .output_enable (sdram_dq_enable[4]), .to_core (sdram_dq_in[4]));
  pad_inout u_pad_sdram_dq_3 (.pad (sdram_dq[3]), .from_core (sdram_dq_out[3]), .output_enable (sdram_dq_enable[3]), .to_core (sdram_dq_in[3]));
  pad_inout u_pad_sdram_dq_2 (.pad (sdram_dq[2]), .from_core (sdram_dq_out[2]), .output_enable (sdram_dq_enable[2]), .to_core (sdram_dq_in[2]));
  pad_inout u_pad_sdram_dq_1 (.pad (sdram_dq[1]), .from_core (sdram_dq_out[1]), .output_enable (sdram_dq_enable[1]), .to_core (sdram_dq_in[1]));
  pad_inout u_pad_sdram_dq_0 (.pad (sdram_dq[0]), .from_core (sdram_dq_out[0]), .output_enable (sdram_dq_enable[0]), .to_core (sdram_dq_in[0]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  pad_inout u_pad_sdram_dq_15 (.pad (sdram_dq[15]), .from_core (sdram_dq_out[15]), .output_enable (sdram_dq_enable[15]), .to_core (sdram_dq_in[15]));
  pad_inout u_pad_sdram_dq_14 (.pad (sdram_dq[14]), .from_core (sdram_dq_out[14]), .output_enable (sdram_dq_enable[14]), .to_core (sdram_dq_in[14]));
  pad_inout u_pad_sdram_dq_13 (.pad (sdram_dq[13]), .from_core (sdram_dq_out[13]), .output_enable (sdram_dq_enable[13]), .to_core (sdram_dq_in[13]));
  pad_inout u_pad_sdram_dq_12 (.pad (sdram_dq[12]), .from_core (sdram_dq_out[12]), .output_enable (sdram_dq_enable[12]), .to_core (sdram_dq_in[12]));
  pad_inout u_pad_sdram_dq_11 (.pad (sdram_dq[11]), .from_core (sdram_dq_out[11]), .output_enable (sdram_dq_enable[11]), .to_core (sdram_dq_in[11]));
  pad_inout u_pad_sdram_dq_10 (.pad (sdram_dq[10]), .from_core (sdram_dq_out[10]), .output_enable (sdram_dq_enable[10]), .to_core (sdram_dq_in[10]));
  pad_inout u_pad_sdram_dq_9 (.pad (sdram_dq[9]), .from_core (sdram_dq_out[9]), .output_enable (sdram_dq_enable[9]), .to_core (sdram_dq_in[9]));
  pad_inout u_pad_sdram_dq_8 (.pad (sdram_dq[8]), .from_core (sdram_dq_out[8]), .output_enable (sdram_dq_enable[8]), .to_core (sdram_dq_in[8]));
  pad_out u_pad_sdram_dqm_1 (.pad (sdram_dqm[1]), .from_core (sdram_dqm_out[1]));

  // SOUTH SIDE
  pad_in u_pad_clk_sdram (.pad (clk_sdram), .to_core (clk_sdram_in));
  pad_out u_pad_sdram_ras_n (.pad (sdram_ras_n), .from_core (sdram_ras_n_out));
  pad_out u_pad_sdram_cas_n (.pad (sdram_cas_n), .from_core (sdram_cas_n_out));
  pad_out u_pad_sdram_we_n (.pad (sdram_we_n), .from_core (sdram_we_n_out));
  pad_out u_pad_sdram_ba_1 (.pad (sdram_ba[1]), .from_core (sdram_ba_out[1]));
  pad_out u_pad_sdram_ba_0 (.pad (sdram_ba[0]), .from_core (sdram_ba_out[0]));
  pad_out u_pad_sdram_a_5 (.pad (sdram_a[5]), .from_core (sdram_a_out[5]));
  pad_out u_pad_sdram_a_4 (.pad (sdram_a[4]), .from_core (sdram_a_out[4]));
  pad_out u_pad_sdram_a_3 (.pad (sdram_a[3]), .from_core (sdram_a_out[3]));
  pad_out u_pad_sdram_a_2 (.pad (sdram_a[2]), .from_core (sdram_a_out[2]));
  pad_out u_pad_sdram_a_1 (.pad (sdram_a[1]), .from_core (sdram_a_out[1]));
  pad_out u_pad_sdram_a_0 (.pad (sdram_a[0]), .from_core (sdram_a_out[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  pad_out u_pad_sdram_a_11 (.pad (sdram_a[11]), .from_core (sdram_a_out[11]));
  pad_out u_pad_sdram_a_10 (.pad (sdram_a[10]), .from_core (sdram_a_out[10]));
  pad_out u_pad_sdram_a_9 (.pad (sdram_a[9]), .from_core (sdram_a_out[9]));
  pad_out u_pad_sdram_a_8 (.pad (sdram_a[8]), .from_core (sdram_a_out[8]));
  pad_out u_pad_sdram_a_7 (.pad (sdram_a[7]), .from_core (sdram_a_out[7]));
  pad_out u_pad_sdram_a_6 (.pad (sdram_a[6]), .from_core (sdram_a_out[6]));

  // EAST SIDE
  pad_in u_pad_clk_pixel (.pad (clk_pixel), .to_core (clk_pixel_in));
  pad_out u_pad_disp_clk (.pad (disp_clk), .from_core (disp_clk_out));
  pad_out u_pad_disp_de (.pad (disp_de), .from_core (disp_de_out));
  pad_out u_pad_disp_hsync (.pad (disp_hsync), .from_core (disp_hsync_out));
  pad_out u_pad_disp_vsync (.pad (disp_vsync), .from_core (disp_vsync_out));
  pad_out u_pad_disp_data_11 (.pad (disp_data[11]), .from_core (disp_data_out[11]));
  pad_out u_pad_disp_data_10 (.pad (disp_data[10]), .from_core (disp_data_out[10]));
  pad_out u_pad_disp_data_9 (.pad (disp_data[9]), .from_core (disp_data_out[9]));
  pad_out u_pad_disp_data_8 (.pad (disp_data[8]), .from_core (disp_data_out[8]));
  pad_out u_pad_disp_data_7 (.pad (disp_data[7]), .from_core (disp_data_out[7]));
  pad_out u_pad_disp_data_6 (.pad (disp_data[6]), .from_core (disp_data_out[6]));
  pad_out u_pad_disp_data_5 (.pad (disp_data[5]), .from_core (disp_data_out[5]));
  pad_out u_pad_disp_data_4 (.pad (disp_data[4]), .from_core (disp_data_out[4]));
  pad_out u_pad_disp_data_3 (.pad (disp_data[3]), .from_core (disp_data_out[3]));
  pad_out u_pad_disp_data_2 (.pad (disp_data[2]), .from_core (disp_data_out[2]));
  pad_out u_pad_disp_data_1 (.pad (disp_data[1]), .from_core (disp_data_out[1]));
  pad_out u_pad_disp_data_0 (.pad (disp_data[0]), .from_core (disp_data_out[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // NORTH SIDE
  pad_in u_pad_host_data_7 (.pad (host_data[7]), .to_core (host_data_in[7]));
  pad_in u_pad_host_data_6 (.pad (host_data[6]), .to_core (host_data_in[6]));
  pad_in u_pad_host_data_5 (.pad (host_data[5]), .to_core (host_data_in[5]));
  pad_in u_pad_host_data_4 (.pad (host_data[4]), .to_core (host_data_in[4]));
  pad_in u_pad_host_data_3 (.pad (host_data[3]), .to_core (host_data_in[3]));
  pad_in u_pad_host_data_2 (.pad (host_data[2]), .to_core (host_data_in[2]));
  pad_in u_pad_host_data_1 (.pad (host_data[1]), .to_core (host_data_in[1]));
  pad_in u_pad_host_data_0 (.pad (host_data[0]), .to_core (host_data_in[0]));
  pad_in u_pad_host_valid (.pad (host_valid), .to_core (host_valid_in));
  pad_out u_pad_host_ready (.pad (host_ready), .from_core (host_ready_out));
  pad_in u_pad_clk_host (.pad (clk_host), .to_core (clk_host_in));
  pad_in u_pad_clk_core (.pad (clk_core), .to_core (clk_core_in));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  pad_in u_pad_rst_n (.pad (rst_n), .to_core (rst_n_in));
  pad_in u_pad_test_mode (.pad (test_mode), .to_core (test_mode_in));
  pad_in u_pad_scan_en (.pad (scan_en), .to_core (scan_en_in));
  pad_in u_pad_clk_ring (.pad (clk_ring), .to_core (clk_ring_in));
  pad_in u_pad_ring_in (.pad (ring_in), .to_core (ring_in_in));
  pad_out u_pad_ring_out (.pad (ring_out), .from_core (ring_out_out));

  // CLOCKS AND RESETS
  logic clk_core_root;
  logic clk_sdram_root;
  logic clk_pixel_root;
  logic clk_host_root;
  logic clk_ring_root;
  logic rst_core_n;
  logic rst_sdram_n;
  logic rst_pixel_n;
  logic rst_host_n;
  logic rst_ring_n;
  logic soft_reset_host;
  logic soft_reset_core;
  logic soft_reset_sdram;
  logic soft_reset_pixel;

  clocks_resets u_clocks (
    .clk_core_in      (clk_core_in),
    .clk_sdram_in     (clk_sdram_in),
    .clk_pixel_in     (clk_pixel_in),
    .clk_host_in      (clk_host_in),
    .clk_ring_in      (clk_ring_in),
    .rst_n            (rst_n_in),
    .test_mode        (test_mode_in),
    .soft_reset_host  (soft_reset_host),
    .soft_reset_core  (soft_reset_core),
    .soft_reset_sdram (soft_reset_sdram),
    .soft_reset_pixel (soft_reset_pixel),
    .clk_core         (clk_core_root),
    .clk_sdram        (clk_sdram_root),
    .clk_pixel        (clk_pixel_root),
    .clk_host         (clk_host_root),
    .clk_ring         (clk_ring_root),
    .rst_core_n       (rst_core_n),
    .rst_sdram_n      (rst_sdram_n),
    .rst_pixel_n      (rst_pixel_n),
    .rst_host_n       (rst_host_n),
    .rst_ring_n       (rst_ring_n)
  );

  // The SDRAM clock leaves straight from its input pad, ahead of the clock mux and tree,
  // to keep the read capture window inside one cycle.
  assign sdram_clk_out = clk_sdram_in;

  // CONFIGURATION
  logic        scanout_enable;
  logic [11:0] fb_row;
  logic [11:0] hold_row;
  logic [5:0]  guard;
  logic [10:0] h_active;
  logic [11:0] h_total;
  logic [11:0] h_sync_start;
  logic [11:0] h_sync_end;
  logic [9:0]  v_active;
  logic [9:0]  v_total;
  logic [9:0]  v_sync_start;
  logic [9:0]  v_sync_end;
  logic        stream_start;

  // HOST INTERFACE
  logic       stream_enabled;
  logic       byte_valid;
  logic       byte_ready;
  logic [7:0] byte_data;
  logic       host_link_up;

  host_if u_host_if (
    .clk_host       (clk_host_root),
    .rst_host_n     (rst_host_n),
    .clk_core       (clk_core_root),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode_in),
    .host_data      (host_data_in),
    .host_valid     (host_valid_in),
    .host_ready     (host_ready_out),
    .stream_enabled (stream_enabled),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_data      (byte_data),
    .host_link_up   (host_link_up)
  );

  // STREAM PARSER
  logic [LANES-1:0]        tile_valid;
  logic [LANES-1:0]        tile_ready;
  logic [LANES-1:0][4:0]   tile_x;
  logic [LANES-1:0][4:0]   tile_y;
  logic [LANES-1:0]        tile_delta;
  logic [LANES-1:0][15:0]  tile_length;
  logic [LANES-1:0]        payload_valid;
  logic [LANES-1:0]        payload_ready;
  logic [LANES-1:0][63:0]  payload_data;
  logic [LANES-1:0][7:0]   ring_free_words;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        table_write;
  logic [LANES-1:0][7:0]   table_address;
  logic [LANES-1:0][31:0]  table_data;
  logic [LANES-1:0]        limit_write;
  logic [LANES-1:0][1:0]   limit_context;
  logic [LANES-1:0][3:0]   limit_length;
  logic [LANES-1:0][12:0]  limit_value;
  logic [LANES-1:0][7:0]   limit_offset;
  logic                    tile_done_valid;
  logic [4:0]              tile_done_x;
  logic [4:0]              tile_done_y;
  logic                    combiner_idle;
  logic                    sdram_link_up;
  logic                    sdram_quiet;
  logic                    status_bad_packet;
  logic                    status_parser_dropped;
  logic                    status_stream_stopped;

  stream_parser u_parser (
    .clk_core              (clk_core_root),
    .rst_core_n            (rst_core_n),
    .byte_valid            (byte_valid),
    .byte_ready            (byte_ready),
    .byte_data             (byte_data),
    .host_link_up          (host_link_up),
    .stream_start          (stream_start),
    .stream_enabled        (stream_enabled),
    .tile_valid            (tile_valid),
    .tile_ready            (tile_ready),
    .tile_x                (tile_x),
    .tile_y                (tile_y),
    .tile_delta            (tile_delta),
    .tile_length           (tile_length),
    .payload_valid         (payload_valid),
    .payload_ready         (payload_ready),
    .payload_data          (payload_data),
    .ring_free_words       (ring_free_words),
    .lane_idle             (lane_idle),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_data            (table_data),
    .limit_write           (limit_write),
    .limit_context         (limit_context),
    .limit_length          (limit_length),
    .limit_value           (limit_value),
    .limit_offset          (limit_offset),
    .tile_done_valid       (tile_done_valid),
    .tile_done_x           (tile_done_x),
    .tile_done_y           (tile_done_y),
    .combiner_idle         (combiner_idle),
    .sdram_link_up         (sdram_link_up),
    .sdram_quiet           (sdram_quiet),
    .status_bad_packet     (status_bad_packet),
    .status_core_dropped   (status_parser_dropped),
    .status_stream_stopped (status_stream_stopped)
  );

  // DECODE LANES
  logic [LANES-1:0]        status_tile_short;
  logic [LANES-1:0]        status_tile_long;
  logic [LANES-1:0]        status_tile_error;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        reference_request_valid;
  logic [LANES-1:0]        reference_request_ready;
  logic [LANES-1:0][4:0]   reference_request_x;
  logic [LANES-1:0][4:0]   reference_request_y;
  logic [LANES-1:0][4:0]   reference_request_row;
  logic [LANES-1:0]        reference_data_valid;
  logic [LANES-1:0][63:0]  reference_data;
  logic [LANES-1:0]        writeback_valid;
  logic [LANES-1:0]        writeback_ready;
  logic [LANES-1:0][4:0]   writeback_x;
  logic [LANES-1:0][4:0]   writeback_y;
  logic [LANES-1:0]        writeback_read;
  logic [LANES-1:0][4:0]   writeback_row;
  logic [LANES-1:0][2:0]   writeback_word;
  logic [LANES-1:0]        writeback_data_valid;
  logic [LANES-1:0][63:0]  writeback_data;
  logic [LANES-1:0]        writeback_row_done;

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    decode_lane u_decode (
      .clk                     (clk_core_root),
      .rst_n                   (rst_core_n),
      .test_mode               (test_mode_in),
      .tile_valid              (tile_valid[k]),
      .tile_ready              (tile_ready[k]),
      .tile_x                  (tile_x[k]),
      .tile_y                  (tile_y[k]),
      .tile_delta              (tile_delta[k]),
      .tile_length             (tile_length[k]),
      .payload_valid           (payload_valid[k]),
      .payload_ready           (payload_ready[k]),
      .payload_data            (payload_data[k]),
      .ring_free_words         (ring_free_words[k]),
      .lane_idle               (lane_idle[k]),
      .table_write             (table_write[k]),
      .table_address           (table_address[k]),
      .table_data              (table_data[k]),
      .limit_write             (limit_write[k]),
      .limit_context           (limit_context[k]),
      .limit_length            (limit_length[k]),
      .limit_value             (limit_value[k]),
      .limit_offset            (limit_offset[k]),
      .status_tile_short       (status_tile_short[k]),
      .status_tile_long        (status_tile_long[k]),
      .status_tile_error       (status_tile_error[k]),
      .busy                    (lane_busy[k]),
      .reference_request_valid (reference_request_valid[k]),
      .reference_request_ready (reference_request_ready[k]),
      .reference_request_x     (reference_request_x[k]),
      .reference_request_y     (reference_request_y[k]),
      .reference_request_row   (reference_request_row[k]),
      .reference_data_valid    (reference_data_valid[k]),
      .reference_data          (reference_data[k]),
      .writeback_valid         (writeback_valid[k]),
      .writeback_ready         (writeback_ready[k]),
      .writeback_x             (writeback_x[k]),
      .writeback_y             (writeback_y[k]),
      .writeback_read          (writeback_read[k]),
      .writeback_row           (writeback_row[k]),
      .writeback_word          (writeback_word[k]),
      .writeback_data_valid    (writeback_data_valid[k]),
      .writeback_data          (writeback_data[k]),
      .writeback_row_done      (writeback_row_done[k])
    );
  end

  // WRITE COMBINER
  logic                   request_valid;
  logic                   request_ready;
  logic [LANE_BITS+15:0]  request_data;
  logic                   grant_valid;
  logic                   grant_ready;
  logic [LANE_BITS+4:0]   grant_data;
  logic                   write_data_valid;
  logic                   write_data_ready;
  logic [63:0]            write_data;
  logic [4:0]             write_data_count;
  logic                   read_data_valid;
  logic                   read_data_ready;
  logic [LANE_BITS+63:0]  read_data;
  logic                   completion_valid;
  logic                   completion_ready;
  logic [9:0]             completion_data;

  write_combiner u_combiner (
    .clk_core                (clk_core_root),
    .rst_core_n              (rst_core_n),
    .reference_request_valid (reference_request_valid),
    .reference_request_ready (reference_request_ready),
    .reference_request_x     (reference_request_x),
    .reference_request_y     (reference_request_y),
    .reference_request_row   (reference_request_row),
    .reference_data_valid    (reference_data_valid),
    .reference_data          (reference_data),
    .writeback_valid         (writeback_valid),
    .writeback_ready         (writeback_ready),
    .writeback_x             (writeback_x),
    .writeback_y             (writeback_y),
    .writeback_read          (writeback_read),
    .writeback_row           (writeback_row),
    .writeback_word          (writeback_word),
    .writeback_data_valid    (writeback_data_valid),
    .writeback_data          (writeback_data),
    .writeback_row_done      (writeback_row_done),
    .request_valid           (request_valid),
    .request_ready           (request_ready),
    .request_data            (request_data),
    .grant_valid             (grant_valid),
    .grant_ready             (grant_ready),
    .grant_data              (grant_data),
    .write_data_valid        (write_data_valid),
    .write_data_ready        (write_data_ready),
    .write_data              (write_data),
    .write_data_count        (write_data_count),
    .read_data_valid         (read_data_valid),
    .read_data_ready         (read_data_ready),
    .read_data               (read_data),
    .completion_valid        (completion_valid),
    .completion_ready        (completion_ready),
    .completion_data         (completion_data),
    .sdram_link_up           (sdram_link_up),
    .tile_done_valid         (tile_done_valid),
    .tile_done_x             (tile_done_x),
    .tile_done_y             (tile_done_y),
    .combiner_idle           (combiner_idle)
  );

  // CORE TO SDRAM BRIDGE
  logic                   bridge_request_valid;
  logic                   bridge_request_ready;
  logic [LANE_BITS+15:0]  bridge_request_data;
  logic                   bridge_grant_valid;
  logic                   bridge_grant_ready;
  logic [LANE_BITS+4:0]   bridge_grant_data;
  logic                   bridge_write_valid;
  logic                   bridge_write_ready;
  logic [63:0]            bridge_write_data;
  logic [4:0]             bridge_write_count;
  logic                   bridge_read_valid;
  logic                   bridge_read_ready;
  logic [LANE_BITS+63:0]  bridge_read_data;
  logic [4:0]             bridge_read_count;
  logic                   bridge_completion_valid;
  logic                   bridge_completion_ready;
  logic [9:0]             bridge_completion_data;
  logic                   bridge_sdram_quiet;
  logic                   bridge_link_up;
  logic                   status_bridge_core_dropped;
  logic                   status_bridge_sdram_dropped;

  sdram_bridge u_bridge (
    .clk_core                (clk_core_root),
    .rst_core_n              (rst_core_n),
    .clk_sdram               (clk_sdram_root),
    .rst_sdram_n             (rst_sdram_n),
    .test_mode               (test_mode_in),
    .request_valid           (request_valid),
    .request_ready           (request_ready),
    .request_data            (request_data),
    .grant_valid             (grant_valid),
    .grant_ready             (grant_ready),
    .grant_data              (grant_data),
    .write_data_valid        (write_data_valid),
    .write_data_ready        (write_data_ready),
    .write_data              (write_data),
    .write_data_count        (write_data_count),
    .read_data_valid         (read_data_valid),
    .read_data_ready         (read_data_ready),
    .read_data               (read_data),
    .completion_valid        (completion_valid),
    .completion_ready        (completion_ready),
    .completion_data         (completion_data),
    .sdram_quiet             (sdram_quiet),
    .sdram_link_up           (sdram_link_up),
    .core_dropped            (status_bridge_core_dropped),
    .bridge_request_valid    (bridge_request_valid),
    .bridge_request_ready    (bridge_request_ready),
    .bridge_request_data     (bridge_request_data),
    .bridge_grant_valid      (bridge_grant_valid),
    .bridge_grant_ready      (bridge_grant_ready),
    .bridge_grant_data       (bridge_grant_data),
    .bridge_write_data_valid (bridge_write_valid),
    .bridge_write_data_ready (bridge_write_ready),
    .bridge_write_data       (bridge_write_data),
    .bridge_write_data_count (bridge_write_count),
    .bridge_read_data_valid  (bridge_read_valid),
    .bridge_read_data_ready  (bridge_read_ready),
    .bridge_read_data        (bridge_read_data),
    .bridge_read_data_count  (bridge_read_count),
    .bridge_completion_valid (bridge_completion_valid),
    .bridge_completion_ready (bridge_completion_ready),
    .bridge_completion_data  (bridge_completion_data),
    .bridge_sdram_quiet      (bridge_sdram_quiet),
    .bridge_link_up          (bridge_link_up),
    .sdram_dropped           (status_bridge_sdram_dropped)
  );

  // SDRAM ARBITER
  logic        fetch_request_valid;
  logic        fetch_request_ready;
  logic [1:0]  fetch_bank;
  logic [11:0] fetch_row;
  logic [8:0]  fetch_column;
  logic [7:0]  fetch_words;
  logic        fetch_data_valid;
  logic [15:0] fetch_data;
  logic [9:0]  fetch_line;
  logic        scanout_running;
  logic        status_held_tile;
  logic        status_arbiter_dropped;
  logic        status_tile_done;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_kind;
  logic [1:0]  cmd_bank;
  logic [11:0] cmd_row;
  logic [8:0]  cmd_column;
  logic [7:0]  cmd_words;
  logic [4:0]  cmd_tag;
  logic        refresh_request;
  logic        refresh_urgent;
  logic        write_next;
  logic [4:0]  write_tag;
  logic [15:0] sdram_write_data;
  logic        sdram_write_mask;
  logic        sdram_read_valid;
  logic        sdram_read_last;
  logic [4:0]  sdram_read_tag;
  logic [15:0] sdram_read_data;

  sdram_arbiter u_arbiter (
    .clk                     (clk_sdram_root),
    .rst_n                   (rst_sdram_n),
    .bridge_rst_n            (bridge_link_up),
    .fb_row                  (fb_row),
    .hold_row                (hold_row),
    .guard                   (guard),
    .v_total                 (v_total),
    .fetch_request_valid     (fetch_request_valid),
    .fetch_request_ready     (fetch_request_ready),
    .fetch_bank              (fetch_bank),
    .fetch_row               (fetch_row),
    .fetch_column            (fetch_column),
    .fetch_words             (fetch_words),
    .fetch_data_valid        (fetch_data_valid),
    .fetch_data              (fetch_data),
    .fetch_line              (fetch_line),
    .scanout_running         (scanout_running),
    .bridge_request_valid    (bridge_request_valid),
    .bridge_request_ready    (bridge_request_ready),
    .bridge_request_data     (bridge_request_data),
    .bridge_grant_valid      (bridge_grant_valid),
    .bridge_grant_ready      (bridge_grant_ready),
    .bridge_grant_data       (bridge_grant_data),
    .bridge_write_valid      (bridge_write_valid),
    .bridge_write_ready      (bridge_write_ready),
    .bridge_write_data       (bridge_write_data),
    .bridge_write_count      (bridge_write_count),
    .bridge_read_valid       (bridge_read_valid),
    .bridge_read_ready       (bridge_read_ready),
    .bridge_read_data        (bridge_read_data),
    .bridge_read_count       (bridge_read_count),
    .bridge_completion_valid (bridge_completion_valid),
    .bridge_completion_ready (bridge_completion_ready),
    .bridge_completion_data  (bridge_completion_data),
    .sdram_quiet             (bridge_sdram_quiet),
    .status_held_tile        (status_held_tile),
    .status_dropped          (status_arbiter_dropped),
    .status_tile_done        (status_tile_done),
    .cmd_valid               (cmd_valid),
    .cmd_ready               (cmd_ready),
    .cmd_kind                (cmd_kind),
    .cmd_bank                (cmd_bank),
    .cmd_row                 (cmd_row),
    .cmd_column              (cmd_column),
    .cmd_words               (cmd_words),
    .cmd_tag                 (cmd_tag),
    .refresh_request         (refresh_request),
    .refresh_urgent          (refresh_urgent),
    .write_next              (write_next),
    .write_tag               (write_tag),
    .write_data              (sdram_write_data),
    .write_mask              (sdram_write_mask),
    .read_valid              (sdram_read_valid),
    .read_last               (sdram_read_last),
    .read_tag                (sdram_read_tag),
    .read_data               (sdram_read_data)
  );

  // SDRAM CONTROLLER AND PHY
  logic        phy_ras_n;
  logic        phy_cas_n;
  logic        phy_we_n;
  logic [1:0]  phy_ba;
  logic [11:0] phy_address;
  logic [1:0]  phy_dqm;
  logic [15:0] phy_dq;
  logic        phy_dq_enable;

  sdram_ctrl u_sdram_ctrl (
    .clk             (clk_sdram_root),
    .rst_n           (rst_sdram_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_kind        (cmd_kind),
    .cmd_bank        (cmd_bank),
    .cmd_row         (cmd_row),
    .cmd_column      (cmd_column),
    .cmd_words       (cmd_words),
    .cmd_tag         (cmd_tag),
    .refresh_request (refresh_request),
    .refresh_urgent  (refresh_urgent),
    .init_done       (),
    .write_next      (write_next),
    .write_tag       (write_tag),
    .write_data      (sdram_write_data),
    .write_mask      (sdram_write_mask),
    .read_valid      (sdram_read_valid),
    .read_last       (sdram_read_last),
    .read_tag        (sdram_read_tag),
    .phy_ras_n       (phy_ras_n),
    .phy_cas_n       (phy_cas_n),
    .phy_we_n        (phy_we_n),
    .phy_ba          (phy_ba),
    .phy_address     (phy_address),
    .phy_dqm         (phy_dqm),
    .phy_dq          (phy_dq),
    .phy_dq_enable   (phy_dq_enable)
  );

  sdram_phy u_sdram_phy (
    .clk             (clk_sdram_root),
    .rst_n           (rst_sdram_n),
    .ras_n           (phy_ras_n),
    .cas_n           (phy_cas_n),
    .we_n            (phy_we_n),
    .ba              (phy_ba),
    .address         (phy_address),
    .dqm             (phy_dqm),
    .dq              (phy_dq),
    .dq_enable       (phy_dq_enable),
    .read_data       (sdram_read_data),
    .sdram_ras_n     (sdram_ras_n_out),
    .sdram_cas_n     (sdram_cas_n_out),
    .sdram_we_n      (sdram_we_n_out),
    .sdram_ba        (sdram_ba_out),
    .sdram_a         (sdram_a_out),
    .sdram_dqm       (sdram_dqm_out),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_enable (sdram_dq_enable),
    .sdram_dq_in     (sdram_dq_in)
  );

  // SCAN PORTS
  // The chains are stitched after placement. Until then each chain end is a tie cell,
  // which the layout replaces by the last flop of its chain, and the scan inputs on
  // host_data[3:0] and scan_en are read by nothing.
  logic [3:0] scan_out_core;

  for (genvar i = 0; i < 4; i++) begin : g_scan_out_tie
    (* keep, dont_touch = "true" *)
    sg13g2_tielo u_cell (
      .L_LO (scan_out_core[i])
    );
  end

  // SCAN-OUT
  logic        status_late_line;
  logic        status_pixel_dropped;
  logic        status_scanout_sdram_dropped;

  scanout u_scanout (
    .clk_sdram           (clk_sdram_root),
    .rst_sdram_n         (rst_sdram_n),
    .clk_pixel           (clk_pixel_root),
    .rst_pixel_n         (rst_pixel_n),
    .test_mode           (test_mode_in),
    .scan_out            (scan_out_core),
    .scanout_enable      (scanout_enable),
    .fb_row              (fb_row),
    .guard               (guard),
    .h_active            (h_active),
    .h_total             (h_total),
    .h_sync_start        (h_sync_start),
    .h_sync_end          (h_sync_end),
    .v_active            (v_active),
    .v_total             (v_total),
    .v_sync_start        (v_sync_start),
    .v_sync_end          (v_sync_end),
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
    .disp_clk            (disp_clk_out),
    .disp_de             (disp_de_out),
    .disp_hsync          (disp_hsync_out),
    .disp_vsync          (disp_vsync_out),
    .disp_data           (disp_data_out),
    .late_line           (status_late_line),
    .pixel_dropped       (status_pixel_dropped),
    .sdram_dropped       (status_scanout_sdram_dropped)
  );

  // REGISTER RING
  reg_ring u_ring (
    .clk_ring            (clk_ring_root),
    .rst_ring_n          (rst_ring_n),
    .test_mode           (test_mode_in),
    .ring_in             (ring_in_in),
    .ring_out            (ring_out_out),
    .scanout_enable      (scanout_enable),
    .soft_reset_host     (soft_reset_host),
    .soft_reset_core     (soft_reset_core),
    .soft_reset_sdram    (soft_reset_sdram),
    .soft_reset_pixel    (soft_reset_pixel),
    .fb_row              (fb_row),
    .hold_row            (hold_row),
    .guard               (guard),
    .h_active            (h_active),
    .h_total             (h_total),
    .h_sync_start        (h_sync_start),
    .h_sync_end          (h_sync_end),
    .v_active            (v_active),
    .v_total             (v_total),
    .v_sync_start        (v_sync_start),
    .v_sync_end          (v_sync_end),
    .clk_core            (clk_core_root),
    .rst_core_n          (rst_core_n),
    .stream_start        (stream_start),
    .core_tile_short     (status_tile_short),
    .core_tile_long      (status_tile_long),
    .core_tile_error     (status_tile_error),
    .core_bad_packet     (status_bad_packet),
    .core_dropped        (status_parser_dropped | status_bridge_core_dropped),
    .core_stream_stopped (status_stream_stopped),
    .clk_sdram           (clk_sdram_root),
    .rst_sdram_n         (rst_sdram_n),
    .sdram_tile_done     (status_tile_done),
    .sdram_held_tile     (status_held_tile),
    .sdram_dropped       (status_arbiter_dropped | status_bridge_sdram_dropped | status_scanout_sdram_dropped),
    .clk_pixel           (clk_pixel_root),
    .rst_pixel_n         (rst_pixel_n),
    .pixel_late_line     (status_late_line),
    .pixel_dropped       (status_pixel_dropped)
  );
endmodule
