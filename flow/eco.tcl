set input_db $::env(FLOW_DIR)/5_route.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

# both modes with the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_ss -mode shift -liberty $::env(SS_LIB_FILES)
define_scene shift_ff -mode shift -liberty $::env(FF_LIB_FILES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# extracted wires
read_spef $::env(FLOW_DIR)/5_route.spef
report_scenes

# A round of repair and routing runs only where extracted timing misses setup or the hold
# margin, since the detailed route of the whole block takes minutes even for a few new cells.
set misses 0
foreach scene {ss ff shift_ss shift_ff} {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $::env(HOLD_MARGIN)} {
    incr misses
  }
}
set rerouted [expr {$misses > 0}]
if {!$rerouted} {
  puts "eco: every scene meets setup and the hold margin on extracted wires, the routed layout is kept"
} else {
  # cells and nets before the round
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }

  # hold on extracted wires
  # Repair below times on estimates once the incremental route starts, and took a hold miss of
  # 2.4 ps against the 5 ps margin for none, which sign-off's extraction read as -0.3 ps.
  unset_dont_use $::env(HOLD_CELLS)
  repair_branch_hold $::env(HOLD_MARGIN) all
  set_dont_use $::env(HOLD_CELLS)

  # repair
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  set before_hold [cell_names]
  repair_hold
  report_hold_buffers $before_hold

  # legal placement of new and resized cells
  # Unchanged cells are locked, so that only the cells of this round move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # wires of touched nets
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/6_congestion.rpt

  # decap and fill
  filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  global_connect

  # detailed route
  set drc_report $::env(FLOW_DIR)/6_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_time_limit $::env(ROUTE_TIME_LIMIT)
  check_antennas

  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  puts "eco: $violations router violations"
}
check_clock_cells

write_stage 6_eco

# timing on extracted wires
if {$rerouted} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $::env(FLOW_DIR)/6_eco.spef
  read_spef $::env(FLOW_DIR)/6_eco.spef
} else {
  file copy -force $::env(FLOW_DIR)/5_route.spef $::env(FLOW_DIR)/6_eco.spef
}
foreach scene {ss ff} {
  report_clock_latency -clock clk -scenes $scene -digits 1
}
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scenes $scene -digits 1 -format end
  report_checks -path_delay min -scenes $scene -digits 1 -format end
}
report_scenes
report_design_area
