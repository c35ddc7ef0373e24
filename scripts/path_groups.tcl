source flow/settings.tcl
set_thread_count $thread_count

# REPORT SETTINGS

set report_db [expr {[info exists ::env(PATH_REPORT_DB)] ? $::env(PATH_REPORT_DB) : "$layout_dir/7_cts.odb"}]
set report_file [expr {[info exists ::env(PATH_REPORT)] ? $::env(PATH_REPORT) : "$layout_dir/path_groups.rpt"}]
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# DESIGN, BOTH MODES

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $report_db
set block [ord::get_db_block]
set ::clock_tree_built [expr {![string match *6_place* $report_db]}]
set_mode func
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
set_scene slow
set_extraction_rules_file $rc_rules

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing
  set wires "extracted routes"
} elseif {[string match *8_1_global* $report_db]} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  # The same wire model as the placement stage's own report.
  if {!$::clock_tree_built} {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
  }
  estimate_parasitics -placement
  set wires "placement estimates"
}

# PATH GROUPS
# Each group is a named set of paths. The worst path of each is written in full and the slack of every lane is
# listed apart, since the lanes sit in bands of their own.
set channel [open $report_file w]
puts $channel "Path groups of $report_db, $wires, clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"
puts $channel ""

proc worst {scene delay_type args} {
  set paths [find_timing_paths -path_delay $delay_type -group_path_count 1 -sort_by_slack -scenes $scene {*}$args]
  if {![llength $paths]} {
    return [list "none" {}]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] $path]
}

proc group {title scene delay_type args} {
  lassign [worst $scene $delay_type {*}$args] slack path
  puts $::channel [format "GROUP %-44s %-10s %-5s slack %s" $title $scene $delay_type $slack]
  puts [format "Path group %s, %s %s: %s ns" $title $scene $delay_type $slack]
  return $path
}

proc lane_groups {title scene delay_type from_pattern to_pattern} {
  for {set lane 0} {$lane < 3} {incr lane} {
    set arguments {}
    if {$from_pattern ne ""} {
      lappend arguments -from [get_pins [string map [list @ $lane] $from_pattern]]
    }
    if {$to_pattern ne ""} {
      lappend arguments -to [get_pins [string map [list @ $lane] $to_pattern]]
    }
    group "$title, lane $lane" $scene $delay_type {*}$arguments
  }
}

set tile_out "u_lane\[@\].u_decode.u_tile_ram.u_macro/A_DOUT*"
set tile_in "u_lane\[@\].u_decode.u_tile_ram.u_macro/A_*"
set table_out "u_lane\[@\].u_decode.u_table_ram.u_macro/A_DOUT*"
set table_address "u_lane\[@\].u_decode.u_table_ram.u_macro/A_ADDR*"
set table_in "u_lane\[@\].u_decode.u_table_ram.u_macro/A_*"

lane_groups "tile RAM read" slow max $tile_out ""
lane_groups "tile RAM inputs" slow max "" $tile_in
lane_groups "tile RAM inputs" fast min "" $tile_in
lane_groups "code loop to table RAM address" slow max "" $table_address
lane_groups "table RAM inputs" fast min "" $table_in
lane_groups "table RAM read" slow max $table_out ""

set delta_nets [get_nets -quiet -hierarchical {*delta_red* *delta_green* *delta_blue* *delta_pixel*}]
if {[llength $delta_nets]} {
  group "delta channels and clamp" slow max -through $delta_nets
} else {
  puts $channel "GROUP delta channels and clamp: no delta channel nets found"
}

set core [get_clocks clk_core]
set others [get_clocks {clk_sdram clk_pixel clk_host clk_ring}]
group "clk_core within" slow max -from $core -to $core
group "crossings from clk_core" slow max -from $core -to $others
group "crossings into clk_core" slow max -from $others -to $core
group "clk_core hold" fast min -from $core -to $core
group "SDRAM read capture" slow max -to [get_pins u_sdram_phy.capture_reg*/D]
group "SDRAM read capture" fast min -to [get_pins u_sdram_phy.capture_reg*/D]
group "shift" slow_shift max
group "shift" fast_shift min
set late_scan_pins [get_pins -quiet u_sdram_phy.capture_reg*/SCD]
if {[info exists ::late_capture_pattern]} {
  lappend late_scan_pins {*}[get_pins -quiet $::late_capture_pattern/SCD]
}
if {[llength $late_scan_pins]} {
  group "shift into late leaves" fast_shift min -to $late_scan_pins
}

# WORST PATHS IN FULL

close $channel
foreach {title scene delay_type arguments} [list \
    "tile RAM read" slow max [list -from [get_pins [string map {@ *} $tile_out]]] \
    "code loop to table RAM address" slow max [list -to [get_pins [string map {@ *} $table_address]]] \
    "clk_core within" slow max [list -from $core -to $core] \
    "clk_core hold" fast min [list -from $core -to $core] \
    "shift hold" fast_shift min {}] {
  set channel [open $report_file a]
  puts $channel "\nPATH $title, $scene $delay_type"
  close $channel
  report_checks -path_delay $delay_type -scenes $scene {*}$arguments -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_file
}
