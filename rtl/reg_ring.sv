// Register ring node with the configuration, status and counter registers.
module reg_ring
  import hamlet_fbdec_pkg::*;
(
  input  logic              clk_ring,
  input  logic              rst_ring_n,
  input  logic              test_mode,

  // RING PINS
  input  logic              ring_in,
  output logic              ring_out,

  // CONFIGURATION, STATIC
  output logic              scanout_enable,
  output logic              soft_reset_host,
  output logic              soft_reset_core,
  output logic              soft_reset_sdram,
  output logic              soft_reset_pixel,
  output logic [11:0]       fb_row,
  output logic [11:0]       hold_row,
  output logic [5:0]        guard,
  output logic [10:0]       h_active,
  output logic [11:0]       h_total,
  output logic [11:0]       h_sync_start,
  output logic [11:0]       h_sync_end,
  output logic [9:0]        v_active,
  output logic [9:0]        v_total,
  output logic [9:0]        v_sync_start,
  output logic [9:0]        v_sync_end,

  // CORE DOMAIN
  input  logic              clk_core,
  input  logic              rst_core_n,
  output logic              stream_start,          // one core cycle
  input  logic [LANES-1:0]  core_tile_short,
  input  logic [LANES-1:0]  core_tile_long,
  input  logic [LANES-1:0]  core_tile_error,
  input  logic              core_bad_packet,
  input  logic              core_dropped,
  input  logic              core_stream_stopped,   // level

  // SDRAM DOMAIN
  input  logic              clk_sdram,
  input  logic              rst_sdram_n,
  input  logic              sdram_tile_done,
  input  logic              sdram_held_tile,
  input  logic              sdram_dropped,

  // PIXEL DOMAIN
  input  logic              clk_pixel,
  input  logic              rst_pixel_n,
  input  logic              pixel_late_line,
  input  logic              pixel_dropped
);

  localparam int FRAME_BITS = 45;
  localparam int CHANNELS = 10;
  localparam int DOMAINS = 3;

  // Event channels 0 to 7 are the STATUS bits of the same number.
  localparam int CHANNEL_LATE_LINE = 4;
  localparam int CHANNEL_TILE_DONE = 8;
  localparam int CHANNEL_HELD_TILE = 9;

  // Source domain of each channel: 0 core, 1 SDRAM, 2 pixel.
  localparam int CHANNEL_DOMAIN [CHANNELS] = '{0, 0, 0, 0, 2, 0, 1, 2, 1, 1};

  // CROSSING RESETS
  // Each crossing to the ring is reset from both sides, so a domain reset alone
  // never leaves a toggle out of step.
  logic [DOMAINS-1:0] domain_clk;
  logic [DOMAINS-1:0] domain_rst_n;
  logic [DOMAINS-1:0] crossing_source_rst_n;
  logic [DOMAINS-1:0] crossing_ring_rst_n;

  assign domain_clk = {clk_pixel, clk_sdram, clk_core};
  assign domain_rst_n = {rst_pixel_n, rst_sdram_n, rst_core_n};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_crossing_reset
    logic both_rst_n;

    assign both_rst_n = domain_rst_n[d] & rst_ring_n;

    reset_sync u_source_reset (
      .clk        (domain_clk[d]),
      .rst_n_in   (both_rst_n),
      .test_mode  (test_mode),
      .rst_n_test (both_rst_n),
      .rst_n_out  (crossing_source_rst_n[d])
    );

    reset_sync u_ring_reset (
      .clk        (clk_ring),
      .rst_n_in   (both_rst_n),
      .test_mode  (test_mode),
      .rst_n_test (both_rst_n),
      .rst_n_out  (crossing_ring_rst_n[d])
    );
  end

  // EVENT CHANNELS
  // Every channel is a request and acknowledge pair of toggle synchronizers. The source
  // keeps up to three events pending while one is in flight, because lane pulses can
  // come in consecutive core cycles and two toggles inside one ring cycle would cancel.
  logic [CHANNELS-1:0] channel_event;
  logic [CHANNELS-1:0] channel_arrived;

  assign channel_event[0] = |core_tile_short;
  assign channel_event[1] = |core_tile_long;
  assign channel_event[2] = |core_tile_error;
  assign channel_event[3] = core_bad_packet;
  assign channel_event[4] = pixel_late_line;
  assign channel_event[5] = core_dropped;
  assign channel_event[6] = sdram_dropped;
  assign channel_event[7] = pixel_dropped;
  assign channel_event[8] = sdram_tile_done;
  assign channel_event[9] = sdram_held_tile;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int DOMAIN = CHANNEL_DOMAIN[c];

    logic       source_clk;
    logic       source_rst_n;
    logic [1:0] pending_count_reg;
    logic       busy_reg;
    logic       send;
    logic       acknowledge;

    assign source_clk = domain_clk[DOMAIN];
    assign source_rst_n = crossing_source_rst_n[DOMAIN];
    assign send = (pending_count_reg != 2'd0) && !busy_reg;

    always_ff @(posedge source_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        pending_count_reg <= 2'd0;
      end else if (channel_event[c] && pending_count_reg != 2'd3 && !send) begin
        pending_count_reg <= pending_count_reg + 2'd1;
      end else if (send && !(channel_event[c] && pending_count_reg != 2'd3)) begin
        pending_count_reg <= pending_count_reg - 2'd1;
      end
    end

    always_ff @(posedge source_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        busy_reg <= 1'b0;
      end else if (send) begin
        busy_reg <= 1'b1;
      end else if (acknowledge) begin
        busy_reg <= 1'b0;
      end
    end

    pulse_sync u_request (
      .src_clk   (source_clk),
      .src_rst_n (source_rst_n),
      .src_pulse (send),
      .dst_clk   (clk_ring),
      .dst_rst_n (crossing_ring_rst_n[DOMAIN]),
      .dst_pulse (channel_arrived[c])
    );

    pulse_sync u_acknowledge (
      .src_clk   (clk_ring),
      .src_rst_n (crossing_ring_rst_n[DOMAIN]),
      .src_pulse (channel_arrived[c]),
      .dst_clk   (source_clk),
      .dst_rst_n (source_rst_n),
      .dst_pulse (acknowledge)
    );
  end

  // RING RECEIVER
  logic                  ring_in_reg;
  logic                  receive_active_reg;
  logic [5:0]            receive_count_reg;
  logic [FRAME_BITS-2:0] receive_shift_reg;
  logic                  frame_ready_reg;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_in_reg <= 1'b0;
    end else begin
      ring_in_reg <= ring_in;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      receive_active_reg <= 1'b0;
      receive_count_reg <= '0;
      frame_ready_reg <= 1'b0;
    end else begin
      frame_ready_reg <= 1'b0;
      if (!receive_active_reg) begin
        if (ring_in_reg) begin
          receive_active_reg <= 1'b1;
          receive_count_reg <= '0;
        end
      end else if (receive_count_reg == 6'(FRAME_BITS - 2)) begin
        receive_active_reg <= 1'b0;
        frame_ready_reg <= 1'b1;
      end else begin
        receive_count_reg <= receive_count_reg + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      receive_shift_reg <= '0;
    end else if (receive_active_reg) begin
      receive_shift_reg <= {receive_shift_reg[FRAME_BITS-3:0], ring_in_reg};
    end
  end

  // FRAME FIELDS
  logic [3:0]  frame_hop;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [31:0] frame_data;
  logic        frame_taken;
  logic        register_write;

  assign frame_hop = receive_shift_reg[43:40];
  assign frame_write = receive_shift_reg[39];
  assign frame_address = receive_shift_reg[38:32];
  assign frame_data = receive_shift_reg[31:0];
  assign frame_taken = frame_ready_reg && frame_hop == 4'd0;
  assign register_write = frame_taken && frame_write;

  // CONTROL AND CONFIGURATION REGISTERS
  logic [3:0] soft_reset_reg;
  logic       scanout_enable_reg;
  logic       stream_start_write;

  assign stream_start_write = register_write && frame_address == REG_CONTROL && frame_data[1];

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      scanout_enable_reg <= 1'b0;
      soft_reset_reg <= '0;
      fb_row <= 12'd0;
      hold_row <= 12'd512;
      guard <= 6'd12;
      h_active <= 11'd1024;
      h_total <= 12'd1200;
      h_sync_start <= 12'd1064;
      h_sync_end <= 12'd1112;
      v_active <= 10'd600;
      v_total <= 10'd625;
      v_sync_start <= 10'd603;
      v_sync_end <= 10'd607;
    end else if (register_write) begin
      case (frame_address)
        REG_CONTROL: begin
          scanout_enable_reg <= frame_data[0];
          soft_reset_reg <= frame_data[7:4];
        end
        REG_FB_ROW:       fb_row <= frame_data[11:0];
        REG_HOLD_ROW:     hold_row <= frame_data[11:0];
        REG_GUARD:        guard <= frame_data[5:0];
        REG_H_ACTIVE:     h_active <= frame_data[10:0];
        REG_H_TOTAL:      h_total <= frame_data[11:0];
        REG_H_SYNC_START: h_sync_start <= frame_data[11:0];
        REG_H_SYNC_END:   h_sync_end <= frame_data[11:0];
        REG_V_ACTIVE:     v_active <= frame_data[9:0];
        REG_V_TOTAL:      v_total <= frame_data[9:0];
        REG_V_SYNC_START: v_sync_start <= frame_data[9:0];
        REG_V_SYNC_END:   v_sync_end <= frame_data[9:0];
        default: ;
      endcase
    end
  end

  assign scanout_enable = scanout_enable_reg;
  assign soft_reset_host = soft_reset_reg[0];
  assign soft_reset_core = soft_reset_reg[1];
  assign soft_reset_sdram = soft_reset_reg[2];
  assign soft_reset_pixel = soft_reset_reg[3];

  // STREAM START TO THE CORE
  pulse_sync u_stream_start (
    .src_clk   (clk_ring),
    .src_rst_n (crossing_ring_rst_n[0]),
    .src_pulse (stream_start_write),
    .dst_clk   (clk_core),
    .dst_rst_n (crossing_source_rst_n[0]),
    .dst_pulse (stream_start)
  );

  // STATUS
  // An event in the cycle of a write-1-to-clear keeps its bit set.
  logic [7:0] status_reg;
  logic [7:0] status_clear;

  assign status_clear = (register_write && frame_address == REG_STATUS) ? frame_data[7:0] : 8'd0;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_reg <= '0;
    end else begin
      status_reg <= (status_reg & ~status_clear) | channel_arrived[7:0];
    end
  end

  // STREAM STOPPED LEVEL
  // The running level is synchronized rather than the stopped one, so the bit reads 1 from the
  // ring reset on. A core reset forces the source low at once.
  logic stream_running;

  sync_bit u_stream_running (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (!core_stream_stopped),
    .q     (stream_running)
  );

  // COUNTERS
  logic [31:0] tiles_done_reg;
  logic [31:0] late_lines_reg;
  logic [31:0] held_tiles_reg;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      tiles_done_reg <= '0;
    end else if (channel_arrived[CHANNEL_TILE_DONE]) begin
      tiles_done_reg <= tiles_done_reg + 32'd1;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      late_lines_reg <= '0;
    end else if (channel_arrived[CHANNEL_LATE_LINE]) begin
      late_lines_reg <= late_lines_reg + 32'd1;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      held_tiles_reg <= '0;
    end else if (channel_arrived[CHANNEL_HELD_TILE]) begin
      held_tiles_reg <= held_tiles_reg + 32'd1;
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (frame_address)
      REG_ID:           read_value = ID_VALUE + 32'(LANES);
      REG_CONTROL:      read_value = {24'd0, soft_reset_reg, 3'd0, scanout_enable_reg};
      REG_STATUS:       read_value = {23'd0, !stream_running, status_reg};
      REG_TILES_DONE:   read_value = tiles_done_reg;
      REG_LATE_LINES:   read_value = late_lines_reg;
      REG_FB_ROW:       read_value = {20'd0, fb_row};
      REG_HOLD_ROW:     read_value = {20'd0, hold_row};
      REG_GUARD:        read_value = {26'd0, guard};
      REG_H_ACTIVE:     read_value = {21'd0, h_active};
      REG_H_TOTAL:      read_value = {20'd0, h_total};
      REG_H_SYNC_START: read_value = {20'd0, h_sync_start};
      REG_H_SYNC_END:   read_value = {20'd0, h_sync_end};
      REG_V_ACTIVE:     read_value = {22'd0, v_active};
      REG_V_TOTAL:      read_value = {22'd0, v_total};
      REG_V_SYNC_START: read_value = {22'd0, v_sync_start};
      REG_V_SYNC_END:   read_value = {22'd0, v_sync_end};
      REG_HELD_TILES:   read_value = held_tiles_reg;
      default:          read_value = '0;
    endcase
  end

  // RING TRANSMITTER
  // A frame goes out two cycles after its last bit was sampled. Zeros shift in
  // behind it, so the line idles low without a counter.
  logic [3:0]            out_hop;
  logic [31:0]           out_data;
  logic [FRAME_BITS-1:0] transmit_shift_reg;

  assign out_hop = frame_taken ? 4'd15 : frame_hop - 4'd1;
  assign out_data = (frame_taken && !frame_write) ? read_value : frame_data;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      transmit_shift_reg <= '0;
    end else if (frame_ready_reg) begin
      transmit_shift_reg <= {1'b1, out_hop, frame_write, frame_address, out_data};
    end else begin
      transmit_shift_reg <= {transmit_shift_reg[FRAME_BITS-2:0], 1'b0};
    end
  end

  assign ring_out = transmit_shift_reg[FRAME_BITS-1];

endmodule
