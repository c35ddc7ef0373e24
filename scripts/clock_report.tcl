source flow/settings.tcl
set_thread_count $thread_count

# REPORT SETTINGS

set report_db [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "$layout_dir/final.odb"}]
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set report_clocks {clk_core clk_sdram clk_pixel clk_host clk_ring}
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
set corner_suffix(typ) {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}

# DESIGN AT THREE CORNERS

define_corners slow typ fast
foreach corner {slow typ fast} {
  lassign $corner_suffix($corner) cell_suffix io_suffix sram_suffix
  read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
  read_liberty -corner $corner $kit_dir/sg13g2_io/lib/sg13g2_io_$io_suffix.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
}
read_db $report_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $rc_rules

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing
} else {
  puts "Warning: $report_db has no routed wires, so wires are estimated from the placement"
  estimate_parasitics -placement
}

# REGISTER CLOCK PINS

# A pin counts as on a tree when a buffer or inverter drives its net. The
# read capture registers hang on a leaf of their own, built late on purpose,
# and are reported apart from the rest of their clock.
proc pin_driver {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} { return [$load getInst] }
  }
  return ""
}

proc late_latency {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    error "No rising arrival of $clock at [get_full_name $pin] in corner $corner: $text"
  }
  return $late
}

set failures {}
set groups {}
foreach clock_name $report_clocks {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    lappend failures "$clock_name is not defined"
    continue
  }
  # The test inputs of the clock muxes lead clk_core to every register, so
  # pins are kept only where the clock arrives under the case analysis.
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {$clock_name in [lmap arriving [get_property $pin clocks] { get_name $arriving }]} {
      lappend pins $pin
    }
  }
  set on_tree {}
  set offset {}
  set bare 0
  foreach pin $pins {
    set driver [pin_driver $pin]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
      incr bare
    } elseif {[string match capture_leaf_* [$driver getName]]} {
      lappend offset $pin
    } else {
      lappend on_tree $pin
    }
  }
  if {![llength $pins]} {
    lappend failures "$clock_name reaches no register"
  } elseif {$bare} {
    lappend failures "$clock_name has no tree at $bare of [llength $pins] register clock pins"
  }
  lappend groups [list $clock_name $on_tree]
  if {[llength $offset]} {
    lappend groups [list "$clock_name capture leaf" $offset]
  }
}

# TABLE

puts "Clock trees of $report_db, rising-edge registers, late arrival"
puts [format "%-8s %-26s %7s %9s %9s %9s %9s" corner clock sinks "min ns" "mean ns" "max ns" "skew ns"]
foreach corner {slow typ fast} {
  foreach group $groups {
    lassign $group name pins
    if {![llength $pins]} {
      continue
    }
    set clock_name [lindex $name 0]
    set latencies [lmap pin $pins { late_latency $pin $corner $clock_name }]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "%-8s %-26s %7d %9.3f %9.3f %9.3f %9.3f" $corner $name [llength $pins] $low $mean $high \
      [expr {$high - $low}]]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "Clock tree missing: $failure"
  }
  error "[llength $failures] clocks without a complete tree"
}
