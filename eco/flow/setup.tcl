source $::env(FLOW_SCRIPTS)/setup.tcl

# The session starts with an empty package path, so the system's tcllib is named here.
lappend auto_path {*}$::env(ECO_TCL_PACKAGES)
package require json

set db [ord::get_db]

proc read_edits {} {
  set file [open $::env(ECO_EDITS)]
  set edits [json::json2dict [read $file]]
  close $file
  foreach key {nets add flops connect remove} {
    if {![dict exists $edits $key]} {
      error "the edit list has no $key"
    }
  }
  return $edits
}

# names
# The database escapes the brackets of flat names, as the netlist reader does, so that new
# registers match the names of the synthesized netlist.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}

proc is_new_name {name} {
  return [string match eco1_* $name]
}

# start record
# The first stage writes every instance and the pins of every net of the start database, and
# later stages compare with it, since a session holds one database.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

proc write_start_record {path} {
  set file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $file [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getType]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    puts $file [list net [$net getName] [net_pins $net]]
  }
  close $file
}

proc read_start_record {} {
  set cells [dict create]
  set nets [dict create]
  set file [open $::env(ECO_START_RECORD)]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  return [list $cells $nets]
}

proc is_fill {type} {
  return [string match CORE_SPACER $type]
}

# start cells against the start database
# Every start cell must keep its master and place. Fill is taken out in the first stage and put
# back in the last, and the cells that the edit list removes are gone, so both are counted apart.
# Cells that a repair resized in place are named in resized.
proc check_start_cells {cells removed resized} {
  set block [ord::get_db_block]
  set moved {}
  set changed {}
  set lost {}
  set fill_lost 0
  set fill_changed 0
  dict for {name entry} $cells {
    lassign $entry master x y orient status type
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {[is_fill $type]} {
        incr fill_lost
      } elseif {$name ni $removed} {
        lappend lost $name
      }
      continue
    }
    if {[is_fill $type]} {
      if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
        incr fill_changed
      }
      continue
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master && $name ni $resized} {
      lappend changed "$name ($master to [[$inst getMaster] getName])"
    }
  }
  set added 0
  set added_fill 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr added_fill
      } else {
        incr added
      }
    }
  }
  puts [format "start cells: %d moved, %d of another master, %d lost, %d removed by the edit list, %d resized by repair" \
    [llength $moved] [llength $changed] [llength $lost] [llength $removed] [llength $resized]]
  puts [format "start fill: %d removed, %d of another master or place; %d cells and %d fill added" \
    $fill_lost $fill_changed $added $added_fill]
  if {[llength $moved] > 0 || [llength $changed] > 0 || [llength $lost] > 0} {
    error "start cells changed: [lrange [concat $moved $changed $lost] 0 9]"
  }
}

# nets whose pins differ from the start, new nets included
proc changed_nets {nets} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc cell_names_now {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}

# detailed route of a patched database
# A pin without an access point (DRT-1231) can stop the route on a net that was not touched.
# Such nets lose their wires too and the route is run again.
proc route_patch {report} {
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $report
    if {![catch {detailed_route -output_drc $report -droute_time_limit $::env(ROUTE_TIME_LIMIT)} message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set count 0
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [find_net $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "eco: DRT-1231, $count more nets lose their wires, route attempt [expr {$attempt + 1}]"
    if {$count == 0} {
      error $message
    }
  }
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  return $violations
}

proc modes_and_layers {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene shift_ss -mode shift -liberty $::env(SS_LIB_FILES)
  define_scene shift_ff -mode shift -liberty $::env(FF_LIB_FILES)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
}

# new wires
# Nets whose pins changed lose their wires inside an incremental session, so that the global
# router gives them new guides and the detailed router routes them with the rest in place.
proc reroute_changed {nets moved stage} {
  set changed [changed_nets $nets]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed} {
        lappend changed $net
      }
    }
  }
  global_route -start_incremental
  set destroyed 0
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/${stage}_congestion.rpt
  puts "eco: [llength $changed] nets with changed pins, $destroyed of them lost their wires"
  return [llength $changed]
}

# nets with two pins or more and no wire
proc check_routed {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  puts "eco: [llength $open] nets without wires"
  if {[llength $open] > 0} {
    error "nets without wires: [lrange $open 0 9]"
  }
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $::env(FLOW_DIR)/$name.spef
  read_spef $::env(FLOW_DIR)/$name.spef
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc passes_on {master_name} {
  return [regexp {^(BUF|INV|HB[0-9])} $master_name]
}

# leaf nets of a clock gate's tree, with their sink counts
proc clock_leaves {gate} {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_on [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# endpoints that fail setup or hold in each scene
proc report_violators {} {
  foreach scene {ss ff shift_ss shift_ff} {
    set setup [llength [find_timing_paths -path_delay max -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set hold [llength [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "violators %-8s setup %5d hold %5d" $scene $setup $hold]
  }
}
