# Routed ECO

set previous_stage finish
source flow/setup_corners.tcl
source flow/useful_skew.tcl
set block [ord::get_db_block]

# Extract both corners and time on them
proc extract_corners {stem} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -allow_connection_faults \
            -ext_model_file $::kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
        write_spef $::flow_build/${stem}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_build/${stem}_$corner.spef
    }
}

# Count what is left to repair
proc failing_checks {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {[worst_slack -max -corner slow] < 0} {
        incr count
    }
    if {[worst_slack -min -corner fast] < 0} {
        incr count
    }
    return $count
}

# Repair, legalize and reroute once
# Timing margins are zero, so only failing checks are repaired. Slew repair
# comes first and leaves the nets of paths within 0.2 ns of failing alone,
# because its buffers put 2 ns onto such a path that setup repair did not
# win back. Every cell that did not change is locked while the new ones are
# legalized, so its wires stay valid, and only the nets of changed cells
# are routed again.
proc eco_round {round} {
    set block $::block
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    set critical {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.2 \
            -group_path_count 500 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend critical [get_full_name $net]
            }
        }
    }
    set critical [lsort -unique $critical]
    if {[llength $critical] > 0} {
        set_dont_touch [get_nets $critical]
    }
    repair_design
    if {[llength $critical] > 0} {
        unset_dont_touch [get_nets $critical]
    }
    repair_timing -setup -few_cells -setup_margin 0
    if {[worst_slack -max -corner slow] < 0} {
        delay_late_captures 0.05
    }
    repair_timing -hold -hold_margin 0

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set freed 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr freed
            }
        }
    }
    puts "eco: round $round, [llength $changed] new or resized cells, wires of $freed nets freed"

    set ::clock_trunk_nets [clock_trunk_nets]
    set route_hook [flow_env ROUTE_HOOK {}]
    if {$route_hook ne ""} {
        uplevel #0 [list source $route_hook]
    }
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $::flow_build/eco_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

# Time the routed design
extract_corners eco_before
report_corners eco_before $flow_build/eco_before_report.txt

# Repair in rounds
# New buffers are timed on estimated wires until the round's extraction,
# which can show slew misses on their own nets, so further rounds follow
# while anything fails.
remove_fillers
set rounds [flow_env ECO_ROUNDS 3]
for {set round 1} {$round <= $rounds} {incr round} {
    set failing [failing_checks]
    puts "eco: $failing failing checks before round $round"
    if {$failing == 0} {
        break
    }
    eco_round $round
    extract_corners eco_round$round
}
check_antennas -report_file $flow_build/eco_antenna.rpt

# Fill again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_placement -verbose

save_stage eco
write_verilog $flow_build/eco.v

extract_corners eco
report_corners eco $flow_build/eco_report.txt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses left"

# Stream out the layout
set env(QT_QPA_PLATFORM) offscreen
exec klayout -zz -r flow/merge_gds.py -rd def_file=$flow_build/eco.def \
    -rd gds_file=$flow_build/${design_top}_eco.gds -rd kit_dir=$kit_dir >& $flow_build/merge_gds_eco.log
puts "eco: wrote $flow_build/${design_top}_eco.gds"
