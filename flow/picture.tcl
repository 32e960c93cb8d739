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

# marked cells
# A single cell is smaller than a pixel of the picture, so each marked group of cells is
# highlighted and gets a label that points at it. LAYOUT_MARK lists pairs of a label and cell names.
set units [[ord::get_db_block] getDefUnits]
if {[info exists ::env(LAYOUT_MARK)] && $::env(LAYOUT_MARK) ne ""} {
  foreach {label names} $::env(LAYOUT_MARK) {
    set xs {}
    set ys {}
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        error "picture: no cell $name to mark"
      }
      gui::highlight_inst $name 1
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    set x [tcl::mathfunc::max {*}$xs]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    gui::add_label [expr {$x + 2}] [expr {$y + 6}] "< $label" {left center} white $::env(LAYOUT_MARK_SIZE)
    puts "picture: $label marked at ([format %.1f $x], [format %.1f $y]) um"
  }
}

# Supply straps would hide the cells and wires, so the supply nets and the layers that carry
# only straps are left out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $::env(LAYOUT_HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
save_image -area $area -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_IMAGE)
exit
