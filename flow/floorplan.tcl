source flow/settings.tcl
set_thread_count $thread_count
file mkdir $layout_dir

foreach lef $lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $design

# AREA OF THE NETLIST

set block [ord::get_db_block]
set db [ord::get_db]
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
array set scan_twin $scan_flop_map
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    if {[info exists scan_twin($name)]} {
      set excluded 0
      foreach pattern $scan_exclude_patterns {
        if {[string match $pattern [$inst getName]]} { set excluded 1 }
      }
      if {!$excluded} {
        set twin [$db findMaster $scan_twin($name)]
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
      }
    }
  }
}

# CORE AND DIE

# The scan flops go in after this stage, so their extra area is counted now.
# The outline is fixed, and a netlist that no longer fits it stops here.
set utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height - $keepout_size ** 2)}]
if {$utilization > $max_utilization} {
  error [format "Floorplan: utilization %.1f%% in the locked outline, at most %d%%" $utilization $max_utilization]
}

# Margins on the track and row grids, so that rows and pins line up with the
# Metal1 to Metal5 tracks.
set margin_x [expr {floor(($die_side - $core_width) / 2 / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]

puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.0f um a side, utilization %.1f%%" \
  $core_width $core_height $die_side $utilization]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

write_db $layout_dir/1_floorplan.odb
