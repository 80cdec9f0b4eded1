# Routing of the changed nets with every other wire held

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set kit_dir [flow_env KIT_DIR build/kit]
set eco_build [flow_env ECO_BUILD build/eco/status_error]
set top_layer [flow_env ECO_TOP_LAYER met3]
set_thread_count [flow_env PNR_THREADS 8]

# Read the edited layout
read_lef $kit_dir/lef/sky130_fd_sc_hd.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $eco_build/edited.def
set block [ord::get_db_block]

set handle [open $eco_build/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set changed $name 1
}
close $handle

# Hold every net with wire on a held layer as special wiring
# Both routers leave special nets alone, while a routed regular net can be torn
# up and moved, clock trunks too. Each wire and via of such a net is copied as
# it stands. Nets wholly on met1 to met3 stay regular, so that the router can
# move them aside on those layers.
set held_layers [flow_env ECO_HELD_LAYERS {via3 met4 via4 met5}]
set held {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
proc on_held_layer {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] in $::held_layers} {
                return 1
            }
        }
        return 0
    }
    return [expr {[[$shape getTechLayer] getName] in $::held_layers}]
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        lappend held $net
        continue
    }
    set high 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[on_held_layer $shape]} {
            set high 1
            break
        }
    }
    if {!$high} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special_wire $via \
                [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "status_error route: [llength $held] nets held, $shapes shapes"
set handle [open $eco_build/free_nets.txt w]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $handle [$net getName]
    }
}
close $handle

# Route the changed nets below via3
set_routing_layers -signal met1-$top_layer
global_route -allow_congestion -verbose -congestion_report_file $eco_build/route_congestion.rpt
detailed_route -output_drc $eco_build/route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1
puts "status_error route: [drt::detailed_route_num_drvs] routing faults left"

# Drop the held copies before writing
# Only the changed nets are taken from this DEF, and a special wire a few
# nanometres long cannot be written as a path.
foreach net $held {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
}
write_def $eco_build/routed_changed.def
