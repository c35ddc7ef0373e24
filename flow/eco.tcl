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

# START TIMING

estimate_parasitics -placement
puts "Start, slow corner:"
report_worst_slack -max -digits 3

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

# LEGALIZATION
# Only the new cells may move: every cell of the signed-off layout is locked
# while the placer runs, and gets its own status back afterwards.
global_connect
foreach entry $fixed_cells {
  [lindex $entry 0] setPlacementStatus LOCKED
}
detailed_placement
foreach entry $fixed_cells {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# INCREMENTAL ROUTE
# The nets that lost or gained pins are routed again from scratch, the new
# nets for the first time.
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
puts "After the clamp, global route, slow corner:"
report_worst_slack -max -digits 3
report_checks -path_delay max -through [get_nets -of_objects [get_pins eco_clamp_*_bit_*/X]] -format end -group_path_count 5

detailed_route -output_drc $layout_dir/9_eco_drc.rpt \
  -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $layout_dir/9_eco_antenna.rpt

# FILLER CELLS

filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORTS

extract_parasitics -for_timing
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes $corner -to $clock]
    set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -scenes $corner -to $clock]
    puts [format "ECO routed slack %s %s: setup %s, hold %s ns" $corner [get_name $clock] \
      [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}] \
      [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]]
  }
}
report_checks -path_delay max -through [get_nets -of_objects [get_pins eco_clamp_*_bit_*/X]] -format end -group_path_count 5

write_db $layout_dir/9_eco.odb
write_def $layout_dir/9_eco.def
write_verilog -remove_cells $filler_cells $layout_dir/9_eco.v
