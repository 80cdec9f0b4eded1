# Ports, derates and crossings

# Propagate clocks once the tree exists
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive and load every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports rgb_out_*]

# Limit slew
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets, so they are held to this one instead.
set_max_transition 0.75 [current_design]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

# Pixel input from the defect block
set_input_delay {*}$core_arrival -max 5.1 [get_ports pix_in_*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports pix_in_*]

# RGB output to color correction
set_output_delay {*}$core_arrival -max 5.8 [get_ports rgb_out_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports rgb_out_*]

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric_arrival -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $ahb_outputs

# Fabric reset
# hresetn is released on an hclk edge by the fabric, so it takes the AHB budget and its recovery and removal are checked.
set_input_delay {*}$fabric_arrival -max 10.0 [get_ports hresetn]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports hresetn]

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max $scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$fabric_arrival -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_arrival -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_out[7]}]

# Core reset
# rst_n is asserted with no relation to either clock. Its bound comes from the mode: inside one core period where it
# feeds only the synchronizers, half the shift period where the bypass takes it to every core flop.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# Release passes through reset_sync on clk, so the raw pin needs no hold check.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or is staging data that the core
# copies only after a synchronized request, so a bound of one core period keeps the data ahead of that request.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge, status levels and error toggles into the fabric side take the same bound.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Likewise no hold check from the core into the fabric side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
