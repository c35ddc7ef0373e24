source flow/settings.tcl
set_thread_count $thread_count

# FINISH SETTINGS

set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# DESIGN

foreach lib $slow_libs {
  read_liberty $lib
}
# The ECO names its own routed database.
set routed_db [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$layout_dir/8_fix.odb"}]
read_db $routed_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $rc_rules

# FINAL CHECKS

# Every check runs and is counted, the final views are written, and the
# stage fails afterwards if any check found a fault.
set faults {}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid $net: $message"
  }
}
set antennas [check_antennas -report_file $layout_dir/final_antenna.rpt]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set wiring [check_wiring]
if {$wiring > 0} {
  lappend faults "$wiring wiring faults"
}
detailed_route -check_only -output_drc $layout_dir/final_drc.rpt
set report [open $layout_dir/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers > 0} {
  lappend faults "$markers router markers, see $layout_dir/final_drc.rpt"
}

# FINAL VIEWS

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_cells $layout_dir/final.v
write_sdc $layout_dir/final.sdc

foreach fault $faults {
  puts "Final check failed: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] final checks failed"
}
