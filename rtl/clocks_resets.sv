// Clock roots and reset synchronizers of the five functional domains.
module clocks_resets (
  // CLOCK AND RESET PINS
  input  logic clk_core_in,
  input  logic clk_sdram_in,
  input  logic clk_pixel_in,
  input  logic clk_host_in,
  input  logic clk_ring_in,
  input  logic rst_n,
  input  logic test_mode,

  // SOFT RESETS FROM THE RING, RING CLOCK
  input  logic soft_reset_host,
  input  logic soft_reset_core,
  input  logic soft_reset_sdram,
  input  logic soft_reset_pixel,

  // DOMAIN CLOCKS
  output logic clk_core,
  output logic clk_sdram,
  output logic clk_pixel,
  output logic clk_host,
  output logic clk_ring,

  // DOMAIN RESETS
  output logic rst_core_n,
  output logic rst_sdram_n,
  output logic rst_pixel_n,
  output logic rst_host_n,
  output logic rst_ring_n
);

  // CLOCK ROOTS
  clock_mux u_mux_core (
    .clk_functional (clk_core_in),
    .clk_test       (clk_core_in),
    .select_test    (test_mode),
    .clk_out        (clk_core)
  );

  clock_mux u_mux_sdram (
    .clk_functional (clk_sdram_in),
    .clk_test       (clk_core_in),
    .select_test    (test_mode),
    .clk_out        (clk_sdram)
  );

  clock_mux u_mux_pixel (
    .clk_functional (clk_pixel_in),
    .clk_test       (clk_core_in),
    .select_test    (test_mode),
    .clk_out        (clk_pixel)
  );

  clock_mux u_mux_host (
    .clk_functional (clk_host_in),
    .clk_test       (clk_core_in),
    .select_test    (test_mode),
    .clk_out        (clk_host)
  );

  clock_mux u_mux_ring (
    .clk_functional (clk_ring_in),
    .clk_test       (clk_core_in),
    .select_test    (test_mode),
    .clk_out        (clk_ring)
  );

  // SOFT RESET SYNCHRONIZERS
  logic soft_core;
  logic soft_sdram;
  logic soft_pixel;
  logic soft_host;

  sync_bit u_soft_core (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (soft_reset_core),
    .q     (soft_core)
  );

  sync_bit u_soft_sdram (
    .clk   (clk_sdram),
    .rst_n (rst_n),
    .d     (soft_reset_sdram),
    .q     (soft_sdram)
  );

  sync_bit u_soft_pixel (
    .clk   (clk_pixel),
    .rst_n (rst_n),
    .d     (soft_reset_pixel),
    .q     (soft_pixel)
  );

  sync_bit u_soft_host (
    .clk   (clk_host),
    .rst_n (rst_n),
    .d     (soft_reset_host),
    .q     (soft_host)
  );

  // RESET REQUESTS
  // The soft reset joins ahead of each synchronizer so that its release is synchronous too.
  // It is masked in test mode because shifting the soft reset flops would otherwise clear
  // the synchronizer flops in the middle of a chain.
  logic request_core_n;
  logic request_sdram_n;
  logic request_pixel_n;
  logic request_host_n;

  assign request_core_n = rst_n & (test_mode | ~soft_core);
  assign request_sdram_n = rst_n & (test_mode | ~soft_sdram);
  assign request_pixel_n = rst_n & (test_mode | ~soft_pixel);
  assign request_host_n = rst_n & (test_mode | ~soft_host);

  // DOMAIN RESET SYNCHRONIZERS
  reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n_in   (request_core_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_out  (rst_core_n)
  );

  reset_sync u_reset_sdram (
    .clk        (clk_sdram),
    .rst_n_in   (request_sdram_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_out  (rst_sdram_n)
  );

  reset_sync u_reset_pixel (
    .clk        (clk_pixel),
    .rst_n_in   (request_pixel_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_out  (rst_pixel_n)
  );

  reset_sync u_reset_host (
    .clk        (clk_host),
    .rst_n_in   (request_host_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_out  (rst_host_n)
  );

  reset_sync u_reset_ring (
    .clk        (clk_ring),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_out  (rst_ring_n)
  );

endmodule
