set input_db $::env(FLOW_DIR)/eco_5_repair.odb
source $::env(ECO_SCRIPTS)/setup.tcl

modes_and_layers
read_spef $::env(FLOW_DIR)/eco_5_repair.spef
lassign [read_start_record] start_cells start_nets
set edits [read_edits]
set removed {}
foreach name [dict get $edits remove] {
  lappend removed [db_name $name]
}
set resized {}
set file [open $::env(FLOW_DIR)/eco_resized.txt]
while {[gets $file line] >= 0} {
  lappend resized [lindex [split $line " "] 0]
}
close $file
report_scenes

# hold buffers on the last late paths
# Repair gains nothing more once the ends that still miss setup are reached through base hold
# buffers in front of the SRAM pins, which repair may not touch. Such a buffer takes the plain
# buffer of its width, which is quicker at SS, where the fast corners keep ECO_HOLD_SWAP_MARGIN ps
# over the hold margin. The swap is undone where they would not.
proc fast_hold_twin {master} {
  if {![regexp {^HB([24])xp67_ASAP7_75t_(SL|L)$} [$master getName] -> size vt]} {
    return NULL
  }
  set twin [$::db findMaster BUFx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

proc fast_hold_slack {pin} {
  set slack 1e9
  foreach scene {ff shift_ff ss shift_ss} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -through $pin -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set floor [expr {$::env(HOLD_MARGIN) + $::env(ECO_HOLD_SWAP_MARGIN)}]
set swapped {}
set kept 0
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    if {![regexp {^(.*)/Y$} [get_full_name [get_property $point pin]] -> name]} {
      continue
    }
    set inst [find_inst $name]
    if {$inst eq "NULL" || ![dict exists $start_cells [$inst getName]] || $inst in $swapped} {
      continue
    }
    set master [$inst getMaster]
    set twin [fast_hold_twin $master]
    if {$twin eq "NULL"} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    set slack [fast_hold_slack [get_pins $name/Y]]
    if {$slack < $floor} {
      $inst swapMaster $master
      incr kept
    } else {
      puts [format "fix: hold buffer %s, %s to %s, fast hold slack %.1f ps" $name [$master getName] [$twin getName] $slack]
      lappend swapped $inst
      lappend resized [$inst getName]
    }
    $inst setDoNotTouch $held
  }
}
puts "fix: [llength $swapped] hold buffers take a plain buffer, $kept kept for hold"
report_scenes

# The new pin shapes need new wires on the buffers' nets.
if {[llength $swapped] > 0} {
  reroute_changed $pins_before $swapped eco_6
  set violations [route_patch $::env(FLOW_DIR)/eco_6_fix_drc.rpt]
  puts "eco: $violations router violations"
  if {$violations > 0} {
    error "$violations router violations after the hold buffer swaps"
  }
  check_routed
  extract eco_6_fix
} else {
  file copy -force $::env(FLOW_DIR)/eco_5_repair.spef $::env(FLOW_DIR)/eco_6_fix.spef
}
report_scenes
report_hold_endpoints $::env(HOLD_MARGIN)

set file [open $::env(FLOW_DIR)/eco_6_resized.txt w]
foreach name $resized {
  puts $file "$name [lindex [dict get $start_cells $name] 0] [[[$block findInst $name] getMaster] getName]"
}
close $file
check_start_cells $start_cells $removed $resized
check_antennas
write_stage eco_6_fix

foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scenes $scene -digits 1 -format end
  report_checks -path_delay min -scenes $scene -digits 1 -format end
}
