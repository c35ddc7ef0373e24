source flow/settings.tcl
set_thread_count $thread_count

# ECO SETTINGS

set start_db $::env(ECO_START)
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
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_end_iteration 64
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The clamp's paths are repaired to this slack, above the start layout's own
# worst at the slow corner, since sign-off read the clamp path 0.15 ns later
# than the layout's timer (r12).
set clamp_setup_margin 0.8
set clamp_repair_rounds 3

# Each channel of each lane: its bits of the delta pixel, and the sign bits of
# its reference and delta.
set channels {
  red   {15 11} delta_red   4
  green {10 5}  delta_green 5
  blue  {4 0}   delta_blue  4
}
set lane_count 3

# DESIGN AND CORNERS

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $start_db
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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  foreach candidate [list $escaped $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "ECO net $name is not in the signed-off database"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "ECO net [$net getName] has no driver"
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells start at the mean of the pins they join and are legalized below.
proc add_cell {name master_name locations} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "No cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set x 0
  set y 0
  foreach location $locations {
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set count [llength $locations]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

# Nets take a suffix, since a net and a cell of one name break netlist readers.
proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType SIGNAL
  return $net
}

# Only the new cells may move: every cell of the signed-off layout is locked
# while the placer runs, and gets its own status back afterwards.
proc legalize_new_cells {} {
  global_connect
  foreach entry $::fixed_cells {
    [lindex $entry 0] setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $::fixed_cells {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# The nets that lost or gained pins are routed again from scratch, the new
# nets for the first time.
proc route_again {nets name} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_route -start_incremental
  repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
  legalize_new_cells
  global_route -end_incremental
  detailed_route -output_drc $::layout_dir/${name}_drc.rpt \
    -bottom_routing_layer $::bottom_signal_layer -top_routing_layer $::top_signal_layer \
    -droute_end_iter $::route_end_iteration -verbose 1
  check_antennas -report_file $::layout_dir/${name}_antenna.rpt
}

proc slack_report {label} {
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $corner -to $clock]
      set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -scenes $corner -to $clock]
      puts [format "%s slack %s %s: setup %s, hold %s ns" $label $corner [get_name $clock] \
        [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}] \
        [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]]
    }
  }
}

# START TIMING

extract_parasitics -for_timing
slack_report "Start"

# FILLERS OUT

remove_fillers
global_route -start_incremental
set fixed_cells {}
foreach inst [$block getInsts] {
  lappend fixed_cells [list $inst [$inst getPlacementStatus]]
}

# CLAMP CELLS
# A channel can only rise above its maximum when the delta is positive and
# the reference's sign bit is set, and only fall below zero when the delta is
# negative and the reference's sign bit is clear. The sum's sign bit then
# tells whether it did, so it selects each clamped bit in one mux, which keeps
# the late sum off any other gate:
#   over    = reference_msb & !delta_msb
#   under_n = !(!reference_msb & delta_msb)
#   msb     = sum_msb ? under_n : over
#   bit     = sum_msb ? (sum_bit & under_n) : (sum_bit | over)
set added_cells {}
set touched_nets {}
set moved_loads 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set prefix "u_lane\[$lane\].u_decode"
  foreach {channel range delta_bus delta_msb} $channels {
    lassign $range msb lsb
    set tag "eco_clamp_${lane}_${channel}"
    set reference_net [find_net "$prefix.reference_pixel\[$msb\]"]
    set delta_net [find_net "$prefix.$delta_bus\[$delta_msb\]"]
    set sum_msb_net [find_net "$prefix.delta_pixel\[$msb\]"]

    # Loads of the wrapped sum, before any clamp cell joins it
    array unset loads
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      set sum_net($bit) [find_net "$prefix.delta_pixel\[$bit\]"]
      set loads($bit) {}
      foreach iterm [$sum_net($bit) getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads($bit) $iterm
        }
      }
      if {[llength $loads($bit)] == 0} {
        error "ECO net [$sum_net($bit) getName] has no load"
      }
    }

    set sign_locations [list \
      [iterm_location [net_driver $reference_net]] \
      [iterm_location [net_driver $delta_net]]]
    set over_net [add_net "${tag}_over"]
    set under_n_net [add_net "${tag}_under_n"]

    set over [add_cell "${tag}_over" sg13g2_nor2b_1 $sign_locations]
    [$over findITerm A] connect $delta_net
    [$over findITerm B_N] connect $reference_net
    [$over findITerm Y] connect $over_net

    set under [add_cell "${tag}_under_n" sg13g2_nand2b_1 $sign_locations]
    [$under findITerm A_N] connect $reference_net
    [$under findITerm B] connect $delta_net
    [$under findITerm Y] connect $under_n_net
    lappend touched_nets $reference_net $delta_net

    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      set locations [list [iterm_location [net_driver $sum_net($bit)]]]
      foreach iterm $loads($bit) {
        lappend locations [iterm_location $iterm]
      }
      set clamped_net [add_net "${tag}_bit_$bit"]
      set select [add_cell "${tag}_bit_$bit" sg13g2_mux2_1 $locations]
      [$select findITerm S] connect $sum_msb_net
      [$select findITerm X] connect $clamped_net
      if {$bit == $msb} {
        [$select findITerm A0] connect $over_net
        [$select findITerm A1] connect $under_n_net
      } else {
        set raised_net [add_net "${tag}_raised_$bit"]
        set raised [add_cell "${tag}_raised_$bit" sg13g2_or2_1 $locations]
        [$raised findITerm A] connect $sum_net($bit)
        [$raised findITerm B] connect $over_net
        [$raised findITerm X] connect $raised_net
        set lowered_net [add_net "${tag}_lowered_$bit"]
        set lowered [add_cell "${tag}_lowered_$bit" sg13g2_and2_1 $locations]
        [$lowered findITerm A] connect $sum_net($bit)
        [$lowered findITerm B] connect $under_n_net
        [$lowered findITerm X] connect $lowered_net
        [$select findITerm A0] connect $raised_net
        [$select findITerm A1] connect $lowered_net
      }
      foreach iterm $loads($bit) {
        $iterm disconnect
        $iterm connect $clamped_net
        incr moved_loads
      }
      lappend touched_nets $sum_net($bit)
    }
  }
}
puts "ECO: [llength $added_cells] cells added, $moved_loads load pins moved to clamped nets"

# LEGALIZATION AND ROUTE

legalize_new_cells
route_again $touched_nets 9_eco

# CLAMP PATH REPAIR
# Every clamped bit now waits for its channel's sum sign, the end of the
# adder's carry chain, which also drives the selects of all the channel's
# muxes. Setup is repaired on the extracted routes, but only on the paths
# through the clamp: every other cell and net is held by dont_touch
# meanwhile. Registers, pads and macros are never changed.

extract_parasitics -for_timing
slack_report "Clamped"
report_checks -path_delay max -scenes slow -through [get_pins eco_clamp_*_bit_*/X] -format end -group_path_count 10

# Cells on the clamp's paths
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set repair_cells [dict create]
foreach inst $added_cells {
  dict set repair_cells [$inst getName] 1
}
set clamp_paths [find_timing_paths -path_delay max -scenes slow \
  -through [get_pins eco_clamp_*_bit_*/X] -slack_max $clamp_setup_margin \
  -group_path_count 10000 -endpoint_path_count 10 -unique_paths_to_endpoint]
foreach path $clamp_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isCore] && ![dict exists $registers [get_full_name $cell]]} {
      dict set repair_cells [$inst getName] 1
    }
  }
}

# Hold the rest
set free_nets [dict create]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $repair_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "Clamp repair: [llength $clamp_paths] paths under $clamp_setup_margin ns, [dict size $repair_cells] cells free"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The repair only sizes and buffers, but places a grown cell where it fits,
# moving it or its neighbours. Every start cell goes back to its origin
# instead, so a larger size stands only where the row is free over the whole
# new width. Elsewhere the cell gets its own size back and is held, and the
# next round buffers round it.
global_route -start_incremental
for {set round 1} {$round <= $clamp_repair_rounds} {incr round} {
  repair_timing -setup -setup_margin $clamp_setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again -skip_last_gasp

  set grown {}
  set returned 0
  foreach entry $fixed_cells {
    set inst [lindex $entry 0]
    lassign [dict get $before [$inst getName]] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr returned
    }
    if {[[$inst getMaster] getName] ne $master && [[$inst getMaster] getWidth] > [[$db findMaster $master] getWidth]} {
      lappend grown $inst
    }
  }
  # Room for grown cells
  set misfits {}
  foreach inst $grown {
    set box [$inst getBBox]
    set in_row 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
        set in_row 1
      }
    }
    if {!$in_row} {
      lappend misfits $inst
    }
  }
  foreach entry $fixed_cells {
    set other [lindex $entry 0]
    set other_box [$other getBBox]
    foreach inst $grown {
      set box [$inst getBBox]
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
          [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend misfits $inst
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set other_box [$blockage getBBox]
    foreach inst $grown {
      set box [$inst getBBox]
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
          [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend misfits $inst
      }
    }
  }
  set misfits [lsort -unique $misfits]
  foreach inst $misfits {
    $inst swapMaster [$db findMaster [lindex [dict get $before [$inst getName]] 0]]
    $inst setDoNotTouch 1
    lappend held $inst
  }
  puts "Clamp repair round $round: $returned start cells put back, [llength $grown] grown, [llength $misfits] of them given their own size back"
  if {[llength $misfits] == 0} {
    break
  }
}

# Each size that the margin does not need is taken back, so that fewer start
# cells change and fewer nets are routed again.
foreach entry $fixed_cells {
  set inst [lindex $entry 0]
  set master [lindex [dict get $before [$inst getName]] 0]
  set size [$inst getMaster]
  if {[$size getName] eq $master} {
    continue
  }
  $inst swapMaster [$db findMaster $master]
  set worst [find_timing_paths -path_delay max -scenes slow -through [get_pins eco_clamp_*_bit_*/X] -sort_by_slack]
  if {[get_property [lindex $worst 0] slack] < $clamp_setup_margin} {
    $inst swapMaster $size
  }
}
foreach object $held {
  $object setDoNotTouch 0
}

# New buffers placed, changed nets routed
legalize_new_cells
set changed_nets {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend changed_nets $net
    }
  }
}
puts "Clamp repair: $resized cells resized, $added cells added, [llength [lsort -unique $changed_nets]] nets routed again"
route_again $changed_nets 9_eco_repair

# FILLER CELLS

filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORTS

extract_parasitics -for_timing
slack_report "ECO routed"
report_checks -path_delay max -through [get_nets -of_objects [get_pins eco_clamp_*_bit_*/X]] -format end -group_path_count 5

write_db $layout_dir/9_eco.odb
write_def $layout_dir/9_eco.def
write_verilog -remove_cells $filler_cells $layout_dir/9_eco.v
