set input_db $::env(FLOW_DIR)/eco_4_route.odb
source $::env(ECO_SCRIPTS)/setup.tcl

modes_and_layers
read_spef $::env(FLOW_DIR)/eco_4_route.spef
lassign [read_start_record] start_cells start_nets
set edits [read_edits]
set removed {}
foreach name [dict get $edits remove] {
  lappend removed [db_name $name]
}

# scenes that miss setup or the hold margin, as the base flow's repair round judges them
proc misses {} {
  set scenes {}
  foreach scene {ss ff shift_ss shift_ff} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $::env(HOLD_MARGIN)} {
      lappend scenes $scene
    }
  }
  return $scenes
}

proc setup_misses {} {
  foreach scene {ss ff shift_ss shift_ff} {
    if {[worst_slack -max -scene $scene] < 0} {
      return 1
    }
  }
  return 0
}

# judged on the route of the patch
report_scenes
report_hold_endpoints $::env(HOLD_MARGIN)

# start cells and nets held
# Repair may size and buffer the cells and nets of the patch, but no start cell changes, and no
# start net whose pins the patch left alone gets a buffer. Both are held for the repair and
# released after.
set held [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set held [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
set changed [dict create]
foreach net [changed_nets $start_nets] {
  dict set changed [$net getName] 1
}
set held_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    dict set held_nets [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
puts "repair: [dict size $held] start cells and [dict size $held_nets] start nets held, [dict size $changed] nets of the patch free"

# Start cells are also locked in place, because the repair legalizes around its new buffers and
# would shift held cells by a site or two.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# threshold swaps of start cells
# Where setup still fails once the repaired cells of the patch are routed, the combinational LVT
# start cells on the worst failing paths take their SLVT twin, which has the same outline and
# pins, so nothing moves and no wire changes. Repair leaves locked cells alone, so the swap is
# done here, the worst paths first, and every swapped cell is named in the record.
proc swap_thresholds {} {
  set swapped 0
  for {set step 0} {$step < 50 && [setup_misses]} {incr step} {
    set cells [dict create]
    foreach scene {ss ff} {
      foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          if {![regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> name]} {
            continue
          }
          set inst [find_inst $name]
          if {$inst eq "NULL" || ![dict exists $::start_cells [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
            continue
          }
          set master [$inst getMaster]
          if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL twin_name]} {
            continue
          }
          set twin [$::db findMaster $twin_name]
          if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
            dict set cells [$inst getName] [list $inst $twin]
          }
        }
      }
    }
    if {[dict size $cells] == 0} {
      break
    }
    dict for {name item} $cells {
      lassign $item inst twin
      puts "repair: start cell $name resized in place, [[$inst getMaster] getName] to [$twin getName]"
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      $inst setDoNotTouch 1
      lappend ::resized $name
      incr swapped
    }
  }
  puts "repair: $swapped start cells swapped to SLVT"
  report_scenes
}

# Rounds go on while setup gains at least ECO_REPAIR_LEAST_GAIN ps, since each round routes and
# extracts the cells of the one before.
set resized {}
set round 0
set rerouted 0
set last_slack [worst_slack -max -scene ss]
set gain $::env(ECO_REPAIR_LEAST_GAIN)
while {[llength [misses]] > 0 && $round < $::env(ECO_REPAIR_ROUNDS) && $gain >= $::env(ECO_REPAIR_LEAST_GAIN)} {
  incr round
  puts "repair: round $round for [misses]"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # slew and load of the new nets, then setup, then threshold swaps, then hold, each judged
  repair_design
  report_scenes
  if {[setup_misses]} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -remap
    report_scenes
  }
  if {$round > 1 && [setup_misses]} {
    swap_thresholds
  }
  set names_before [cell_names]
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
  set_dont_use $::env(HOLD_CELLS)
  report_hold_buffers $names_before
  report_scenes

  # new and resized cells to legal places
  detailed_placement
  check_placement

  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed_cells $inst
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      lappend changed_cells $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] && $name ni $resized} {
      lappend changed_cells $inst
    }
  }
  puts "repair: [llength $changed_cells] cells added, resized or placed anew"

  # route and extraction of the round
  incr rerouted [reroute_changed $pins_before $changed_cells eco_5_$round]
  set violations [route_patch $::env(FLOW_DIR)/eco_5_repair_drc.rpt]
  puts "eco: $violations router violations"
  if {$violations > 0} {
    error "$violations router violations after repair round $round"
  }
  check_routed
  extract eco_5_repair
  report_scenes
  report_hold_endpoints $::env(HOLD_MARGIN)
  set gain [expr {[worst_slack -max -scene ss] - $last_slack}]
  set last_slack [worst_slack -max -scene ss]
  puts [format "repair: round %d gained %.1f ps of setup at SS" $round $gain]
}

set file [open $::env(FLOW_DIR)/eco_resized.txt w]
foreach name $resized {
  puts $file "$name [lindex [dict get $start_cells $name] 0] [[[$block findInst $name] getMaster] getName]"
}
close $file

dict for {name flag} $held {
  [$block findInst $name] setDoNotTouch $flag
}
dict for {name flag} $held_nets {
  [$block findNet $name] setDoNotTouch $flag
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_start_cells $start_cells $removed $resized
check_antennas
check_clock_cells

if {$round == 0} {
  puts "repair: every scene meets setup and the hold margin on extracted wires, the routed patch is kept"
  file copy -force $::env(FLOW_DIR)/eco_4_route.spef $::env(FLOW_DIR)/eco_5_repair.spef
} else {
  puts "repair: $round rounds, $rerouted nets rerouted"
}
write_stage eco_5_repair

foreach scene {ss ff} {
  report_clock_latency -clock clk -scenes $scene -digits 1
}
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scenes $scene -digits 1 -format end
  report_checks -path_delay min -scenes $scene -digits 1 -format end
}
report_scenes

# Slack that is still negative is left to the final report and the sign-off, as in the base flow.
foreach scene [misses] {
  puts [format "repair: %s still misses after %d rounds, setup %.1f ps, hold %.1f ps" $scene $round \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
