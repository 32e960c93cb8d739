set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# one corner a session
# With two corners loaded, the fast view would take the slow clock-to-output.
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# constraints without the driving cell
# The views are written from an SDC without set_driving_cell, since the model would otherwise
# count the port driver into every arc.
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set source [open $::env(FLOW_SDC)]
set sdc [open $views_dir/sf_slice_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $views_dir/sf_slice_views.sdc

# parasitics
# The extraction reaches timing only through a SPEF file, so it is written and read back before
# the timing model. Without that the model left out every wire, and clk to gnt_valid at SS came
# out 89 ps short.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$corner eq "ss"} {
  set spef $views_dir/sf_slice.spef
} else {
  set spef $views_dir/extraction_$corner.spef
}
write_spef $spef
read_spef $spef

# timing view
write_timing_model -library_name sf_slice_$corner $views_dir/sf_slice_$corner.lib

# clock arrival at the port registers
# The registers are those that a data port reaches, or is reached from, through logic alone.
# Resets, scan enable and the clocks themselves are left out.
proc port_registers {bterm} {
  set registers {}
  set nets [list [$bterm getNet]]
  set seen {}
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set wanted [expr {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$wanted} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        lappend registers [$inst getName]
        continue
      }
      foreach next [$inst getITerms] {
        set onward [expr {$output ? [$next isInputSignal] : [$next isOutputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $registers
}

set report [open $views_dir/sf_slice_$corner.port_clock.txt w]
puts $report "interface  clock  registers  earliest ps  latest ps  spread ps"
set block [ord::get_db_block]
foreach {interface clock pattern} {
  request  clk  {^req_}
  grant    clk  {^gnt_}
  snoop    clk  {^snp_}
  response clk  {^srsp_}
  apb      pclk {^apb_}
} {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend registers {*}[port_registers $bterm]
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "no port register found for the $interface ports"
  }
  set arrivals {}
  foreach name $registers {
    lappend arrivals [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  puts $report [format "%-10s %-6s %9d  %11.1f  %9.1f  %9.1f" $interface $clock [llength $registers] \
    $earliest $latest [expr {$latest - $earliest}]]
}
close $report

# views of every corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/sf_slice.lef
  write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
    $views_dir/sf_slice.v
  file copy -force $::env(FLOW_SDC) $views_dir/sf_slice.sdc
}
if {$corner ne "ss"} {
  file delete $spef
}
puts [format "views %s: run time %d s" $corner [expr {[clock seconds] - $stage_start}]]
