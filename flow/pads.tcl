source flow/settings.tcl
set_thread_count $thread_count

read_db $layout_dir/1_floorplan.odb
set block [ord::get_db_block]

# PAD ROWS

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

set pad_names [pad_names $block]

foreach side {west south east north} row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  set names [pad_instances $side $pad_names]
  if {[llength $names] != $pads_per_side || [lsearch $names {}] >= 0} {
    error "Pad side $side resolves to [llength $names] pads: $names"
  }
  place_pads -row $row $names
}

# CORNERS

# Corner cells carry only the ring's supplies, so the layout makes them here,
# in the place and orientation of the corner rows.
set corner_master [[ord::get_db] findMaster sg13g2_Corner]
foreach row [$block getRows] {
  if {[regexp {^IO_CORNER_(NORTH|SOUTH)_(EAST|WEST)$} [$row getName] -> vertical horizontal]} {
    set name u_corner_[string tolower [string index $vertical 0][string index $horizontal 0]]
    set corner [odb::dbInst_create $block $corner_master $name]
    $corner setOrient [$row getOrient]
    $corner setLocation {*}[[$row getBBox] ll]
    $corner setPlacementStatus FIRM
  }
}

# FILLERS, RING NETS AND BOND PADS

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  place_io_fill -row $row {*}$io_filler_masters
}
connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $bondpad_master -offset $bondpad_offset {*}$pad_cells

# Signal ports are declared on the bond pads' Metal5, which the pads have
# on every metal, so that no signal net reaches above the routing layers.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects {}
    foreach box [$bpin getBoxes] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach rect $rects {
      odb::dbBox_create $pin $metal5 {*}$rect
    }
    $pin setPlacementStatus FIRM
  }
}

remove_io_rows

write_db $layout_dir/2_pads.odb
