set input_db $::env(FLOW_DIR)/2_spare.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
unset_dont_touch [get_nets scan_en]

# clock source of a net
# The clock is traced back through clock gates, buffers and inverters to its port.
proc clock_source {net} {
  if {[info exists ::clock_source_of($net)]} {
    return $::clock_source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set upstream [$inst findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$inst findITerm A]
    }
    if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
      set source [clock_source [$upstream getNet]]
    }
  }
  set ::clock_source_of($net) $source
  return $source
}

# scan flops
# Every flop outside the synchronizers must have been swapped for its scan twin.
# Flops with an asynchronous reset are the reset synchronizer stages, the only ones of their kind.
# Spare flops are plain flops for metal changes and stay off the chains.
set flops {}
set reset_stages 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    continue
  }
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
      incr reset_stages
      continue
    }
    error "flop [$inst getName] ([$master getName]) is neither a scan flop nor a synchronizer stage"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "flop [$inst getName] is clocked from '$clock', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $clock]
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops, $reset_stages reset synchronizer stages and $spare_flops spare flops ($::env(SPARE_PREFIX)*) left out"

# clock order
# Flops are listed along the clock network, gate by gate, so that neighbours in a chain share a
# clock leaf once the tree is built. Shift hold then needs a buffer only where a chain passes
# from one leaf to the next. Within a net, flops and the gates below it are taken nearest first
# from where the chain stands, and the list is cut into chains of equal length to within one.
# The clk network comes first and pclk last, so a single lockup latch joins the two domains.
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

set flops_on [dict create]
set children [dict create]
set weight [dict create]
foreach flop $flops {
  lassign $flop inst x y
  set net [[$inst findITerm CLK] getNet]
  dict lappend flops_on $net $flop
  while {$net ne ""} {
    if {![dict exists $weight $net]} {
      dict set weight $net [list 0 0 0]
    }
    lassign [dict get $weight $net] count sum_x sum_y
    dict set weight $net [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    set parent [clock_parent $net]
    if {$parent ne "" && (![dict exists $children $parent] || $net ni [dict get $children $parent])} {
      dict lappend children $parent $net
    }
    set net $parent
  }
}

proc clock_order {net} {
  set items {}
  if {[dict exists $::flops_on $net]} {
    foreach flop [dict get $::flops_on $net] {
      lappend items [list flop $flop [lindex $flop 1] [lindex $flop 2]]
    }
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      lassign [dict get $::weight $child] count sum_x sum_y
      lappend items [list net $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $::chain_x) + abs([lindex $item 3] - $::chain_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set ::chain_x $x
      set ::chain_y $y
    } else {
      set order [concat $order [clock_order $object]]
    }
  }
  return $order
}

set first_port [$block findBTerm "scan_in\[0\]"]
set pin_box [[lindex [$first_port getBPins] 0] getBBox]
set chain_x [$pin_box xMax]
set chain_y [$pin_box yMin]
set order {}
foreach port {clk pclk} {
  set root [[$block findBTerm $port] getNet]
  set order [concat $order [clock_order $root]]
}
if {[llength $order] != $flop_count} {
  error "the clock order holds [llength $order] of $flop_count scan flops"
}

set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  set core_flops {}
  set apb_flops {}
  foreach flop [lrange $order $start [expr {$start + $length - 1}]] {
    if {[lindex $flop 3] eq "clk"} {
      lappend core_flops $flop
    } else {
      lappend apb_flops $flop
    }
  }
  incr start $length
  lappend chains [list $core_flops $apb_flops]
}

# remove cells left without loads
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch
# The scan flops have QN only, so the data inverts at every stage. Shift is unaffected, and a
# pattern sees each flop's value inverted an odd or even number of times by its position, which
# the chain list records.
set lockup_count 0
set chain_file [open $::env(FLOW_DIR)/3_scan.chains w]
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $chains $k] core_flops apb_flops

  # input port buffer
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$k\] or scan_out\[$k\] port"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER)] "scan_in_buffer_$k"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${k}_in"]
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  place_near $buffer [$pin_box xMax] [$pin_box yMin]

  set position 0
  set last_core ""
  foreach flop [concat $core_flops $apb_flops] {
    set inst [lindex $flop 0]

    # lockup latch between the domains
    if {[lindex $flop 3] eq "pclk" && $last_core ne ""} {
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] "scan_lockup_$k"]
      [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${k}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$last_core getLocation] x y
      place_near $latch $x $y
      puts $chain_file "$k $position [$latch getName] lockup"
      set last_core ""
      incr lockup_count
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$k $position [$inst getName] [lindex $flop 3]"
    incr position
    if {[lindex $flop 3] eq "clk"} {
      set last_core $inst
    }
  }

  # output port
  # The port keeps the buffer that held it low, now driven by the end of the chain.
  set out_net [$scan_out getNet]
  set out_buffer ""
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_buffer [$iterm getInst]
      }
    }
  }
  if {$out_buffer eq "" || [$out_buffer findITerm A] eq "NULL"} {
    if {$out_net ne "NULL"} {
      $scan_out disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
    $scan_out connect $out_net
    set out_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_buffer_$k"]
    [$out_buffer findITerm Y] connect $out_net
  }
  set old_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  if {$old_net ne "NULL"} {
    remove_unloaded $old_net
  }
  [$out_buffer findITerm A] connect $previous
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  place_near $out_buffer [$pin_box xMax] [$pin_box yMin]
  puts [format "scan: chain %2d, %d flops (%d on pclk)" $k $position [llength $apb_flops]]
}
close $chain_file
puts "scan: $lockup_count lockup latches"

# clock gate test enables
# Gates inferred in synthesis have their test enable tied low. Every gate must open while
# shifting, so all of them move to scan_en.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend gates $inst
  }
}
set gate_count 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  set tied 0
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$old_net ne "NULL" && !$tied} {
    continue
  }
  $test_enable disconnect
  if {$old_net ne "NULL"} {
    remove_unloaded $old_net
  }
  $test_enable connect $scan_enable
  incr gate_count
}
puts "scan: $gate_count clock gates moved to scan_en"

# scan enable tree
# Loads are grouped by tile, each group under one buffer at its centre, and the tiles grow
# fourfold a level until the port drives few enough buffers.
set tile $::env(SCAN_ENABLE_TILE)
set fanout $::env(SCAN_ENABLE_LEAF_FANOUT)
set cell $::env(SCAN_ENABLE_LEAF_BUFFER)
set level 0
while {1} {
  set groups [dict create]
  set load_count 0
  foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set key "[expr {int($x / ($tile * $dbu))}] [expr {int($y / ($tile * $dbu))}]"
    dict lappend groups $key [list $iterm $x $y]
    incr load_count
  }
  if {$load_count <= $fanout} {
    break
  }
  set buffer_count 0
  dict for {key loads} $groups {
    set loads [lsort -integer -index 1 $loads]
    set parts [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set size [expr {([llength $loads] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set part [lrange $loads $first [expr {$first + $size - 1}]]
      set name "scan_en_buffer_${level}_$buffer_count"
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      set net [odb::dbNet_create $block "scan_en_${level}_$buffer_count"]
      set sum_x 0
      set sum_y 0
      foreach load $part {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $scan_enable
      place_near $buffer [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      incr buffer_count
    }
  }
  puts "scan: scan_en level $level, $load_count loads under $buffer_count buffers"
  set tile [expr {$tile * 4}]
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set cell $::env(SCAN_ENABLE_BUFFER)
  incr level
}

# Later repairs size or remove buffers put in by hand, so the tree is held as built.
set_dont_touch [get_cells scan_en_buffer_*]

# long chain links
# A chain that ends far from its port leaves a long wire to scan_out, so the new nets are
# repaired for slew and load before the tree.
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement
global_connect
check_clock_cells

write_stage 3_scan
