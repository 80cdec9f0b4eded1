# Synthesis of nr_demosaic

set top nr_demosaic
set out_dir build/synth
file mkdir $out_dir

# Read the RTL list
# The bench object also has top and files keys, so drop it before the search.
set fd [open design.json]
set design_text [read $fd]
close $fd
regsub {"bench"\s*:\s*\{[^{}]*\}} $design_text {} design_text
regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
puts "synth: [llength $rtl_files] RTL files"

# Pick the kit views
# The rule script may change the Liberty and LEF, so its copy wins once it exists.
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
proc kit_file {kit_path pdk_path} {
    if {[file exists $kit_path]} { return $kit_path }
    return $pdk_path
}
set slow_lib [kit_file $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set sram_lib [kit_file $kit_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set tech_lef [kit_file $kit_dir/lef/sky130_fd_sc_hd.tlef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set cell_lef [kit_file $kit_dir/lef/sky130_fd_sc_hd_merged.lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
set sram_lef [kit_file $kit_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
foreach view [list $slow_lib $sram_lib $tech_lef $cell_lef $sram_lef] {
    puts "synth: view $view"
}

# Set threads
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# Read libraries
# The SRAM comes last because the first library sets the time unit.
read_liberty $slow_lib $sram_lib
read_lef -tech $tech_lef
read_lef -library $cell_lef $sram_lef

# Bar cells
# Probe and low-power cells have no place in this block, and the plain clock gate would let synthesis add gates
# without a test enable. The NPC of and2_0 steps out on one side and breaks npc.2 beside some neighbours.
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__and2_0}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Keep registers
# Sign-off pairs registers with the RTL by name, so none may be merged or inverted even where they are equal
# from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# Read and link the RTL
read_rtl -top $top {*}$rtl_files
link_design $top

# Keep the clock gates
# Synthesis keeps an instantiated gate only while its enable can change, and every gate must reach layout.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synth: [llength $gates] instantiated clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Count the derate
# The estimate leaves out the 5% derate that the constraints set for sign-off, so add it here.
set_layout_estimate -figures {derate 0.05}

# Read constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build the netlist
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

# Report
report_results
report_estimate -path_count 3
report_wns
report_tns
report_checks -path_count 5 -format end
report_checks -path_count 1
report_cell_usage
write_cell_counts -netlist $out_dir/$top.v -top $top -macro_lib $sram_lib $out_dir/cell_counts.txt
puts "synth: worst setup slack [format %.3f [worst_slack -max]] ns"
puts "synth: wrote $out_dir/$top.v"
