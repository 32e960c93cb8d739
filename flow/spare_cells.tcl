set input_db $::env(FLOW_DIR)/2_place.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# group make-up
# A kind listed more than once gets an index in its instance names.
set members {}
set kind_counts [dict create]
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] kind master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the libraries"
  }
  dict incr kind_counts $kind
  lappend members [list $kind $master]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  error "tie cell $::env(SPARE_TIE_CELL) is not in the libraries"
}
set tie_kind [string tolower [regsub {x.*$} $::env(SPARE_TIE_CELL) ""]]

set group_area 0.0
set group_width 0
foreach master [concat [lmap member $members {lindex $member 1}] [list $tie_master]] {
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr group_width [$master getWidth]
}

# standard cells
# Taps and fill are left out of the area and need no spare nearby.
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[string match "${prefix}*" [$inst getName]]} {
    error "the placed design already holds spare cell [$inst getName]"
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [string map {\\ ""} [$inst getName]]]
}
# sram clock buffers
# The tree step puts a buffer at each SRAM's clock pin after this stage, so each pin needs a group
# in reach as a placed cell does. It adds nothing to the area.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock [$inst findITerm clk]
  if {$clock eq "NULL"} {
    error "macro [$inst getName] has no clk pin"
  }
  lassign [$clock getAvgXY] found x y
  if {!$found} {
    error "macro [$inst getName] has no clk pin shape"
  }
  lappend cells [list $x $y "[string map {\\ ""} [$inst getName]]/clk"]
}

set target [expr {max(1, round($::env(SPARE_AREA_PCT) / 100.0 * $cell_area / $group_area))}]
puts [format "spare: %.1f um2 of standard cells, a group of %d cells takes %.3f um2, %d groups for %s%%" \
  $cell_area [expr {[llength $members] + 1}] $group_area $target $::env(SPARE_AREA_PCT)]

# logic tiles
# The core is cut into square tiles, and a tile whose cells fill at least SPARE_TILE_FILL of it
# holds logic. The pitch starts at the reach and shrinks until there are enough such tiles for
# the area share. Fill is counted in cells of the mean area.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set mean_cell_area [expr {$cell_area * $dbu * $dbu / [llength $cells]}]

proc tile_of {x y pitch} {
  return "[expr {($x - $::core_x) / $pitch}],[expr {($y - $::core_y) / $pitch}]"
}

proc logic_tiles {pitch} {
  array set counts {}
  foreach cell $::cells {
    incr counts([tile_of [lindex $cell 0] [lindex $cell 1] $pitch])
  }
  set minimum [expr {$::env(SPARE_TILE_FILL) * double($pitch) * $pitch / $::mean_cell_area}]
  set tiles {}
  foreach {key count} [array get counts] {
    if {$count >= $minimum} {
      lappend tiles $key
    }
  }
  return $tiles
}

set pitch $reach
set tiles [logic_tiles $pitch]
while {[llength $tiles] < $target && $pitch > 5 * $dbu} {
  set pitch [expr {$pitch - $dbu / 2}]
  set tiles [logic_tiles $pitch]
}
puts [format "spare: %d logic tiles at a pitch of %.1f um" [llength $tiles] [expr {double($pitch) / $dbu}]]

# places
# Each tile offers the logic cell nearest the mean of its cells, which keeps the group out of
# the macros where a tile spans a column.
array set tile_cells {}
foreach tile $tiles {
  set tile_cells($tile) {}
}
foreach cell $cells {
  set tile [tile_of [lindex $cell 0] [lindex $cell 1] $pitch]
  if {[info exists tile_cells($tile)]} {
    lappend tile_cells($tile) $cell
  }
}
set places {}
foreach tile $tiles {
  set sum_x 0
  set sum_y 0
  foreach cell $tile_cells($tile) {
    incr sum_x [lindex $cell 0]
    incr sum_y [lindex $cell 1]
  }
  set mean_x [expr {$sum_x / [llength $tile_cells($tile)]}]
  set mean_y [expr {$sum_y / [llength $tile_cells($tile)]}]
  set best_distance 1e18
  foreach cell $tile_cells($tile) {
    set distance [expr {abs([lindex $cell 0] - $mean_x) + abs([lindex $cell 1] - $mean_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lrange $cell 0 1]
    }
  }
  lappend places $best
}
array unset tile_cells

# distance from each cell to its nearest place
# Places are binned at the reach, so a cell looks at the nine bins around it and any cell left
# without a place there is farther than the reach. Distances are Manhattan, as an ECO wire runs.
proc nearest_places {places} {
  set bins [dict create]
  set index 0
  foreach place $places {
    lassign $place x y
    dict lappend bins [list [expr {$x / $::reach}] [expr {$y / $::reach}]] [list $index $x $y]
    incr index
  }
  set result {}
  foreach cell $::cells {
    lassign $cell x y
    set bin_x [expr {$x / $::reach}]
    set bin_y [expr {$y / $::reach}]
    set best -1
    set best_distance 1e18
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach entry [dict get $bins $key] {
          lassign $entry place_index place_x place_y
          set distance [expr {abs($x - $place_x) + abs($y - $place_y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $place_index
          }
        }
      }
    }
    if {$best < 0} {
      set index 0
      foreach place $places {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
    }
    lappend result [list $best $best_distance]
  }
  return $result
}

proc farthest {nearest} {
  set worst_index 0
  set worst_distance -1
  set index 0
  foreach entry $nearest {
    if {[lindex $entry 1] > $worst_distance} {
      set worst_index $index
      set worst_distance [lindex $entry 1]
    }
    incr index
  }
  return [list $worst_index $worst_distance]
}

# coverage
# A logic cell still beyond the reach gets a group of its own at its place.
set added 0
while {1} {
  lassign [farthest [nearest_places $places]] cell_index distance
  if {$distance <= $reach} {
    break
  }
  lappend places [lrange [lindex $cells $cell_index] 0 1]
  incr added
}
puts "spare: $added groups added for coverage"

# groups
# The cells of a group are laid side by side on the row of their place and legalized together
# with the design. Every input is tied but the flop's clock, and every output is left open. The
# tree step hangs each spare flop on the nearest register leaf of the core clock once the tree
# stands, so that the flops add no branch of their own to the tree.
set row_height [$tie_master getHeight]
set groups {}
set group 0
foreach place $places {
  lassign $place x y
  set x [expr {max($core_x, $x - $group_width / 2)}]
  set y [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]
  set tie_net [odb::dbNet_create $block "${prefix}g${group}_tie"]
  set tie [odb::dbInst_create $block $tie_master "${prefix}g${group}_$tie_kind"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set insts [list $tie]
  array unset used
  foreach member $members {
    lassign $member kind master
    set name "${prefix}g${group}_$kind"
    if {[dict get $kind_counts $kind] > 1} {
      append name "_[expr {[incr used($kind)] - 1}]"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        $iterm connect $tie_net
      }
    }
    lappend insts $inst
  }
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  lappend groups $insts
  incr group
}
global_connect

# legal placement
detailed_placement
check_placement -verbose

# hold in place
# Every spare is locked, and all but the flop are kept from repair. A flop that may not be
# touched would stop the tree builder at its clock pin.
set spare_count 0
set flop_count 0
foreach insts $groups {
  foreach inst $insts {
    $inst setPlacementStatus LOCKED
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    } else {
      incr flop_count
    }
    incr spare_count
  }
}
foreach net [$block getNets] {
  if {[string match "${prefix}*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# report
# Each group is counted for the unit that most named cells around it belong to: a bank, the
# spine units or the registers. Every one of them must have a group of its own.
set centres {}
foreach insts $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set nearest [nearest_places $centres]

proc region_of {name} {
  if {[regexp {^g_bank\[([0-9]+)\]} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^u_(intake|grant_out|snoop_out|snoop_track)\.} $name]} {
    return spine
  }
  if {[string match u_csr.* $name]} {
    return registers
  }
  return ""
}

array set votes {}
foreach cell $cells entry $nearest {
  set region [region_of [lindex $cell 2]]
  if {$region ne ""} {
    dict incr votes([lindex $entry 0]) $region
  }
}
set regions [dict create]
foreach bank [dict keys [bank_rams]] {
  dict set regions "bank $bank" 0
}
dict set regions spine 0
dict set regions registers 0
set unnamed 0
for {set index 0} {$index < [llength $groups]} {incr index} {
  if {![info exists votes($index)]} {
    incr unnamed
    continue
  }
  set best ""
  dict for {region count} $votes($index) {
    if {$best eq "" || $count > [dict get $votes($index) $best]} {
      set best $region
    }
  }
  dict incr regions $best
}
dict for {region count} $regions {
  puts [format "spare: %-10s %3d groups" $region $count]
}
puts "spare: $unnamed groups among unnamed cells only"

lassign [farthest $nearest] cell_index distance
set spare_area [expr {$group_area * [llength $groups]}]
puts [format "spare: %d groups, %d cells, %d flops, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [llength $groups] $spare_count $flop_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spare: farthest cell %s, %.1f um from a group (limit %s um)" \
  [lindex [lindex $cells $cell_index] 2] [expr {double($distance) / $dbu}] $::env(SPARE_REACH)]

set missing [dict keys [dict filter $regions value 0]]
if {[llength $missing] > 0} {
  error "no spare group in [join $missing {, }]"
}
if {$distance > $reach} {
  error "legalized groups leave [lindex [lindex $cells $cell_index] 2] beyond the reach"
}

write_stage 2_spare
