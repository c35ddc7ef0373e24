source flow/settings.tcl
set_thread_count $thread_count

# FIX SETTINGS
# Extracted wires of the detailed route came out up to 0.55 ns slower than the
# global route's estimate on the lanes' table RAM address paths (r10), which
# the repair on global routes therefore left unmended. This stage repairs
# setup once more on the extracted routes, with a margin for the sign-off
# extraction, and routes again only the nets that changed.

set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set bottom_signal_layer Metal2
set top_signal_layer Metal5
set layer_adjustments {Metal2 0.25 Metal3 0.5 Metal4 0.05 Metal5 0.15}
set setup_margin 0.5
set hold_margin 0.1
set route_end_iteration 64
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# DESIGN AND CORNERS

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $layout_dir/8_route.odb
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc slack_line {label} {
  foreach corner {slow fast} {
    set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $corner]
    set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -scenes $corner]
    puts [format "%s slack %s: setup %.3f, hold %.3f ns" $label $corner \
      [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
  }
}

# REPAIR ON EXTRACTED ROUTES

remove_fillers
extract_parasitics -for_timing
slack_line "Routed"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
if {$hold_branch_gap ne ""} {
  source flow/hold_branches.tcl
  hold_on_branches fast $hold_margin $hold_branch_gap $hold_branch_end_slack ""
  set protected_nets [protect_setup_nets $hold_protect_slack]
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Shift hold stays repaired as at the clock tree and the global route.
read_sdc -mode shift $shift_sdc_file
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
if {$shift_scene_wires} {
  extract_parasitics -for_timing
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {$hold_branch_gap ne ""} {
  unset_dont_touch $protected_nets
}
set_scene slow
detailed_placement

# Every net of a new, resized or moved cell loses its wires and is routed again.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend changed_nets $net
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route fix: $changed_cells cells new, resized or moved, [llength $changed_nets] nets routed again"
global_connect
global_route -end_incremental
check_placement -verbose

detailed_route -output_drc $layout_dir/8_fix_drc.rpt \
  -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $layout_dir/8_fix_antenna.rpt

# FILLER CELLS

filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORTS

extract_parasitics -for_timing
slack_line "Fixed"
foreach scene {slow_shift fast_shift} {
  set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $scene]
  set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -scenes $scene]
  puts [format "Fixed slack %s: setup %.3f, hold %.3f ns" $scene \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}
report_tns -max
report_tns -min

write_db $layout_dir/8_fix.odb
write_def $layout_dir/8_fix.def
write_verilog -remove_cells $filler_cells $layout_dir/8_fix.v
