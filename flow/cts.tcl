source flow/settings.tcl
set_thread_count $thread_count

# CLOCK TREE SETTINGS

set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
# The fanout limit of 8 binds clock nets too. Leaves take seven registers so
# that an SRAM clock pin can join any leaf afterwards.
set cts_cluster_size 7
set cts_max_skew 0.25
set cts_max_slew 0.20
set sram_clock_pins {A_CLK B_CLK}
set capture_leaf_extra 2.8         ;# read capture leaf over the clk_sdram mean, slow corner
set capture_group_size 8
set capture_driver sg13g2_buf_4
set capture_delay_cell sg13g2_dlygate4sd3_1
set capture_chain_limit 12
set pad_delay_cell sg13g2_dlygate4sd3_1
set pad_delay_estimate 0.8         ;# slow-corner delay of one cell, until measured
set small_tree_registers 10
set small_tree_buffer sg13g2_buf_4
set setup_margin 0.0
set hold_margin 0.1                ;# SRAM inputs need it at the fast corner
set max_clock_fanout 8
set scan_feed_buffer sg13g2_buf_16
set scan_feed_reach 1200.0          ;# um from the clk_core pad

# DESIGN AND CORNERS

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $layout_dir/6_place.odb
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pads [pad_names $block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[[$iterm getMTerm] getName] in $::sram_clock_pins}]
  }
  return [expr {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}}]
}

# Nets of a clock below the given net through repeaters, each with the parity
# of the inversions on the way.
proc tree_nets {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      set next_parity [expr {($parity + [string match sg13g2_inv_* [[$inst getMaster] getName]]) % 2}]
      lappend found [list $next $next_parity]
      lappend queue [list $next $next_parity]
    }
  }
  return $found
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# FORWARDED CLOCK AND DELAY LINE

# sdram_clk leaves from the clk_sdram pad ahead of the tree, and the display
# delay line keeps its fixed cells.
set sdram_clock_pad [$block findInst [dict get $pads u_pad_clk_sdram]]
set sdram_clock_net [[$sdram_clock_pad findITerm p2c] getNet]
set forward_pin [[$block findInst [dict get $pads u_pad_sdram_clk]] findITerm c2p]
set delay_line [get_cells -quiet u_scanout.u_display.u_clock_delay.*]
if {[llength $delay_line]} {
  set_dont_touch $delay_line
}

# SCAN CLOCK FEED

# In test mode clk_core reaches the test input of every clock mux, some of
# them 2 mm away. Left to repair, that net got one small buffer after the
# tree, and the slow edge it gave the pixel mux cost the display's scan
# outputs over a nanosecond in shift. The test inputs get a strong buffer at
# the pad, and the far ones a second buffer among them.
set scan_clock_pad [$block findInst [dict get $pads u_pad_clk_core]]
set scan_clock_pin [$scan_clock_pad findITerm p2c]
lassign [$scan_clock_pin getAvgXY] ok pad_x pad_y
set near_pins {}
set far_pins {}
set far_x 0
set far_y 0
foreach iterm [[$scan_clock_pin getNet] getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A1"} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  if {abs($x - $pad_x) + abs($y - $pad_y) > $scan_feed_reach * $dbu} {
    lappend far_pins [pin_name $iterm]
    incr far_x $x
    incr far_y $y
  } else {
    lappend near_pins [pin_name $iterm]
  }
}
set feed_buffers {}
if {[llength $far_pins]} {
  set far_location [list [expr {double($far_x) / [llength $far_pins] / $dbu}] [expr {double($far_y) / [llength $far_pins] / $dbu}]]
  set far_buffer [insert_buffer -buffer_cell $scan_feed_buffer -load_pins $far_pins -location $far_location \
    -buffer_name scan_clock_feed_far -net_name scan_clock_feed_far_net]
  lappend feed_buffers $far_buffer
  lappend near_pins [get_full_name $far_buffer]/A
}
lappend feed_buffers [insert_buffer -buffer_cell $scan_feed_buffer -load_pins $near_pins \
  -location [list [expr {double($pad_x) / $dbu}] [expr {double($pad_y) / $dbu}]] \
  -buffer_name scan_clock_feed -net_name scan_clock_feed_net]
set_dont_touch $feed_buffers
puts "Scan clock feed: [llength $far_pins] far and [expr {[llength $near_pins] - min(1, [llength $far_pins])}] near clock mux test inputs"

# CLOCK ROOTS

# Trees start at the clock mux outputs and the clock gate outputs. From the
# clock sources the tree builder would follow clk_core into the test input of
# every mux and build one tree for all domains.
set clock_roots {}
foreach clock [get_clocks -quiet {clk_core clk_sdram clk_pixel clk_host clk_ring}] {
  foreach source [get_property $clock sources] {
    foreach pad_iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
      set pad [$pad_iterm getInst]
      if {![[$pad getMaster] isPad]} {
        continue
      }
      foreach load [[[$pad findITerm p2c] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "A0"} {
          lappend clock_roots [[[$load getInst] findITerm X] getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    lappend clock_roots [[$inst findITerm GCLK] getNet]
  }
}

# SRAM CLOCK PINS

# The SRAM clock pins are taken off their nets for the tree builder, which
# would otherwise put them on a macro tree of their own ahead of the
# registers, and are hung on a leaf of the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off for the tree: [llength $sram_pins]"

# CLOCK TREES

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Mean slow-corner latency of the register clock pins on the tree below a net.
proc tree_mean {root} {
  set total 0.0
  set count 0
  foreach tree_entry [tree_nets $root] {
    foreach load [[lindex $tree_entry 0] getITerms] {
      if {[is_clock_sink $load] && ![[[$load getInst] getMaster] isBlock]} {
        set total [expr {$total + [arrival $load]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set gate_nets {}
set mux_nets {}
foreach net $clock_roots {
  if {[[[[net_driver $net] getInst] getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    lappend gate_nets $net
  } else {
    lappend mux_nets $net
  }
}

# The trees behind the clock gates are built first. The tree builder balances
# a clock gate like a register, so each gate is then taken off its root and
# hung after the root tree is built, at the level that makes up for the delay
# of the gate and its own tree. That delay is measured twice, since it
# depends on the edge at the gate input.
set gates {}
if {[llength $gate_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $gate_nets { $net getName }] \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew
  foreach net $gate_nets {
    set clock_pin [[[net_driver $net] getInst] findITerm CLK]
    lappend gates [list $clock_pin [$clock_pin getNet] $net]
    $clock_pin disconnect
  }
}

clock_tree_synthesis -clk_nets [lmap net $mux_nets { $net getName }] \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew

foreach entry $gates {
  lassign $entry clock_pin root gated
  lassign [$clock_pin getAvgXY] ok pin_x pin_y
  $clock_pin connect $root
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set behind [expr {[tree_mean $gated] - [arrival $clock_pin]}]
    set target [expr {[tree_mean $root] - $behind}]
    set best $root
    set best_score ""
    foreach tree_entry [tree_nets $root] {
      lassign $tree_entry net parity
      set driver [net_driver $net]
      if {$parity || $driver eq "" || ([sink_count $net] >= 8 && $net ne [$clock_pin getNet])} {
        continue
      }
      lassign [$driver getAvgXY] ok x y
      # Each 100 um of wire to the gate weighs like 50 ps of error.
      set score [expr {abs([arrival $driver] - $target) + 0.0005 * (abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$best_score eq "" || $score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best
  }
  estimate_parasitics -placement
  puts [format "Clock gate: %s on %s, its registers at %.2f ns against %.2f ns on the root tree" \
    [[$clock_pin getInst] getName] [$best getName] [tree_mean $gated] [tree_mean $root]]
}

# The forwarded clock is joined again to the pad if the tree builder put a
# repeater between them.
if {[$forward_pin getNet] ne $sdram_clock_net} {
  set old_net [$forward_pin getNet]
  $forward_pin disconnect
  $forward_pin connect $sdram_clock_net
  puts "Forwarded clock: u_pad_sdram_clk joined back to [$sdram_clock_net getName] from [$old_net getName]"
}

# SRAMS ON THE REGISTER TREE

# Each pin joins the nearest leaf of its own clock that has room and the
# right polarity. A clock net without registers keeps the SRAM alone.
foreach entry $sram_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach tree_entry [tree_nets $root] {
    lassign $tree_entry net parity
    if {$parity} {
      continue
    }
    set registers 0
    foreach load [$net getITerms] {
      if {[is_clock_sink $load]} { incr registers }
    }
    if {$registers == 0 || [sink_count $net] >= 8} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
  puts [format "SRAM clock: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# WIDE LEAVES

# The tree builder stops at a repeater that synthesis put ahead of registers,
# such as the inverter of the display's falling-edge registers, and leaves
# all its registers on it. Such a repeater is copied, and the registers are
# shared out among the copies by location.
foreach root $clock_roots {
  foreach tree_entry [tree_nets $root] {
    set net [lindex $tree_entry 0]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set driver [net_driver $net]
    if {[llength $loads] <= $max_clock_fanout || $driver eq "" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    set output_name [[$driver getMTerm] getName]
    set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set ordered [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [$iterm getAvgXY] 1] }]]
    for {set group 1} {$group < $groups} {incr group} {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$group"]
      set copy_net [odb::dbNet_create $block "[$net getName]_copy_$group"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm $output_name] connect $copy_net
      set sum_x 0
      set sum_y 0
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
    }
    puts "Wide leaf: [$inst getName] drove [llength $loads] clock pins, now $groups copies"
  }
}

# SMALL CLOCKS

# The tree builder can leave a clock of a few registers without a tree, which
# sign-off refuses, so such a net gets one buffer.
foreach root $clock_roots {
  foreach tree_entry [tree_nets $root] {
    set net [lindex $tree_entry 0]
    set registers 0
    set repeaters 0
    foreach load [$net getITerms] {
      if {[is_clock_sink $load]} { incr registers }
      if {[$load isInputSignal] && [is_repeater [$load getInst]]} { incr repeaters }
    }
    set driver [net_driver $net]
    if {$registers > 0 && $registers <= $small_tree_registers && $repeaters == 0 && $driver ne ""
        && ![is_repeater [$driver getInst]]} {
      insert_buffer -net [$net getName] -buffer_cell $small_tree_buffer \
        -buffer_name clock_root_buffer -net_name clock_root_net
      puts "Small clock tree: one buffer on [$net getName] ($registers registers)"
    }
  }
}

# READ CAPTURE LEAF

# The capture flops are the registers whose data come straight from a
# sdram_dq pad through repeaters at most.
set capture_flops {}
dict for {key name} $pads {
  if {![regexp {^u_pad_sdram_dq_\d+$} $key]} {
    continue
  }
  set queue [list [[[$block findInst $name] findITerm p2c] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater $inst]} {
        lappend queue [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [string match *u_sdram_phy* [$inst getName]]} {
        lappend capture_flops $inst
      }
    }
  }
}
if {[llength $capture_flops] != 16} {
  error "Found [llength $capture_flops] read capture flops in u_sdram_phy, expected 16"
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc capture_latency {flops} {
  return [mean_latency [lmap flop $flops { string cat [$flop getName] /CLK }]]
}

estimate_parasitics -placement
set capture_names [lmap flop $capture_flops { $flop getName }]
set sdram_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk_sdram] -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[$inst getName] ni $capture_names && ![[$inst getMaster] isBlock]} {
    lappend sdram_pins [get_full_name $pin]
  }
}
set tree_mean [mean_latency $sdram_pins]

# The flops are taken in groups of at most eight by location. Each group gets
# a buffer at its flops and a chain of delay cells ahead of it, grown until
# the group is late enough.
set ordered [lsort -integer -index 1 [lmap flop $capture_flops { list $flop [lindex [$flop getLocation] 1] }]]
set chains 0
for {set first 0} {$first < [llength $ordered]} {incr first $capture_group_size} {
  set group [lmap entry [lrange $ordered $first [expr {$first + $capture_group_size - 1}]] { lindex $entry 0 }]
  set leaf [[[lindex $group 0] findITerm CLK] getNet]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ne $leaf} {
      $clock_pin disconnect
      $clock_pin connect $leaf
    }
    lappend pins [$flop getName]/CLK
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
  set head [insert_buffer -buffer_cell $capture_driver -load_pins $pins -location $location \
    -buffer_name capture_leaf_buffer_$chains -net_name capture_leaf_net_$chains]
  set stages 0
  estimate_parasitics -placement
  while {[capture_latency $group] - $tree_mean < $capture_leaf_extra} {
    if {$stages == $capture_chain_limit} {
      error "Read capture leaf $chains reaches only [format %.2f [expr {[capture_latency $group] - $tree_mean}]] ns"
    }
    set head [insert_buffer -buffer_cell $capture_delay_cell -load_pins [list [get_full_name $head]/A] \
      -location $location -buffer_name capture_leaf_delay_$chains -net_name capture_leaf_delay_net_$chains]
    incr stages
    estimate_parasitics -placement
  }
  puts [format "Read capture leaf %d: %d flops, %d delay cells, %.2f ns over the clk_sdram mean of %.2f ns" \
    $chains [llength $group] $stages [expr {[capture_latency $group] - $tree_mean}] $tree_mean]
  set_dont_touch [get_cells capture_leaf_*]
  incr chains
}

# LANE RAM CLOCK SCHEDULE

# A grade of the chip may skew the lanes' RAM clocks against their registers
# (flow/hamlet_fbdec_130.tcl). The tile RAM read leaves a few tenths of a
# nanosecond for skew, so each tile RAM clock pin moves to an earlier net of
# its lane's tree and its read capture flops get late leaves of their own,
# which the stage after them pays for. The table RAM is clocked late, which
# gives the code loop into its address the time that its read side spares.
# The means are taken before anything moves.
if {$clock_schedule} {
  proc lane_instance {lane name} {
    return [[ord::get_db_block] findInst [get_full_name [get_cells "u_lane\[$lane\].u_decode.$name"]]]
  }

  proc lane_root {lane} {
    return [[[lane_instance $lane u_clock_gate.u_cell] findITerm GCLK] getNet]
  }

  # Delay cells go ahead of a buffer that drives the pins, until their mean
  # latency is at least the target.
  proc late_feed {pins location target name} {
    set head [insert_buffer -buffer_cell $::capture_driver -load_pins $pins -location $location \
      -buffer_name ${name}_buffer -net_name ${name}_net]
    set stages 0
    estimate_parasitics -placement
    while {[mean_latency $pins] < $target} {
      if {$stages == $::capture_chain_limit} {
        error "$name reaches only [format %.2f [mean_latency $pins]] ns against [format %.2f $target] ns"
      }
      set head [insert_buffer -buffer_cell $::schedule_delay_cell -load_pins [list [get_full_name $head]/A] \
        -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
      incr stages
      estimate_parasitics -placement
    }
    set_dont_touch [get_cells ${name}_*]
    return $stages
  }

  estimate_parasitics -placement
  set lane_count [llength [get_cells u_lane*.u_decode.u_clock_gate.u_cell]]
  set lane_means {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend lane_means [tree_mean [lane_root $lane]]
  }

  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set root [lane_root $lane]
    set lane_mean [lindex $lane_means $lane]

    # tile RAM clock ahead of the lane
    set tile_pin [[lane_instance $lane u_tile_ram.u_macro] findITerm A_CLK]
    lassign [$tile_pin getAvgXY] ok pin_x pin_y
    set target [expr {$lane_mean - $tile_ram_clock_lead}]
    set best ""
    set best_score ""
    foreach tree_entry [tree_nets $root] {
      lassign $tree_entry net parity
      set driver [net_driver $net]
      if {$parity || $driver eq "" || ([sink_count $net] >= 8 && $net ne [$tile_pin getNet])} {
        continue
      }
      lassign [$driver getAvgXY] ok x y
      # Each 100 um of wire to the pin weighs like 50 ps of error.
      set score [expr {abs([arrival $driver] - $target) + 0.0005 * (abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$best_score eq "" || $score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    $tile_pin disconnect
    $tile_pin connect $best
    estimate_parasitics -placement
    puts [format "Tile RAM clock, lane %d: on %s at %.2f ns against the lane's mean of %.2f ns" \
      $lane [$best getName] [arrival $tile_pin] $lane_mean]

    # late leaves of the tile RAM's capture flops
    # The flops lie along the RAM's data pins, so they are grouped by x. Each
    # group hangs on whichever of its leaves has its driver nearest the
    # group: with the leaf of its lowest flop, one leaf drove a capture
    # buffer 460 um away and broke the clock slew limit at the typical corner
    # (run r24).
    set flops [lmap cell [get_cells [string map [list @ $lane] $tile_capture_pattern]] { $block findInst [get_full_name $cell] }]
    set ordered [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 0] }]]
    set leaves 0
    set delays 0
    for {set first 0} {$first < [llength $ordered]} {incr first $capture_group_size} {
      set group [lmap entry [lrange $ordered $first [expr {$first + $capture_group_size - 1}]] { lindex $entry 0 }]
      set sum_x 0
      set sum_y 0
      foreach flop $group {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      set leaf ""
      set leaf_distance ""
      foreach flop $group {
        set net [[$flop findITerm CLK] getNet]
        lassign [[net_driver $net] getAvgXY] ok x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$leaf_distance eq "" || $distance < $leaf_distance} {
          set leaf $net
          set leaf_distance $distance
        }
      }
      set pins {}
      foreach flop $group {
        set clock_pin [$flop findITerm CLK]
        if {[$clock_pin getNet] ne $leaf} {
          $clock_pin disconnect
          $clock_pin connect $leaf
        }
        lappend pins [$flop getName]/CLK
      }
      set location [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
      incr delays [late_feed $pins $location [expr {$lane_mean + $tile_capture_lag}] tile_capture_${lane}_$leaves]
      incr leaves
    }
    puts [format "Tile RAM capture, lane %d: %d flops on %d late leaves with %d delay cells, %.2f ns against %.2f ns" \
      $lane [llength $flops] $leaves $delays [mean_latency [lmap flop $flops { string cat [$flop getName] /CLK }]] $lane_mean]

    # table RAM clock behind the lane
    set table_ram [lane_instance $lane u_table_ram.u_macro]
    lassign [[$table_ram findITerm A_CLK] getAvgXY] ok pin_x pin_y
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 10.0}]]
    set pins [list "[$table_ram getName]/A_CLK"]
    set delays [late_feed $pins $location [expr {$lane_mean + $table_ram_clock_lag}] table_clock_$lane]
    puts [format "Table RAM clock, lane %d: %d delay cells, %.2f ns against the lane's mean of %.2f ns" \
      $lane $delays [mean_latency $pins] $lane_mean]
  }
}

detailed_placement
global_connect

# CONSTRAINTS WITH THE TREE

# The functional constraints get a mode of their own, so that the shift
# constraints below can be read beside them.
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
estimate_parasitics -placement

puts "Before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR

repair_timing -setup -setup_margin $setup_margin
if {$hold_branch_gap ne ""} {
  source flow/hold_branches.tcl
  hold_on_branches fast $hold_margin $hold_branch_gap $hold_branch_end_slack -placement
  set protected_nets [protect_setup_nets $hold_protect_slack]
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# SHIFT MODE HOLD

# Chain links and the chain heads from host_data are timed only in shift,
# where clk_scan drives every tree, so hold is repaired under the shift
# constraints as well.
read_sdc -mode shift $shift_sdc_file
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
estimate_parasitics -placement
if {$hold_branch_gap ne ""} {
  hold_on_branches fast_shift $hold_margin $hold_branch_gap $hold_branch_end_slack -placement
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {$hold_branch_gap ne ""} {
  unset_dont_touch $protected_nets
}
set_scene slow

# SDRAM DATA PADS

# Hold repair leaves the paths into the bidirectional sdram_dq pads, so their
# data and enable pins get delay cells by hand while hold at the pad misses
# the margin and setup has room for one more cell. The fast corner needs
# about 2.6 times the delay that the slow corner can spare, so the window may
# not close, and what is left is reported.
proc port_slack {pin port delay_type} {
  set worst "none"
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay $delay_type -through [get_pins $pin] -to $port \
      -scenes $corner -group_path_count 1]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

set pad_delays 0
dict for {key name} $pads {
  if {![regexp {^u_pad_sdram_dq_(\d+)$} $key -> bit]} {
    continue
  }
  set port [get_ports "sdram_dq\[$bit\]"]
  foreach pad_pin {c2p c2p_en} {
    set load [pin_name [[$block findInst $name] findITerm $pad_pin]]
    set cost $pad_delay_estimate
    set last_setup ""
    while {1} {
      estimate_parasitics -placement
      set hold [port_slack $load $port min]
      set setup [port_slack $load $port max]
      if {$last_setup ne ""} {
        set cost [expr {$last_setup - $setup}]
      }
      if {$hold eq "none" || $hold >= $hold_margin} {
        break
      }
      if {$setup eq "none" || $setup - $cost < $setup_margin} {
        puts [format "SDRAM data pad: %s keeps a hold slack of %.3f ns, with %.3f ns of setup left" $load $hold $setup]
        break
      }
      set delay [insert_buffer -buffer_cell $pad_delay_cell -load_pins [list $load] \
        -buffer_name dq_pad_delay_$bit -net_name dq_pad_delay_net_$bit]
      set_dont_touch $delay
      set last_setup $setup
      incr pad_delays
    }
  }
}
puts "SDRAM data pads: $pad_delays delay cells"

detailed_placement
check_placement -verbose
global_connect

# REPORTS

estimate_parasitics -placement
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $corner -to $clock]
    set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -scenes $corner -to $clock]
    puts [format "Slack %s %s: setup %s, hold %s ns" $corner [get_name $clock] \
      [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}] \
      [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]]
  }
}
foreach scene {slow_shift fast_shift} {
  set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $scene]
  set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -scenes $scene]
  puts [format "Slack %s: setup %s, hold %s ns" $scene \
    [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}] \
    [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]]
}
report_tns -max
report_tns -min
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $layout_dir/7_cts.odb
write_def $layout_dir/7_cts.def
