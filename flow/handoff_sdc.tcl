# Hand-off SDC of each mode, also written on its own (tclsh flow/handoff_sdc.tcl VIEW_FOLDER) before a level is
# routed.
if {![info exists view_dir]} {
  set view_dir [lindex $argv 0]
  file mkdir $view_dir
}

# Each mode's sign-off constraints are written with their source lines read
# in, so that the SDC views stand alone. The timing model is written from a
# func copy without the driving cells of the board, which would otherwise be
# counted into every arc of the model. The core period is written as the
# figure that this level was built for, not as the rule that chose it.
proc resolved_lines {file keep_drivers} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      lappend lines {*}[resolved_lines $sourced $keep_drivers]
    } elseif {[regexp {^\s*set core_period\s} $line]} {
      uplevel #0 $line
      lappend lines "set core_period $::core_period"
    } elseif {$keep_drivers || ![regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# The routed block is timed with propagated clocks, as sign-off reads it.
foreach mode {func shift} {
  set channel [open $view_dir/hamlet_fbdec_$mode.sdc w]
  puts $channel "# Routed block: propagated clocks\nset ::clock_tree_built 1\n"
  puts $channel [join [resolved_lines constraints/$mode.sdc 1] \n]
  close $channel
}
