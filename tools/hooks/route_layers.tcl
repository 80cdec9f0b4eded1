# Per-net layer ranges for laypnr

# route.tcl and eco.tcl collect the nets in clock_trunk_nets and
# macro_tie_nets. laypnr's set_net_routing carries each range into global
# and detailed routing, and pin landings may leave it.

# Hold the trunk nets to met3 and met4
if {[llength $clock_trunk_nets] > 0} {
    set_net_routing -layers met3-met4 [get_nets $clock_trunk_nets]
    puts "route hook: [llength $clock_trunk_nets] clock trunk nets held to met3-met4"
}

# Hold the tie nets into the SRAMs to met1 to met3
# A met4 pin is then reached by one via from met3 (flow/setup_corners.tcl
# gives the reason).
if {[info exists macro_tie_nets] && [llength $macro_tie_nets] > 0} {
    set_net_routing -layers met1-met3 [get_nets $macro_tie_nets]
    puts "route hook: [llength $macro_tie_nets] tie nets into the SRAMs held to met1-met3"
}
