# Finishing

set previous_stage route
source flow/setup_corners.tcl

# Fill the rows
# Plain fill only: decap cells added after routing can break spacing to the
# wires. Fill is also all that the padding sites may hold.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Connect the supplies of the new cells
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_placement -verbose

save_stage finish
write_verilog $flow_build/finish.v

# Extract at both corners
# Slow setup takes the maximum and fast hold the minimum RC rules. The
# database and DEF are written first, because extraction drops the
# router's patches. Nets that touch another net (router markers left open)
# are still extracted, so that the stage reports timing and streams out.
foreach {corner rules} {slow max fast min} {
    extract_parasitics -allow_connection_faults \
        -ext_model_file $kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_build/finish_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/finish_$corner.spef
}
report_corners finish $flow_build/finish_report.txt
report_clock_latency -clock clk
report_clock_skew -clock clk

# Stream out the layout
set env(QT_QPA_PLATFORM) offscreen
exec klayout -zz -r flow/merge_gds.py -rd def_file=$flow_build/finish.def \
    -rd gds_file=$flow_build/$design_top.gds -rd kit_dir=$kit_dir >& $flow_build/merge_gds.log
puts "finish: wrote $flow_build/$design_top.gds"

# Draw the routed layout
exec klayout -zz -r flow/layout_picture.py -rd gds_file=$flow_build/$design_top.gds \
    -rd png_file=$flow_build/$design_top.png >& $flow_build/layout_picture.log
puts "finish: picture in $flow_build/$design_top.png"
