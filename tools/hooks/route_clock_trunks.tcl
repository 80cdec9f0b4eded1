# Clock trunk layers for laypnr

# Hold the trunk nets to met3 and met4
# route.tcl and eco.tcl collect the nets in clock_trunk_nets. laypnr's
# set_net_routing carries the range into global and detailed routing, and
# pin landings may leave it.
if {[llength $clock_trunk_nets] > 0} {
    set_net_routing -layers met3-met4 [get_nets $clock_trunk_nets]
    puts "route hook: [llength $clock_trunk_nets] clock trunk nets held to met3-met4"
}
