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
# The outline is the one sized at the RTL freeze, from 62% utilization and a die of width 1.6
# times height, and stays fixed through later changes. The core keeps a margin on every side,
# and its sides are whole sites and rows.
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
puts [format "floorplan: die %.3f x %.3f um (%.4f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# macros by bank
set rams [bank_rams]
set bank_count [dict size $rams]
if {[lsort -integer [dict keys $rams]] ne {0 1 2 3 4 5 6 7}} {
  error "the macro arrangement is drawn for 8 banks, the netlist has $bank_count"
}

# macro sizes
proc ram_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [ram_size [dict get $rams 0 tag]] wide_column tag_height
lassign [ram_size [dict get $rams 0 sharer]] narrow_column
lassign [ram_size [dict get $rams 0 pattern]] pattern_width pattern_height
set stack_gap $::env(MACRO_STACK_GAP)
set column_height [expr {$tag_height + $tag_height + $pattern_height + 2.0 * $stack_gap}]

# spine and channels
# The four slabs take their macro columns and halos first. What is left of the core width is
# shared between the spine and the four channels in the planned proportion.
set halo $::env(MACRO_HALO)
set free_width [expr {$core_width - 6.0 * $halo - 4.0 * ($wide_column + $narrow_column)}]
set scale [expr {$free_width / ($::env(SPINE_WIDTH) + 4.0 * $::env(CHANNEL_WIDTH))}]
set spine_width [expr {$::env(SPINE_WIDTH) * $scale}]
set channel_width [expr {$::env(CHANNEL_WIDTH) * $scale}]
if {$channel_width < $::env(CHANNEL_MIN_WIDTH)} {
  error [format "channels of %.1f um are narrower than %s um" $channel_width $::env(CHANNEL_MIN_WIDTH)]
}

# column origins
# Columns sit on whole sites from the core edge, rounded away from the nearer core edge so that
# the outer halos stay inside the core. Their bottom is a multiple of the M4 pitch, which puts
# every SRAM pin on an M4 track. Stacked macros stand a whole number of M4 pitches apart, since
# the end pins of two abutting macros left the router no legal access.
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
set column_y [expr {floor(($core_y1 - $halo - $column_height) / 0.048) * 0.048}]
set south_height [expr {$column_y - $halo - $core_y0}]
puts [format "floorplan: spine %.2f um, channels %.2f um, south strip %.2f um" \
  $spine_width $channel_width $south_height]

# slabs
# A west slab has its wide column outside and its narrow column toward the spine, and an east
# slab is its mirror image. Pins lie on the left edge of every SRAM, so a column west of its
# channel is flipped (MY) to turn its pins toward the channel. The upper pattern RAM takes the
# outer half of the wide column, which widens the top of the channel for the upper bank.
set x [expr {$core_x0 + $halo}]
foreach slab {0 1 2 3} {
  set lower [expr {2 * $slab}]
  set upper [expr {2 * $slab + 1}]
  if {$slab < 2} {
    set west_column [list wide [on_site $x] MY]
    set x [expr {$x + $wide_column + $channel_width}]
    set east_column [list narrow [on_site $x] R0]
    set x [expr {$x + $narrow_column}]
  } else {
    set west_column [list narrow [on_site $x] MY]
    set x [expr {$x + $narrow_column + $channel_width}]
    set east_column [list wide [on_site $x] R0]
    set x [expr {$x + $wide_column}]
  }
  set x [expr {$x + ($slab == 1 ? $spine_width : 2.0 * $halo)}]
  foreach column [list $west_column $east_column] {
    lassign $column kind column_x orient
    if {$kind eq "wide"} {
      set pattern_x $column_x
      if {$orient eq "R0"} {
        set pattern_x [expr {$column_x + $wide_column - $pattern_width}]
      }
      set stack [list [list $lower tag $column_x] [list $upper tag $column_x] \
        [list $upper pattern $pattern_x]]
    } else {
      set stack [list [list $lower pattern $column_x] [list $lower sharer $column_x] \
        [list $upper sharer $column_x]]
    }
    set y $column_y
    foreach entry $stack {
      lassign $entry bank ram ram_x
      set inst [dict get $rams $bank $ram]
      place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      set y [expr {$y + [lindex [ram_size $inst] 1] + $stack_gap}]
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
# The clock enters at the middle of the spine. Requests and snoop responses lie west of it,
# grants and snoops east of it.
set spine_x0 [[[dict get $rams 2 sharer] getBBox] xMax]
set spine_x1 [[[dict get $rams 4 sharer] getBBox] xMin]
set pitch $::env(PIN_PITCH_SOUTH)
set clock_x [expr {0.012 + round((($spine_x0 + $spine_x1) / 2.0 / $dbu - 0.012) / 0.048) * 0.048}]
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
