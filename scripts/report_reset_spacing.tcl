# Reset spacing check

# Spacing of rst_n and the fabric flag at one corner
# The two meet at the reset pins of the settings reset synchronizer, where
# two opposite edges in either order must stay apart by the pins' minimum
# pulse width. The error toggles take the same reset, and their clear must
# reach the fabric side's synchronizers before it samples. The spacing that
# the layout needs at the ports is compared with the integration notes'
# figures. Exit 0 when all are met, 1 when one misses, 2 when the check
# cannot run.
proc cannot_run {message} {
    puts "report_reset_spacing: FAIL: cannot check: $message"
    exit 2
}

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Earliest and latest arrival at a pin of one edge launched by one clock
proc arrival_range {pin clock edge} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> launch \
                rise_min rise_max fall_min fall_max] && $launch eq $clock} {
            set range [list [set ${edge}_min] [set ${edge}_max]]
            if {[string is double -strict [lindex $range 0]] && [string is double -strict [lindex $range 1]]} {
                return $range
            }
        }
    }
    cannot_run "no $clock $edge arrival at [get_full_name $pin]"
}

set flow_build [flow_env FLOW_BUILD build/flow]
set kit_dir [flow_env KIT_DIR build/kit]
set sdc_func [flow_env SDC_FUNC constraints/func.sdc]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set_thread_count [flow_env PNR_THREADS 4]

# Take the documented spacings
foreach name {RST_N_RISE_SPACING_NS RST_N_FALL_SPACING_NS} {
    set value [flow_env $name {}]
    if {![string is double -strict $value] || $value <= 0} {
        cannot_run "no documented spacing in $name"
    }
    set documented($name) $value
}

# Pick the corner
set corner [flow_env RESET_SPACING_CORNER slow]
switch -- $corner {
    slow {set library sky130_fd_sc_hd__ss_100C_1v60}
    fast {set library sky130_fd_sc_hd__ff_n40C_1v95}
    default {cannot_run "unknown corner '$corner' (slow or fast)"}
}

# Pick the latest stage with a tree
set stage [flow_env RESET_SPACING_STAGE {}]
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
puts "report_reset_spacing: reading $flow_build/$stage.odb at the $corner corner ($library)"

# Time through the flag's asynchronous clear
# The timer leaves set and clear arcs out by default, and a falling hresetn
# reaches the meeting point through no other arc.
set sta_preset_clear_arcs_enabled 1

# Read the corner
foreach file [list $kit_dir/lib/$library.lib $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib \
        $sdc_func $kit_dir/setRC.tcl] {
    if {![file readable $file]} {
        cannot_run "cannot read $file"
    }
}
if {[catch {
    read_liberty $kit_dir/lib/$library.lib
    read_liberty $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib
    read_db $flow_build/$stage.odb
    set ::clock_tree_built 1
    read_sdc $sdc_func
    source $kit_dir/setRC.tcl
} message]} {
    cannot_run $message
}

# Take the corner's extracted wires
set spef $flow_build/${stage}_$corner.spef
if {[file exists $spef]} {
    puts "report_reset_spacing: parasitics from $spef"
    if {[catch {read_spef $spef} message]} {
        cannot_run $message
    }
} elseif {$stage eq "cts"} {
    puts "report_reset_spacing: parasitics estimated from placement"
    estimate_parasitics -placement
} else {
    cannot_run "no extracted parasitics ($spef) for the routed stage"
}

# Find the meeting point and the flag
# The OR itself is a gate that synthesis names and repair may resize or
# buffer, so both resets are timed to the reset pins of the two
# synchronizer flops, where the pulse width is judged.
set meeting [get_pins -quiet {u_settings_reset.stage*/RESET_B}]
if {[llength $meeting] != 2} {
    cannot_run "[llength $meeting] reset pins of u_settings_reset found, 2 expected"
}
foreach name {CLK Q} {
    set flag($name) [get_pins -quiet "u_ahb.fabric_ready*/$name"]
    if {[llength $flag($name)] != 1} {
        cannot_run "[llength $flag($name)] $name pins of the fabric_ready flop found, 1 expected"
    }
}
foreach pin $meeting {
    puts "report_reset_spacing: meeting point [get_full_name $pin]"
}
puts "report_reset_spacing: fabric flag [get_full_name $flag(Q)]"

# Launch each reset port on a clock of its own
# The arrivals at the meeting point are then kept apart by source, and each
# counts from its port's event with the modelled driver. The hold cut on
# rst_n would drop its early arrivals, so it is taken back.
unset_path_exceptions -from [get_ports rst_n]
unset_input_delay -clock hclk [get_ports hresetn]
create_clock -name rst_n_event -period 1000
create_clock -name hresetn_event -period 1000
set_input_delay 0 -clock rst_n_event [get_ports rst_n]
set_input_delay 0 -clock hresetn_event [get_ports hresetn]

# Read the arrivals at the meeting point
# Each line of report_arrival gives one launching clock edge, with early and
# late times of a rising and a falling pin. The extremes over both pins count.
set pattern {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$}
foreach pin $meeting {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    foreach line [split $text "\n"] {
        if {![regexp $pattern [string trim $line] -> clock rise_min rise_max fall_min fall_max]} {
            continue
        }
        foreach key {rise_min rise_max fall_min fall_max} {
            if {[string is double -strict [set $key]]} {
                lappend arrivals($clock,$key) [set $key]
            }
        }
    }
}

# Name the measured figures
# a: rst_n to the meeting point, b: a falling hresetn through the flag's
# clear, c: a rising hclk through the tree and the flag's clock to Q.
set measured {
    a_rise rst_n_event rise {rising rst_n}
    a_fall rst_n_event fall {falling rst_n}
    b hresetn_event fall {falling hresetn through the flag's clear}
    c hclk rise {rising hclk through the tree and the flag's clock to Q}
}
foreach {name clock edge text} $measured {
    foreach side {min max} {
        if {![info exists arrivals($clock,${edge}_$side)]} {
            cannot_run "no $side arrival of a $text at the meeting point"
        }
        set delay($name,$side) [tcl::mathfunc::$side {*}$arrivals($clock,${edge}_$side)]
    }
    puts [format "report_reset_spacing: %s (%s) %.3f to %.3f ns" $name $text $delay($name,min) $delay($name,max)]
}

# Take the margin from the Liberty
# The margin is the minimum low pulse of the synchronizer flops' reset pin at
# this corner and at the pin's slew, from the width arc of each pin.
set margin 0
foreach pin $meeting {
    set edges [get_timing_edges -from $pin -to $pin]
    if {[llength $edges] == 0} {
        cannot_run "no pulse width arc at [get_full_name $pin]"
    }
    foreach edge $edges {
        foreach property {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
            set margin [expr {max($margin, [get_property $edge $property])}]
        }
    }
}
if {$margin <= 0} {
    cannot_run "the reset pins carry no minimum pulse width"
}
puts [format "report_reset_spacing: M (minimum reset pulse width) %.3f ns" $margin]

# Find the error toggles and their first synchronizer stages
# The toggles take the settings reset. When rst_n falls while the flag is
# still low, a toggle at 1 must be cleared before the first stage samples at
# the first hclk edge after hresetn rises, or the fabric side sees it fall
# after its fill and raises a false error. The hold counts take the same
# clear but never leave the clk domain, so only the toggles are timed.
set toggles [get_pins -quiet {u_stream.err_toggle*/Q}]
if {[llength $toggles] != 5} {
    cannot_run "[llength $toggles] error toggle flops found, 5 expected"
}
foreach pin [get_pins -quiet {u_ahb.error_sync*.u_sync.stage1*/D}] {
    if {[regexp {error_sync\[(\d+)\]} [get_full_name $pin] -> bit]} {
        lappend first_stage($bit) $pin
    }
}

# Time each toggle's clear against its first stage
# d: a falling rst_n through the toggle's clear to the stage's D, l: a rising
# hclk through the tree to the stage's clock pin. The setup is the stage's own
# arc for a falling D at this corner and at the pins' slews.
set needed(S3) 0
foreach toggle $toggles {
    if {![regexp {err_toggle\[(\d+)\]} [get_full_name $toggle] -> bit]} {
        cannot_run "no bit index in [get_full_name $toggle]"
    }
    if {![info exists first_stage($bit)] || [llength $first_stage($bit)] != 1} {
        cannot_run "no single first synchronizer stage for error toggle $bit"
    }
    set data $first_stage($bit)
    if {[lsearch -exact [get_pins -of_objects [get_nets -of_objects $toggle]] $data] < 0} {
        cannot_run "[get_full_name $data] is not on the net of [get_full_name $toggle]"
    }
    set clock [get_pins -quiet -of_objects [get_cells -of_objects $data] -filter "name == CLK"]
    if {[llength $clock] != 1} {
        cannot_run "no clock pin on the first synchronizer stage of error toggle $bit"
    }
    puts "report_reset_spacing: error toggle [get_full_name $toggle] into [get_full_name $data]"

    set clear [arrival_range $data rst_n_event fall]
    set latency [arrival_range $clock hclk rise]
    set setups {}
    foreach edge [get_timing_edges -from $clock -to $data] {
        if {[string match {* setup} [get_property $edge full_name]]} {
            lappend setups [get_property $edge delay_max_fall]
        }
    }
    if {[llength $setups] == 0} {
        cannot_run "no setup arc from [get_full_name $clock] to [get_full_name $data]"
    }
    set setup [tcl::mathfunc::max {*}$setups]

    set spacing [expr {[lindex $clear 1] + $setup - [lindex $latency 0]}]
    puts [format "report_reset_spacing: d%s %.3f to %.3f ns, l%s %.3f to %.3f ns, setup %.3f ns, needs %.3f ns" \
        $bit {*}$clear $bit {*}$latency $setup $spacing]
    set needed(S3) [expr {max($needed(S3), $spacing)}]
}

# Derive the spacings
# Whichever edge comes first at the ports must still come first at the
# meeting point, by the margin. For a rising rst_n that is b_max - a_rise_min
# when hresetn falls first and a_rise_max - b_min when rst_n rises first.
# For the toggles a falling rst_n must come first, so S3 is the latest clear
# plus the setup less the earliest clock, d_max + setup - l_min.
set needed(S1) [expr {$margin + max($delay(b,max) - $delay(a_rise,min), \
    $delay(a_rise,max) - $delay(b,min))}]
set needed(S2) [expr {$margin + max($delay(c,max) - $delay(a_fall,min), \
    $delay(a_fall,max) - $delay(c,min))}]

# Judge
set labels {
    S1 RST_N_RISE_SPACING_NS {S1, rising rst_n against falling hresetn}
    S2 RST_N_FALL_SPACING_NS {S2, falling rst_n against the first hclk edge after hresetn rises}
    S3 RST_N_FALL_SPACING_NS {S3, falling rst_n through the error toggles' clear against the first hclk edge after hresetn rises}
}
set failures 0
foreach {key name text} $labels {
    if {$needed($key) <= $documented($name)} {
        set verdict "ok  "
    } else {
        set verdict MISS
        incr failures
    }
    puts [format "report_reset_spacing: %s %s %s needs %.3f ns (documented %.1f ns)" \
        $verdict $corner $text $needed($key) $documented($name)]
}
if {$failures} {
    puts "report_reset_spacing: FAIL"
    exit 1
}
puts "report_reset_spacing: PASS"
exit 0
