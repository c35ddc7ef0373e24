lassign $argv out_dir file_list threads breakdown
if {$threads eq ""} {
    set threads 8
}
set top hamlet_fbdec
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES

# Standard cells first, since the first library sets the units, and the macros last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads never serve as logic. Scan flops, clock gates and delay cells are placed by the RTL or by the scan
# insertion after the floorplan, never chosen by mapping.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_dlygate* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# DESIGN

set list_channel [open $file_list]
set sources [split [string trim [read $list_channel]]]
close $list_channel
read_rtl -top $top {*}$sources

# Registers keep their names and stay even where constant or equal, for the equivalence checks and the ECO.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The proof build keeps the same units apart and writes its netlist, which the equivalence check proves unit by
# unit and then against the flat netlist.
if {$breakdown in {units proof}} {
    set_keep_hierarchy -in_place {host_if stream_parser decode_lane write_combiner sdram_bridge sdram_arbiter sdram_ctrl sdram_phy scanout reg_ring clocks_resets}
}

link_design $top

# Every library cell that the RTL places by hand stays as placed: clock muxes and gates, the display delay line,
# output muxes, pads and SRAMs.
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_* || ref_name =~ RM_IHPSG13_*" *]
set_dont_touch $placed
puts "dont_touch on [llength $placed] placed cells"

# The ECO for saturating deltas adds a clamp behind each delta channel: its inputs and results stay whole nets.
set eco_nets [get_nets -hierarchical {u_lane*u_decode.delta_pixel* u_lane*u_decode.reference_pixel* u_lane*u_decode.delta_red* u_lane*u_decode.delta_green* u_lane*u_decode.delta_blue*}]
set_dont_touch $eco_nets
puts "dont_touch on [llength $eco_nets] nets for the ECO"

read_sdc constraints/func.sdc

# The read capture flops take sdram_dq straight from the pads, and only the layout gives them the late clock leaf
# that meets setup. Left timed here, these paths without logic would make synthesis slow the whole SDRAM domain.
set_false_path -from [get_ports {sdram_dq[*]}] -to [get_clocks clk_sdram]

# SYNTHESIS

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/checks.txt
report_checks -path_count 5 >> $out_dir/checks.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt
set clock_report $out_dir/clocks.txt
file delete $clock_report
foreach clock {clk_core clk_sdram clk_pixel clk_host clk_ring sdram_clk disp_clk} {
    set channel [open $clock_report a]
    puts $channel "CLOCK $clock"
    close $channel
    report_checks -to [get_clocks $clock] -format end -path_count 3 >> $clock_report
}
if {$breakdown eq "units"} {
    exit 0
}

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
