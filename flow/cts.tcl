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
# Each SRAM gets a strong buffer of its own at its clock pin. The buffer is driven from the net of
# its bank's gated tree whose arrival brings the SRAM nearest the mean arrival of the bank's
# registers. Most registers of a bank sit below second-level gates, so the register leaf nearest
# a macro can lie deep in the tree, and hung there the SRAMs were the latest sinks by 120 ps.
# The first pass estimates the buffer and its wire. A second pass tries, for every SRAM that
# missed by more than the tolerance, the nets of the tree around its estimate and, where it came
# early, weaker buffers, and keeps what it measures nearest the mean. Each try is timed again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max]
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

proc register_target {prefix} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set total [expr {$total + [pin_arrival $clock]}]
    incr count
  }
  if {$count == 0} {
    error "no registers under $prefix"
  }
  return [expr {$total / $count}]
}

# candidate nets with their driver's arrival and place
set buffer_delay $::env(CTS_SRAM_BUFFER_DELAY)
set wire_delay $::env(CTS_SRAM_WIRE_DELAY)
set tolerance $::env(CTS_SRAM_TOLERANCE)
set db [ord::get_db]
set placements {}
foreach entry $sram_clocks {
  lassign $entry inst net
  regexp {^(.*u_bank\.)} [$inst getName] -> prefix
  set target [register_target $prefix]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set candidates {}
  foreach candidate [tree_nets $net] {
    set driver [net_driver $candidate]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {[pin_arrival $driver] + $buffer_delay + $wire_delay * $length * $length}]
    lappend candidates [list $candidate $estimate]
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
estimate_parasitics -placement
foreach placement $placements {
  lassign $placement inst target
  puts [format "cts: %s clock %.1f ps against a register mean of %.1f ps" \
    [$inst getName] [pin_arrival [$inst findITerm clk]] $target]
}
puts "cts: $moved SRAM clock buffers moved in the second pass"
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
