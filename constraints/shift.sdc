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

# rst_n is asynchronous, and its release is timed by the synchronizers.
set_false_path -hold -from [get_ports rst_n]

# TESTER PINS

# Scan inputs are host_data[3:0] and scan outputs disp_data[3:0]. Every other pin takes the same tester budget,
# the functional clock pins included, since only clk_core runs in shift.
set shift_inputs [get_ports {host_data[*] host_valid scan_en ring_in sdram_dq[*] clk_sdram clk_pixel clk_host clk_ring}]
set_input_delay -clock clk_scan -max 15.000 $shift_inputs
set_input_delay -clock clk_scan -min 0.000 $shift_inputs
set shift_outputs [get_ports {host_ready ring_out sdram_ras_n sdram_cas_n sdram_we_n sdram_ba[*] sdram_a[*] sdram_dqm[*] sdram_dq[*] disp_de disp_hsync disp_vsync disp_data[*]}]
set_output_delay -clock clk_scan -max 15.000 $shift_outputs
set_output_delay -clock clk_scan -min 0.000 $shift_outputs

# The tester does not strobe the forwarded clocks in shift, so they only have to settle within the scan period.
set forwarded_clocks [get_ports {disp_clk sdram_clk}]
set_output_delay -clock clk_scan -max 0.000 $forwarded_clocks
set_output_delay -clock clk_scan -min 0.000 $forwarded_clocks

# RESET IN SHIFT

# The tester holds rst_n inactive while it shifts, and in test mode rst_n reaches every flop's reset directly.
# Its assertion has the scan period to arrive, not the core period that bounds it in func.
set_max_delay 50.000 -ignore_clock_latency -from [get_ports rst_n]

# FUNCTIONAL DATA INPUTS

# With scan_en held high no scan flop passes its functional data input (case analysis above), but the timer still
# checks it, as it checks the scan data input in func. Those paths carry nothing in shift, so they keep the scan
# period as their bound and no hold check.
set shift_data_pins {}
foreach flop [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] {
    lappend shift_data_pins [get_full_name $flop]/D
}
if {[llength $shift_data_pins] > 0} {
    set shift_data_pins [get_pins $shift_data_pins]
    set_max_delay 50.000 -ignore_clock_latency -to $shift_data_pins
    set_false_path -hold -to $shift_data_pins
}
