# Clock tree

set previous_stage place
set ::clock_tree_built 0
source flow/setup_corners.tcl

# Build the trees
# Trunks get no wider rule, because met3 also carries most of the band's
# east-west signals. The SRAM clock pins are sinks like the flops, and the
# tree is balanced without regard to data paths. Clock gates are copied
# next to their register groups, since one gate can serve registers a
# millimetre apart. clkbuf_16, out of use elsewhere, drives the long trunk
# stages from the southwest corner. The slew aim at the slow corner keeps
# register clock pins under 150 ps at the typical one once routed.
unset_dont_use sky130_fd_sc_hd__clkbuf_16
set_cts_config -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none -no_timing -clone_clock_gates \
    -max_skew [flow_env CTS_MAX_SKEW 0.35] \
    -sink_clustering_size [flow_env CTS_CLUSTER_SIZE 40] \
    -sink_clustering_max_diameter [flow_env CTS_CLUSTER_DIAMETER 150]
set_dont_use sky130_fd_sc_hd__clkbuf_16

# Switch the constraints to propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_func

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew -clock clk
report_clock_skew -clock hclk

# Repair setup, then hold
# Hold is repaired with a margin at the fast corner, which keeps routing
# detours and extraction from opening new misses.
repair_timing -setup -setup_margin [flow_env CTS_SETUP_SLACK_MARGIN 0.6]
repair_timing -hold -hold_margin [flow_env HOLD_SLACK_MARGIN 0.1]

# Legalize with the padding rules
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners cts $flow_build/cts_report.txt
report_clock_latency -clock clk
report_design_area

save_stage cts
