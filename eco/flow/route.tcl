set input_db $::env(FLOW_DIR)/eco_3_place.odb
source $::env(ECO_SCRIPTS)/setup.tcl

modes_and_layers
lassign [read_start_record] start_cells start_nets

# new wires
# The clock leaves that gained flops are among the changed nets and are routed again whole.
set rerouted [reroute_changed $start_nets {} eco_4]

# detailed route
set violations [route_patch $::env(FLOW_DIR)/eco_4_route_drc.rpt]
puts "eco: $violations router violations"
check_antennas
check_clock_cells
check_routed

write_stage eco_4_route
if {$violations > 0} {
  error "$violations router violations after the route of the patch"
}

# timing on extracted wires
extract eco_4_route
report_scenes
report_hold_endpoints $::env(HOLD_MARGIN)
