source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 714.2 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held low, so scan muxes pass functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they get twice the derate
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# request port
set core_clock [at_mean_arrival clk]
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_clock -max 258 $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set_output_delay {*}$core_clock -max 258 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# grant port
set grant_outputs [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$core_clock -max 283 $grant_outputs
set_output_delay {*}$core_clock -min 0 $grant_outputs

# snoop and snoop response ports
set snoop_outputs [get_ports {snp_valid snp_addr[*] snp_opcode[*] snp_target[*] snp_txn_id[*]}]
set_output_delay {*}$core_clock -max 360 $snoop_outputs
set_output_delay {*}$core_clock -min 0 $snoop_outputs
set snoop_inputs [get_ports {snp_ready srsp_valid srsp_data[*]}]
set_input_delay {*}$core_clock -max 360 $snoop_inputs
set_input_delay {*}$core_clock -min 0 $snoop_inputs

# scan ports, idle in this mode and timed at half the core cycle
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 357 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max 357 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# apb port
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# the last scan chain ends on the APB-side flops behind its lockup latch, so the scan output that
# it drives counts from pclk, at half the APB cycle
set apb_scan_output [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -max 5000 $apb_scan_output
set_output_delay {*}$apb_clock -min 0 $apb_scan_output

# rst_n is asserted asynchronously into the reset synchronizers and is bounded to one core cycle,
# so that a reset held for four cycles reaches every flop at least two edges before it is released
set_max_delay 714.2 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, and the synchronizer resolves its release
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously in the same way, bounded to one APB cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk, and the synchronizer resolves its release
set_false_path -hold -from [get_ports presetn]

# configuration and read requests cross from pclk into two-flop synchronizers, and their held data
# is taken only after the synchronized request, so both are bounded to one core cycle
set_max_delay 714.2 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk has no hold relation, the data is held until the request is acknowledged
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# acknowledges, status levels and the counter snapshot cross back to pclk in the same way,
# bounded to one core cycle
set_max_delay 714.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk has no hold relation, the snapshot is held until the request falls
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
