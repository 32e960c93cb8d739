read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# new cells
# Every cell that the start record lacks, fill aside, is highlighted.
set start [dict create]
set file [open $::env(ECO_START_RECORD)]
while {[gets $file line] >= 0} {
  if {[string match "inst *" $line]} {
    dict set start [lindex $line 1] 1
  }
}
close $file
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  # The name pattern is a glob that takes no escapes, so brackets and backslashes match any one
  # character.
  incr count [select -type Inst -name [regsub -all {[][\\*?]} $name ?] -highlight 0]
}
puts "picture: $count new cells highlighted"

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $::env(LAYOUT_HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
save_image -area $area -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_IMAGE)
exit
