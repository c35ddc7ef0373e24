# usage: tclsh scripts/check_sdc_period.tcl FUNC_SDC CORE_PERIOD [OTHER_CORE_PERIOD ...]
lassign $argv sdc_file core_period
set other_periods [lrange $argv 2 end]
if {$sdc_file eq "" || ![string is double -strict $core_period]} {
  puts stderr "usage: tclsh scripts/check_sdc_period.tcl FUNC_SDC CORE_PERIOD \[OTHER_CORE_PERIOD ...\]"
  exit 2
}
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

# TEXT
# A hand-off SDC names no core period but its own.
set channel [open $sdc_file]
set text [read $channel]
close $channel
foreach other $other_periods {
  if {[regexp -line "(^|\[^0-9.\])[string map {. \\.} $other](\[^0-9\]|\$)" $text match]} {
    fail "the SDC holds $other, the core period of another level"
  }
}

# EVALUATION
# The SDC runs in an interpreter of its own, in which the constraint commands only record their arguments and
# the object queries return tagged names. No environment variable reaches it, so the file must stand alone.
set sdc [interp create]
$sdc eval {
  array unset ::env
  set ::calls {}
  proc record {command arguments} {
    lappend ::calls [list $command $arguments]
    return {}
  }
  foreach query {get_ports get_clocks get_pins get_cells get_nets all_clocks all_inputs all_outputs all_registers} {
    proc $query {args} "return \[list $query \[lindex \$args end\]\]"
  }
  proc get_full_name {object} {
    return [lindex $object end]
  }
  proc source {file} {
    error "the hand-off SDC still sources $file"
  }
  proc unknown {command args} {
    record $command $args
  }
}
if {[catch {$sdc eval [list uplevel #0 $text]} message]} {
  fail "the SDC does not run on its own: $message"
  exit 1
}
set calls [$sdc eval {set ::calls}]

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} {
    return ""
  }
  return [lindex $arguments [expr {$index + 1}]]
}
proc same {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

# CLOCK PERIODS
set periods [dict create]
foreach call $calls {
  lassign $call command arguments
  if {$command eq "create_clock"} {
    dict set periods [option $arguments -name] [option $arguments -period]
  }
}
if {![dict exists $periods clk_core]} {
  fail "no clk_core clock"
  exit 1
}
set found [dict get $periods clk_core]
if {![same $found $core_period]} {
  fail "clk_core has a period of $found ns, not $core_period"
}
puts "clock clk_core period $found"

# SETUP UNCERTAINTY
set uncertainty ""
foreach call $calls {
  lassign $call command arguments
  if {$command eq "set_clock_uncertainty" && "-setup" in $arguments && [lindex $arguments end] eq {get_clocks clk_core}} {
    set uncertainty [lindex $arguments end-1]
  }
}
set expected [format %.3f [expr {0.03 * $core_period}]]
if {$uncertainty eq "" || ![same $uncertainty $expected]} {
  fail "clk_core setup uncertainty is '$uncertainty', not $expected (3% of the period)"
}
puts "clock clk_core setup uncertainty $uncertainty"

# CROSSING BOUNDS
# Every bound between clk_core and another clock is the shorter of the two periods.
set crossings 0
foreach call $calls {
  lassign $call command arguments
  if {$command ne "set_max_delay"} {
    continue
  }
  set from [option $arguments -from]
  set to [option $arguments -to]
  if {[lindex $from 0] ne "get_clocks" || [lindex $to 0] ne "get_clocks"} {
    continue
  }
  set source [lindex $from 1]
  set destination [lindex $to 1]
  if {"clk_core" ni [list $source $destination]} {
    continue
  }
  set other [expr {$source eq "clk_core" ? $destination : $source}]
  if {![dict exists $periods $other]} {
    fail "crossing bound between clk_core and $other, which has no period"
    continue
  }
  set bound [lindex $arguments 0]
  set expected [expr {min($core_period, [dict get $periods $other])}]
  if {![same $bound $expected]} {
    fail "crossing $source to $destination bounded at $bound ns, not $expected"
  }
  incr crossings
}
set expected_crossings [expr {2 * ([dict size $periods] - 1)}]
if {$crossings != $expected_crossings} {
  fail "$crossings crossing bounds with clk_core, not $expected_crossings"
}
puts "crossing bounds with clk_core $crossings"

# RESET ASSERTION BOUND
set reset_bound ""
foreach call $calls {
  lassign $call command arguments
  if {$command eq "set_max_delay" && [option $arguments -from] eq {get_ports rst_n}} {
    set reset_bound [lindex $arguments 0]
  }
}
if {$reset_bound eq "" || ![same $reset_bound $core_period]} {
  fail "rst_n assertion bound is '$reset_bound', not $core_period"
}
puts "rst_n assertion bound $reset_bound"

if {[llength $failures] > 0} {
  puts "SDC PERIOD FAIL $sdc_file: [llength $failures] failures"
  exit 1
}
puts "SDC PERIOD PASS $sdc_file: core period $core_period"
