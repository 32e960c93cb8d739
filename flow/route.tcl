set input_db $::env(FLOW_DIR)/4_cts.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

# both modes with the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_ss -mode shift -liberty $::env(SS_LIB_FILES)
define_scene shift_ff -mode shift -liberty $::env(FF_LIB_FILES)

# layers
# Signals stay on M2 to M7, since M8 and M9 carry the supply straps. M2 is mostly taken by
# cell pins and rails, so the global router counts less of it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)

# global route
# The route stops with an error if overflow remains, and the congestion report names the places.
global_route -congestion_report_file $::env(FLOW_DIR)/5_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# power recovery
# The compact outline's longer request and hazard nets took more and larger buffers than the old
# one. Cells on paths with slack beyond the setup margin are sized down or moved to a higher
# threshold voltage, so that full-load power stays within the old outline's.
repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(RECOVER_MARGIN)
set before [cell_names]
repair_hold
report_hold_buffers $before
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/5_congestion_repair.rpt
check_placement

# decap and fill
# Decap cells go in before detailed routing, since added after it they can break spacing to
# wires. Filler takes the gaps too small for them.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

# detailed route
set drc_report $::env(FLOW_DIR)/5_route_drc.rpt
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
puts "route: $violations router violations"
check_clock_cells

write_stage 5_route

# timing on extracted wires
# The reports read the written SPEF back, as the ECO round and sign-off do. Timed straight from
# the extraction, without that round trip, a routed block read up to 40 ps worse at SS than
# sign-off's own extraction did.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(FLOW_DIR)/5_route.spef
read_spef $::env(FLOW_DIR)/5_route.spef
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
