source flow/settings.tcl
set_thread_count $thread_count

read_db $layout_dir/2_pads.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Places a macro at core coordinates, on the track grid in x and on the row
# grid in y.
proc place_at {inst x y orient} {
  set x [expr {round(($::core_x + $x) / $::track_pitch_x) * $::track_pitch_x}]
  set y [expr {$::core_y + round($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# MACROS BY NAME

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_ram_master && [regexp {u_lane\D*(\d+)\D*u_tile_ram} [$inst getName] -> lane]} {
    set tile_ram($lane) $inst
  } elseif {$master eq $table_ram_master && [regexp {u_lane\D*(\d+)\D*u_table_ram} [$inst getName] -> lane]} {
    set table_ram($lane) $inst
  } elseif {$master eq $line_ram_master && [regexp {u_line_ram\D*(\d+)} [$inst getName] -> index]} {
    set line_ram($index) $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "Macro [$inst getName] ($master) has no place in the floorplan"
  }
}
set lanes [array size tile_ram]
if {$lanes < 3 || [array size table_ram] != $lanes || [array size line_ram] != 2} {
  error "Found $lanes tile RAMs, [array size table_ram] table RAMs, [array size line_ram] line buffers"
}

# LANE BANDS

# Lane 0 is at the top. Each band has its tile RAM east of the west channel
# and its table RAM east of that, bottoms aligned, pins facing the lane logic
# below them. The channel between the two RAMs is three halos, 120 um: with
# one shared halo it overflowed at global route with the buses that cross the
# band, and at 80 um it still overflowed by one to nine vertical tracks beside
# lane 1's tile RAM (r08 trials).
set band_height [expr {($core_height - $north_strip - $south_row) / $lanes}]
if {$band_height < $lane_band_min} {
  puts "Warning: lane bands are [format %.1f $band_height] um, under $lane_band_min um"
}
set tile_width [expr {double([[$tile_ram(0) getMaster] getWidth]) / $dbu}]
set tile_height [expr {double([[$tile_ram(0) getMaster] getHeight]) / $dbu}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set band_top [expr {$core_height - $north_strip - $lane * $band_height}]
  set macro_y [expr {$band_top - $macro_halo - $tile_height}]
  place_at $tile_ram($lane) [expr {$west_channel + $macro_halo}] $macro_y R0
  place_at $table_ram($lane) [expr {$west_channel + 4 * $macro_halo + $tile_width}] $macro_y R0
  puts [format "Lane %d band: y %.1f to %.1f um in the core" $lane [expr {$band_top - $band_height}] $band_top]
}

# LINE BUFFERS

# Against the south core edge, flipped so that their pins face north.
set line_width [expr {double([[$line_ram(0) getMaster] getWidth]) / $dbu}]
for {set index 0} {$index < 2} {incr index} {
  place_at $line_ram($index) [expr {$line_buffer_x + $index * ($line_width + $macro_halo)}] 0 MX
}

# HALOS

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# NORTH-EAST KEEP-OUT

set keepout [list [expr {$core_x + $core_width - $keepout_size}] [expr {$core_y + $core_height - $keepout_size}] \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
create_blockage -region $keepout
set tech [ord::get_db_tech]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Rows are shortened to end west of the keep-out, so that no cell or Metal1
# rail is made inside it.
set keepout_x [lindex $keepout_dbu 0]
set keepout_y [lindex $keepout_dbu 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin [$box ll]
  set site_count [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$site_count > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $site_count [$site getWidth]
  }
}

write_db $layout_dir/3_macros.odb
