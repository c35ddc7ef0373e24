# HOLD ON SHORT BRANCHES

# Hold repair pads the net that drives a failing end, which every path to that
# end shares. Where the end has less than end_slack of setup slack, as on the
# code loop into the table RAM address, the delay goes instead before the last
# pin of the hold path, seen from the end, whose setup slack is at least gap
# above that of the end, so that no path near the end's worst shares it. The
# ends left over go to the normal hold repair. On extracted routes the new
# cells are timed without wires (estimate empty).
proc hold_on_branches {scene hold_margin gap end_slack estimate} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < $end_slack} {
      lappend ends $pin
    }
  }

  set inserted 0
  set left 0
  foreach pin $ends {
    set branch_slack [expr {[get_property $pin slack_max] + $gap}]
    for {set round 0} {$round < $::hold_branch_rounds} {incr round} {
      set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1] 0]
      if {$path eq "" || [get_property $path slack] >= $hold_margin} {
        break
      }
      set points [get_property $path points]
      set target ""
      for {set index [expr {[llength $points] - 2}]} {$index > 0} {incr index -1} {
        set point_pin [get_property [lindex $points $index] pin]
        if {[get_property $point_pin direction] ne "input" || [get_property $point_pin slack_max] < $branch_slack} {
          continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $point_pin instance]]]
        if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
          set target $point_pin
          break
        }
      }
      if {$target eq ""} {
        incr left
        break
      }
      insert_buffer -buffer_cell $::hold_branch_cell -load_pins [list [get_full_name $target]] \
        -buffer_name hold_branch -net_name hold_branch_net
      incr inserted
      if {$estimate ne ""} {
        estimate_parasitics $estimate
      }
    }
  }
  puts "Hold on branches: $inserted delay cells for [llength $ends] ends on setup-critical nets, $left with no branch"
}

# Nets whose driver has less than the given setup slack through it, and
# those drivers, are kept from the hold repair that follows, so that it pads
# and sizes only where no such path passes. Marking the nets alone did not
# stop the route fix from sizing a buffer on them into a delay cell. What
# was dont_touch before stays out of the list, so that the caller can clear
# the list afterwards.
proc protect_setup_nets {slack} {
  set nets {}
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set driver [$iterm getInst]
        if {[get_property $pin slack_max] < $slack} {
          if {![$net isDoNotTouch]} {
            lappend nets [$net getName]
          }
          if {![$driver isDoNotTouch] && ![$driver isFixed]} {
            lappend drivers [$driver getName]
          }
        }
        break
      }
    }
  }
  set protected [concat [get_nets $nets] [get_cells [lsort -unique $drivers]]]
  set_dont_touch $protected
  puts "Hold repair kept off [llength $nets] nets with under $slack ns of setup slack and their drivers"
  return $protected
}
