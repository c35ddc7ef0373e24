source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/5_pdn.odb
read_sdc $sdc_file

# The display clock delay line is its own function. Timing-driven placement and
# repair would take its slow cells for buffers and remove them.
set_dont_touch [get_cells u_scanout.u_display.u_clock_delay.*]

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal $signal_layers -clock $signal_layers

# CHANNEL BLOCKAGES

# The west channel beside each tile RAM carries the buses between the lane
# bands, which cannot cross the RAMs on a vertical layer. Soft blockages keep
# the placer's logic out of it, so that its tracks are left to those buses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_ram_master} {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}

# The channel between a lane's tile RAM and its table RAM carries the tile
# buffer buses down to the pins at the RAMs' lower edges. With logic placed
# in it, its mouth lacked two or three vertical tracks at global route.
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $tile_ram_master} {
    continue
  }
  set tile_box [$tile getBBox]
  foreach table [$block getInsts] {
    set table_box [$table getBBox]
    if {[[$table getMaster] getName] eq $table_ram_master && [$table_box yMin] == [$tile_box yMin]} {
      set blockage [odb::dbBlockage_create $block [$tile_box xMax] [$tile_box yMin] [$table_box xMin] [$tile_box yMax]]
      $blockage setSoft
    }
  }
}

# Cells that abut the keep-out have their pins in gcells that its routing
# blockage nearly fills, so the placement blockage reaches a little further.
set margin [expr {round($keepout_margin * $dbu)}]
set keepout_x [expr {[$core xMax] - round($keepout_size * $dbu)}]
set keepout_y [expr {[$core yMax] - round($keepout_size * $dbu)}]
odb::dbBlockage_create $block [expr {$keepout_x - $margin}] [expr {$keepout_y - $margin}] [$core xMax] [$core yMax]

# DISPLAY OUTPUT CELLS

# Each display output's DDR mux stands in the row beside its pad, with its
# select mux west of it, so that every output has the same short wire into its
# pad and the same input slew there. disp_clk's delay line continues the row
# westward from its select mux. Placed by the netlist's own connections.
set display_rows {}
foreach row [$block getRows] {
  lappend display_rows $row
}

proc row_at {y} {
  foreach row $::display_rows {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "No row at y $y"
}

proc place_west_of {inst x_right row} {
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$x_right - [[$inst getMaster] getWidth]}]
  set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $x
}

proc driver_inst {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  error "No driver on [[$iterm getNet] getName]"
}

set display_cells {}
foreach mux [get_cells {u_scanout.u_display.g_output*.u_mux u_scanout.u_display.u_clock_mux}] {
  set inst [$block findInst [get_full_name $mux]]
  set pad ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { set pad $iterm }
  }
  if {$pad eq ""} {
    error "No pad on [$inst getName]"
  }
  lassign [$pad getAvgXY] ok pad_x pad_y
  set row [row_at $pad_y]
  set x [place_west_of $inst [$core xMax] $row]
  set select [driver_inst [$inst findITerm S]]
  set x [place_west_of $select $x $row]
  lappend display_cells $inst $select
  if {[$inst getName] eq "u_scanout.u_display.u_clock_mux"} {
    set stage [driver_inst [$select findITerm A0]]
    while {[string match *u_clock_delay* [$stage getName]]} {
      set x [place_west_of $stage $x $row]
      lappend display_cells $stage
      set stage [driver_inst [$stage findITerm A]]
    }
  }
}
foreach inst $display_cells {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      error "Display cell [$inst getName] lands on a placement blockage"
    }
  }
}
set_dont_touch [get_cells [lmap inst $display_cells { $inst getName }]]
puts "Display outputs: [llength $display_cells] cells placed beside their pads"

# GLOBAL PLACEMENT

if {[catch {global_placement -timing_driven -density $place_density} message]} {
  puts "Warning: timing-driven placement stopped ($message), placing without timing"
  global_placement -density $place_density
}

# SCAN CHAINS

# Flops are taken clock subtree by subtree, each in a serpentine order over
# strips of the core from north to south, where the scan inputs enter, and the
# whole list is cut into equal chains. A clock gate starts a subtree of its
# own: a link between a lane's gated tree and the free core tree carries their
# skew, which sign-off read up to 0.25 ns larger than the layout's extraction
# and which failed hold in shift on 20 such links (run r15), so the chains
# change subtree only a few times, through a lockup latch.
set db [ord::get_db]
set strip [expr {round($scan_strip_height * $dbu)}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Follows a clock pin back through buffers and inverters to the clock gate or
# mux that drives its subtree, counting inversions.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set start [$net getName]
  if {[info exists ::root_of($start)]} {
    return $::root_of($start)
  }
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
      set input [[$driver getInst] findITerm A]
      if {[string match sg13g2_inv_* $name]} { incr inversions }
    } else {
      break
    }
    set net [$input getNet]
  }
  set ::root_of($start) [list [$net getName] [expr {$inversions % 2}]]
}

set scan_masters [dict values $scan_flop_map]
array set domain_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root inverted
  lassign [$inst getLocation] x y
  set band [expr {$y / $strip}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend domain_flops([list $inverted $root]) [list $band $along $inst $root $inverted]
}

# Falling-edge flops lead, so that every flop shifts exactly once a cycle.
set order {}
foreach domain [lsort -decreasing -index 0 [lsort [array names domain_flops]]] {
  set root_driver [net_driver [$block findNet [lindex $domain 1]]]
  set root_name [expr {$root_driver eq "" ? [lindex $domain 1] : [[$root_driver getInst] getName]}]
  puts "Scan domain $root_name[expr {[lindex $domain 0] ? " (falling edge)" : ""}]: [llength $domain_flops($domain)] flops"
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $domain_flops($domain)]] {
    lappend order [lrange $entry 2 4]
  }
}
set flop_count [llength $order]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chain_count))}]

set pads [pad_names $block]
set test_mode [[[$block findInst [dict get $pads $test_mode_pad]] findITerm p2c] getNet]
set lockup [$db findMaster $lockup_master]
set tie_high [odb::dbInst_create $block [$db findMaster $tie_high_master] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_tie_high]
[$tie_high findITerm L_HI] connect $tie_net
set lockups 0

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lrange $order [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set previous [[[$block findInst [dict get $pads [lindex $scan_in_pads $chain]]] findITerm p2c] getNet]
  set previous_root ""
  set previous_flop ""
  set previous_inverted 0
  foreach member $members {
    lassign $member flop root inverted
    # A falling-edge flop already hands its bit on half a period before the
    # next rising edge. A lockup latch there, open while the clock is high,
    # would hold the bit for a whole cycle more.
    if {$previous_root ne "" && $root ne $previous_root && !($previous_inverted && !$inverted)} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_$lockups]
      set latch_out [odb::dbNet_create $block scan_lockup_net_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q] connect $latch_out
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      set previous $latch_out
      incr lockups
    }
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    set previous_root $root
    set previous_flop $flop
    set previous_inverted $inverted
  }

  # SCAN OUTPUT

  # The RTL gives each scan output a tie cell ahead of the display's test
  # muxes, and a buffer from the end of the chain takes its place.
  set tie [$block findInst [lindex $scan_out_ties $chain]]
  if {$tie eq "NULL" || [[$tie findITerm L_LO] getNet] eq "NULL"} {
    error "Scan output tie [lindex $scan_out_ties $chain] not found"
  }
  set scan_out [[$tie findITerm L_LO] getNet]
  odb::dbInst_destroy $tie
  set scan_end [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer_$chain]
  [$scan_end findITerm A] connect $previous
  [$scan_end findITerm X] connect $scan_out
  $scan_end setLocation {*}[$previous_flop getLocation]
  $scan_end setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $members] flops from [lindex $scan_in_pads $chain] to [$scan_out getName]"
}
puts "Scan: $flop_count flops in $scan_chain_count chains, $lockups lockup latches"
$tie_high setLocation {*}[[lindex $order 0 0] getLocation]
$tie_high setPlacementStatus PLACED

# REPAIR AND LEGALIZATION

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING AT THE SLOW CORNER

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach clock [all_clocks] {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks $clock]]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts "Worst slack [get_name $clock]: $slack ns"
}

# SDRAM CAPTURE FLOPS

dict for {key name} $pads {
  if {![regexp {^u_pad_sdram_dq_\d+$} $key]} {
    continue
  }
  set inst [$block findInst $name]
  set distance ""
  foreach iterm [[[$inst findITerm p2c] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lassign [[$inst findITerm p2c] getAvgXY] ok pad_x pad_y
      lappend distance [format %.0f [expr {(abs($x - $pad_x) + abs($y - $pad_y)) / double($dbu)}]]
    }
  }
  puts "Capture distance $key: $distance um"
}

write_db $layout_dir/6_place.odb
write_def $layout_dir/6_place.def
write_verilog $layout_dir/6_place.v

# CONSTRAINT GAPS

# The stage fails, with its database written, on any endpoint that the
# constraints leave untimed or any register without a clock. Output ports
# that carry a forwarded clock hold no data and are let through.
check_setup -verbose -unconstrained_endpoints -no_clock > $layout_dir/6_place_constraints.rpt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report [open $layout_dir/6_place_constraints.rpt]
set gaps {}
set kind ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb kind]} {
    continue
  }
  set name [string trim $line]
  if {$kind ne "" && $name ne "" && !($kind eq "unconstrained endpoints" && $name in $clock_ports)} {
    lappend gaps "$kind: $name"
  }
}
close $report
if {[llength $gaps] > 0} {
  error "[llength $gaps] constraint gaps at placement, first [lrange $gaps 0 4]"
}
