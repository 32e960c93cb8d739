yosys -import

# settings from the make rule
set bank $::env(PROOF_BANK)
set mutation $::env(PROOF_MUTATION)
set work $::env(PROOF_WORK)
set rtl [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set macros {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

# mutated bank
# lost_reset gives the event flop its next value in reset too. results_open holds the enable of
# the results gate at 1, as its test enable would if inverted, and state_open that of the victim
# buffer's entry-state gate. control inverts the reset value of gnt_valid, which any reset
# shows, so the miter must fail on it.
set target [expr {$mutation eq "state_open" ? "sf_victim_buffer.sv" : "sf_bank.sv"}]
set handle [open rtl/$target]
set text [read $handle]
close $handle
switch $mutation {
  lost_reset {
    set found [regexp -all -line -inline {^\s*ev_pattern_parity <= (.*);$} $text]
    if {[llength $found] != 4 || [lindex $found 1] ne "1'b0"} {
      error "expected one reset and one next value of ev_pattern_parity, found: $found"
    }
    set next [string map {\\ \\\\ & \\&} [lindex $found 3]]
    set count [regsub -line {^(\s*ev_pattern_parity <= )1'b0;$} $text "\\1$next;" text]
  }
  results_open {
    set count [regsub {assign result_enable = [^;]*;} $text {assign result_enable = 1'b1;} text]
  }
  state_open {
    set count [regsub {assign state_enable = [^;]*;} $text {assign state_enable = 1'b1;} text]
  }
  control {
    set count [regsub -line {^(\s*gnt_valid <= )1'b0;$} $text {\11'b1;} text]
  }
  default {
    error "unknown mutation $mutation"
  }
}
if {$count != 1} {
  error "mutation $mutation matched $count lines"
}
set gate_file $work/$target
set handle [open $gate_file w]
puts -nonewline $handle $text
close $handle

proc load {name files} {
  global bank macros
  design -reset
  set blackboxes {}
  foreach macro $macros {
    lappend files tb/models/$macro.v
    lappend blackboxes --blackboxed-module $macro
  }
  # An input left open would read as 0 after setundef and tie off its logic in both copies, so
  # a port that the proof top does not connect stops the run.
  read_slang {*}$files tb/models/sram_model.v tb/cells/ICGx1_ASAP7_75t_SL.v tb/proof/sf_event_proof_top.sv \
    --top sf_event_proof_top -G BANK=$bank {*}$blackboxes -Werror=unconnected-input-port
  hierarchy -top sf_event_proof_top
  yosys proc
  flatten
  memory

  # macros become ports, so both designs share their read data and their pins are compared
  expose -evert t:fakeram*
  setundef -zero
  opt_clean
  yosys rename sf_event_proof_top $name
  design -stash $name
}

load gold $rtl
set gate_rtl {}
foreach file $rtl {
  if {[file tail $file] eq $target} { lappend gate_rtl $gate_file } else { lappend gate_rtl $file }
}
load gate $gate_rtl

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# every clock, gate and asynchronous reset becomes logic on one sampling clock
clk2fflogic
opt -fast
miter -equiv -flatten gold gate miter
read_verilog -formal tb/proof/sf_event_proof_clock.v
hierarchy -top sf_event_proof_clock
yosys proc
flatten
opt -fast
techmap
opt -fast
abc -g AND

# both copies start from zeros, which is a core and an APB reset
setundef -init -zero
opt_clean
write_aiger -zinit $work/miter.aig
stat
