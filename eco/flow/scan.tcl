set input_db $::env(FLOW_DIR)/eco_1_patch.odb
source $::env(ECO_SCRIPTS)/setup.tcl

set edits [read_edits]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a net, through buffers, inverters and gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set upstream [$inst findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$inst findITerm A]
    }
    if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
}

# swap
# New flops become scan twins as in the base flow. Those with Q get the QN twin and an inverter.
set new_flops {}
set index 0
foreach entry [dict get $edits flops] {
  set inst [find_inst [dict get $entry name]]
  if {$inst eq "NULL"} {
    error "no new flop [dict get $entry name] in the patched database"
  }
  set name [$inst getName]
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    error "new flop $name ([[$inst getMaster] getName]) has no scan twin"
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach pin {D VDD VSS} {
    if {[dict exists $nets $pin]} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {[dict exists $nets QN]} {
    set qn_net [dict get $nets QN]
  } else {
    set qn_net [odb::dbNet_create $block eco1_scan_qn_$index]
  }
  [$inst findITerm QN] connect $qn_net
  if {[dict exists $nets Q]} {
    regexp {_(ASAP7_75t_[A-Z]+)$} $twin -> vt
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$vt] eco1_scan_q_$index]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    $inverter setLocation {*}$location
    $inverter setPlacementStatus PLACED
  }
  lappend new_flops [list $inst [dict get $entry clock] [dict get $entry clock_gate]]
  incr index
}
puts "scan: [llength $new_flops] new flops swapped"

# clock leaves
# A flop hangs on the leaf net of its gate's tree whose driver is nearest, among leaves with
# fewer sinks than a cluster of the tree builder. A gate that drives sinks itself offers its own
# output net.
set sink_limit $::env(CTS_SINK_CLUSTER)
set leaf_sinks [dict create]
set clock_nets {}
foreach item $new_flops {
  lassign $item inst clock gate_name
  set gate [find_inst $gate_name]
  if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
    error "[$inst getName]: no clock gate $gate_name"
  }
  set spot [centre_of $inst]
  set best ""
  set best_distance 1e18
  set fallback ""
  set fallback_distance 1e18
  foreach leaf [clock_leaves $gate] {
    lassign $leaf net sinks
    if {![dict exists $leaf_sinks [$net getName]]} {
      dict set leaf_sinks [$net getName] $sinks
    }
    set driver [[driver_of $net] getInst]
    set length [distance $spot [centre_of $driver]]
    if {$length < $fallback_distance} {
      set fallback $net
      set fallback_distance $length
    }
    if {[dict get $leaf_sinks [$net getName]] < $sink_limit && $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    puts "scan: every leaf of $gate_name holds $sink_limit sinks, [$inst getName] takes the nearest"
    set best $fallback
    set best_distance $fallback_distance
  }
  if {$best eq ""} {
    error "clock gate $gate_name has no leaf"
  }
  if {[clock_port $best] ne $clock} {
    error "[$inst getName]: leaf [$best getName] of $gate_name is clocked from '[clock_port $best]', not $clock"
  }
  [$inst findITerm CLK] connect $best
  dict incr leaf_sinks [$best getName]
  lappend clock_nets [$best getName]
  puts [format "scan: %s on %s (%s), %.1f um from its driver" [$inst getName] [$best getName] $gate_name \
    [expr {double($best_distance) / $dbu}]]
}
puts "scan: [llength [lsort -unique $clock_nets]] clock nets gain sinks"

# scan enable
# Each new flop takes the nearest scan enable leaf that has room.
set enable_leaves {}
foreach net [$block getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads > 0 && $driver ne "" && [passes_on [[[$driver getInst] getMaster] getName]]} {
    lappend enable_leaves [list $net [centre_of [$driver getInst]] $loads]
  }
}
set enable_loads [dict create]
foreach leaf $enable_leaves {
  dict set enable_loads [[lindex $leaf 0] getName] [lindex $leaf 2]
}
foreach item $new_flops {
  set inst [lindex $item 0]
  set spot [centre_of $inst]
  set best ""
  set best_distance 1e18
  foreach leaf $enable_leaves {
    lassign $leaf net place
    if {[dict get $enable_loads [$net getName]] >= $::env(SCAN_ENABLE_LEAF_FANOUT)} {
      continue
    }
    set length [distance $spot $place]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "no scan enable leaf with room for [$inst getName]"
  }
  [$inst findITerm SE] connect $best
  dict incr enable_loads [$best getName]
}

# chain elements
# The next element behind a net is found through buffers and inverters, as the shift test
# traces it. Every chain of the base list must be found so in the database.
proc scan_input {inst} {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm D]
  }
  return $pin
}

proc scan_output {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return $pin
}

proc next_element {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {$master_name eq $::env(SCAN_LOCKUP_CELL) && $pin eq "D"} {
        lappend found [list lockup [$inst getName]]
      } elseif {$pin eq "A" && [passes_on $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan path from [$net getName] reaches [llength $found] elements: [lrange $found 0 3]"
  }
  return [lindex $found 0]
}

proc trace_chain {k} {
  set elements {}
  set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
  while {1} {
    lassign [next_element $net] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$k\]"} {
        error "chain $k ends at $name"
      }
      return $elements
    }
    lappend elements $name
    if {[llength $elements] > 100000} {
      error "chain $k does not end"
    }
    set net [[scan_output [$::block findInst $name]] getNet]
  }
}

set chain_count $::env(SCAN_CHAINS)
set chains [dict create]
set kinds [dict create]
set file [open $::env(ECO_BASE_CHAINS)]
while {[gets $file line] >= 0} {
  # Names hold backslashes, so the line is split and not read as a list.
  lassign [split $line " "] k position name kind
  dict lappend chains $k $name
  dict set kinds $name $kind
}
close $file
for {set k 0} {$k < $chain_count} {incr k} {
  if {[trace_chain $k] ne [dict get $chains $k]} {
    error "chain $k of the database differs from the base chain list"
  }
}
puts "scan: the $chain_count base chains match the database"

# old links
# Each element's scan path runs from its output through any buffers of its own to the scan input
# of the next element, or to the buffer of the scan_out port. A new link reuses the path of the
# element that now comes first, so hold buffers stay with the flop that they serve.
proc sink_pin {element} {
  if {[regexp {^out:([0-9]+)$} $element -> k]} {
    set net [[$::block findBTerm "scan_out\[$k\]"] getNet]
    return [[[driver_of $net] getInst] findITerm A]
  }
  return [scan_input [$::block findInst $element]]
}

set path_end [dict create]
set old_previous [dict create]
set sequences [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set sequence [concat [list in:$k] [dict get $chains $k] [list out:$k]]
  for {set i 0} {$i < [llength $sequence] - 1} {incr i} {
    set next [lindex $sequence [expr {$i + 1}]]
    dict set path_end [lindex $sequence $i] [[sink_pin $next] getNet]
    dict set old_previous $next [lindex $sequence $i]
  }
}

# clock order
# The base chains, one after the other, follow the clock network as the stitch laid it out, clk
# first and pclk last behind the lockup latch. Each new flop goes into that order next to the
# flops of its own clock leaf, where it adds least wire, and the order is then cut into chains
# again, so that each boundary moves by a few flops along the order.
set order {}
for {set k 0} {$k < $chain_count} {incr k} {
  set order [concat $order [dict get $chains $k]]
}
set clock_net [dict create]
foreach name $order {
  dict set clock_net $name [[[$block findInst $name] findITerm CLK] getNet]
}
foreach item $new_flops {
  lassign $item inst clock
  set name [$inst getName]
  dict set kinds $name $clock
  dict set clock_net $name [[$inst findITerm CLK] getNet]
  dict set path_end $name [[scan_output $inst] getNet]
}

proc link_fits {first second kind} {
  set first_kind [dict get $::kinds $first]
  set second_kind [dict get $::kinds $second]
  if {$kind eq "pclk"} {
    return [expr {($first_kind eq "pclk" || $first_kind eq "lockup") && $second_kind eq "pclk"}]
  }
  return [expr {$first_kind eq "clk" && $second_kind eq "clk"}]
}

proc place_of {name} {
  return [centre_of [$::block findInst $name]]
}

foreach item $new_flops {
  lassign $item inst kind
  set name [$inst getName]
  set spot [centre_of $inst]
  set leaf [dict get $clock_net $name]
  set best -1
  set best_cost 1e18
  foreach same_leaf {1 0} {
    for {set i 0} {$i < [llength $order] - 1} {incr i} {
      set first [lindex $order $i]
      set second [lindex $order [expr {$i + 1}]]
      if {$same_leaf && [dict get $clock_net $first] ne $leaf && [dict get $clock_net $second] ne $leaf} {
        continue
      }
      if {![link_fits $first $second $kind]} {
        continue
      }
      set first_spot [place_of $first]
      set second_spot [place_of $second]
      set cost [expr {[distance $first_spot $spot] + [distance $spot $second_spot] - [distance $first_spot $second_spot]}]
      if {$cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    if {$best >= 0} {
      break
    }
    puts "scan: no flop of [$leaf getName] in the clock order, $name goes next to the nearest flops of its domain"
  }
  if {$best < 0} {
    error "no place in the clock order for $name"
  }
  set order [linsert $order [expr {$best + 1}] $name]
  puts [format "scan: %s after %s, %+.1f um of chain wire" $name [lindex $order $best] [expr {double($best_cost) / $dbu}]]
}

# new chains
# Lengths are spread as in the base stitch, the first chains taking the spare flops.
set total 0
foreach name $order {
  if {[dict get $kinds $name] ne "lockup"} {
    incr total
  }
}
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set new_chains [dict create]
set k 0
set count 0
foreach name $order {
  set target [expr {$base + ($k < $extra ? 1 : 0)}]
  if {[dict get $kinds $name] ne "lockup" && $count == $target} {
    incr k
    set count 0
  }
  dict lappend new_chains $k $name
  if {[dict get $kinds $name] ne "lockup"} {
    incr count
  }
}
if {[dict size $new_chains] != $chain_count} {
  error "the clock order was cut into [dict size $new_chains] chains"
}

# links
set relinks {}
for {set k 0} {$k < $chain_count} {incr k} {
  set sequence [concat [list in:$k] [dict get $new_chains $k] [list out:$k]]
  for {set i 0} {$i < [llength $sequence] - 1} {incr i} {
    set previous [lindex $sequence $i]
    set next [lindex $sequence [expr {$i + 1}]]
    if {![dict exists $old_previous $next] || [dict get $old_previous $next] ne $previous} {
      lappend relinks [list [sink_pin $next] [dict get $path_end $previous]]
    }
  }
}
foreach relink $relinks {
  lassign $relink pin net
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
}
foreach relink $relinks {
  lassign $relink pin net
  $pin connect $net
}
set moved 0
dict for {k names} $new_chains {
  foreach name $names {
    if {[dict exists $chains $k] && [dict get $kinds $name] ne "lockup" && [lsearch -exact [dict get $chains $k] $name] < 0
        && [dict exists $old_previous $name]} {
      incr moved
    }
  }
}
puts "scan: [llength $relinks] scan inputs relinked, $moved base flops change chain"

# checks
# Every chain must trace as listed, with lengths within one, the domains in order around the
# lockup latch, an end outside the scan exclusions, and every scan flop of the database on
# exactly one chain.
set shortest 1e9
set longest 0
set listed 0
for {set k 0} {$k < $chain_count} {incr k} {
  set names [dict get $new_chains $k]
  if {[trace_chain $k] ne $names} {
    error "chain $k in the database differs from its new list"
  }
  set count 0
  set seen_lockup 0
  foreach name $names {
    set kind [dict get $kinds $name]
    if {$kind eq "lockup"} {
      set seen_lockup 1
      continue
    }
    incr count
    if {($kind eq "pclk") != $seen_lockup} {
      error "chain $k has $name ($kind) on the wrong side of its lockup latch"
    }
  }
  if {[dict get $kinds [lindex $names 0]] eq "lockup"} {
    error "chain $k starts with its lockup latch"
  }
  if {[scan_excluded [lindex $names end]]} {
    error "chain $k ends on [lindex $names end], which scan leaves out"
  }
  set shortest [expr {min($shortest, $count)}]
  set longest [expr {max($longest, $count)}]
  incr listed $count
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $listed} {
  error "$scan_flops scan flops in the database, $listed on the chains"
}
if {$longest - $shortest > 1} {
  error "chains hold $shortest to $longest flops"
}

# chain list
set file [open $::env(FLOW_DIR)/eco_scan.chains w]
for {set k 0} {$k < $chain_count} {incr k} {
  set position 0
  foreach name [dict get $new_chains $k] {
    puts $file "$k $position $name [dict get $kinds $name]"
    if {[dict get $kinds $name] ne "lockup"} {
      incr position
    }
  }
  set old_first [lindex [dict get $chains $k] 0]
  set shift [expr {[lsearch -exact $order [lindex [dict get $new_chains $k] 0]] - [lsearch -exact $order $old_first]}]
  puts [format "scan: chain %2d, %d flops, starts %+d places along the order" $k $position $shift]
}
close $file
puts "scan: [llength $new_flops] new flops stitched, $shortest to $longest flops a chain"

global_connect
write_stage eco_2_scan
