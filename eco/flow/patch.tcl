set input_db $::env(ECO_START_DB)
source $::env(ECO_SCRIPTS)/setup.tcl

set edits [read_edits]
write_start_record $::env(ECO_START_RECORD)

# fill
# All fill and decap comes out, and the last stage fills the rows again. The fill of untouched
# gaps then comes back with the same names, masters and places.
set fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict incr fill [[$inst getMaster] getName]
  }
}
remove_fillers
dict for {master count} $fill {
  puts "eco: removed $count $master"
}

# masters
# New cells keep to the cells that the layout may use. A master that the start database holds
# already is taken as it is.
set used [dict create]
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
proc check_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  if {[dict exists $::used $name]} {
    return $master
  }
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* ICG*_ASAP7_75t_L} {
    if {[string match $pattern $name]} {
      error "master $name is barred from the layout"
    }
  }
  return $master
}

# nets
foreach name [dict get $edits nets] {
  if {![is_new_name $name]} {
    error "new net $name does not start with eco1_"
  }
  if {[find_net $name] ne "NULL"} {
    error "new net $name exists already"
  }
  odb::dbNet_create $block [db_name $name]
}

proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name for [$inst getName]/$pin"
  }
  # A clock gate is held against repairs, so the hold is lifted for its new enable.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# cells and flops
set created {}
foreach entry [concat [dict get $edits add] [dict get $edits flops]] {
  set name [dict get $entry name]
  if {![is_new_name $name] && ![dict exists $entry clock]} {
    error "new cell $name does not start with eco1_"
  }
  if {[find_inst $name] ne "NULL"} {
    error "new cell $name exists already"
  }
  set inst [odb::dbInst_create $block [check_master [dict get $entry master]] [db_name $name]]
  dict for {pin net_name} [dict get $entry pins] {
    connect_pin $inst $pin $net_name
  }
  lappend created [list $inst [dict get $entry near]]
}

# reconnections
foreach entry [dict get $edits connect] {
  set inst [find_inst [dict get $entry inst]]
  if {$inst eq "NULL"} {
    error "no cell [dict get $entry inst] to reconnect"
  }
  connect_pin $inst [dict get $entry pin] [dict get $entry net]
}
puts "eco: [llength [dict get $edits connect]] pins reconnected"

# removed cells
# Nets that lose their last pin with them go too.
set emptied {}
foreach name [dict get $edits remove] {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to remove"
  }
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    error "cell $name is a register, gate or macro and may not be removed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend emptied $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
set dead_nets 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco: [llength [dict get $edits remove]] cells removed, $dead_nets nets with them"

# drivers
# Every new net and every net of a new cell's pin must have exactly one driver.
proc driver_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
set nets_to_check {}
foreach name [dict get $edits nets] {
  lappend nets_to_check [find_net $name]
}
foreach entry [dict get $edits connect] {
  lappend nets_to_check [find_net [dict get $entry net]]
}
foreach net $nets_to_check {
  if {[driver_count $net] != 1} {
    error "net [$net getName] has [driver_count $net] drivers"
  }
}

# first places
# A new cell starts at the centre of the cells named near it, or else of the placed cells on
# its nets, and is legalized in the placement stage. Cells that only meet other new cells wait
# for those to be placed.
proc centre {insts} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set waiting $created
while {[llength $waiting] > 0} {
  set still {}
  foreach item $waiting {
    lassign $item inst near
    set neighbours {}
    foreach name $near {
      set other [find_inst $name]
      if {$other eq "NULL"} {
        error "near cell $name of [$inst getName] does not exist"
      }
      lappend neighbours $other
    }
    set spot [centre $neighbours]
    if {$spot eq {}} {
      set neighbours {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend neighbours [$other getInst]
          }
        }
      }
      set spot [centre $neighbours]
    }
    if {$spot eq {}} {
      lappend still $item
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $spot 0] - [$master getWidth] / 2}] [expr {[lindex $spot 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} {
    error "no place found for [llength $still] new cells, such as [[lindex $still 0 0] getName]"
  }
  set waiting $still
}
# better places
# Each new cell then moves, a few rounds over all of them, to the median of the spans of its nets
# without it, which gives the shortest wire with the other cells held. The first places alone
# can send a signal out to a distant named neighbour and back. A new flop stays within half a
# sink cluster of the driver of the nearest leaf of its clock gate, where the scan stage hangs it,
# since a long leaf wire costs launch time and clock slew.
set leaf_drivers [dict create]
foreach entry [dict get $edits flops] {
  set gate [find_inst [dict get $entry clock_gate]]
  if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
    error "no clock gate [dict get $entry clock_gate] for [dict get $entry name]"
  }
  set drivers {}
  foreach leaf [clock_leaves $gate] {
    set box [[[driver_of [lindex $leaf 0]] getInst] getBBox]
    lappend drivers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set leaf_drivers [[find_inst [dict get $entry name]] getName] $drivers
}
proc net_span {net inst} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$other getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set reach [expr {$::env(CTS_SINK_DIAMETER) * $dbu / 2.0}]
for {set round 0} {$round < 8} {incr round} {
  set shift 0
  foreach item $created {
    set inst [lindex $item 0]
    set xs {}
    set ys {}
    set seen {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $seen [$net getName]] >= 0} {
        continue
      }
      lappend seen [$net getName]
      set span [net_span $net $inst]
      if {$span ne {}} {
        lappend xs [lindex $span 0] [lindex $span 1]
        lappend ys [lindex $span 2] [lindex $span 3]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [median $xs]
    set y [median $ys]
    if {[dict exists $leaf_drivers [$inst getName]]} {
      set nearest {}
      set nearest_distance 1e18
      foreach spot [dict get $leaf_drivers [$inst getName]] {
        set length [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
        if {$length < $nearest_distance} {
          set nearest $spot
          set nearest_distance $length
        }
      }
      if {$nearest_distance > $reach} {
        lassign $nearest leaf_x leaf_y
        set x [expr {round($leaf_x + ($x - $leaf_x) * $reach / $nearest_distance)}]
        set y [expr {round($leaf_y + ($y - $leaf_y) * $reach / $nearest_distance)}]
      }
    }
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set shift [expr {$shift + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
  }
  puts [format "eco: round %d of better places, %.1f um moved in all" $round [expr {double($shift) / $dbu}]]
}

puts [format "eco: %d nets, %d cells and %d flops added" [llength [dict get $edits nets]] \
  [llength [dict get $edits add]] [llength [dict get $edits flops]]]

global_connect
write_stage eco_1_patch
