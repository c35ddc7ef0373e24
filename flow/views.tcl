source flow/settings.tcl
set_thread_count $thread_count

# VIEW SETTINGS

# One session makes the views of one corner, since a session with several
# corners loaded writes the slow clock-to-output into the fast view.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
set corner_suffix(typ) {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
if {![info exists corner_suffix($corner)]} {
  error "VIEW_CORNER must be slow, typ or fast, not $corner"
}
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set view_dir $layout_dir/views
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file mkdir $view_dir

# DESIGN

lassign $corner_suffix($corner) cell_suffix io_suffix sram_suffix
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_$io_suffix.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
read_db $layout_dir/final.odb

# CONSTRAINTS FOR THE VIEWS

source flow/handoff_sdc.tcl

set model_sdc $layout_dir/views_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [resolved_lines constraints/func.sdc 0] \n]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc

# PARASITICS

# The kit's extraction rules hold one model, so the SPEF of every corner has
# the same wires and differs from the others only in its name.
set_extraction_rules_file $rc_rules
extract_parasitics
write_spef $view_dir/hamlet_fbdec_$corner.spef
read_spef $view_dir/hamlet_fbdec_$corner.spef

# VIEWS

write_timing_model -library_name hamlet_fbdec_$corner $view_dir/hamlet_fbdec_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/hamlet_fbdec.lef
write_verilog -remove_cells $filler_cells $view_dir/hamlet_fbdec.v
