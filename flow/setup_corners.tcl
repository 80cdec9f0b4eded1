# Two-corner setup for the stages after placement

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_build [flow_env FLOW_BUILD build/flow]
set kit_dir [flow_env KIT_DIR build/kit]
set design_top [flow_env DESIGN_TOP nr_demosaic]
set sdc_func [flow_env SDC_FUNC constraints/func.sdc]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $flow_build

set_thread_count [flow_env PNR_THREADS 8]

# Read both corners
# Setup is repaired at the slow corner and hold at the fast one. The SRAM
# has a typical view only, which serves both (the constraints derate it).
# Corners must exist before any library is read, so these stages do not
# use the placement setup.
define_corners slow fast
read_liberty -corner slow $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib
read_liberty -corner fast $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib

# Read the previous stage
read_db $flow_build/$previous_stage.odb
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built [expr {$previous_stage ne "place"}]
}
read_sdc $sdc_func
source $kit_dir/setRC.tcl

# Keep cells out of use
# Probe cells carry metal on every layer, and the low-power cells need
# supplies that this block does not have.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*_16}

# Rules kept outside the database
source $kit_dir/rules/clock_layers.tcl
source $kit_dir/rules/padding.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::flow_build/$stage.odb
    write_def $::flow_build/$stage.def
    puts "saved $::flow_build/$stage.odb and .def"
}

# Report timing at both corners
# Setup is judged at the slow corner and hold at the fast one.
proc report_corners {stage file} {
    set setup [worst_slack -max -corner slow]
    set setup_total [total_negative_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set hold_total [total_negative_slack -min -corner fast]
    set handle [open $file w]
    puts $handle [format "slow setup worst slack %.3f ns, total negative slack %.3f ns" $setup $setup_total]
    puts $handle [format "fast hold worst slack %.3f ns, total negative slack %.3f ns" $hold $hold_total]
    close $handle
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded >> $file
    report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded >> $file
    puts [format "%s: slow setup %.3f ns (TNS %.3f), fast hold %.3f ns (TNS %.3f)" \
        $stage $setup $setup_total $hold $hold_total]
}
