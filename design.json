{
 "top": "hamlet_fbdec",
 "files": [
  "rtl/hamlet_fbdec_pkg.sv",
  "rtl/async_fifo.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/clocks_resets.sv",
  "rtl/color_cache.sv",
  "rtl/decode_lane.sv",
  "rtl/delay_line.sv",
  "rtl/delta_channel.sv",
  "rtl/hamlet_fbdec.sv",
  "rtl/host_if.sv",
  "rtl/lane_code_loop.sv",
  "rtl/lane_pixel_writer.sv",
  "rtl/lane_pool.sv",
  "rtl/lane_tile_port.sv",
  "rtl/pad_in.sv",
  "rtl/pad_inout.sv",
  "rtl/pad_out.sv",
  "rtl/pulse_sync.sv",
  "rtl/reg_ring.sv",
  "rtl/reset_sync.sv",
  "rtl/scanout.sv",
  "rtl/scanout_display.sv",
  "rtl/scanout_fetch.sv",
  "rtl/sdram_arbiter.sv",
  "rtl/sdram_bridge.sv",
  "rtl/sdram_ctrl.sv",
  "rtl/sdram_phy.sv",
  "rtl/sram_line.sv",
  "rtl/sram_table.sv",
  "rtl/sram_tile.sv",
  "rtl/stream_parser.sv",
  "rtl/sync_bit.sv",
  "rtl/write_combiner.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_sdram",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "clk_pixel",
   "period_ns": 22.222,
   "target_ns": 22.222
  },
  {
   "port": "clk_host",
   "period_ns": 20.833,
   "target_ns": 20.833
  },
  {
   "port": "clk_ring",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hamlet_fbdec_tb",
  "files": [
   "tb/sdram_model.sv",
   "tb/host_driver.sv",
   "tb/panel_receiver.sv",
   "tb/ring_master.sv",
   "tb/stream_builder.sv",
   "tb/reference_model.sv",
   "tb/hamlet_fbdec_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=raster +seed=1",
   "+test=dispatch +seed=1",
   "+test=malformed +seed=1",
   "+test=oversize +seed=1",
   "+test=delta +seed=1",
   "+test=reset_host +seed=1",
   "+test=reset_core +seed=1",
   "+test=reset_sdram +seed=1",
   "+test=reset_pixel +seed=1",
   "+test=reset_all +seed=1",
   "+test=test_mode +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/reference_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "decode_mpixel_s_per_lane",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}