source flow/settings.tcl
set_thread_count $thread_count

read_db $layout_dir/3_macros.odb
set block [ord::get_db_block]
set db [ord::get_db]

set pads [pad_names $block]
set scan_enable_pin [[$block findInst [dict get $pads $scan_enable_pad]] findITerm p2c]
if {[$scan_enable_pin getNet] eq "NULL"} {
  $scan_enable_pin connect [odb::dbNet_create $block scan_enable]
}
set scan_enable [$scan_enable_pin getNet]
set test_mode [[[$block findInst [dict get $pads $test_mode_pad]] findITerm p2c] getNet]

# SCAN FLOPS

# Each flop is rebuilt on its scan twin under the same name, with every
# connection carried over by pin name. The scan data pins stay open until
# the chains are stitched after placement.
array set scan_twin $scan_flop_map
set flops {}
set excluded {}
foreach inst [$block getInsts] {
  if {![info exists scan_twin([[$inst getMaster] getName])]} {
    continue
  }
  set keep_plain 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern [$inst getName]]} { set keep_plain 1 }
  }
  if {$keep_plain} {
    lappend excluded [$inst getName]
  } else {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster $scan_twin([[$inst getMaster] getName])]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
puts "Scan: [llength $flops] flops replaced, [llength $excluded] synchronizer first stages left plain"

# CLOCK GATE TEST ENABLE

# Every clock gate must open on test_mode, through buffers at most, or its
# flops would not shift.
proc driver_through_buffers {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  incr gates
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [driver_through_buffers $enable] ne $test_mode} {
    error "Clock gate [$inst getName] has its test enable off test_mode"
  }
}
puts "Scan: $gates clock gates open on test_mode"

write_db $layout_dir/4_scan.odb
