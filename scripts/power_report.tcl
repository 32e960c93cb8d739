set_thread_count $::env(THREADS)

# typical libraries
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# design
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_def $design
}
if {[info exists ::env(POWER_CLOCK_TREE)] && $::env(POWER_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# wires
# A routed design reads its extraction. A placed one is estimated from placement, with the
# clock nets on M5 as in the flow.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $::env(POWER_OUT).annotation

# totals, macros and every instance
report_power -digits 6
report_power -format json -digits 9 > $::env(POWER_OUT).json
set scene [sta::cmd_scene]
set header "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set macros [open $::env(POWER_OUT).macros.tsv w]
set instances [open $::env(POWER_OUT).instances.tsv.part w]
puts $macros $header
puts $instances $header
foreach inst [[ord::get_db_block] getInsts] {
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  set row [join [concat [list [$inst getName] [[$inst getMaster] getName]] $power] "\t"]
  puts $instances $row
  if {[[$inst getMaster] isBlock]} {
    puts $macros $row
  }
}
close $macros
close $instances
file rename -force $::env(POWER_OUT).instances.tsv.part $::env(POWER_OUT).instances.tsv
