source flow/settings.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$layout_dir/6_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$layout_dir/hamlet_fbdec_placed.png"}]

foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# DISPLAY

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
foreach {control value} {"Tracks/Pref" false "Tracks/Non Pref" false "Misc/Instances/Names" false "Heat Maps/Placement Density" true} {
  lappend options -display_option [list $control $value]
}

save_image -width 480 {*}$options $picture
puts "Picture: $picture"
