# CLOCKS

# Shift runs every domain on clk_core through its clock mux.
create_clock -name clk_scan -period 50.000 [get_ports clk_core]
set_clock_uncertainty -setup 1.500 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE

# Shift holds test_mode and scan_en high, so every clock mux selects clk_core and every scan flop its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/board.tcl

# TESTER PINS

# Scan inputs are host_data[3:0] and scan outputs disp_data[3:0]. Every other pin takes the same tester budget,
# the functional clock pins included, since only clk_core runs in shift.
set shift_inputs [get_ports {host_data[*] host_valid scan_en ring_in sdram_dq[*] clk_sdram clk_pixel clk_host clk_ring}]
set_input_delay -clock clk_scan -max 15.000 $shift_inputs
set_input_delay -clock clk_scan -min 0.000 $shift_inputs
set_output_delay -clock clk_scan -max 15.000 [all_outputs]
set_output_delay -clock clk_scan -min 0.000 [all_outputs]
