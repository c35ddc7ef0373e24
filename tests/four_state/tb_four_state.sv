`timescale 1ns/1ps

module tb_four_state;

  // CLOCKS AND TIMES
  localparam real CORE_PERIOD = 8.695;
  localparam real SDRAM_PERIOD = 10.0;
  localparam real PIXEL_PERIOD = 22.222;
  localparam real HOST_PERIOD = 20.833;
  localparam real RING_PERIOD = 100.0;

  localparam real RESET_START = 1.0;
  localparam real RESET_LENGTH = 8 * RING_PERIOD;
  localparam real RESET_SETTLE = 20.0;              // reset tree and pads after the assertion
  localparam real RUN_SETTLE = 2000.0;
  localparam real RUN_WINDOW = 2000.0;
  localparam real SAMPLE_STEP = 0.5;

  logic clk_core = 1'bx;
  logic clk_sdram = 1'bx;
  logic clk_pixel = 1'bx;
  logic clk_host = 1'bx;
  logic clk_ring = 1'bx;
  logic rst_n = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;
  logic [7:0] host_data = 'x;
  logic host_valid = 1'bx;
  logic ring_in = 1'bx;

  wire host_ready;
  wire ring_out;
  wire sdram_clk;
  wire sdram_ras_n;
  wire sdram_cas_n;
  wire sdram_we_n;
  wire [1:0] sdram_ba;
  wire [11:0] sdram_a;
  wire [1:0] sdram_dqm;
  wire [15:0] sdram_dq;
  wire disp_clk;
  wire disp_de;
  wire disp_hsync;
  wire disp_vsync;
  wire [11:0] disp_data;

  // The clocks start at odd offsets so that no two of them share an edge.
  initial begin #0.31 clk_core = 1'b0; forever #(CORE_PERIOD / 2) clk_core = ~clk_core; end
  initial begin #0.53 clk_sdram = 1'b0; forever #(SDRAM_PERIOD / 2) clk_sdram = ~clk_sdram; end
  initial begin #0.67 clk_pixel = 1'b0; forever #(PIXEL_PERIOD / 2) clk_pixel = ~clk_pixel; end
  initial begin #0.79 clk_host = 1'b0; forever #(HOST_PERIOD / 2) clk_host = ~clk_host; end
  initial begin #0.97 clk_ring = 1'b0; forever #(RING_PERIOD / 2) clk_ring = ~clk_ring; end

  hamlet_fbdec dut (.*);

  // CHECKS
  int checks;
  int misses;
  int unknown_data;

  // Only the first miss of each signal in each phase is printed, the rest are counted.
  string reported[string];

  function automatic string bits(input logic [15:0] value, input int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  task automatic miss(input string phase, input string name, input string rule, input logic [15:0] value,
                      input int width);
    string key;
    key = {phase, " ", name};
    misses++;
    if (!reported.exists(key)) begin
      reported[key] = rule;
      $display("four_state: MISS %s: %s is %s at %0.3f ns, must be %s", phase, name, bits(value, width),
               $realtime, rule);
    end
  endtask

  function automatic bit known(input logic [15:0] value);
    return !$isunknown(value);
  endfunction

  task automatic expect_level(input string phase, input string name, input logic [15:0] value,
                              input logic [15:0] expected, input int width = 1);
    checks++;
    if (value !== expected) miss(phase, name, bits(expected, width), value, width);
  endtask

  task automatic expect_known(input string phase, input string name, input logic [15:0] value);
    checks++;
    if (!known(value)) miss(phase, name, "0 or 1", value, 1);
  endtask

  // Interface rules while the logic behind each port is in reset, and right after it: the stream
  // stays stopped, scan-out stays disabled and the SDRAM spends its first 100 us in NOP, so the
  // same pin values must hold through the run window after the release.
  task automatic check_quiet(input string phase);
    expect_level(phase, "host_ready", host_ready, 1'b0);
    expect_level(phase, "ring_out", ring_out, 1'b0);
    expect_level(phase, "sdram_ras_n", sdram_ras_n, 1'b1);
    expect_level(phase, "sdram_cas_n", sdram_cas_n, 1'b1);
    expect_level(phase, "sdram_we_n", sdram_we_n, 1'b1);
    expect_level(phase, "sdram_dqm", sdram_dqm, 2'b11, 2);
    expect_level(phase, "sdram_dq", sdram_dq, 16'hzzzz, 16);
    expect_level(phase, "disp_de", disp_de, 1'b0);
    expect_level(phase, "disp_hsync", disp_hsync, 1'b0);
    expect_level(phase, "disp_vsync", disp_vsync, 1'b0);
    expect_level(phase, "disp_data", disp_data, 12'h000, 12);
    expect_known(phase, "sdram_clk", sdram_clk);
    expect_known(phase, "disp_clk", disp_clk);
    if (!known({sdram_ba, sdram_a})) unknown_data++;
  endtask

  // STIMULUS
  initial begin
    checks = 0;
    misses = 0;
    unknown_data = 0;

    #RESET_START;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    host_valid = 1'b0;
    host_data = 8'h00;
    ring_in = 1'b0;

    #RESET_SETTLE;
    repeat ($rtoi((RESET_LENGTH - RESET_SETTLE) / SAMPLE_STEP)) begin
      check_quiet("in reset");
      #SAMPLE_STEP;
    end
    rst_n = 1'b1;

    #RUN_SETTLE;
    repeat ($rtoi(RUN_WINDOW / SAMPLE_STEP)) begin
      check_quiet("after reset");
      #SAMPLE_STEP;
    end

    // RESULT
    if (unknown_data != 0)
      $display("four_state: NOTE sdram_ba or sdram_a unknown in %0d samples (not checked, NOP ignores them)",
               unknown_data);
    if (misses == 0) begin
      $display("four_state: PASS %0d checks", checks);
    end else begin
      $error("four_state: FAIL %0d of %0d checks missed", misses, checks);
    end
    $finish;
  end

endmodule
