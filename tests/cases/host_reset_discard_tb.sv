`timescale 1ns/1ps

// Host port against host and core soft resets: core_dropped for every byte taken from the bus and not delivered.
module host_reset_discard_tb;

  // CLOCKS
  localparam real PERIOD_CORE = 8.695;
  localparam real PERIOD_HOST = 20.833;
  localparam real PERIOD_RING = 100.0;
  localparam int  MIN_RESET_RING_CYCLES = 8;

  logic clk_core_in = 1'b0;
  logic clk_host_in = 1'b0;
  logic clk_ring_in = 1'b0;
  logic rst_n = 1'b0;
  logic soft_reset_host = 1'b0;
  logic soft_reset_core = 1'b0;
  int   rounds = 400;
  int   seed = 1;
  real  core_period = PERIOD_CORE;

  task automatic run_clock(ref logic clk, input real period);
    #($urandom_range(1000, 0) * period / 1000.0);
    forever begin
      #(period / 2.0) clk = ~clk;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("core_period=%f", core_period));
    void'($urandom(seed));
    fork
      run_clock(clk_core_in, core_period);
      run_clock(clk_host_in, PERIOD_HOST);
      run_clock(clk_ring_in, PERIOD_RING);
    join_none
  end

  // RESETS
  logic clk_core;
  logic clk_host;
  logic rst_core_n;
  logic rst_host_n;
  logic core_reset_request;
  logic host_port_closed;
  logic rst_chip_host_n;

  clocks_resets u_clocks (
    .clk_core_in      (clk_core_in),
    .clk_sdram_in     (clk_core_in),
    .clk_pixel_in     (clk_core_in),
    .clk_host_in      (clk_host_in),
    .clk_ring_in      (clk_ring_in),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .soft_reset_host  (soft_reset_host),
    .soft_reset_core  (soft_reset_core),
    .soft_reset_sdram (1'b0),
    .soft_reset_pixel (1'b0),
    .core_reset_request (core_reset_request),
    .host_port_closed (host_port_closed),
    .clk_core         (clk_core),
    .clk_sdram        (),
    .clk_pixel        (),
    .clk_host         (clk_host),
    .clk_ring         (),
    .rst_core_n       (rst_core_n),
    .rst_sdram_n      (),
    .rst_pixel_n      (),
    .rst_host_n       (rst_host_n),
    .rst_ring_n       (),
    .rst_chip_host_n  (rst_chip_host_n)
  );

  // HOST PORT
  logic [7:0] host_data = '0;
  logic       host_valid = 1'b0;
  logic       host_ready;
  logic       stream_enabled_reg;
  logic       byte_valid;
  logic       byte_ready = 1'b0;
  logic [7:0] byte_data;
  logic       host_link_up;
  logic       core_dropped;

  host_if u_host_if (
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_n          (rst_n),
    .rst_chip_host_n (rst_chip_host_n),
    .test_mode      (1'b0),
    .core_reset_request (core_reset_request),
    .host_port_closed (host_port_closed),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .stream_enabled (stream_enabled_reg),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_data      (byte_data),
    .host_link_up   (host_link_up),
    .core_dropped   (core_dropped)
  );

  // The stream runs while the link is up, as the parser's does.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_enabled_reg <= 1'b0;
    end else begin
      stream_enabled_reg <= host_link_up;
    end
  end

  // BUS AND CONSUMER
  // Bytes carry a running number. A byte is taken at an edge with valid and ready, and delivered at a core edge
  // with byte_valid and byte_ready. The consumer stalls for long stretches, so that the FIFO is often full at a
  // reset, and drains fast in others, so that it is often empty.
  longint taken = 0;
  longint delivered = 0;
  int     stall_percent = 50;
  int     dropped_pulses = 0;
  int     errors = 0;

  always @(posedge clk_host) begin
    if (host_valid && host_ready) begin
      taken++;
      host_data <= host_data + 8'd1;
    end
    host_valid <= $urandom_range(99, 0) < 80;
  end

  always @(posedge clk_core) begin
    if (byte_valid && byte_ready) begin
      if (byte_data !== 8'(delivered)) begin
        errors++;
        $error("byte %0d delivered as %0d", delivered, byte_data);
      end
      delivered++;
    end
    byte_ready <= $urandom_range(99, 0) >= stall_percent;
  end

  // DROP PULSES

  always @(posedge clk_core) begin
    if (core_dropped) dropped_pulses++;
  end

  // ROUNDS
  // Each round lets traffic run, resets the host or the core domain at a random phase, and waits until the port
  // takes bytes again. After a host reset exactly one core_dropped pulse is due if a byte taken from the bus was
  // not delivered, and none otherwise. A core reset gives none.
  int host_rounds_lost = 0;
  int host_rounds_clean = 0;
  int core_rounds = 0;

  initial begin
    bit     host_round;
    longint lost;
    #(3 * PERIOD_RING);

    // Each process draws from its own generator, so the reset sequence is seeded here too.
    void'($urandom(seed + 1));
    rst_n = 1'b1;
    wait (host_link_up);
    for (int round = 0; round < rounds; round++) begin
      stall_percent = ($urandom_range(2, 0) == 0) ? 0 : ($urandom_range(1, 0) ? 95 : 40);
      repeat ($urandom_range(200, 20))
        @(posedge clk_core_in);
      #($urandom_range(1000, 0) * PERIOD_RING / 1000.0);
      host_round = $urandom_range(3, 0) != 0;
      dropped_pulses = 0;
      @(posedge clk_ring_in);
      if (host_round)
        soft_reset_host <= 1'b1;
      else
        soft_reset_core <= 1'b1;
      repeat ($urandom_range(2 * MIN_RESET_RING_CYCLES, MIN_RESET_RING_CYCLES))
        @(posedge clk_ring_in);
      soft_reset_host <= 1'b0;
      soft_reset_core <= 1'b0;
      wait (!host_link_up);
      wait (host_link_up);
      lost = taken - delivered;
      repeat (4)
        @(posedge clk_core_in);
      if (host_round && lost > 0 && dropped_pulses != 1) begin
        errors++;
        $error("round %0d: host reset lost %0d bytes, core_dropped pulsed %0d times", round, lost, dropped_pulses);
      end else if (host_round && lost == 0 && dropped_pulses != 0) begin
        errors++;
        $error("round %0d: host reset lost no byte, core_dropped pulsed %0d times", round, dropped_pulses);
      end else if (!host_round && dropped_pulses != 0) begin
        errors++;
        $error("round %0d: core reset, core_dropped pulsed %0d times", round, dropped_pulses);
      end
      if (host_round && lost > 0) host_rounds_lost++;
      if (host_round && lost == 0) host_rounds_clean++;
      if (!host_round) core_rounds++;
      taken = 0;
      delivered = 0;
      host_data = '0;
    end

    $display("host resets with bytes lost %0d, with none lost %0d, core resets %0d", host_rounds_lost,
             host_rounds_clean, core_rounds);
    if (host_rounds_lost < rounds / 10 || host_rounds_clean < rounds / 20 || core_rounds < rounds / 10) begin
      errors++;
      $error("too few rounds of each kind");
    end
    if (errors == 0) begin
      $display("HOST RESET DISCARD TEST PASS, seed %0d, %0d rounds", seed, rounds);
    end else begin
      $display("HOST RESET DISCARD TEST FAIL, seed %0d, %0d errors", seed, errors);
      $fatal(1, "host reset discard test failed");
    end
    $finish;
  end

endmodule
