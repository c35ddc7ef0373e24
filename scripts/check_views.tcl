# SETTINGS

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set session $::env(CHECK_SESSION)
set check_dir $view_dir/check
# A view may differ from its netlist by less than the smallest setup uncertainty of the constraints (0.261 ns on
# clk_core), which an integrator's timing then still covers.
set tolerance 0.200                ;# ns
file mkdir $check_dir

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
# The same Liberty files as the views of each corner are written with.
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
set corner_suffix(typ) {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
if {![info exists corner_suffix($corner)]} {
  error "VIEW_CORNER must be slow, typ or fast, not $corner"
}
lassign $corner_suffix($corner) cell_suffix io_suffix sram_suffix

# Ports sampled on each interface: port, kind, the clock it is timed against at the block, and the clock port
# its arcs are taken from.
set samples {
  host_data[0] input clk_host clk_host
  host_valid input clk_host clk_host
  host_ready output clk_host clk_host
  sdram_dq[0] input clk_sdram clk_sdram
  sdram_a[0] output sdram_clk clk_sdram
  sdram_ras_n output sdram_clk clk_sdram
  sdram_clk forwarded clk_sdram clk_sdram
  disp_data[0] output disp_clk clk_pixel
  disp_de output disp_clk clk_pixel
  disp_clk forwarded clk_pixel clk_pixel
  ring_in input clk_ring clk_ring
  ring_out output clk_ring clk_ring
}
set forwarded_probe(sdram_clk) sdram_a[0]
set forwarded_probe(disp_clk) disp_data[0]

# Figures of the worst path captured by a clock, in ns, or an error: a port that is not timed fails the
# readback. They are read at once, because the next search frees the path ends of this one.
proc worst_path {min_max capture args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 100 -endpoint_path_count 1 {*}$args] {
    if {[$end target_clk] eq "NULL" || [get_full_name [$end target_clk]] ne $capture} {
      continue
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "no $min_max path captured by $capture for $args"
  }
  # A path from a port counts from the port's arrival (its clock edge or input delay), and a path from a
  # register from the launching edge at time 0.
  set points [get_property $worst points]
  set start [lindex $points 0]
  set origin [expr {[[get_property $start pin] is_top_level_port] ? [get_property $start arrival] : 0.0}]
  return [dict create \
    span [expr {[get_property [lindex $points end] arrival] - $origin}] \
    margin [expr {[$worst margin] * 1e9}] \
    clock_delay [expr {[$worst target_clk_delay] * 1e9}]]
}

# Arcs of one sample, in ns: setup and hold of an input against its clock pin, clock-to-output of an output,
# and the early and late delay of a forwarded clock.
proc sample_arcs {port kind timed_clock clock_port} {
  switch $kind {
    input {
      set setup [worst_path max $clock_port -from [get_ports $port]]
      set hold [worst_path min $clock_port -from [get_ports $port]]
      return [list \
        setup [format %.3f [expr {[dict get $setup span] + [dict get $setup margin] - [dict get $setup clock_delay]}]] \
        hold [format %.3f [expr {[dict get $hold margin] + [dict get $hold clock_delay] - [dict get $hold span]}]]]
    }
    output {
      set from [expr {$timed_clock eq "disp_clk" ? [list -from [get_ports $clock_port]] : {}}]
      set late [worst_path max $timed_clock {*}$from -to [get_ports $port]]
      set early [worst_path min $timed_clock {*}$from -to [get_ports $port]]
      return [list clock_to_output_max [format %.3f [dict get $late span]] \
        clock_to_output_min [format %.3f [dict get $early span]]]
    }
    forwarded {
      set probe $::forwarded_probe($port)
      set early [worst_path max $port -to [get_ports $probe]]
      set late [worst_path min $port -to [get_ports $probe]]
      return [list delay_early [format %.3f [dict get $early clock_delay]] \
        delay_late [format %.3f [dict get $late clock_delay]]]
    }
  }
}

# NETLIST SESSION

if {$session eq "netlist"} {
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
  read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_$io_suffix.lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
  read_verilog $view_dir/hamlet_fbdec.v
  link_design hamlet_fbdec
  read_spef $view_dir/hamlet_fbdec_$corner.spef
  read_sdc $view_dir/hamlet_fbdec_func.sdc

  set channel [open $check_dir/netlist_$corner.tsv w]
  foreach clock [all_clocks] {
    puts $channel [join [list clock [get_full_name $clock] [get_property $clock period] \
      [get_full_name [lindex [get_property $clock sources] 0]]] \t]
  }
  foreach {port kind timed_clock clock_port} $samples {
    foreach {arc value} [sample_arcs $port $kind $timed_clock $clock_port] {
      puts $channel [join [list arc $port $arc $value] \t]
    }
  }
  close $channel
  exit 0
}

if {$session ne "view"} {
  error "CHECK_SESSION must be netlist or view, not $session"
}

# VIEW SESSION

# The view is linked as the only cell of a wrapper whose ports carry the block's names.
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $view_dir/hamlet_fbdec_$corner.lib
set block [sta::find_liberty_cell hamlet_fbdec]
if {$block eq "NULL" || $block eq ""} {
  error "hamlet_fbdec_$corner.lib has no cell hamlet_fbdec"
}
set declarations {}
set connections {}
set names {}
set iterator [$block liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set direction [dict get {input input output output bidirect inout} [get_property $port direction]]
  set range [expr {[$port is_bus] ? " [string range [$port bus_name] [string first \[ [$port bus_name]] end]" : ""}]
  lappend names [$port name]
  lappend declarations "  $direction$range [$port name];"
  lappend connections "    .[$port name]([$port name])"
}
$iterator finish
set wrapper $check_dir/wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module hamlet_fbdec_view ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  hamlet_fbdec u_block (\n[join $connections ,\n]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design hamlet_fbdec_view

# Netlist figures
set netlist_file $check_dir/netlist_$corner.tsv
set channel [open $netlist_file]
set netlist_arcs [dict create]
set clocks {}
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock { lappend clocks [lrange $fields 1 end] }
    arc { dict set netlist_arcs [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
    default { error "$netlist_file: unread line: $line" }
  }
}
close $channel

# Constraints at the wrapper
# The block's clocks at their ports, and the board file's drivers, loads and derates as in the netlist session.
foreach clock $clocks {
  lassign $clock name period source
  if {$name in {sdram_clk disp_clk}} {
    continue
  }
  create_clock -name $name -period $period [get_ports $source]
}
create_generated_clock -name sdram_clk -source [get_ports clk_sdram] -master_clock clk_sdram -combinational \
  [get_ports sdram_clk]
create_generated_clock -name disp_clk -source [get_ports clk_pixel] -master_clock clk_pixel -combinational \
  [get_ports disp_clk]
set_propagated_clock [all_clocks]
source constraints/board.tcl

foreach {port kind timed_clock clock_port} $samples {
  switch $kind {
    input { set_input_delay 0 -clock $timed_clock [get_ports $port] }
    output {
      set_output_delay 0 -clock $timed_clock [get_ports $port]
      if {$timed_clock eq "disp_clk"} {
        set_output_delay 0 -clock $timed_clock -clock_fall -add_delay [get_ports $port]
      }
    }
  }
}
# The display outputs pair each clk_pixel edge with the disp_clk edge of the same name, as in the sign-off
# constraints, so that both sessions take the same edges.
set_multicycle_path 0 -setup -rise_from [get_ports clk_pixel] -rise_to [get_clocks disp_clk]
set_multicycle_path 0 -setup -fall_from [get_ports clk_pixel] -fall_to [get_clocks disp_clk]

# COMPARISON

set table $check_dir/readback_$corner.txt
set channel [open $table w]
set rows [open $check_dir/readback_$corner.tsv w]
set row_format "%-14s %-20s %8s %8s %8s  %s"
puts $channel "Readback of hamlet_fbdec_$corner.lib against the routed netlist and SPEF ($view_dir)"
puts $channel [format $row_format port arc view netlist diff ""]
set failures 0
foreach {port kind timed_clock clock_port} $samples {
  foreach {arc value} [sample_arcs $port $kind $timed_clock $clock_port] {
    if {![dict exists $netlist_arcs $port $arc]} {
      error "$netlist_file has no $arc for $port"
    }
    set reference [dict get $netlist_arcs $port $arc]
    set difference [format %.3f [expr {$value - $reference}]]
    set verdict ""
    if {abs($difference) > $tolerance} {
      set verdict "beyond $tolerance ns"
      incr failures
    }
    puts $channel [format $row_format $port $arc $value $reference $difference $verdict]
    puts $rows [join [list $port $arc $value $reference $difference [expr {$verdict eq "" ? "within" : "beyond"}]] \t]
  }
}
puts $rows [join [list tolerance $tolerance] \t]
close $rows
puts $channel [expr {$failures ? "FAIL: $failures arcs beyond $tolerance ns" : "PASS: every arc within $tolerance ns"}]
close $channel
exit [expr {$failures ? 1 : 0}]
