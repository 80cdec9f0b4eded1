# Run-time kit with the manufacturability rules

set kit_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : \
    ([info exists env(KIT_DIR)] ? $env(KIT_DIR) : "build/kit")}]
set pdk $env(PDK_ROOT)/sky130A
set platform $env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

proc fail {message} {
    puts stderr "apply_rules: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    puts "apply_rules: wrote $path"
}

file mkdir $kit_dir/lef $kit_dir/lib $kit_dir/rules $kit_dir/rcx

# Copy technology and cell views
write_text $kit_dir/lef/sky130_fd_sc_hd.tlef [read_text $platform/lef/sky130_fd_sc_hd.tlef]
set cell_lef [read_text $platform/lef/sky130_fd_sc_hd_merged.lef]
write_text $kit_dir/lef/sky130_fd_sc_hd_merged.lef $cell_lef
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    set name sky130_fd_sc_hd__$corner.lib
    write_text $kit_dir/lib/$name [read_text $pdk/libs.ref/sky130_fd_sc_hd/lib/$name]
}
foreach corner {min nom max} {
    set name rules.openrcx.sky130A.$corner.calibre
    write_text $kit_dir/rcx/$name [read_text $pdk/libs.tech/openlane/$name]
}
write_text $kit_dir/setRC.tcl [read_text $platform/setRC.tcl]

# Add antenna gate area to the SRAM inputs
# The SRAM LEF states no gate area, so the antenna checker would pass any
# wire into it. 0.06 um2 on every input lets repair see these nets.
set sram_lef [read_text $pdk/libs.ref/sky130_sram_macros/lef/$sram.lef]
set input_count [regsub -all {(DIRECTION INPUT ;)} $sram_lef \
    "\\1\n      ANTENNAGATEAREA 0.06 ;" sram_lef]
regsub {VERSION 5\.4 ;} $sram_lef {VERSION 5.7 ;} sram_lef
if {$input_count != 59} {
    fail "expected 59 SRAM input pins, found $input_count"
}
puts "apply_rules: antenna gate area on $input_count SRAM inputs"
write_text $kit_dir/lef/$sram.lef $sram_lef

# Drop the SRAM pin slew limit
# The 0.04 ns limit on address and mask pins is met by no cell and stops
# repair at the slow corner. The SDC sets the limit that applies instead.
set sram_lib [read_text $pdk/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib]
set limit_count [regsub -all {\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;} $sram_lib "" sram_lib]
if {$limit_count == 0} {
    fail "no 0.04 ns pin limit found in the SRAM Liberty"
}
puts "apply_rules: removed $limit_count SRAM pin slew limits"
write_text $kit_dir/lib/${sram}_TT_1p8V_25C.lib $sram_lib

# Rule 1: clock trunks on met3 and met4
# The -clock range covers clock nets that reach no register or macro clock
# pin, which is the trunk from the root to the last buffer level.
write_text $kit_dir/rules/clock_layers.tcl \
"set_routing_layers -signal met1-met4 -clock met3-met4
"

# Rule 2: padding of pin-dense cells
set padded {}
set name ""
foreach line [split $cell_lef \n] {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
        set inputs 0
    } elseif {[regexp {DIRECTION INPUT} $line]} {
        incr inputs
    } elseif {$name ne "" && [regexp "^END $name\$" $line]} {
        set base [regsub {^sky130_fd_sc_hd__} $name {}]
        set scan_flop [regexp {^s(e)?df} $base]
        set mux4 [regexp {^mux4_} $base]
        set full_adder [regexp {^fa(h|hcin|hcon)?_} $base]
        set and_or_invert [expr {[regexp {^[ao][0-9b]+(oi|ai)_[0-9]+$} $base] && $inputs >= 4}]
        if {$scan_flop || $mux4 || $full_adder || $and_or_invert} {
            lappend padded $name
        }
        set name ""
    }
}
if {[llength $padded] < 40} {
    fail "padding list has only [llength $padded] cells"
}
puts "apply_rules: [llength $padded] masters get one site of padding"
write_text $kit_dir/rules/padded_masters.txt "[join $padded \n]\n"
write_text $kit_dir/rules/padding.tcl \
"set_placement_padding -masters {[join $padded { }]} -left 1 -right 1
"

# Rule 3: every fifth met4 track reserved
# Track 0, 5, 10 and so on of the kit's met4 pattern carry no wire of the
# block. tracks.tcl leaves them out of the pattern, and reserve_met4.tcl
# obstructs each one outside the macros.
foreach script {tracks.tcl reserve_met4.tcl} {
    write_text $kit_dir/rules/$script [read_text [file dirname [info script]]/$script]
}

# Record what was made
set manifest {}
foreach path [lsort [glob -directory $kit_dir -types f */* *]] {
    lappend manifest "[file size $path] $path"
}
write_text $kit_dir/MANIFEST "[join $manifest \n]\n"
puts "apply_rules: kit ready in $kit_dir"
