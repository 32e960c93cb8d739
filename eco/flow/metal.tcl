set input_db $::env(ECO_START_DB)
source $::env(FLOW_SCRIPTS)/setup.tcl

# both modes with the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_ss -mode shift -liberty $::env(SS_LIB_FILES)
define_scene shift_ff -mode shift -liberty $::env(FF_LIB_FILES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
read_spef $::env(ECO_START_SPEF)
report_scenes

# names
# The database keeps the brackets of bus bits escaped, so names are compared without them.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc only_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [plain_name $inst] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [plain_name $net] has no driving cell"
}

proc expect_master {inst pattern role} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [plain_name $inst] is a $master, expected $pattern as the $role"
  }
}

# start record
# Every cell keeps its master and place, and every net's pins are counted, so that the nets
# whose pins change are the only ones rerouted.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# The incremental route starts ahead of the edits, so that it follows every net that they touch.
global_route -start_incremental

# edits
set edits {}
# Spare cells and their tie nets are dont_touch, which each edit lifts for its own time.
proc move_pin {inst pin net reason} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
  lappend ::edits [format "%s/%s: %s -> %s (%s)" [plain_name $inst] $pin \
    [expr {$old eq "NULL" ? "open" : [plain_name $old]}] [plain_name $net] $reason]
}

# DirtyShared as Dirty
# Synthesis decodes Dirty (4'h2) once, in one gate that reads the response code register's
# inverted outputs of bits 0, 2 and 3 and the true bit 1. DirtyShared (4'h3) differs only in
# bit 0, so the gate's bit 0 input moves to the bit 2 output, which the gate already reads,
# and the decode becomes bit 1 set with bits 2 and 3 clear.
set code {}
foreach bit {0 1 2 3} {
  set flop [only_inst "u_snoop_track.rsp_code\\\[$bit\\\]*"]
  dict set code $bit [pin_net $flop QN]
}
set decode {}
foreach iterm [[dict get $code 0] getITerms] {
  set inst [$iterm getInst]
  set reads {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend reads [[$input getNet] getName]
    }
  }
  if {[[dict get $code 2] getName] in $reads && [[dict get $code 3] getName] in $reads} {
    lappend decode [list $inst [[$iterm getMTerm] getName]]
  }
}
if {[llength $decode] != 1} {
  error "eco: [llength $decode] gates read response code bits 0, 2 and 3, expected the Dirty decode alone"
}
lassign [lindex $decode 0] decode_gate decode_pin
expect_master $decode_gate AND4* "Dirty decode"
set bit1_inverter [driver_of [pin_net $decode_gate A]]
expect_master $bit1_inverter INV* "inverter of response code bit 1"
if {[[pin_net $bit1_inverter A] getName] ne [[dict get $code 1] getName]} {
  error "eco: the Dirty decode does not read response code bit 1 through [plain_name $bit1_inverter]"
}
move_pin $decode_gate $decode_pin [dict get $code 2] "Dirty decode ignores bit 0"

# ID revision 2
# The read word is registered in data_reg. Bits 11 and 12 take the ID's ones (8 at [11:8] and 1
# at [15:12]) from the low-active ID select net, each in its word gate, which also holds the
# register while the hold net is high. Bit 12 loses that term and bit 13 gains it.
set data12 [only_inst "u_csr.data_reg\\\[12\\\]*"]
set mux12 [driver_of [pin_net $data12 D]]
expect_master $mux12 OAI21* "hold mux of data_reg\[12\]"
set hold_low [pin_net $mux12 A2]
set word12 [driver_of [pin_net $mux12 B]]
expect_master $word12 OA332* "word gate of data_reg\[12\]"
set hold [pin_net $word12 C1]
set hold_inverter [driver_of $hold_low]
expect_master $hold_inverter INV* "hold inverter"
if {[[pin_net $hold_inverter A] getName] ne [$hold getName]} {
  error "eco: the word gate of data_reg\[12\] does not share the hold net of its mux"
}
set id_select [pin_net $word12 C2]

set data11 [only_inst "u_csr.data_reg\\\[11\\\]*"]
set word11 [driver_of [pin_net [driver_of [pin_net $data11 D]] B]]
if {[[pin_net $word11 C2] getName] ne [$id_select getName]} {
  error "eco: data_reg\[11\] does not take the ID select net of data_reg\[12\]"
}

# Bit 13 becomes the old data or the ID select, in a spare NAND2 of the inverted old data and
# the select net, which is low only for an ID read and never while the register holds.
set data13 [only_inst "u_csr.data_reg\\\[13\\\]*"]
set data13_net [pin_net $data13 D]
set inverter13 [driver_of $data13_net]
expect_master $inverter13 INV* "output inverter of data_reg\[13\]"
set word13_low [pin_net $inverter13 A]
set word13 [driver_of $word13_low]
expect_master $word13 OA331* "word gate of data_reg\[13\]"

# spare cells
# A spare is free while every input is on its group's tie net and its output is open. The nearest
# free one of the kind within the reach limit is taken, measured from the cell whose input it
# will drive.
proc spare_group {inst} {
  if {![regexp "^$::env(SPARE_PREFIX)g(\[0-9\]+)_" [plain_name $inst] -> group]} {
    error "eco: [plain_name $inst] is not a spare cell"
  }
  return $group
}

proc spare_free {inst} {
  set tie "$::env(SPARE_PREFIX)g[spare_group $inst]_tie"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_spare {kind target} {
  lassign [center $target] x y
  set reach [expr {$::env(ECO_SPARE_REACH) * $::dbu}]
  set best ""
  set best_distance 0
  set candidates 0
  foreach inst [$::block getInsts] {
    if {![string match "$::env(SPARE_PREFIX)g*_${kind}*" [plain_name $inst]]} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    incr candidates
    if {![spare_free $inst]} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error [format "eco: no free spare %s within %s um of %s (%d in reach, all used)" \
      $kind $::env(ECO_SPARE_REACH) [plain_name $target] $candidates]
  }
  lassign [center $best] spare_x spare_y
  lappend ::used_spare_names [plain_name $best]
  lappend ::used_spares [format "%s group %d %s at (%.2f, %.2f) um, %.1f um from %s" \
    [plain_name $best] [spare_group $best] [[$best getMaster] getName] \
    [expr {double($spare_x) / $::dbu}] [expr {double($spare_y) / $::dbu}] \
    [expr {double($best_distance) / $::dbu}] [plain_name $target]]
  return $best
}

set used_spares {}
set used_spare_names {}

# bit 12: the ID term takes a constant high on its other input, so that it always passes; the
# high comes from a spare inverter whose input stays on its group's tie-low net
set inverter12 [nearest_spare inv $word12]
set high12 [odb::dbNet_create $block eco_id_bit12_high]
move_pin $inverter12 Y $high12 "constant high"
move_pin $word12 C2 $high12 "ID bit 12 cleared"

# bit 13
set nand13 [nearest_spare nand2 $data13]
move_pin $nand13 A $word13_low "inverted old data of bit 13"
move_pin $nand13 B $id_select "ID select"
[$inverter13 findITerm Y] disconnect
lappend edits "[plain_name $inverter13]/Y: [plain_name $data13_net] -> open (replaced by [plain_name $nand13])"
move_pin $nand13 Y $data13_net "ID bit 13 set"

puts "eco: [llength $edits] pin edits"
foreach edit $edits {
  puts "eco edit: $edit"
}
foreach spare $used_spares {
  puts "eco spare: $spare"
}
set spare_list [open $::env(FLOW_DIR)/eco_spares.txt w]
puts $spare_list [join $used_spare_names \n]
close $spare_list

# the cells to mark in the picture, a label and its cells each
set marks [open $::env(FLOW_DIR)/eco_marks.txt w]
puts $marks [list "DirtyShared, decode rewired" [list [plain_name $decode_gate]] \
  "ID revision, spare group [spare_group $nand13]" [list [plain_name $inverter12] [plain_name $nand13]]]
close $marks

# no cell may change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "eco: cell $name was added"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: cell $name was moved or resized"
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
  error "eco: cells were removed"
}

# touched nets
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend touched $net
  }
}
puts "eco: [llength $touched] nets touched: [lmap net $touched {plain_name $net}]"

# routing
# Only the touched nets lose their wires. No cell moves and fill stays, so no placement runs.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The new wires keep to the lowest signal layers, so that the stepping changes as few masks as
# it can. Every other net keeps its wires on every layer.
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_congestion.rpt

set drc_report $::env(FLOW_DIR)/eco_final_drc.rpt
detailed_route -output_drc $drc_report -droute_time_limit $::env(ROUTE_TIME_LIMIT)
check_antennas
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "eco: $violations router violations"
check_placement
check_clock_cells

write_stage eco_final

# timing on extracted wires, the touched nets first
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(FLOW_DIR)/eco_final.spef
read_spef $::env(FLOW_DIR)/eco_final.spef
foreach net $touched {
  foreach scene {ss ff} {
    report_checks -through [get_nets [$net getName]] -path_delay max -scenes $scene -digits 1 -format end
    report_checks -through [get_nets [$net getName]] -path_delay min -scenes $scene -digits 1 -format end
  }
}
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scenes $scene -digits 1 -format end
  report_checks -path_delay min -scenes $scene -digits 1 -format end
}
report_scenes
