set input_db $::env(FLOW_DIR)/eco_6_fix.odb
source $::env(ECO_SCRIPTS)/setup.tcl

modes_and_layers
lassign [read_start_record] start_cells start_nets
set edits [read_edits]
set removed {}
foreach name [dict get $edits remove] {
  lappend removed [db_name $name]
}

# decap and fill
# The rows are filled as in the base flow, so untouched gaps get back their start fill.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

# final detailed route
set violations [route_patch $::env(FLOW_DIR)/eco_final_drc.rpt]
puts "eco: $violations router violations"
check_antennas
check_routed
check_clock_cells
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# against the start, with the start cells that repair resized in place
set resized {}
set file [open $::env(FLOW_DIR)/eco_6_resized.txt]
while {[gets $file line] >= 0} {
  lappend resized [lindex [split $line " "] 0]
}
close $file
check_start_cells $start_cells $removed $resized

# change record
# Every removed, resized and added cell and every new clock sink, under the plain names that
# sign-off prints, fill and decap included.
proc plain {name} {
  return [string map {\\ ""} $name]
}
set record [open $::env(FLOW_DIR)/eco_changes.txt w]
set counts [dict create]
dict for {name entry} $start_cells {
  lassign $entry master x y orient status type
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $record "removed [plain $name] $master"
    dict incr counts "removed [expr {[is_fill $type] ? {fill} : {cells}}]"
  } elseif {[[$inst getMaster] getName] ne $master} {
    puts $record "resized [plain $name] $master [[$inst getMaster] getName]"
    dict incr counts "resized [expr {[is_fill $type] ? {fill} : {cells}}]"
  } elseif {[$inst getLocation] ne [list $x $y]} {
    puts $record "moved [plain $name] $master"
    dict incr counts "moved cells"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $record "added [plain $name] $master"
    dict incr counts "added fill"
    continue
  }
  puts $record "added [plain $name] $master"
  dict incr counts "added cells"
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    puts $record "sink [plain $name] [plain [[$clock getNet] getName]]"
    dict incr counts "new clock sinks"
  }
}
close $record
dict for {kind count} $counts {
  puts "eco: $count $kind"
}

set rerouted [llength [changed_nets $start_nets]]
puts "eco: $rerouted nets differ from the start in their pins"

write_db $::env(FLOW_DIR)/eco_final.odb
write_def $::env(FLOW_DIR)/eco_final.def
if {$violations > 0} {
  error "$violations router violations in the final route"
}

# timing on extracted wires
extract eco_final
foreach scene {ss ff} {
  report_clock_latency -clock clk -scenes $scene -digits 1
}
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scenes $scene -digits 1 -format end
  report_checks -path_delay min -scenes $scene -digits 1 -format end
}
report_checks -path_delay max -scenes ss -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -digits 1 -fields {slew cap fanout}
report_scenes
report_violators
report_hold_endpoints $::env(HOLD_MARGIN)
report_design_area
foreach scene {ss ff shift_ss shift_ff} {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    puts [format "eco: %s fails, setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
puts [format "eco_final: run time %d s" [expr {[clock seconds] - $stage_start}]]
