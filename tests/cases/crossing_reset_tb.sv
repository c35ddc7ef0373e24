`timescale 1ns/1ps

// One crossing between two domains: a FIFO and a pulse channel each way, with their own checks.
module crossing_pair_check #(
  parameter string NAME = "pair",
  parameter int    PULSE_GAP_A = 4,    // source cycles between pulses, so that a toggle never flips twice in flight
  parameter int    PULSE_GAP_B = 4
) (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic rst_n,
  input  logic test_mode
);

  logic link_a_n;
  logic side_a_n;
  logic link_b_n;
  logic side_b_n;
  int   errors = 0;

  // CROSSING RESETS
  crossing_reset u_reset_a (
    .clk            (clk_a),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .own_rst_n      (rst_a_n),
    .far_rst_n      (rst_b_n),
    .far_link_rst_n (link_b_n),
    .link_rst_n     (link_a_n),
    .side_rst_n     (side_a_n)
  );

  crossing_reset u_reset_b (
    .clk            (clk_b),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .own_rst_n      (rst_b_n),
    .far_rst_n      (rst_a_n),
    .far_link_rst_n (link_a_n),
    .link_rst_n     (link_b_n),
    .side_rst_n     (side_b_n)
  );

  // TRAFFIC
  // Valid and ready run on through every reset, so that the FIFOs alone must refuse words while a side is
  // down. Pulse requests come from flops cleared by the domain's own reset, as the chip's are. Words carry a
  // sequence number that no reset clears.
  logic        valid_ab_reg = 1'b0;
  logic        ready_ab_reg = 1'b0;
  logic        valid_ba_reg = 1'b0;
  logic        ready_ba_reg = 1'b0;
  logic        pulse_a_reg;
  logic        pulse_b_reg;
  int          gap_a;
  int          gap_b;
  logic [31:0] next_ab = 32'd1;
  logic [31:0] next_ba = 32'd1;

  always @(posedge clk_a) begin
    valid_ab_reg <= $urandom_range(3, 0) != 0;
    ready_ba_reg <= $urandom_range(3, 0) != 0;
  end

  always @(posedge clk_b) begin
    valid_ba_reg <= $urandom_range(3, 0) != 0;
    ready_ab_reg <= $urandom_range(3, 0) != 0;
  end

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pulse_a_reg <= 1'b0;
      gap_a <= 0;
    end else begin
      pulse_a_reg <= 1'b0;
      gap_a <= (gap_a == 0) ? 0 : gap_a - 1;
      if (gap_a == 0 && !pulse_a_reg && $urandom_range(1, 0) == 1) begin
        pulse_a_reg <= 1'b1;
        gap_a <= PULSE_GAP_A;
      end
    end
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      pulse_b_reg <= 1'b0;
      gap_b <= 0;
    end else begin
      pulse_b_reg <= 1'b0;
      gap_b <= (gap_b == 0) ? 0 : gap_b - 1;
      if (gap_b == 0 && !pulse_b_reg && $urandom_range(1, 0) == 1) begin
        pulse_b_reg <= 1'b1;
        gap_b <= PULSE_GAP_B;
      end
    end
  end

  // FIFOS
  logic        wr_ready_ab;
  logic        rd_valid_ab;
  logic [31:0] rd_data_ab;
  logic        wr_ready_ba;
  logic        rd_valid_ba;
  logic [31:0] rd_data_ba;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) u_fifo_ab (
    .wr_clk        (clk_a),
    .wr_rst_n      (side_a_n),
    .wr_link_rst_n (link_a_n),
    .wr_valid      (valid_ab_reg),
    .wr_ready      (wr_ready_ab),
    .wr_data       (next_ab),
    .wr_count      (),
    .rd_clk        (clk_b),
    .rd_rst_n      (side_b_n),
    .rd_link_rst_n (link_b_n),
    .rd_valid      (rd_valid_ab),
    .rd_ready      (ready_ab_reg),
    .rd_data       (rd_data_ab),
    .rd_count      ()
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) u_fifo_ba (
    .wr_clk        (clk_b),
    .wr_rst_n      (side_b_n),
    .wr_link_rst_n (link_b_n),
    .wr_valid      (valid_ba_reg),
    .wr_ready      (wr_ready_ba),
    .wr_data       (next_ba),
    .wr_count      (),
    .rd_clk        (clk_a),
    .rd_rst_n      (side_a_n),
    .rd_link_rst_n (link_a_n),
    .rd_valid      (rd_valid_ba),
    .rd_ready      (ready_ba_reg),
    .rd_data       (rd_data_ba),
    .rd_count      ()
  );

  // PULSE CHANNELS
  logic arrived_ab;
  logic arrived_ba;

  pulse_sync u_pulse_ab (
    .src_clk   (clk_a),
    .src_rst_n (link_a_n),
    .src_pulse (pulse_a_reg),
    .dst_clk   (clk_b),
    .dst_rst_n (side_b_n),
    .dst_pulse (arrived_ab)
  );

  pulse_sync u_pulse_ba (
    .src_clk   (clk_b),
    .src_rst_n (link_b_n),
    .src_pulse (pulse_b_reg),
    .dst_clk   (clk_a),
    .dst_rst_n (side_a_n),
    .dst_pulse (arrived_ba)
  );

  // WORD CHECKS
  // A word read must have been written and must come after the last word read, across every reset.
  longint words_ab = 0;
  longint words_ba = 0;
  logic [31:0] last_ab = '0;
  logic [31:0] last_ba = '0;

  always @(posedge clk_a) begin
    if (valid_ab_reg && wr_ready_ab) begin
      next_ab <= next_ab + 32'd1;
    end
    if (rd_valid_ba && ready_ba_reg) begin
      if (rd_data_ba <= last_ba || rd_data_ba >= next_ba) begin
        errors++;
        $error("%s: B to A word %0d read after %0d, next to write %0d", NAME, rd_data_ba, last_ba, next_ba);
      end
      last_ba <= rd_data_ba;
      words_ba++;
    end
  end

  always @(posedge clk_b) begin
    if (valid_ba_reg && wr_ready_ba) begin
      next_ba <= next_ba + 32'd1;
    end
    if (rd_valid_ab && ready_ab_reg) begin
      if (rd_data_ab <= last_ab || rd_data_ab >= next_ab) begin
        errors++;
        $error("%s: A to B word %0d read after %0d, next to write %0d", NAME, rd_data_ab, last_ab, next_ab);
      end
      last_ab <= rd_data_ab;
      words_ab++;
    end
  end

  // PULSE CHECKS
  // A reset may lose a pulse but never make one.
  longint sent_ab = 0;
  longint sent_ba = 0;
  longint got_ab = 0;
  longint got_ba = 0;

  always @(posedge clk_a) begin
    if (pulse_a_reg && link_a_n) sent_ab++;
    if (arrived_ba && side_a_n) begin
      got_ba++;
      if (got_ba > sent_ba) begin
        errors++;
        $error("%s: pulse %0d arrived in A with %0d sent from B", NAME, got_ba, sent_ba);
      end
    end
  end

  always @(posedge clk_b) begin
    if (pulse_b_reg && link_b_n) sent_ba++;
    if (arrived_ab && side_b_n) begin
      got_ab++;
      if (got_ab > sent_ab) begin
        errors++;
        $error("%s: pulse %0d arrived in B with %0d sent from A", NAME, got_ab, sent_ab);
      end
    end
  end

  // RESET EDGES
  // A side that is not itself in reset may only see its crossing resets fall at its own clock edge.
  realtime edge_a = -1.0;
  realtime edge_b = -1.0;

  always @(posedge clk_a) edge_a = $realtime;
  always @(posedge clk_b) edge_b = $realtime;

  always @(negedge side_a_n or negedge link_a_n) begin
    if (rst_n && rst_a_n && !test_mode && $realtime != edge_a) begin
      errors++;
      $error("%s: crossing reset of side A asserted between its clock edges", NAME);
    end
  end

  always @(negedge side_b_n or negedge link_b_n) begin
    if (rst_n && rst_b_n && !test_mode && $realtime != edge_b) begin
      errors++;
      $error("%s: crossing reset of side B asserted between its clock edges", NAME);
    end
  end

  // SAMPLED REGISTERS
  // While the far side is out of its crossing reset, a Gray pointer may only step forward and a toggle may
  // only flip on a pulse.
  function automatic logic [2:0] gray_step(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    binary = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  logic [2:0] seen_wr_ab = '0;
  logic [2:0] seen_rd_ab = '0;
  logic [2:0] seen_wr_ba = '0;
  logic [2:0] seen_rd_ba = '0;
  logic       seen_toggle_ab = 1'b0;
  logic       seen_toggle_ba = 1'b0;
  realtime    pulse_edge_a = -1.0;
  realtime    pulse_edge_b = -1.0;

  always @(posedge clk_a) if (pulse_a_reg) pulse_edge_a = $realtime;
  always @(posedge clk_b) if (pulse_b_reg) pulse_edge_b = $realtime;

  task automatic pointer_change(string label, logic far_up, logic [2:0] old_gray, logic [2:0] new_gray);
    if (rst_n && far_up && new_gray != gray_step(old_gray)) begin
      errors++;
      $error("%s: %s moved from %b to %b while the far side runs", NAME, label, old_gray, new_gray);
    end
  endtask

  always @(u_fifo_ab.wr_gray) begin
    pointer_change("A to B write pointer", side_b_n, seen_wr_ab, u_fifo_ab.wr_gray);
    seen_wr_ab = u_fifo_ab.wr_gray;
  end

  always @(u_fifo_ab.rd_gray) begin
    pointer_change("A to B read pointer", side_a_n, seen_rd_ab, u_fifo_ab.rd_gray);
    seen_rd_ab = u_fifo_ab.rd_gray;
  end

  always @(u_fifo_ba.wr_gray) begin
    pointer_change("B to A write pointer", side_a_n, seen_wr_ba, u_fifo_ba.wr_gray);
    seen_wr_ba = u_fifo_ba.wr_gray;
  end

  always @(u_fifo_ba.rd_gray) begin
    pointer_change("B to A read pointer", side_b_n, seen_rd_ba, u_fifo_ba.rd_gray);
    seen_rd_ba = u_fifo_ba.rd_gray;
  end

  always @(u_pulse_ab.source_toggle_reg) begin
    if (rst_n && side_b_n && pulse_edge_a != $realtime) begin
      errors++;
      $error("%s: A to B toggle flipped without a pulse while B runs", NAME);
    end
    seen_toggle_ab = u_pulse_ab.source_toggle_reg;
  end

  always @(u_pulse_ba.source_toggle_reg) begin
    if (rst_n && side_a_n && pulse_edge_b != $realtime) begin
      errors++;
      $error("%s: B to A toggle flipped without a pulse while A runs", NAME);
    end
    seen_toggle_ba = u_pulse_ba.source_toggle_reg;
  end

  function automatic int traffic_errors(longint word_floor, longint pulse_floor);
    int missing = 0;
    if (words_ab < word_floor || words_ba < word_floor || got_ab < pulse_floor || got_ba < pulse_floor) begin
      missing = 1;
      $error("%s: too little traffic: words %0d and %0d, pulses %0d and %0d", NAME, words_ab, words_ba, got_ab,
             got_ba);
    end
    $display("%s: words %0d and %0d, pulses %0d of %0d and %0d of %0d", NAME, words_ab, words_ba, got_ab, sent_ab,
             got_ba, sent_ba);
    return missing;
  endfunction

endmodule

// Every pair of domains that the chip crosses, under random one-sided soft resets and rst_n.
module crossing_reset_tb;

  // CLOCKS
  localparam real PERIOD_CORE = 8.695;
  localparam real PERIOD_SDRAM = 10.0;
  localparam real PERIOD_PIXEL = 22.222;
  localparam real PERIOD_HOST = 20.833;
  localparam real PERIOD_RING = 100.0;
  localparam int  MIN_RESET_RING_CYCLES = 8;

  logic clk_core_in = 1'b0;
  logic clk_sdram_in = 1'b0;
  logic clk_pixel_in = 1'b0;
  logic clk_host_in = 1'b0;
  logic clk_ring_in = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] soft_reset = '0;   // host, core, SDRAM, pixel
  int   rounds = 300;
  int   seed = 1;

  task automatic run_clock(ref logic clk, input real period);
    #($urandom_range(1000, 0) * period / 1000.0);
    forever begin
      #(period / 2.0) clk = ~clk;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    fork
      run_clock(clk_core_in, PERIOD_CORE);
      run_clock(clk_sdram_in, PERIOD_SDRAM);
      run_clock(clk_pixel_in, PERIOD_PIXEL);
      run_clock(clk_host_in, PERIOD_HOST);
      run_clock(clk_ring_in, PERIOD_RING);
    join_none
  end

  // DOMAIN RESETS
  logic clk_core;
  logic clk_sdram;
  logic clk_pixel;
  logic clk_host;
  logic clk_ring;
  logic rst_core_n;
  logic rst_sdram_n;
  logic rst_pixel_n;
  logic rst_host_n;
  logic rst_ring_n;
  logic core_reset_request;

  // No host port here, so the core soft reset passes straight on.
  clocks_resets u_clocks (
    .clk_core_in      (clk_core_in),
    .clk_sdram_in     (clk_sdram_in),
    .clk_pixel_in     (clk_pixel_in),
    .clk_host_in      (clk_host_in),
    .clk_ring_in      (clk_ring_in),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .soft_reset_host  (soft_reset[0]),
    .soft_reset_core  (soft_reset[1]),
    .soft_reset_sdram (soft_reset[2]),
    .soft_reset_pixel (soft_reset[3]),
    .core_reset_request (core_reset_request),
    .host_port_closed (core_reset_request),
    .clk_core         (clk_core),
    .clk_sdram        (clk_sdram),
    .clk_pixel        (clk_pixel),
    .clk_host         (clk_host),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_sdram_n      (rst_sdram_n),
    .rst_pixel_n      (rst_pixel_n),
    .rst_host_n       (rst_host_n),
    .rst_ring_n       (rst_ring_n),
    .rst_chip_host_n  ()
  );

  // PAIRS
  // Pulse gaps cover four cycles of the slower clock, counted in the source's cycles.
  crossing_pair_check #(.NAME("host-core"), .PULSE_GAP_A(3), .PULSE_GAP_B(10)) u_host_core (
    .clk_a (clk_host), .rst_a_n (rst_host_n), .clk_b (clk_core), .rst_b_n (rst_core_n),
    .rst_n (rst_n), .test_mode (test_mode));

  crossing_pair_check #(.NAME("core-sdram"), .PULSE_GAP_A(6), .PULSE_GAP_B(6)) u_core_sdram (
    .clk_a (clk_core), .rst_a_n (rst_core_n), .clk_b (clk_sdram), .rst_b_n (rst_sdram_n),
    .rst_n (rst_n), .test_mode (test_mode));

  crossing_pair_check #(.NAME("sdram-pixel"), .PULSE_GAP_A(10), .PULSE_GAP_B(3)) u_sdram_pixel (
    .clk_a (clk_sdram), .rst_a_n (rst_sdram_n), .clk_b (clk_pixel), .rst_b_n (rst_pixel_n),
    .rst_n (rst_n), .test_mode (test_mode));

  crossing_pair_check #(.NAME("core-ring"), .PULSE_GAP_A(50), .PULSE_GAP_B(3)) u_core_ring (
    .clk_a (clk_core), .rst_a_n (rst_core_n), .clk_b (clk_ring), .rst_b_n (rst_ring_n),
    .rst_n (rst_n), .test_mode (test_mode));

  crossing_pair_check #(.NAME("sdram-ring"), .PULSE_GAP_A(42), .PULSE_GAP_B(3)) u_sdram_ring (
    .clk_a (clk_sdram), .rst_a_n (rst_sdram_n), .clk_b (clk_ring), .rst_b_n (rst_ring_n),
    .rst_n (rst_n), .test_mode (test_mode));

  crossing_pair_check #(.NAME("pixel-ring"), .PULSE_GAP_A(20), .PULSE_GAP_B(3)) u_pixel_ring (
    .clk_a (clk_pixel), .rst_a_n (rst_pixel_n), .clk_b (clk_ring), .rst_b_n (rst_ring_n),
    .rst_n (rst_n), .test_mode (test_mode));

  // RESET SEQUENCE
  // Mostly one domain at a time, held from the minimum up to three times it, with traffic between resets.
  // Every twentieth round pulses rst_n instead.
  initial begin
    int errors;
    int pick;
    #(3 * PERIOD_RING);

    // Each process draws from its own generator, so the reset sequence is seeded here too.
    void'($urandom(seed + 1));
    rst_n = 1'b1;
    #20000;
    for (int round = 0; round < rounds; round++) begin
      @(posedge clk_ring_in);
      if (round % 20 == 19) begin
        #($urandom_range(1000, 0) * PERIOD_RING / 1000.0);
        rst_n = 1'b0;
        #(MIN_RESET_RING_CYCLES * PERIOD_RING);
        rst_n = 1'b1;
      end else begin
        pick = $urandom_range(9, 0);
        soft_reset <= (pick < 8) ? 4'(1 << (pick % 4)) : 4'($urandom_range(15, 1));
        repeat ($urandom_range(3 * MIN_RESET_RING_CYCLES, MIN_RESET_RING_CYCLES))
          @(posedge clk_ring_in);
        soft_reset <= '0;
      end
      #($urandom_range(30000, 5000) * 1.0);
    end

    errors = u_host_core.errors + u_core_sdram.errors + u_sdram_pixel.errors + u_core_ring.errors
             + u_sdram_ring.errors + u_pixel_ring.errors;
    errors += u_host_core.traffic_errors(1000, 50) + u_core_sdram.traffic_errors(1000, 50)
              + u_sdram_pixel.traffic_errors(1000, 50) + u_core_ring.traffic_errors(1000, 50)
              + u_sdram_ring.traffic_errors(1000, 50) + u_pixel_ring.traffic_errors(1000, 50);
    if (errors == 0) begin
      $display("CROSSING RESET TEST PASS, seed %0d, %0d rounds", seed, rounds);
    end else begin
      $display("CROSSING RESET TEST FAIL, seed %0d, %0d errors", seed, errors);
      $fatal(1, "crossing reset test failed");
    end
    $finish;
  end

endmodule
