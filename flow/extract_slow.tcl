# Slow-corner extraction for the ECO's slew check
set kit_dir $env(KIT_DIR)
read_lef $kit_dir/lef/sky130_fd_sc_hd.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $env(EXTRACT_DEF)

# Take the via resistances from the kit's Magic technology file (typical values)
# The flow's own sessions take them from the platform's setRC.tcl, which
# gives via3 0.38 and via4 0.0058 ohm per cut, where the kit's extraction
# section gives 3.41 and 0.38 ohm in its first, typical set. The technology
# LEF gives none.
set cuts {mcon mcon m2c via m3c via2 via3 via3 via4 via4}
set tech_file $env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech
set handle [open $tech_file r]
set text [read $handle]
close $handle
dict for {contact layer} $cuts {
    if {![regexp -line "^\\s*contact\\s+$contact\\s+(\\d+)\\s*$" $text -> milliohms]} {
        error "extract_slow: no resistance of contact $contact in $tech_file"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$milliohms / 1000.0}]
    puts "extract_slow: $layer [expr {$milliohms / 1000.0}] ohm per cut"
}

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $kit_dir/rcx/rules.openrcx.sky130A.max.calibre
write_spef $env(EXTRACT_SPEF)
puts "extract_slow: wrote $env(EXTRACT_SPEF)"
