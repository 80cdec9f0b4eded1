# Routing guides of the finished layout

# The database keeps the global router's routes as guides: those of the
# route stage, updated where the ECO stage routed nets again. Written out,
# scripts/band_routing.py counts them against the tracks of each gcell.
set previous_stage [expr {[info exists ::env(BAND_ROUTING_STAGE)] ? $::env(BAND_ROUTING_STAGE) : "eco"}]
source flow/setup.tcl

write_guides $flow_build/band_routing.guide
puts "band_routing: guides of $previous_stage in $flow_build/band_routing.guide"
