# Checks, views and timing of the STATUS.ERROR layout

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set kit_dir [flow_env KIT_DIR build/kit]
set eco_build [flow_env ECO_BUILD build/eco/status_error]
set design_top [flow_env DESIGN_TOP nr_demosaic]
set sdc_func [flow_env SDC_FUNC constraints/func.sdc]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set_thread_count [flow_env PNR_THREADS 8]

# Read both corners
define_corners slow fast
read_liberty -corner slow $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib
read_liberty -corner fast $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib

# Read the spliced layout
read_lef $kit_dir/lef/sky130_fd_sc_hd.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/lef/$sram_master.lef
read_def $eco_build/$design_top.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_dir/setRC.tcl

# Check placement, routing and antennas
check_placement -verbose
detailed_route -check_only -output_drc $eco_build/drc.rpt -verbose 0
set faults [drt::detailed_route_num_drvs]
puts "status_error finish: $faults routing faults"
check_antennas -report_file $eco_build/antenna.rpt
set antenna_faults [ant::antenna_violation_count]
puts "status_error finish: $antenna_faults antenna faults"

# Save the database and netlist
write_db $eco_build/$design_top.odb
write_verilog $eco_build/$design_top.v

# Extract and time both corners
foreach {corner rules} {slow max fast min} {
    extract_parasitics -allow_connection_faults \
        -ext_model_file $kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
    write_spef $eco_build/${design_top}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $eco_build/${design_top}_$corner.spef
}
set_propagated_clock [all_clocks]
set report $eco_build/timing.txt
set handle [open $report w]
foreach corner {slow fast} {
    foreach path_delay {max min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $path_delay -to [get_ports {hrdata[3]}]] 0]
        set slack [get_property $path slack]
        puts $handle "hrdata\[3\] $corner $path_delay slack [format %.3f $slack] ns"
        puts "status_error finish: hrdata\[3\] $corner [expr {$path_delay eq "max" ? "setup" : "hold"}] slack [format %.3f $slack] ns"
    }
    foreach path_delay {max min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $path_delay] 0]
        puts $handle "worst $corner $path_delay slack [format %.3f [get_property $path slack]] ns"
    }
}
close $handle
report_checks -corner slow -path_delay max -to [get_ports {hrdata[3]}] -format full_clock_expanded \
    -fields {slew cap fanout} > $eco_build/hrdata3_slow.rpt
report_checks -corner fast -path_delay min -to [get_ports {hrdata[3]}] -format full_clock_expanded \
    -fields {slew cap fanout} > $eco_build/hrdata3_fast.rpt

# Report slew, capacitance and fanout misses, and the changed nets' loads
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/electrical.rpt
set handle [open $eco_build/changed_nets.txt]
set changed_names [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $eco_build/changed_loads.txt w]
foreach name $changed_names {
    puts $handle [report_net -corner slow -connections -verbose [string map {\\ {}} $name]]
}
close $handle

# Stream the layout
exec klayout -zz -r flow/merge_gds.py -rd def_file=$eco_build/$design_top.def \
    -rd gds_file=$eco_build/$design_top.gds -rd kit_dir=$kit_dir >& $eco_build/merge_gds.log
puts "status_error finish: wrote $eco_build/$design_top.gds"

if {$faults > 0 || $antenna_faults > 0} {
    puts "status_error finish: FAIL: $faults routing and $antenna_faults antenna faults"
    exit 1
}
