# Routed repair for laypnr

# Repair slew, load, setup and hold on the routed layout
# flow/eco.tcl calls this after its own clock round. laypnr's
# repair_routed_timing extracts, repairs, routes the changed nets again
# and takes back each round that leaves routing violations or loses more
# than it gains. It extracts one model of the rules, which eco.tcl passes
# (the slow corner's), and routes on met1 to met4, as every stage does.
proc routed_repair {rules hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -design_args {-slew_margin 7 -cap_margin 3} -hold_margin $hold_margin -setup_margin 0 \
        -route_args {-bottom_routing_layer met1 -top_routing_layer met4}
}

# Mend the markers that a detailed route left
# laypnr's finish_route returns the count that remains.
proc mend_markers {} {
    return [finish_route]
}

# Route in detail with some nets first
# laypnr's detailed_route -first_nets routes the nets named first and has
# them give way last, on met1 to met4 as every stage does.
proc route_first {nets drc_report} {
    detailed_route -first_nets $nets -output_drc $drc_report \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
