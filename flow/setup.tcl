set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# libraries
define_corners ss ff
foreach lib $::env(SS_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}

# design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design sf_slice
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# constraints
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Clock gates stay SLVT, because an LVT gate on a bank's tree would push insertion past the
# specification's limit. Repairs see no other gate to size or swap to.
set_dont_use {ICG*_ASAP7_75t_L}

# wire estimates
# The platform's clock wire value is an average of the lower layers. The trunk is planned on
# M5 and above, so M5 gives the better estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

proc write_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
  write_def $::env(FLOW_DIR)/$name.def
  puts [format "%s: run time %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# clock cells
# Every buffer, inverter and gate between a clock port and its sinks must be SLVT. The walk goes
# down from clk and pclk through any cell that passes the clock on, and the stage stops if one
# of them is of another flavour.
proc clock_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port {clk pclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {$pin eq "CLK" && [$master findMTerm GCLK] ne "NULL"} {
        set output [$inst findITerm GCLK]
      } elseif {$pin eq "A" && [$master findMTerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4} {
        set output [$inst findITerm Y]
      }
      if {$output eq "" || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return [dict values $cells]
}

# slack of each scene, in ps
proc report_scenes {} {
  foreach scene {ss ff shift_ss shift_ff} {
    puts [format "slack %-8s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# hold repair
# The delay cells are barred everywhere else, since their slow edges serve no data path. Hold
# repair may use them, because one gives the delay of several buffers in less area.
# The router's hold repair also pads ends that already meet the margin narrowly unless told
# not to. On the global routes that put 2,400 cells, 1,600 of them at SRAM inputs, in front of
# 15 ends that missed the margin.
proc repair_hold {} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_branch_hold $::env(HOLD_MARGIN) sram
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
  set_dont_use $::env(HOLD_CELLS)
}

# hold on short branches
# The short path into an SRAM input is mostly an unchanged word through one gate of the write
# select, and it ends on the same pin as the update's long path. Hold repair would put its delay
# at that pin, on both paths. The delay cell goes instead before the first input pin of the short
# path whose latest path leaves room for it, so that only the short path pays. Taken from the
# start, one cell on a shared select serves every bit behind it. With ends set to all, every
# endpoint is mended so, the endpoint's own pin included, which the ECO round uses on extracted
# wires, where repair would time on estimates.
proc pin_setup_slack {pin} {
  return [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
}

proc repair_branch_hold {margin ends_kind} {
  set block [ord::get_db_block]
  set room $::env(SRAM_HOLD_SETUP_ROOM)
  set inserted 0
  set left 0

  # a later pass adds to what one cell left short
  # An endpoint comes once for every scene that times it, and the functional and shift modes
  # both time the SRAM inputs, so only its worst path is kept. Mended once for each scene, every
  # SRAM input took two cells where one served.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ($ends_kind eq "sram" && ![[$inst getMaster] isBlock])} {
        continue
      }
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
        dict set ends $name [list $pin $slack [get_property $path points]]
      }
    }
    if {[dict size $ends] == 0} {
      break
    }
    set left 0
    set taken [dict create]
    foreach end [lsort -real -index 1 [dict values $ends]] {
      lassign $end pin slack points
      set need [expr {$margin - $slack}]
      set cell [lindex $::env(SRAM_HOLD_STEPS) end]
      foreach {limit name} $::env(SRAM_HOLD_STEPS) {
        if {$need <= $limit} {
          set cell $name
          break
        }
      }
      set candidates [expr {$ends_kind eq "sram" ? [lrange $points 0 end-1] : $points}]
      set target ""
      foreach point $candidates {
        set candidate [get_property $point pin]
        set name [get_full_name $candidate]
        if {[get_property $candidate direction] ne "input" || ![string match */* $name]
            || [regexp {/(CLK|clk)$} $name]} {
          continue
        }
        if {[pin_setup_slack $candidate] >= $room} {
          set target $candidate
          break
        }
      }
      if {$target eq ""} {
        incr left
        continue
      }

      # Ends that share a branch take one cell on it, sized for the worst of them, and the next
      # pass times the others again.
      if {[dict exists $taken [get_full_name $target]]} {
        continue
      }
      dict set taken [get_full_name $target] 1
      insert_buffer -buffer_cell $cell -load_pins [get_full_name $target] \
        -buffer_name ${ends_kind}_hold -net_name ${ends_kind}_hold
      incr inserted
    }
    if {$ends_kind eq "sram"} {
      estimate_parasitics -placement
    }
  }
  puts "$ends_kind hold: $inserted delay cells on short branches, $left ends without room on their short path"
}

# endpoints that miss hold by more than the margin, by kind, in each scene
proc report_hold_endpoints {margin} {
  foreach scene {ss ff shift_ss shift_ff} {
    set counts [dict create si 0 sram 0 data 0 other 0]
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set kind other
      set inst NULL
      if {[regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name]} {
        set inst [[ord::get_db_block] findInst $inst_name]
      }
      if {$inst eq "NULL"} {
        set kind other
      } elseif {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {$pin_name eq "SI"} {
        set kind si
      } elseif {$pin_name eq "D"} {
        set kind data
      }
      dict incr counts $kind
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack [get_full_name $pin]]
      }
    }
    puts [format "hold endpoints %-8s %5d at scan inputs, %5d at SRAM inputs, %5d at flop data inputs, %5d elsewhere" \
      $scene [dict get $counts si] [dict get $counts sram] [dict get $counts data] [dict get $counts other]]
    dict for {kind entry} $worst {
      puts [format "hold endpoints %-8s worst %-5s %7.1f ps at %s" $scene $kind {*}$entry]
    }
  }
}

# hold buffers
# Each cell added by a hold repair is counted by the pin it serves: a scan input, an SRAM
# input, a flop's data input, or anything else (mostly cells ahead of a gate on the path).
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc report_hold_buffers {before} {
  set added [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set counts [dict create si 0 sram 0 data 0 other 0]
  dict for {name inst} $added {
    set kind other
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] > 0 && $kind eq "other"} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $added [$load getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        } elseif {[[$load getMaster] isBlock]} {
          set kind sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          set kind si
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
          set kind data
        }
      }
    }
    dict incr counts $kind
  }
  puts [format "hold buffers: %d added, %d at scan inputs, %d at SRAM inputs, %d at flop data inputs, %d elsewhere" \
    [dict size $added] [dict get $counts si] [dict get $counts sram] [dict get $counts data] [dict get $counts other]]
}

proc check_clock_cells {} {
  set cells [clock_cells]
  set wrong {}
  foreach inst $cells {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend wrong "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  puts "clock cells: [llength $cells] on the clock nets, [llength $wrong] not SLVT"
  if {[llength $wrong] > 0} {
    error "clock cells not SLVT: [lrange $wrong 0 9]"
  }
}

# scan twins
# Plain flops become the scan flop of the same clock edge and drive. Flops with Q have no twin
# with Q, so they get the QN twin and an inverter in the scan stage.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_$vt
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_[A-Z]+)$} $master_name -> edge vt]} {
    return SDF${edge}x4_$vt
  }
  return ""
}

proc scan_excluded {inst_name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# srams by bank
# The bank index is the first number after "bank" in the instance path.
proc bank_rams {} {
  set kinds {fakeram7_256x256 tag fakeram_256x128 sharer fakeram_256x64 pattern}
  set rams [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $kinds $master_name]} {
      continue
    }
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
      error "macro [$inst getName] has no bank index in its name"
    }
    set kind [dict get $kinds $master_name]
    if {[dict exists $rams $bank $kind]} {
      error "bank $bank has two $kind macros"
    }
    dict set rams $bank $kind $inst
  }
  dict for {bank kinds} $rams {
    if {[dict size $kinds] != 3} {
      error "bank $bank has [dict size $kinds] of its 3 macros"
    }
  }
  return $rams
}
