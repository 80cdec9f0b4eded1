# Clock tree check

# Insertion delay and skew of clk at the slow corner
# Every clock pin that clk reaches counts, flops and SRAM clk0 pins alike.
# Insertion is the latest arrival of the rising edge at a sink, skew the
# spread between the latest and the earliest sink, both with the late
# derate of the constraints. Exit 0 when both meet their limits, 1 when one
# misses, 2 when the check cannot run.
set insertion_limit 3.5
set skew_limit 0.6

proc cannot_run {message} {
    puts "report_clock_tree: FAIL: cannot check: $message"
    exit 2
}

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_build [flow_env FLOW_BUILD build/flow]
set kit_dir [flow_env KIT_DIR build/kit]
set sdc_func [flow_env SDC_FUNC constraints/func.sdc]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Pick the latest stage with a tree
set stage [flow_env CLOCK_TREE_STAGE {}]
if {$stage eq ""} {
    foreach candidate {eco finish route cts} {
        if {[file exists $flow_build/$candidate.odb]} {
            set stage $candidate
            break
        }
    }
}
if {$stage eq "" || ![file exists $flow_build/$stage.odb]} {
    cannot_run "no cts, route, finish or eco database in $flow_build"
}
puts "report_clock_tree: reading $flow_build/$stage.odb"

# Read the slow corner
foreach file [list $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib \
        $sdc_func $kit_dir/setRC.tcl] {
    if {![file readable $file]} {
        cannot_run "cannot read $file"
    }
}
if {[catch {
    read_liberty $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib
    read_db $flow_build/$stage.odb
    set ::clock_tree_built 1
    read_sdc $sdc_func
    source $kit_dir/setRC.tcl
} message]} {
    cannot_run $message
}

# Take extracted wires where they exist
set spef $flow_build/${stage}_slow.spef
if {[file exists $spef]} {
    puts "report_clock_tree: parasitics from $spef"
    read_spef $spef
} elseif {$stage eq "cts"} {
    puts "report_clock_tree: parasitics estimated from placement"
    estimate_parasitics -placement
} else {
    cannot_run "no extracted parasitics ($spef) for the routed stage"
}

# Collect the sinks of clk
# Port 1 of each SRAM is tied off, so its clk1 pin is left out.
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "clk1"} {
        lappend sinks $pin
    }
}
set count [llength $sinks]
if {$count == 0} {
    cannot_run "clk reaches no register"
}
set latest -1e9
set earliest 1e9
set macros 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        cannot_run "no clock arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
        incr macros
    }
}
if {$macros != 10} {
    cannot_run "$macros SRAM clock pins among the sinks, 10 expected"
}
set skew [expr {$latest - $earliest}]

# Judge
puts [format "report_clock_tree: clk, %d sinks (%d SRAM clock pins)" $count $macros]
puts [format "report_clock_tree: latest %.3f ns at %s" $latest $latest_pin]
puts [format "report_clock_tree: earliest %.3f ns at %s" $earliest $earliest_pin]
set failures 0
foreach {name value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
    set verdict [expr {$value <= $limit ? "ok  " : "MISS"}]
    if {$value > $limit} {
        incr failures
    }
    puts [format "report_clock_tree: %s %s %.3f ns (limit %.1f ns)" $verdict $name $value $limit]
}
# Report the hclk sinks
# The specification sets no limit on hclk, so its figures are printed for the integration notes alone.
set hclk_latest -1e9
set hclk_earliest 1e9
set hclk_pins [all_registers -clock [get_clocks hclk] -clock_pins]
if {[llength $hclk_pins] == 0} {
    cannot_run "hclk reaches no register"
}
foreach pin $hclk_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        cannot_run "no clock arrival at [get_full_name $pin]"
    }
    set hclk_latest [expr {max($hclk_latest, $arrival)}]
    set hclk_earliest [expr {min($hclk_earliest, $arrival)}]
}
puts [format "report_clock_tree: hclk, %d sinks, latest %.3f ns, earliest %.3f ns, spread %.3f ns (no limit)" \
    [llength $hclk_pins] $hclk_latest $hclk_earliest [expr {$hclk_latest - $hclk_earliest}]]

if {$failures} {
    puts "report_clock_tree: FAIL"
    exit 1
}
puts "report_clock_tree: PASS"
exit 0
