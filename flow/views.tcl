# Hand-off views

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "views: FAIL: $message"
    exit 1
}

set flow_build [flow_env FLOW_BUILD build/flow]
set kit_dir [flow_env KIT_DIR build/kit]
set design_top [flow_env DESIGN_TOP nr_demosaic]
set sdc_func [flow_env SDC_FUNC constraints/func.sdc]
set views_dir [flow_env VIEWS_DIR build/views]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $views_dir

set_thread_count [flow_env PNR_THREADS 8]

# Pick the corner
# One corner is loaded in each session. With both loaded, the fast model
# would take the slow clock-to-output delays and hide hold at the top.
set corner [flow_env VIEWS_CORNER {}]
set corners {slow {ss_100C_1v60 max} fast {ff_n40C_1v95 min}}
if {![dict exists $corners $corner]} {
    fail "VIEWS_CORNER must be slow or fast, not '$corner'"
}
lassign [dict get $corners $corner] condition rules
puts "views: $corner corner ($condition)"

# Pick the routed database
# The ECO database is the last one where the ECO has run.
set source [flow_env VIEWS_FROM {}]
if {$source eq ""} {
    set source $flow_build/finish.odb
    if {[file exists $flow_build/eco.odb]} {
        set source $flow_build/eco.odb
    }
}
if {![file exists $source]} {
    fail "no routed database $source"
}
set stem [file rootname $source]
puts "views: reading $source"

# Read the corner and the layout
read_liberty $kit_dir/lib/sky130_fd_sc_hd__$condition.lib
read_liberty $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib
read_db $source

# Write the netlist and layout
# These do not depend on the corner, so the slow session alone writes them.
# The layout is the one streamed from the same database.
if {$corner eq "slow"} {
    write_verilog $views_dir/$design_top.v
    set gds [file dirname $source]/$design_top.gds
    if {[file tail $stem] ne "finish"} {
        set gds [file dirname $source]/${design_top}_[file tail $stem].gds
    }
    if {![file exists $gds]} {
        fail "no layout $gds beside $source"
    }
    file copy -force $gds $views_dir/$design_top.gds
    puts "views: wrote $views_dir/$design_top.v and .gds (from $gds)"
}

# Open the reserved met4 tracks
# Their obstructions keep the block's own router off the tracks, but the
# chip must see them free, so they are removed from this session's copy.
if {$corner eq "slow"} {
    set reserved 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "met4" && [$box getDX] == 300
                && ([$box xMin] + 150 - 460) % 4600 == 0} {
            odb::dbObstruction_destroy $obstruction
            incr reserved
        }
    }
    if {$reserved == 0} {
        fail "no reserved met4 track obstructions in $source"
    }
    puts "views: $reserved reserved track obstructions left out of the abstract"
}

# Write the abstract
# The merged obstructions of the usual abstract would close the reserved
# tracks again, so its met4 layer is replaced by the exact met4 shapes of a
# second abstract written without merging.
proc met4_section {text} {
    set obs [string first "\n  OBS\n" $text]
    set start [string first "\n    LAYER met4 ;\n" $text $obs]
    if {$obs < 0 || $start < 0} {
        fail "no met4 obstructions in the abstract"
    }
    set end [string first "\n    LAYER " $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string first "\n  END" $text [expr {$start + 1}]]
    }
    return [list $start $end]
}
if {$corner eq "slow"} {
    set lef $views_dir/$design_top.lef
    write_abstract_lef -bloat_factor 0 $lef.exact
    write_abstract_lef $lef
    set input [open $lef.exact]
    set exact [read $input]
    close $input
    set input [open $lef]
    set merged [read $input]
    close $input
    lassign [met4_section $exact] exact_start exact_end
    lassign [met4_section $merged] merged_start merged_end
    set output [open $lef w]
    puts -nonewline $output [string range $merged 0 $merged_start-1]
    puts -nonewline $output [string range $exact $exact_start $exact_end-1]
    puts -nonewline $output [string range $merged $merged_end end]
    close $output
    file delete $lef.exact
    unset exact merged
    puts "views: wrote $lef"
}

# Copy the constraints without port drivers
# The timing model counts the clock ports' driving cell into every arc, so
# every set_driving_cell line is left out of the copies. A sourced file from
# constraints/ is copied the same way and sourced from its copy.
proc copy_constraints {from to_dir} {
    set input [open $from]
    set lines [split [read -nonewline $input] \n]
    close $input
    set output [open $to_dir/[file tail $from] w]
    set skipping 0
    foreach line $lines {
        if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
            set skipping [regexp {\\$} $line]
            continue
        }
        if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> head sourced]} {
            copy_constraints $sourced $to_dir
            set line $head$to_dir/[file tail $sourced]
        }
        puts $output $line
    }
    close $output
}
file mkdir $views_dir/sdc
copy_constraints $sdc_func $views_dir/sdc
set views_sdc $views_dir/sdc/[file tail $sdc_func]

# Take the stage's parasitics
# The stage extracted them with the kit's rules (max for slow, min for fast).
# Extract again only where its file is missing.
set spef $views_dir/${design_top}_$corner.spef
if {[file exists ${stem}_$corner.spef]} {
    file copy -force ${stem}_$corner.spef $spef
} else {
    puts "views: no ${stem}_$corner.spef, extracting"
    extract_parasitics -allow_connection_faults \
        -ext_model_file $kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
}
read_spef $spef

# Apply the constraints
# Parasitics are read first, so that the port budgets take their reference
# register from the extracted clock tree.
set ::clock_tree_built 1
read_sdc $views_sdc
if {$corner eq "slow"} {
    write_sdc $views_dir/$design_top.sdc
}

# Write the timing model
set model $views_dir/${design_top}_$condition.lib
write_timing_model -library_name ${design_top}_$condition -cell_name $design_top $model
puts [format "views: %s setup worst slack %.3f ns, hold worst slack %.3f ns" \
    $corner [worst_slack -max] [worst_slack -min]]
puts "views: wrote $model"
