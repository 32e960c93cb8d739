set options [dict merge {banks 8 threads 4 out build/synth top sf_slice} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# libraries, slow corner, macros last
read_liberty [dict get $options libs]

# cells the flow cannot use
# DFFHQx4 and the falling-edge flops have no scan twin, the flow swaps every other flop for SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_SL

# sources
read_rtl -top $top -parameter NUM_BANKS=[dict get $options banks] [dict get $options files]
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_rtl -blackbox $macro
}

# registers stay as written, for the equivalence and scan steps
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# second gating level on register enables
# The hazard registers already sit behind a gate of their own, and a third level would not fit
# the insertion limit.
set_clock_gating -cells ICGx1_ASAP7_75t_SL -max_bits 60 -except {*u_hazard.*}

# SLVT only where timing needs it
set_layout_estimate -figures {leak_price 0.5}

read_sdc -read_dir /opt/signoff [dict get $options sdc]
synthesize
write_netlist $out/$top.synth.v

# reports
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_timing.txt
report_checks -path_count 200 -format end > $out/synth_endpoints.txt
set macro_inputs [get_pins -of_objects [get_cells * -filter "is_macro == 1"] -filter "direction == input"]
report_checks -path_count 10 -to $macro_inputs > $out/synth_timing_sram.txt
report_checks -path_count 30 -format end -from [all_registers] > $out/synth_timing_registers.txt

# pattern read-modify-write loop, from the hazard registers back to themselves and the pattern SRAM
set hazard [get_cells -quiet *u_hazard.*]
set pattern_data [get_pins -quiet *u_sram_pattern.u_macro/wd_in*]
set loop [open $out/synth_timing_loop.txt w]
puts $loop "hazard registers [llength $hazard], pattern data pins [llength $pattern_data]"
close $loop
if {[llength $hazard] && [llength $pattern_data]} {
    report_checks -path_count 3 -from $hazard -to $pattern_data >> $out/synth_timing_loop.txt
    report_checks -path_count 3 -from $hazard -to $hazard >> $out/synth_timing_loop.txt
}

# cell, flop, gating and threshold counts
set cells 0
set area 0.0
set flops 0
set gated 0
set gates 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    set master [get_property $cell ref_name]
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
        set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
        set driver [get_pins -of_objects $clock_net -filter "direction == output"]
        if {[llength $driver] && [string match ICG* [get_property [$driver instance] ref_name]]} {
            incr gated
        }
    }
}
set summary [open $out/synth_summary.txt w]
puts $summary [format "%-22s %s" "banks" [dict get $options banks]]
puts $summary [format "%-22s %d" "cells" $cells]
puts $summary [format "%-22s %.1f" "cell area um2" $area]
puts $summary [format "%-22s %d" "macros" $macros]
puts $summary [format "%-22s %d" "flops" $flops]
puts $summary [format "%-22s %d" "clock gates" $gates]
puts $summary [format "%-22s %.1f" "gated flops %" [expr {$flops ? 100.0 * $gated / $flops : 0}]]
puts $summary [format "%-22s %.1f" "SLVT cells %" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $summary [format "%-22s %.1f" "worst setup slack ps" [worst_slack -max]]
puts $summary [format "%-22s %.1f" "total negative ps" [total_negative_slack -max]]
close $summary
