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

# Keep and2_0 clear of npc.2
# On its left side, in its own frame, the NPC of sky130_fd_sc_hd__and2_0
# steps 0.16 um in from the cell edge above y = 1.345 um. Where a neighbour's
# NPC meets the shared edge across that step, the merged layer keeps a notch
# of 0.16 um against the 0.27 um of npc.2. The sides below do so (from the
# kit's GDS, each in the cell's own frame). Such an and2_0 becomes an and2_1,
# which has the same width and no step.
set npc_notch_sides {
    L {a2111oi_0 a21bo_1 a21boi_1 a21boi_2 a222oi_1 a311oi_1 a32oi_1 and3b_1 buf_1
       clkbuf_1 decap_* dfbbn_* dfbbp_1 dfsbp_* dfstp_* dlclkp_* dlrbn_* dlrbp_*
       dlrtn_* dlrtp_* dlxbn_* dlxbp_1 dlxtn_* dlxtp_1 nand4bb_2 o21ai_0 sdfbbn_* sdfbbp_1}
    R {a2111oi_0 a21boi_0 a222oi_1 a311oi_1 a32oi_1 buf_1 clkbuf_1 decap_12 o21ai_0
       o21ai_1 sdfrbp_1}
}

# Name the side of a cell, in its own frame, that lies on a placed side
proc own_side {inst side} {
    if {[$inst getOrient] in {MY R180}} {
        return [expr {$side eq "L" ? "R" : "L"}]
    }
    return $side
}

proc npc_notch_facing {inst side} {
    expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0" && [own_side $inst $side] eq "L"}
}

proc npc_notch_partner {inst side} {
    set name [[$inst getMaster] getName]
    foreach pattern [dict get $::npc_notch_sides [own_side $inst $side]] {
        if {[string match sky130_fd_sc_hd__$pattern $name]} {
            return 1
        }
    }
    return 0
}

# Find and2_0 cells that abut a partner on their stepped side
proc npc_hazards {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set hazards {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
            lassign $left left_x0 left_x1 left_inst
            lassign $right right_x0 right_x1 right_inst
            if {$left_x1 != $right_x0} {
                continue
            }
            if {[npc_notch_facing $right_inst L] && [npc_notch_partner $left_inst R]} {
                lappend hazards $right_inst
            }
            if {[npc_notch_facing $left_inst R] && [npc_notch_partner $right_inst L]} {
                lappend hazards $left_inst
            }
        }
    }
    return [lsort -unique $hazards]
}

# Count what is left to repair
# The functional constraints hold scan_en at 0, which leaves its tree out of
# the slew count and of repair. Sign-off counts it in every mode, so the
# case analysis is lifted while slews are counted and repaired.
proc failing_checks {} {
    unset_case_analysis [get_ports scan_en]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    incr count [llength [npc_hazards]]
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
# comes first and leaves the nets of paths within 0.5 ns of failing alone,
# because its buffers put 2 ns onto such a path that setup repair did not
# win back (with a window of 0.2 ns, two buffers still cost 0.2 ns in
# run 10). Every cell that did not change is locked while the new ones are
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
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.5 \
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
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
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

    # Swap and2_0 cells off npc.2
    set and2 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
    set hazards [npc_hazards]
    foreach inst $hazards {
        $inst swapMaster $and2
        if {$inst ni $changed} {
            lappend changed $inst
        }
    }
    puts "eco: round $round, [llength $hazards] and2_0 cells swapped for npc.2"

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
