# Routing

set previous_stage cts
source flow/setup_corners.tcl

# Route globally
# Signals use met1 to met4 and clock trunks met3 and met4 (clock_layers.tcl).
# Every fifth met4 track stays out of the track grid and carries an
# obstruction from the floorplan, so neither router uses it.
foreach {layer adjustment} [flow_env ROUTE_LAYER_ADJUSTMENTS {}] {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $flow_build/route_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corners global_route $flow_build/global_route_report.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [flow_env SETUP_SLACK_MARGIN 0.05]
repair_timing -hold -hold_margin [flow_env HOLD_SLACK_MARGIN 0.1]
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
# A 30% margin below the ratios covers what detailed routing adds.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_corners global_route $flow_build/global_route_report.txt

# Route in detail
detailed_route -output_drc $flow_build/route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

check_antennas -report_file $flow_build/route_antenna.rpt
save_stage route
