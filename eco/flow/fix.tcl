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
# buffers in front of the SRAM pins, which repair may not touch. Such a buffer takes a quicker cell
# that fits its sites, a smaller hold buffer or the plain buffer of its width, where the fast
# corners keep ECO_HOLD_SWAP_MARGIN ps over the hold margin. Ends are taken up to
# ECO_FIX_SETUP_MARGIN ps, since sign-off read these paths about a picosecond worse than the flow.
# The mildest cell that brings the end to that margin is taken, at the buffer's place.
proc hold_candidates {master} {
  if {![regexp {^HB([1-4])xp67_ASAP7_75t_(SL|L)$} [$master getName] -> size vt]} {
    return {}
  }
  set names {}
  for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
    lappend names HB${smaller}xp67_ASAP7_75t_$vt
  }
  lappend names BUFx${size}_ASAP7_75t_$vt
  set candidates {}
  foreach name $names {
    set cell [$::db findMaster $name]
    if {$cell ne "NULL" && [$cell getWidth] <= [$master getWidth] && [$cell getHeight] == [$master getHeight]} {
      lappend candidates $cell
    }
  }
  return $candidates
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
proc setup_slack_at {pin} {
  set slack 1e9
  foreach path [find_timing_paths -path_delay max -scenes ss -to $pin -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

set margin $::env(ECO_FIX_SETUP_MARGIN)
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  foreach point [get_property $path points] {
    if {[setup_slack_at $endpoint] >= $margin} {
      break
    }
    if {![regexp {^(.*)/Y$} [get_full_name [get_property $point pin]] -> name]} {
      continue
    }
    set inst [find_inst $name]
    if {$inst eq "NULL" || ![dict exists $start_cells [$inst getName]] || $inst in $swapped} {
      continue
    }
    set master [$inst getMaster]
    set candidates [hold_candidates $master]
    if {[llength $candidates] == 0} {
      continue
    }

    # milder cells first, a quicker one only while the end still misses the margin
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set taken ""
    set taken_slack 0
    foreach cell $candidates {
      $inst swapMaster $cell
      set slack [fast_hold_slack [get_pins $name/Y]]
      if {$slack < $floor} {
        break
      }
      set taken $cell
      set taken_slack $slack
      if {[setup_slack_at $endpoint] >= $margin} {
        break
      }
    }
    if {$taken eq ""} {
      $inst swapMaster $master
      incr kept
    } else {
      $inst swapMaster $taken
      puts [format "fix: hold buffer %s, %s to %s, fast hold slack %.1f ps" $name [$master getName] [$taken getName] $taken_slack]
      lappend swapped $inst
      if {[$inst getName] ni $resized} {
        lappend resized [$inst getName]
      }
    }
    $inst setDoNotTouch $held
  }
}
puts "fix: [llength $swapped] hold buffers take a quicker cell, $kept kept for hold"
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
