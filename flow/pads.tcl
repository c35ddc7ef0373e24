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

# BOND PAD BRIDGES

# Each bridge fills the gap between a bond pad and its pad cell, over the
# width that both share, as special wiring of the pad net.
set bridges 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bondpad_master} {
    continue
  }
  # A supply pad cell brings its own supply to the bond pad.
  set pad_cell [$block findInst [string range [$inst getName] [string length IO_BOND_] end]]
  set pad_pin pad
  if {$pad_cell ne "NULL"} {
    regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$pad_cell getMaster] getName] -> supply
    if {[info exists supply]} {
      set pad_pin [string tolower $supply]
      unset supply
    }
  }
  if {$pad_cell eq "NULL" || [$pad_cell findITerm $pad_pin] eq "NULL" || [[$pad_cell findITerm $pad_pin] getNet] eq "NULL"} {
    error "Bond pad [$inst getName] has no pad cell or no pad net"
  }
  set net [[$pad_cell findITerm $pad_pin] getNet]
  [$inst findITerm pad] connect $net

  # port pin on the bond pad
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INPUT
    $bterm setSigType [$net getSigType]
  } else {
    set bterm [lindex $bterms 0]
  }
  set bond [$inst getBBox]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax]
  $pin setPlacementStatus FIRM
  set cell [$pad_cell getBBox]
  if {[$bond yMax] <= [$cell yMin] || [$cell yMax] <= [$bond yMin]} {
    set x1 [expr {max([$bond xMin], [$cell xMin])}]
    set x2 [expr {min([$bond xMax], [$cell xMax])}]
    set y1 [expr {min([$bond yMax], [$cell yMax])}]
    set y2 [expr {max([$bond yMin], [$cell yMin])}]
  } else {
    set y1 [expr {max([$bond yMin], [$cell yMin])}]
    set y2 [expr {min([$bond yMax], [$cell yMax])}]
    set x1 [expr {min([$bond xMax], [$cell xMax])}]
    set x2 [expr {max([$bond xMin], [$cell xMin])}]
  }
  set gap [expr {abs($x2 - $x1) < abs($y2 - $y1) ? abs($x2 - $x1) : abs($y2 - $y1)}]
  if {$gap != [ord::microns_to_dbu $bond_pad_gap]} {
    error "Bond pad [$inst getName] stands [ord::dbu_to_microns $gap] um off its pad cell"
  }
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  foreach layer_name $bond_bridge_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbSBox_create $wire $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
      [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
  }
  incr bridges
}
puts "Pads: $bridges bond pad bridges"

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
