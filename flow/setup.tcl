# Common setup for every stage

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_build [flow_env FLOW_BUILD build/flow]
set kit_dir [flow_env KIT_DIR build/kit]
set design_top [flow_env DESIGN_TOP nr_demosaic]
set netlist [flow_env NETLIST build/synth/nr_demosaic.v]
set sdc_func [flow_env SDC_FUNC constraints/func.sdc]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $flow_build

set_thread_count [flow_env PNR_THREADS 8]

# Read the slow corner
# Placement is judged at the slow corner, so only its Liberty is loaded here.
read_liberty $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib

# Read the design
# The first stage starts from the netlist, every later one from the
# previous stage's database, which already holds the LEF views.
if {[info exists previous_stage]} {
    read_db $flow_build/$previous_stage.odb
} else {
    read_lef $kit_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $kit_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit_dir/lef/$sram_master.lef
    read_verilog $netlist
    link_design $design_top
}

read_sdc $sdc_func
source $kit_dir/setRC.tcl

# Keep cells out of use
# Probe cells carry metal on every layer, and the low-power cells need
# supplies that this block does not have. The NPC of and2_0 steps out on one
# side and breaks npc.2 beside some neighbours, so no repair step may use it.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*_16 sky130_fd_sc_hd__and2_0}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::flow_build/$stage.odb
    write_def $::flow_build/$stage.def
    puts "saved $::flow_build/$stage.odb and .def"
}
