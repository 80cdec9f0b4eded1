# Routed ECO

set previous_stage finish
source flow/setup_corners.tcl
set block [ord::get_db_block]

# Time the routed design on extracted wires
proc extract_corners {stem} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
        write_spef $::flow_build/${stem}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_build/${stem}_$corner.spef
    }
}
extract_corners eco_before
report_corners eco_before $flow_build/eco_before_report.txt

# Note each cell before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair timing in place
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [flow_env SETUP_SLACK_MARGIN 0.05]
repair_timing -hold -hold_margin [flow_env HOLD_SLACK_MARGIN 0.1]

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

# Legalize only what changed
# Every other cell is locked, so that its wires stay valid.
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

# Free the wires of the nets that changed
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
puts "eco: wires of $freed nets freed"
global_route -end_incremental

# Route the changes and clear what is left
# The router loads every sound wire as it stands and works on the freed
# nets and on the markers of the last route.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc $flow_build/eco_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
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

# Stream out the layout
set env(QT_QPA_PLATFORM) offscreen
exec klayout -zz -r flow/merge_gds.py -rd def_file=$flow_build/eco.def \
    -rd gds_file=$flow_build/${design_top}_eco.gds -rd kit_dir=$kit_dir >& $flow_build/merge_gds_eco.log
puts "eco: wrote $flow_build/${design_top}_eco.gds"
