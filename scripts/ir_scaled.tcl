set_thread_count $::env(THREADS)
set out $::env(IR_OUT)

# typical libraries
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# design
set design $::env(IR_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_def $design
}
if {[info exists ::env(IR_CLOCK_TREE)] && $::env(IR_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# layer resistance
# The platform gives M8 and M9 no resistance, which stops drop analysis. The values are
# those of the power grid script.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# wires
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# full-load activity
read_saif -scope $::env(POWER_SCOPE) $::env(IR_ACTIVITY)

# instance powers at the scaled load
# Every instance gets its power set, which replaces the computed one. A cell takes its power
# in the full-load run and a macro the figure given for its type, both times the scale.
set scale $::env(IR_SCALE)
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set scene [sta::cmd_scene]
set cell_watts 0.0
set macro_watts 0.0
set macro_liberty_watts 0.0
set powers [open $out.instances.tsv w]
puts $powers "instance\tmaster\tliberty_w\tanalyzed_w"
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set sta_inst [sta::find_instance $name]
  set liberty [lindex [sta::instance_power $sta_inst $scene] 3]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $macro_mw $master]} {
      error "no power given for macro $master ($name)"
    }
    set power [expr {$scale * [dict get $macro_mw $master] * 1e-3}]
    set macro_watts [expr {$macro_watts + $power}]
    set macro_liberty_watts [expr {$macro_liberty_watts + $liberty}]
    puts $powers "$name\t$master\t$liberty\t$power"
  } else {
    set power [expr {$scale * $liberty}]
    set cell_watts [expr {$cell_watts + $power}]
  }
  set_pdnsim_inst_power -inst $name -power $power
}
close $powers
puts [format "ir: scale %.2f, cells %.3f mW, macros %.3f mW (Liberty at full load %.3f mW)" \
  $scale [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}] [expr {$macro_liberty_watts * 1e3}]]

# bump sources
# Each line of the bump file is a feed point: net, layer, x and y in microns.
set supply $::env(IR_SUPPLY)
set bumps [open $::env(IR_BUMPS)]
set sources [dict create]
while {[gets $bumps line] >= 0} {
  if {[llength $line] != 4} {
    error "unread bump line: $line"
  }
  lassign $line net layer x y
  dict lappend sources $net "$x, $y, 1.0"
}
close $bumps

# drop of each rail
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    error "no $net bumps in $::env(IR_BUMPS)"
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $out.$net.vsrc w]
  foreach point [dict get $sources $net] {
    puts $vsrc "$point, $volts"
  }
  close $vsrc
  puts "ir: $net fed at [llength [dict get $sources $net]] points"
  # a file left by an earlier run must not stand in for this one
  file delete $out.$net.voltage.csv
  analyze_power_grid -net $net -vsrc $out.$net.vsrc -voltage_file $out.$net.voltage.csv
}
