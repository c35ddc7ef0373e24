# CORE PERIOD
# The core clock, its setup uncertainty, the crossing bounds and the rst_n bound all follow this one figure. The
# 115 MHz chip takes the default, and the 130 MHz grade sets its own as CORE_PERIOD in its flow and sign-off.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.695}]

# CLOCKS

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_sdram -period 10.000 [get_ports clk_sdram]
create_clock -name clk_pixel -period 22.222 [get_ports clk_pixel]
create_clock -name clk_host -period 20.833 [get_ports clk_host]
create_clock -name clk_ring -period 100.000 [get_ports clk_ring]

# forwarded clocks
# Both follow combinational paths only, so that no register on the way can become a second source.
create_generated_clock -name sdram_clk -source [get_ports clk_sdram] -master_clock clk_sdram -combinational [get_ports sdram_clk]
create_generated_clock -name disp_clk -source [get_ports clk_pixel] -master_clock clk_pixel -combinational [get_ports disp_clk]

# 3% of the period, rounded to the picosecond
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $core_period}]] [get_clocks clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks {clk_sdram sdram_clk}]
set_clock_uncertainty -setup 0.667 [get_clocks {clk_pixel disp_clk}]
set_clock_uncertainty -setup 0.625 [get_clocks clk_host]
set_clock_uncertainty -setup 3.000 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    # A flow reads this file again once the tree is built, and the estimates below would otherwise stay.
    unset_clock_latency -source [get_clocks {sdram_clk disp_clk}]
} else {
    # Ideal forwarded clocks would leave out the pads and the display delay line. Until the tree is built these
    # slow-corner estimates stand in: clock pad and output pad for sdram_clk, and the delay line and DDR mux as
    # well for disp_clk.
    set_clock_latency -source 4.7 [get_clocks sdram_clk]
    set_clock_latency -source 12.0 [get_clocks disp_clk]
}

# TEST MODE

# test_mode and scan_en are held low on the board in normal operation, so the clock muxes pass the functional
# clocks and neither pin is timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en held low a scan flop never passes its scan data input (case analysis above), but the timer still
# checks it, so the chain links from host_data and between flops of different clocks would be timed as
# crossings. They keep the scan clock's period as their bound and are timed for real in shift.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
    set_max_delay 50.000 -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins
}

source constraints/board.tcl

# RESET

# rst_n is asynchronous. It reaches the reset and soft reset synchronizers, and in test mode every domain reset.
# Its assertion is bounded to one core period from the pin, with no hold check, because its release is timed by
# the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# HOST BUS

set host_inputs [get_ports {host_data[*] host_valid}]
set_input_delay -clock clk_host -max 16.833 $host_inputs
set_input_delay -clock clk_host -min 2.000 $host_inputs
set_output_delay -clock clk_host -max 8.833 [get_ports host_ready]
set_output_delay -clock clk_host -min 0.000 [get_ports host_ready]

# SDRAM

set sdram_outputs [get_ports {sdram_ras_n sdram_cas_n sdram_we_n sdram_ba[*] sdram_a[*] sdram_dqm[*] sdram_dq[*]}]
set_output_delay -clock sdram_clk -max 1.500 $sdram_outputs
set_output_delay -clock sdram_clk -min -0.800 $sdram_outputs

# Read data are captured by the u_sdram_phy capture registers one clk_sdram edge after they are due. Those flops
# sit on a late leaf of the clk_sdram tree, which the sign-off configuration lists as a timing offset.
set_input_delay -clock sdram_clk -max 6.000 [get_ports {sdram_dq[*]}]
set_input_delay -clock sdram_clk -min 2.500 [get_ports {sdram_dq[*]}]

# DISPLAY

set display_outputs [get_ports {disp_data[*] disp_de disp_hsync disp_vsync}]
set_output_delay -clock disp_clk -max 1.500 $display_outputs
set_output_delay -clock disp_clk -min -1.500 $display_outputs
set_output_delay -clock disp_clk -clock_fall -add_delay -max 1.500 $display_outputs
set_output_delay -clock disp_clk -clock_fall -add_delay -min -1.500 $display_outputs

# Every display output is a mux that passes its high-half register while clk_pixel is high and its low-half
# register while it is low, so the ports switch with the mux selects, which carry clk_pixel itself from its port.
# The delay line puts each disp_clk edge into the half that the clk_pixel edge of the same name opens, so setup
# from the clk_pixel port is checked at that same edge, and hold at the edge before, which samples the other half.
set_multicycle_path 0 -setup -rise_from [get_ports clk_pixel] -rise_to [get_clocks disp_clk]
set_multicycle_path 0 -setup -fall_from [get_ports clk_pixel] -fall_to [get_clocks disp_clk]

# A high-half register is loaded at the falling edge, after its select has fallen, so it reaches the port only
# from the next rising edge on and is sampled at the next rising disp_clk edge. Its path to the falling disp_clk
# edge, which samples the low half, is false. The low-half registers are the mirror image. The registers and the
# selects hang on leaves of the same clk_pixel tree, so a register changes one clock-to-output delay, less the
# skew between two leaves, after its select has turned away from it.
set_false_path -from [get_cells u_scanout.u_display.high_*_reg*] -fall_to [get_clocks disp_clk]
set_false_path -from [get_cells u_scanout.u_display.low_*_reg*] -rise_to [get_clocks disp_clk]

# The panel's setup and hold at both disp_clk edges are checked above at every corner, from the clock source
# through the selects on one side and through the delay line on the other, so the delay line needs no bound of
# its own.

# RING

# The ring has no board figure. ring_in changes between 5 and 80 ns after the rising edge of clk_ring, and
# ring_out must settle within 40 ns of that edge, which leaves the next node 20 ns of setup.
set_input_delay -clock clk_ring -max 80.000 [get_ports ring_in]
set_input_delay -clock clk_ring -min 5.000 [get_ports ring_in]
set_output_delay -clock clk_ring -max 60.000 [get_ports ring_out]
set_output_delay -clock clk_ring -min 0.000 [get_ports ring_out]

# CROSSINGS

# The functional clocks are asynchronous, and every crossing passes a synchronizer, a Gray-coded pointer or a word
# held while its flag crosses. Each is bounded by the shorter of the two periods and has no hold check.
set domain_periods [list clk_core $core_period clk_sdram 10.000 clk_pixel 22.222 clk_host 20.833 clk_ring 100.000]
dict for {source source_period} $domain_periods {
    dict for {destination destination_period} $domain_periods {
        if {$source eq $destination} {
            continue
        }
        set_max_delay [expr {min($source_period, $destination_period)}] -ignore_clock_latency \
            -from [get_clocks $source] -to [get_clocks $destination]
        set_false_path -hold -from [get_clocks $source] -to [get_clocks $destination]
    }
}
