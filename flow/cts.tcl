set input_db $::env(FLOW_DIR)/3_scan.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# sram clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their pins are taken off before the tree is built and joined to the register
# tree of their bank after.
set sram_clocks {}
dict for {bank kinds} [bank_rams] {
  dict for {kind inst} $kinds {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# tree
# Every clock cell is SLVT, to keep the gated tree inside the insertion limit.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_SINK_CLUSTER) \
  -sink_clustering_max_diameter $::env(CTS_SINK_DIAMETER) \
  -no_gate_clones

# srams on the register tree
# Each SRAM gets a strong buffer of its own at its clock pin, driven from a net of its bank's
# gated tree. Most registers of a bank sit below second-level gates, so the register leaf nearest
# a macro can lie deep in the tree, and hung there the SRAMs were the latest sinks by 120 ps.
# The short paths into the SRAM write data start at the hazard registers and pass one gate,
# which at FF falls short of the SRAM's 50 ps hold by up to 30 ps. The SRAMs are therefore
# clocked at the early end of their bank's register arrivals and the hazard registers at the
# late end, so that the spread of the bank's window covers that hold instead of a delay cell on
# every data bit.
# The first pass estimates the buffer and its wire. A second pass tries, for every SRAM that
# missed by more than the tolerance, the nets of the tree around its estimate and, where it came
# early, weaker buffers, and keeps what it measures nearest the target. Each try is timed again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$inst findITerm A] eq $iterm && [$output getNet] ne "NULL"} {
      set nets [concat $nets [tree_nets [$output getNet]]]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# registers of a bank, the hazard registers and clock gates left out, by clock arrival
proc bank_arrivals {prefix} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || [[$inst getMaster] findMTerm GCLK] ne "NULL"
        || [string match $::env(HAZARD_REGISTERS) $name]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend arrivals [pin_arrival $clock]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no registers under $prefix"
  }
  return [lsort -real $arrivals]
}

proc percentile {values share} {
  return [lindex $values [expr {int(round($share / 100.0 * ([llength $values] - 1)))}]]
}

# candidate nets with their driver's arrival and place
# Only nets whose driver lies within reach of the SRAM are taken. A longer wire was routed on
# the upper layers and came out up to 14 ps faster than estimated, which made the SRAMs the
# earliest sinks of the routed tree.
set buffer_delay $::env(CTS_SRAM_BUFFER_DELAY)
set wire_delay $::env(CTS_SRAM_WIRE_DELAY)
set tolerance $::env(CTS_SRAM_TOLERANCE)
set reach $::env(CTS_SRAM_REACH)
set db [ord::get_db]
set windows [dict create]
set placements {}
foreach entry $sram_clocks {
  lassign $entry inst net
  regexp {^(.*u_bank\.)} [$inst getName] -> prefix
  if {![dict exists $windows $prefix]} {
    dict set windows $prefix [bank_arrivals $prefix]
  }
  set target [percentile [dict get $windows $prefix] $::env(CTS_SRAM_PERCENTILE)]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set candidates {}
  set nearest {}
  foreach candidate [tree_nets $net] {
    set driver [net_driver $candidate]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {[pin_arrival $driver] + $buffer_delay + $wire_delay * $length * $length}]
    if {$length <= $reach} {
      lappend candidates [list $candidate $estimate]
    }
    if {$nearest eq "" || $length < [lindex $nearest 2]} {
      set nearest [list $candidate $estimate $length]
    }
  }
  if {[llength $candidates] == 0} {
    puts [format "cts: %s has no tree net within %s um, the nearest lies %.1f um away" \
      [$inst getName] $reach [lindex $nearest 2]]
    lappend candidates [lrange $nearest 0 1]
  }
  lappend placements [list $inst $target $candidates]
}

proc hang_sram {inst net} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set buffer [$block findInst "${name}_clock_buffer"]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)] "${name}_clock_buffer"]
    set sram_net [odb::dbNet_create $block "${name}_clock"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    set pin [$inst findITerm clk]
    $pin connect $sram_net
    lassign [$pin getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $net
}

proc best_candidate {candidates goal} {
  set best ""
  set best_error 1e12
  foreach candidate $candidates {
    lassign $candidate net estimate
    set error [expr {abs($estimate - $goal)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

foreach placement $placements {
  lassign $placement inst target candidates
  hang_sram $inst [best_candidate $candidates $target]
}

# second pass
proc sram_miss {inst target} {
  estimate_parasitics -placement
  return [expr {[pin_arrival [$inst findITerm clk]] - $target}]
}

set moved 0
foreach placement $placements {
  lassign $placement inst target candidates
  set miss [sram_miss $inst $target]
  if {abs($miss) <= $tolerance} {
    continue
  }
  set buffer [[ord::get_db_block] findInst "[$inst getName]_clock_buffer"]
  set net [[$buffer findITerm A] getNet]
  set estimate [lindex [lsearch -inline -index 0 $candidates $net] 1]
  set goal [expr {$estimate - $miss}]
  set best [list $net [$buffer getMaster] $miss]
  set tries {}
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate other other_estimate
    if {$other ne $net && abs($other_estimate - $goal) < 2.0 * abs($miss)} {
      lappend tries [list $other [$buffer getMaster]]
    }
  }
  if {$miss < 0} {
    foreach master $::env(CTS_SRAM_SLOW_BUFFERS) {
      lappend tries [list $net [$db findMaster $master]]
    }
  }
  foreach try $tries {
    lassign $try try_net try_master
    hang_sram $inst $try_net
    $buffer swapMaster $try_master
    set try_miss [sram_miss $inst $target]
    if {abs($try_miss) < abs([lindex $best 2])} {
      set best [list $try_net $try_master $try_miss]
    }
  }
  hang_sram $inst [lindex $best 0]
  $buffer swapMaster [lindex $best 1]
  incr moved
}
puts "cts: $moved SRAM clock buffers moved in the second pass"

# hazard registers at the late end
# The hazard registers of a bank hang below one gate of their own. Buffers go ahead of that
# gate's clock pin, one at a time and each in the size that brings the latest hazard register
# nearest the late end of the bank's window without passing it. A stage that passes it in every
# size is taken out again.
proc register_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc latest_arrival {iterms} {
  estimate_parasitics -placement
  set latest -1e9
  foreach iterm $iterms {
    set latest [expr {max($latest, [pin_arrival $iterm])}]
  }
  return $latest
}

proc delay_gate {gate master index} {
  set block [ord::get_db_block]
  set name "[$gate getName]_delay_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # a net may not share its name with a cell, or the written netlist cannot be read back
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set clock [$gate findITerm CLK]
  set upstream [$clock getNet]
  $clock disconnect
  $clock connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $upstream
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc undelay_gate {gate buffer} {
  set net [[$buffer findITerm Y] getNet]
  set upstream [[$buffer findITerm A] getNet]
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $upstream
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set delayed 0
estimate_parasitics -placement
foreach prefix [dict keys $windows] {
  set late [percentile [bank_arrivals $prefix] $::env(CTS_HAZARD_PERCENTILE)]
  set clocks {}
  set gates [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || ![string match $::env(HAZARD_REGISTERS) $name]
        || [[$inst getMaster] findMTerm GCLK] ne "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock [$inst findITerm CLK]
    lappend clocks $clock
    set gate [register_gate $clock]
    if {$gate ne ""} {
      dict set gates [$gate getName] $gate
    }
  }
  if {[dict size $gates] != 1} {
    error "the hazard registers under $prefix hang below [dict size $gates] gates, not one"
  }
  set gate [lindex [dict values $gates] 0]
  set before [latest_arrival $clocks]
  set latest $before
  set stages 0
  while {$stages < $::env(CTS_HAZARD_STAGES) && $latest < $late} {
    set buffer [delay_gate $gate [lindex $::env(CTS_HAZARD_BUFFERS) 0] $stages]
    set best ""
    foreach master $::env(CTS_HAZARD_BUFFERS) {
      $buffer swapMaster [$db findMaster $master]
      set try [latest_arrival $clocks]
      if {$try <= $late && ($best eq "" || $try > [lindex $best 1])} {
        set best [list $master $try]
      }
    }
    if {$best eq ""} {
      undelay_gate $gate $buffer
      break
    }
    $buffer swapMaster [$db findMaster [lindex $best 0]]
    set latest [lindex $best 1]
    incr stages
    incr delayed
  }
  puts [format "cts: %s hazard registers latest %.1f ps, %.1f ps before, late end %.1f ps, %d buffers ahead of %s" \
    $prefix $latest $before $late $stages [$gate getName]]
}

estimate_parasitics -placement
foreach placement $placements {
  lassign $placement inst target
  puts [format "cts: %s clock %.1f ps against an early end of %.1f ps" \
    [$inst getName] [pin_arrival [$inst findITerm clk]] $target]
}
puts "cts: $delayed buffers ahead of hazard register gates"

# spare flops on the register leaves
# Each spare flop takes the clock of the nearest leaf net that clocks registers, so that a
# metal-only change finds it clocked, and the tree keeps no branch of its own for it.
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"
      || [string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    continue
  }
  set driver [net_driver [$clock_pin getNet]]
  if {$driver ne ""} {
    dict set leaves [$clock_pin getNet] [[$driver getInst] getLocation]
  }
}
set hung 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  dict for {net location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $clock_pin connect $best
  incr hung
}
puts "cts: $hung spare flops hung on register leaves"
detailed_placement

# hold the tree
# Repairs size and remove cells put in by hand, and may swap a clock cell to another flavour,
# so every cell of the finished tree is held.
foreach inst [clock_cells] {
  $inst setDoNotTouch 1
}
check_clock_cells

# constraints with the tree
# Port delays are counted from the mean clock arrival once the tree stands, so both modes are
# read again. The shift mode times the chains and the clock gate test pins, which the functional
# mode holds still.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_ss -mode shift -liberty $::env(SS_LIB_FILES)
define_scene shift_ff -mode shift -liberty $::env(FF_LIB_FILES)

# timing repair
# Hold is repaired with both corners and both modes loaded, so one buffer serves every scene.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# power recovery
# Sized down ahead of hold repair, so that the hold cells are chosen against the final drive
# strengths.
repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(RECOVER_MARGIN)
report_hold_endpoints $::env(HOLD_MARGIN)
set before [cell_names]
repair_hold
report_hold_buffers $before

# legal placement
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
foreach scene {ss ff} {
  report_clock_latency -clock clk -scenes $scene -digits 1
}
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scenes $scene -digits 1 -format end
  report_checks -path_delay min -scenes $scene -digits 1 -format end
}
report_checks -path_delay max -scenes ss -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -digits 1 -fields {slew cap fanout}
report_scenes
report_design_area
check_clock_cells

write_stage 4_cts
