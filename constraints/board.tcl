# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_sdram clk_pixel clk_host clk_ring rst_n test_mode scan_en host_data[*] host_valid ring_in}]

# The SDRAM read access time is given at the part's own pins, into the board load. A driving cell into the 10 pF
# of sdram_dq would count that load a second time, so the part's edge at the pin is given as a transition instead.
set_input_transition 1.0 [get_ports {sdram_dq[*]}]

set_load 10.0 [all_outputs]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
