source $::env(FLOW_SCRIPTS)/setup.tcl

# synthesized area
# Flops are counted at the size of their scan twin, which replaces them before placement.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die and core
# The die is the compact outline of the specification, width 1.6 times height. The core keeps a
# margin on every side, and its sides are whole sites and rows.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(CORE_MARGIN)
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um (%.4f, %.1f um2), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  $core_width $core_height]

# macros by bank
set rams [bank_rams]
set bank_count [dict size $rams]
if {[lsort -integer [dict keys $rams]] ne {0 1 2 3 4 5 6 7}} {
  error "the macro arrangement is drawn for 8 banks, the netlist has $bank_count"
}

proc ram_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# columns
# Each column has a lower and an upper tier. A pattern column holds two pattern RAMs in each
# tier, every other column one tag or sharer RAM per tier. Pins lie on the left edge of every
# SRAM, so a column west of its channel is flipped (MY). A column entry gives the kind, the banks
# from the bottom up, and the orientation. Between columns, a logic channel is faced by a bank
# pair's tag and sharer RAMs, a routing channel by the pattern RAMs alone, and columns without a
# channel stand back to back.
set layout {
  {tag {0 1} MY} logic {sharer {0 1} R0} back {pattern {0 2 1 3} MY} routing
  {sharer {2 3} MY} logic {tag {2 3} R0} back {tag {4 5} MY} logic {sharer {4 5} R0} routing
  {pattern {6 4 7 5} R0} back {sharer {6 7} MY} logic {tag {6 7} R0}
}
set halo $::env(MACRO_HALO)
set stack_gap $::env(MACRO_STACK_GAP)
set back_gap $::env(MACRO_BACK_GAP)
set routing_width $::env(ROUTING_CHANNEL)

# logic channels
# What is left of the core width after the columns, their outer halos, the routing channels and
# the back-to-back gaps is shared equally between the logic channels.
set free_width [expr {$core_width - 2.0 * $halo}]
set logic_count 0
foreach item $layout {
  switch -- $item {
    logic {
      incr logic_count
    }
    routing {
      set free_width [expr {$free_width - $routing_width}]
    }
    back {
      set free_width [expr {$free_width - $back_gap}]
    }
    default {
      lassign $item kind banks
      set free_width [expr {$free_width - [lindex [ram_size [dict get $rams [lindex $banks 0] $kind]] 0]}]
    }
  }
}
set logic_width [expr {$free_width / $logic_count}]
if {$logic_width < $::env(CHANNEL_MIN_WIDTH)} {
  error [format "logic channels of %.2f um are narrower than %s um" $logic_width $::env(CHANNEL_MIN_WIDTH)]
}

# tiers
# The upper tier stands a halo below the north edge of the core, and the lower tier a middle
# channel below it. Its bottom edges, and so every SRAM pin, lie on the M4 pitch.
set tier_height 0.0
foreach item $layout {
  if {[llength $item] < 3} {
    continue
  }
  lassign $item kind banks
  set height [lindex [ram_size [dict get $rams [lindex $banks 0] $kind]] 1]
  if {$kind eq "pattern"} {
    set height [expr {2.0 * $height + $stack_gap}]
  }
  set tier_height [expr {max($tier_height, $height)}]
}
set upper_y [expr {floor(($core_y1 - $halo - $tier_height) / 0.048) * 0.048}]
set lower_y [expr {floor(($upper_y - $::env(MIDDLE_CHANNEL) - $tier_height) / 0.048) * 0.048}]
set south_height [expr {$lower_y - $core_y0}]
puts [format "floorplan: logic channels %.2f um, routing channels %.2f um, middle channel %.2f um, south strip %.2f um" \
  $logic_width $routing_width [expr {$upper_y - $lower_y - $tier_height}] $south_height]

# macro places
# Columns sit on whole sites, rounded away from the nearer core edge so that the outer halos stay
# inside the core.
proc on_site {x} {
  upvar core_x0 core_x0 core_x1 core_x1 site_width site_width
  set sites [expr {($x - $core_x0) / $site_width}]
  if {$x < ($core_x0 + $core_x1) / 2.0} {
    set sites [expr {ceil($sites - 1e-6)}]
  } else {
    set sites [expr {floor($sites + 1e-6)}]
  }
  return [expr {$core_x0 + $sites * $site_width}]
}

set x [expr {$core_x0 + $halo}]
foreach item $layout {
  switch -- $item {
    logic {
      set x [expr {$x + $logic_width}]
    }
    routing {
      set x [expr {$x + $routing_width}]
    }
    back {
      set x [expr {$x + $back_gap}]
    }
    default {
      lassign $item kind banks orient
      set column_x [on_site $x]
      set per_tier [expr {[llength $banks] / 2}]
      foreach tier_y [list $lower_y $upper_y] tier {0 1} {
        set y $tier_y
        foreach bank [lrange $banks [expr {$tier * $per_tier}] [expr {$tier * $per_tier + $per_tier - 1}]] {
          set inst [dict get $rams $bank $kind]
          place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient -exact
          $inst setPlacementStatus FIRM
          set y [expr {$y + [lindex [ram_size $inst] 1] + $stack_gap}]
        }
      }
      set x [expr {$x + [lindex [ram_size [dict get $rams [lindex $banks 0] $kind]] 0]}]
    }
  }
}

# halos
foreach bank [dict keys $rams] {
  foreach inst [dict values [dict get $rams $bank]] {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - round($halo * $dbu), round($core_x0 * $dbu))}]
    set y0 [expr {max([$box yMin] - round($halo * $dbu), round($core_y0 * $dbu))}]
    set x1 [expr {min([$box xMax] + round($halo * $dbu), round($core_x1 * $dbu))}]
    set y1 [expr {min([$box yMax] + round($halo * $dbu), round($core_y1 * $dbu))}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}

# narrow gaps
# A gap between a macro and its nearest neighbour or the core edge that is too narrow for logic
# is blocked where the two face each other.
set gap_limit [expr {round($::env(BLOCKAGE_MAX_GAP) * $dbu)}]
set boxes {}
foreach bank [dict keys $rams] {
  foreach inst [dict values [dict get $rams $bank]] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set east [$core xMax]
  set west [$core xMin]
  set north [$core yMax]
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$v0 < $y1 && $y0 < $v1} {
      if {$u0 >= $x1} {
        set east [expr {min($east, $u0)}]
      }
      if {$u1 <= $x0} {
        set west [expr {max($west, $u1)}]
      }
    }
    if {$u0 < $x1 && $x0 < $u1 && $v0 >= $y1} {
      set north [expr {min($north, $v0)}]
    }
  }
  if {$east > $x1 && $east - $x1 < $gap_limit} {
    odb::dbBlockage_create $block $x1 $y0 $east $y1
  }
  if {$x0 > $west && $x0 - $west < $gap_limit} {
    odb::dbBlockage_create $block $west $y0 $x0 $y1
  }
  if {$north > $y1 && $north - $y1 < $gap_limit} {
    odb::dbBlockage_create $block $x0 $y1 $x1 $north
  }
}

# ports
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_row {names layer start step} {
  set position $start
  foreach name $names {
    if {$layer eq "M5"} {
      place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M6 -location [list 0 $position] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# south pins
# The clock enters between the two middle columns. Requests and snoop responses lie west of it,
# grants and snoops east of it.
set centre_x0 [[[dict get $rams 2 tag] getBBox] xMax]
set centre_x1 [[[dict get $rams 4 tag] getBBox] xMin]
set pitch $::env(PIN_PITCH_SOUTH)
set clock_x [expr {0.012 + round((($centre_x0 + $centre_x1) / 2.0 / $dbu - 0.012) / 0.048) * 0.048}]
set west_group [concat [ports_matching {srsp_*}] [ports_matching {req_*}]]
place_row $west_group M5 [expr {$clock_x - [llength $west_group] * $pitch}] $pitch
place_row {clk rst_n} M5 $clock_x $pitch
place_row [concat [ports_matching {gnt_*}] [ports_matching {snp_*}]] M5 [expr {$clock_x + 2 * $pitch}] $pitch

# west pins
set west_group [concat [ports_matching {scan_*}] {pclk presetn} [ports_matching {apb_*}]]
set west_y [expr {0.016 + ceil(($core_y0 + 1.0 - 0.016) / 0.064) * 0.064}]
place_row $west_group M6 $west_y $::env(PIN_PITCH_WEST)

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the die edge"
  }
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

global_connect

write_stage 1_floorplan
