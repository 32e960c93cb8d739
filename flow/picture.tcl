read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# highlighted cells, by a name pattern, if one is given
if {[info exists ::env(LAYOUT_HIGHLIGHT)] && $::env(LAYOUT_HIGHLIGHT) ne ""} {
  set count [select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0]
  puts "picture: $count cells highlighted"
}

# Supply straps would hide the cells and wires, so the supply nets and the layers that carry
# only straps are left out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $::env(LAYOUT_HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
save_image -area $area -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_IMAGE)
exit
