# Routing

set previous_stage cts
source flow/setup_corners.tcl

# Keep the trunks on met3 and met4, and the SRAM tie nets off met4
# The global router's clock layer range leaves short trunk nets, such as a
# gate output to the next buffer, inside one gcell where detailed routing
# takes met1 and met2. The router's own per-net layer command does this, so
# it stands in the tool hook.
set clock_trunk_nets [clock_trunk_nets]
puts "route: [llength $clock_trunk_nets] clock trunk nets"
set macro_tie_nets [macro_tie_nets]
puts "route: [llength $macro_tie_nets] tie nets into the SRAMs"
set route_hook [flow_env ROUTE_HOOK {}]
if {$route_hook ne ""} {
    source $route_hook
}

# Route globally
# Signals use met1 to met4 and clock trunks met3 and met4 (clock_layers.tcl).
# Every fifth met4 track stays out of the track grid and carries an
# obstruction from the floorplan, so neither router uses it. No layer is
# derated by default: the router's capacity already leaves out the rails,
# the reserved tracks and the macros, and a derate of met1 or met2 overflowed
# the band (141 to 5,332 tracks) while met2 and met4 stayed under 40% used.
# The band's centre is close to full after the tree, and one netlist left 33
# crowded gcell edges there (1.2 tracks each) while its placement estimate
# had none. The route goes on, since only its timing is used here and the
# route after the repairs is the one that detailed routing starts from.
foreach {layer adjustment} [flow_env ROUTE_LAYER_ADJUSTMENTS {}] {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $flow_build/route_congestion.rpt

# Time the global routes
estimate_parasitics -global_routing
report_corners global_route $flow_build/global_route_report.txt

# Repair slew, setup and hold
# Setup changes stay on failing paths, because sizing every cell moved so
# many pins that the next route overflowed. Slew and load keep 20% in hand
# for what extraction adds over the estimate, since with 10% the ECO still
# found 140 misses to repair and its buffers cost setup (run 10), except
# on nets near failing paths.
# The functional constraints hold scan_en at 0, which would leave its tree
# out of repair, while sign-off counts its slew in every mode.
# Nets of paths within 0.3 ns of failing take no repair with the margin:
# its buffers on such nets took one layout from -0.176 to -3.384 ns before
# setup repair, which then ended at -4.27 ns (trial 13g; 11i and 11l lost
# the same way). A miss left on those nets is the ECO stage's to repair. (A
# second repair_design here, with no margin given and those nets free,
# inserted 29,002 buffers and took setup to -40 ns: trial 13h.)
set critical {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.3 \
        -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend critical [get_full_name $net]
        }
    }
}
set critical [lsort -unique $critical]
puts "route: [llength $critical] nets on paths within 0.3 ns of failing kept from the margin"
unset_case_analysis [get_ports scan_en]
if {[llength $critical] > 0} {
    set_dont_touch [get_nets $critical]
}
repair_design -slew_margin 20 -cap_margin 20
if {[llength $critical] > 0} {
    unset_dont_touch [get_nets $critical]
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -few_cells -setup_margin [flow_env SETUP_SLACK_MARGIN 0.05]
repair_timing -hold -hold_margin [flow_env ROUTE_HOLD_SLACK_MARGIN 0.02]
detailed_placement

# Route globally again
# After the repairs a few crowded gcell edges are left to the detailed
# router, which clears them.
global_route -allow_congestion -verbose -congestion_report_file $flow_build/route_congestion.rpt

# Repair antennas on the global routes
# A 30% margin below the ratios covers what detailed routing adds. The
# macros' tie nets were kept from buffering since placement; they are
# freed here, since antenna repair leaves nets under dont_touch alone and
# a long tie wire onto an SRAM met4 pin broke the ratio.
unset_dont_touch [get_nets -quiet {*u_sram_port1_hi *u_sram_port1_lo *u_sram_data_hi *u_sram_data_lo}]
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_corners repaired $flow_build/repaired_report.txt

# Route in detail
detailed_route -output_drc $flow_build/route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

check_antennas -report_file $flow_build/route_antenna.rpt
save_stage route
