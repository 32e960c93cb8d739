set input_db $::env(FLOW_DIR)/eco_2_scan.odb
source $::env(ECO_SCRIPTS)/setup.tcl

set edits [read_edits]
lassign [read_start_record] start_cells start_nets

# legal places for the new cells
# Start cells are locked, so that the legalizer moves only the new cells, each from its first
# place near the cells it connects to.
set statuses [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells [list $inst [$inst getLocation]]
  }
}

# repeaters on long nets of the patch
# Each mask bit runs from the register block to all eight banks, up to 400 um. Routed nets are
# not cut for length, so they are buffered here on placement estimates. Start cells and the nets
# whose pins the patch left alone are held, and start cells stay locked, so only the patch's own
# nets gain buffers.
modes_and_layers
estimate_parasitics -placement
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set patch_nets [dict create]
foreach net [changed_nets $start_nets] {
  dict set patch_nets [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set names_before [cell_names]
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
puts "place: [expr {[dict size [cell_names]] - [dict size $names_before]}] repeaters and buffers on the patch's nets"
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# displacement of the new cells from their first places
set total 0
set worst 0
set worst_name ""
foreach item $new_cells {
  lassign $item inst first
  lassign $first x y
  lassign [$inst getLocation] new_x new_y
  set shift [expr {abs($new_x - $x) + abs($new_y - $y)}]
  set total [expr {$total + $shift}]
  if {$shift > $worst} {
    set worst $shift
    set worst_name [$inst getName]
  }
}
puts [format "place: %d new cells legalized, %.1f um on average from their first places, at most %.1f um (%s)" \
  [llength $new_cells] [expr {double($total) / max(1, [llength $new_cells]) / $dbu}] [expr {double($worst) / $dbu}] $worst_name]

set removed {}
foreach name [dict get $edits remove] {
  lappend removed [db_name $name]
}
check_start_cells $start_cells $removed {}

write_stage eco_3_place
