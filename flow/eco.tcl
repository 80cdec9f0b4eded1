# Routed ECO

set previous_stage finish
source flow/setup_corners.tcl
source flow/useful_skew.tcl
set block [ord::get_db_block]
set diode sky130_fd_sc_hd__diode_2

# Extract both corners and time on them
proc extract_corners {stem} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -allow_connection_faults \
            -ext_model_file $::kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
        write_spef $::flow_build/${stem}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_build/${stem}_$corner.spef
    }
}

# Find and2_0 cells
# Synthesis and every repair keep and2_0 out of use, because its NPC breaks
# npc.2 beside some neighbours, so one in the database comes from a stale
# netlist or a lost dont_use.
proc and2_0_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
            lappend cells [$inst getName]
        }
    }
    return $cells
}

# Refuse a finished design with and2_0
set stale [and2_0_cells]
if {[llength $stale] > 0} {
    error "eco: [llength $stale] and2_0 cells in the finished design, such as [lindex $stale 0]"
}

# Hold the clock trunks to met3 and met4
# The trunk list is taken again before every route, because useful skew and
# repair can turn a leaf net into a trunk. The clock layer rule is given
# again too, since a detailed route sets its own layer range.
proc hold_clock_trunks {} {
    source $::kit_dir/rules/clock_layers.tcl
    set ::clock_trunk_nets [clock_trunk_nets]
    set route_hook [flow_env ROUTE_HOOK {}]
    if {$route_hook ne ""} {
        uplevel #0 [list source $route_hook]
    }
}

# List trunk wire off met3 and met4
# As in the rules report, vias and shapes up to 1.5 um are pin landings, and
# every longer shape of a trunk net on another layer is one miss.
proc trunk_layer_misses {} {
    set dbu [$::block getDbUnitsPerMicron]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set misses {}
    foreach name [clock_trunk_nets] {
        set wire [[$::block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
            if {$layer ni {met3 met4} && $length > 1.5} {
                lappend misses [list $name $layer $length]
            }
        }
    }
    return $misses
}

# Count what is left to repair
# The functional constraints hold scan_en and test_mode at 0, which leaves
# their trees out of the slew count. Sign-off counts slew and load with no
# case analysis, so it is lifted while they are counted and repaired.
set case_ports {scan_en test_mode}

proc count_misses {} {
    unset_case_analysis [get_ports $::case_ports]
    set misses [dict create \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
    set_case_analysis 0 [get_ports $::case_ports]
    dict set misses antenna [check_antennas -report_file $::flow_build/eco_antenna.rpt]
    detailed_route -check_only -output_drc $::flow_build/eco_drc.rpt -verbose 0
    dict set misses route [drt::detailed_route_num_drvs]
    dict set misses trunk [llength [trunk_layer_misses]]
    dict set misses and2_0 [llength [and2_0_cells]]
    dict set misses setup [expr {[worst_slack -max -corner slow] < 0}]
    dict set misses hold [expr {[worst_slack -min -corner fast] < 0 || [llength [port_hold_ends]] > 0}]
    return $misses
}

# Input ports keep a hold margin at the fast corner
# The sign-off's extraction put the input pix_in_data[1] at -0.002 ns where
# this stage's own gave +0.032 ns (run 12): a later capture clock is not
# offset by a later launch there, and only port paths came within 0.05 ns.
# Repair with that margin everywhere padded 123 endpoints in a second round
# and crowded the rows beside an SRAM until routing failed (trial 13j), so
# the margin is kept on the paths from input ports alone, each padded with
# a delay cell at its register.
set port_hold_margin [flow_env ECO_PORT_HOLD_MARGIN 0.06]

proc port_hold_ends {} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -corner fast \
            -slack_max $::port_hold_margin -group_path_count 200 -endpoint_path_count 1] {
        lappend ends [$path_end pin]
    }
    return $ends
}

proc pad_port_hold {} {
    set padded 0
    foreach pin [port_hold_ends] {
        if {[get_cells -quiet -of_objects $pin] eq ""} {
            continue
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [list $pin] \
            -buffer_name port_hold -net_name port_hold_net
        puts "eco: [get_full_name $pin] behind a delay cell for its hold from a port"
        incr padded
    }
    return $padded
}

proc miss_total {misses keys} {
    set total 0
    foreach key $keys {
        incr total [dict get $misses $key]
    }
    return $total
}

proc miss_text {misses} {
    set words {}
    dict for {key count} $misses {
        lappend words "$key $count"
    }
    return [join $words {, }]
}

# Route in detail under the clock layers
proc route_detail {} {
    hold_clock_trunks
    detailed_route -output_drc $::flow_build/eco_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

# A cell and net name that is not taken yet
# A tap split in one round can miss again in the next, and its second copy
# needs a name of its own (trial 13k).
proc unused_name {base} {
    set name $base
    for {set index 2} {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {incr index} {
        set name "$base$index"
    }
    return $name
}

# Find the clock cell that drives a net, and its output pin
proc clock_output_pin {inst} {
    foreach name {GCLK X Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Size up the clock cell that drives a net by one step
# A split that shares the net ahead of it adds a load there, so the cell
# that drives that net goes one size up where it can.
proc upsize_clock_driver {net} {
    set sizes {clkinv {1 2 4 8 16} clkbuf {1 2 4 8 16} sdlclkp {1 2 4}}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sky130_fd_sc_hd__(clkinv|clkbuf|sdlclkp)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set ladder [dict get $sizes $family]
        set index [lsearch -exact $ladder $size]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_[lindex $ladder [expr {$index + 1}]]]
            puts "eco: [$inst getName] sized up ahead of a split"
        }
    }
}

# Split a clock net at its largest driver
# A copy of the driver beside the farther half of the loads takes them over,
# on the same input, so the polarity stays. A leaf's gate copy or stand-in
# drives that leaf alone, and splitting the leaf under it put a second
# clkbuf_16 on its output: under an sdlclkp_4 at its largest size the gate
# then took 0.77 ns where it had taken 0.56, and the leaf's registers became
# the latest of the tree (trial 13a). That cell is now copied too. A
# split's copy is not split again: beside an SRAM corner the copies of two
# leaves still missed, and their second splits crowded it until routing
# failed (trial 13j). The old net's wire goes, since
# its loads changed. The tree's nets are held from repair, so the hold is
# lifted for the edit and put back.
proc split_clock_net {inst output} {
    if {[string match *_split [$inst getName]]} {
        puts "eco: [$inst getName] is a split's copy and is not split again"
        return
    }
    set net [$output getNet]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load_box [$iterm getBBox]
            lappend loads [list [expr {abs([$load_box xMin] - $x0) + abs([$load_box yMin] - $y0)}] $iterm]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set far [lmap entry [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $entry 1}]
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        set load_box [$iterm getBBox]
        incr sum_x [$load_box xMin]
        incr sum_y [$load_box yMin]
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    if {$input eq ""} {
        puts "eco: [$inst getName] has no driven input and is not split"
        return
    }
    set input_net [$input getNet]
    # A tap's copy stays beside the tap, on the spine in the band: placed
    # among its far loads, a copy of the tap at x 2020 um drew the spine into
    # the channel below it, where incremental routing then overflowed nine
    # times over (trial 13f)
    set name [unused_name "[$inst getName]_split"]
    set copy [odb::dbInst_create $::block [$inst getMaster] $name]
    if {[string match *__clkinv_* [[$inst getMaster] getName]]} {
        $copy setLocation [$box xMax] [$box yMin]
    } else {
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    }
    $copy setPlacementStatus PLACED
    set held [list [$input_net isDoNotTouch] [$net isDoNotTouch]]
    $input_net setDoNotTouch 0
    $net setDoNotTouch 0
    set copy_net [odb::dbNet_create $::block [unused_name "[$net getName]_split"]]
    $copy_net setSigType CLOCK
    # A trunk net's copy keeps its wide rule: a spine copy without it left
    # 208 slew misses below it after the next route (trial 13m)
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $copy_net setNonDefaultRule $rule
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
    }
    # A leaf is the only load of its gate copy or stand-in, so that cell is
    # copied with it, and each leaf keeps a driver of its own
    set driver [clock_net_driver $input_net]
    set sole [expr {[llength [lmap iterm [$input_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 1}]
    if {$driver ne "NULL" && $sole && [regexp {__(sdlclkp|clkbuf|clkdlybuf)} [[$driver getMaster] getName]]} {
        set driver_copy [odb::dbInst_create $::block [$driver getMaster] [unused_name "[$driver getName]_split"]]
        $driver_copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $driver_copy setPlacementStatus PLACED
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set driver_input_net [$iterm getNet]
                set driver_held [$driver_input_net isDoNotTouch]
                $driver_input_net setDoNotTouch 0
                [$driver_copy findITerm [[$iterm getMTerm] getName]] connect $driver_input_net
                $driver_input_net setDoNotTouch $driver_held
            }
        }
        set feed_net [odb::dbNet_create $::block [unused_name "[$input_net getName]_split"]]
        $feed_net setSigType CLOCK
        [$driver_copy findITerm [[[clock_output_pin $driver] getMTerm] getName]] connect $feed_net
        [$copy findITerm [[$input getMTerm] getName]] connect $feed_net
        $feed_net setDoNotTouch [lindex $held 0]
        puts "eco: [$driver getName] copied with the split of [$inst getName]"
    } else {
        [$copy findITerm [[$input getMTerm] getName]] connect $input_net
        upsize_clock_driver $input_net
    }
    $input_net setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    $copy_net setDoNotTouch [lindex $held 1]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco: [$inst getName] at its largest size, [llength $far] of its loads moved to $name"
}

# Size up clock drivers that miss the slew limit
# Repair leaves clock nets alone, and the tree stage sizes its taps and
# leaves on estimated wires, where two downsized taps came out at 0.88 and
# 0.97 ns once routed (trial 11f). Each clock inverter, buffer or gate whose
# net has a pin over 0.70 ns at the slow corner goes one size up within its
# family: the sign-off's extraction put hclk buffer inputs at 0.756 ns that
# this stage's own put under 0.72 ns (run 12). A register's or macro's clock
# pin (a clock pin of its view, clock gates aside) is held to 0.21 ns, since
# repair puts clock buffers on data nets as well. The sign-off bounds
# those pins to 150 ps at the typical corner, about 0.23 ns at the slow one
# (the ratio was 1.54 to 1.69 on run 12's clock pins). An inverter or buffer
# at its largest size splits its net where it misses 0.70 ns; one that only
# misses the register-pin bound is left, because splitting ten leaves and
# their gates on the routed layout, and again in the next round, crowded the
# rows beside an SRAM corner until routing failed (trials 13f, 13j, 13m).
proc repair_clock_slew {} {
    set sizes {clkinv {1 2 4 8 16} clkbuf {1 2 4 8 16} sdlclkp {1 2 4}}
    set resized 0
    foreach inst [$::block getInsts] {
        if {![regexp {^sky130_fd_sc_hd__(clkinv|clkbuf|sdlclkp)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set output [$inst findITerm [expr {$family eq "sdlclkp" ? "GCLK" : ($family eq "clkinv" ? "Y" : "X")}]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set over 0
        set hard 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set limit 0.70
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {__sdlclkp} [[$load getMaster] getName]]} {
                set limit 0.21
            }
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && $slew > $limit} {
                    set over 1
                    if {$limit > 0.5} {
                        set hard 1
                    }
                }
            }
        }
        if {!$over} {
            continue
        }
        set ladder [dict get $sizes $family]
        set index [lsearch -exact $ladder $size]
        if {$index < 0 || $index + 1 >= [llength $ladder]} {
            if {$family ne "sdlclkp" && $hard} {
                split_clock_net $inst $output
                incr resized
            }
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_[lindex $ladder [expr {$index + 1}]]]
        incr resized
    }
    puts "eco: $resized clock drivers sized up for slew"
    return $resized
}

# Repair, legalize and reroute once
# Timing margins are zero, so only failing checks are repaired. Slew repair
# comes first and leaves the nets of paths within 0.5 ns of failing alone,
# because its buffers put 2 ns onto such a path that setup repair did not
# win back (with a window of 0.2 ns, two buffers still cost 0.2 ns in
# run 10). A miss left on such a net is then repaired all the same, since
# the stage must not end with one. Slew and load keep 3% in hand, because the
# sign-off's extraction put 27 data pins at 0.766 ns that this stage's own
# put under the 0.75 ns limit (run 12 trial). Every cell that did not change is locked
# while the new ones are legalized, so its wires stay valid, and only the
# nets of changed cells are routed again. Returns the count of changed cells.
proc eco_round {round {timing 1}} {
    set block $::block
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    set critical {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.5 \
            -group_path_count 500 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend critical [get_full_name $net]
            }
        }
    }
    set critical [lsort -unique $critical]
    if {[llength $critical] > 0} {
        set_dont_touch [get_nets $critical]
    }
    unset_case_analysis [get_ports $::case_ports]
    repair_clock_slew
    if {$round eq "1"} {
        delay_early_sinks [flow_env CLOCK_SKEW_SPREAD 0.55]
    }
    repair_design -slew_margin 3 -cap_margin 3
    if {[llength $critical] > 0} {
        unset_dont_touch [get_nets $critical]
    }
    set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$left > 0} {
        puts "eco: round $round, $left slew and load misses on nets near failing paths"
        repair_design -slew_margin 3 -cap_margin 3
    }
    set_case_analysis 0 [get_ports $::case_ports]
    if {$timing} {
        repair_timing -setup -few_cells -setup_margin 0
        if {[worst_slack -max -corner slow] < 0} {
            delay_late_captures 0.05
        }
        repair_timing -hold -hold_margin 0
        pad_port_hold
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set freed 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr freed
            }
        }
    }
    puts "eco: round $round, [llength $changed] new or resized cells, wires of $freed nets freed"

    hold_clock_trunks
    global_route -end_incremental
    if {[llength $changed] > 0} {
        route_detail
        repair_routed_antennas
    }
    return [llength $changed]
}

# Repair antennas on the detailed routes
# Repair on the global routes of an incremental session puts jumpers and
# diodes on hundreds of nets that the round did not touch, while the
# detailed router cures most violations itself. Only a violation left on
# the detailed routes gets a diode here, without a margin.
proc repair_routed_antennas {} {
    if {[check_antennas] > 0} {
        repair_antennas $::diode
        route_detail
    }
}

# Route trunks with wire off met3 and met4 again
proc reroute_trunks {misses} {
    global_route -start_incremental
    set names [lsort -unique [lmap miss $misses {lindex $miss 0}]]
    foreach name $names {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $names] clock trunk nets routed again"
    hold_clock_trunks
    global_route -end_incremental
    route_detail
}

# Time the routed design
extract_corners eco_before
report_corners eco_before $flow_build/eco_before_report.txt

# Repair in rounds
# New buffers are timed on estimated wires until the round's extraction,
# which can show slew misses on their own nets, so further rounds follow
# while anything fails.
#
# Rounds stop once the slew and load misses no longer fall: in trial 13n
# they went 282, 49, 18 and then up to 29, and that fourth round's changes
# beside an SRAM corner left 541 routing violations.
remove_fillers
set rounds [flow_env ECO_ROUNDS 3]
set previous_limits 1e9
for {set round 1} {$round <= $rounds} {incr round} {
    set misses [count_misses]
    puts "eco: before round $round, [miss_text $misses]"
    if {[miss_total $misses {slew capacitance setup hold}] == 0} {
        break
    }
    set limits [miss_total $misses {slew capacitance}]
    if {$limits >= $previous_limits} {
        puts "eco: round $round skipped, the slew and load misses did not fall"
        break
    }
    set previous_limits $limits
    if {[catch {eco_round $round} changed]} {
        puts $::errorInfo
        error "eco: round $round stopped: $changed"
    }
    if {$changed == 0} {
        break
    }
    extract_corners eco_round$round
}

# Route again the nets of the router's last violations
# A detailed route that stops with violations is run again with the wires
# of every net named in its report taken off, so that those nets are routed
# anew from their global routes.
proc reroute_drc_nets {} {
    set names {}
    set handle [open $::flow_build/eco_drc.rpt r]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        lappend names [string map {\\ {}} $name]
    }
    close $handle
    global_route -start_incremental
    set freed 0
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
        }
    }
    puts "eco: wires of $freed nets in the router's violations taken off"
    hold_clock_trunks
    global_route -end_incremental
    route_detail
    return $freed
}

# Clean up after the rounds
# Rerouted nets can break an antenna ratio again, the last round's buffers
# can miss slew on their extracted wires, a trunk can be left with wire on
# met1 or met2, and a detailed route can stop with violations left. Each
# pass repairs what is left and routes again, while something is left and
# the last pass changed something, up to ECO_CLEANUP_PASSES times. A pass
# repairs slew and load alone, without the timing repairs of a round, so
# that it changes as little as it can.
set passes [flow_env ECO_CLEANUP_PASSES 3]
for {set pass 1} {$pass <= $passes} {incr pass} {
    set misses [count_misses]
    puts "eco: before cleanup $pass, [miss_text $misses]"
    if {[miss_total $misses {slew capacitance antenna trunk route}] == 0} {
        break
    }
    set changed 0
    if {[miss_total $misses {slew capacitance}] > 0} {
        incr changed [eco_round cleanup$pass 0]
    }
    if {[dict get $misses trunk] > 0} {
        reroute_trunks [trunk_layer_misses]
        incr changed
    }
    if {[check_antennas] > 0} {
        repair_routed_antennas
        incr changed
    }
    if {$changed == 0 && [dict get $misses route] > 0} {
        incr changed [reroute_drc_nets]
    }
    if {$changed == 0} {
        puts "eco: cleanup $pass found nothing to change"
        break
    }
    extract_corners eco_cleanup$pass
}

# Fill again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_placement -verbose

# Give clock nets names of their own
# The tree script names a cell's output net after the cell, and the
# sign-off's extraction left 379 such nets without parasitics (run 12
# trial), so every net that shares its name with a cell gets a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from their cells"

# Save and stream out the layout
# The database, DEF and netlist are saved ahead of the extraction, which
# drops the router's patches, so a failed stage can still be read.
proc save_and_stream {} {
    save_stage eco
    write_verilog $::flow_build/eco.v
    exec klayout -zz -r flow/merge_gds.py -rd def_file=$::flow_build/eco.def \
        -rd gds_file=$::flow_build/${::design_top}_eco.gds -rd kit_dir=$::kit_dir >& $::flow_build/merge_gds_eco.log
    puts "eco: wrote $::flow_build/${::design_top}_eco.gds"
}

# Find the holes in the routed metal that are under the minimum area
# Returns one entry for each rectangle of a hole: layer, box in database
# units and the hole's area.
proc metal_holes {} {
    set listing $::flow_build/eco_holes.txt
    exec klayout -zz -r flow/find_holes.py -rd gds_file=$::flow_build/${::design_top}_eco.gds \
        -rd out_file=$listing -rd top=$::design_top >& $::flow_build/find_holes.log
    set dbu [$::block getDbUnitsPerMicron]
    set holes {}
    set handle [open $listing r]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 6} {
            close $handle
            error "eco: cannot read the hole listing line '$line'"
        }
        lassign $line layer x0 y0 x1 y1 area
        lappend holes [list $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] $area]
    }
    close $handle
    return $holes
}

# Fill each hole with a patch of the net that encloses it
# A hole under the minimum area is too small to hold another net's wire
# with its spacing, so the metal round it is one net's, and a patch of that
# net on the hole's rectangle closes it. A hole that touches no wire, or the
# wires of more than one net, is left and counted.
proc fill_metal_holes {holes} {
    set tech [ord::get_db_tech]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set filled 0
    foreach hole $holes {
        lassign $hole layer box area
        lassign $box x0 y0 x1 y1
        set owners {}
        foreach net [$::block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            set bounds [$wire getBBox]
            if {$bounds eq "NULL" || $bounds eq ""} {
                continue
            }
            if {[$bounds xMax] < $x0 || [$bounds xMin] > $x1 || [$bounds yMax] < $y0 || [$bounds yMin] > $y1} {
                continue
            }
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                        continue
                    }
                } elseif {[[$shape getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                    lappend owners $net
                    break
                }
            }
        }
        set owners [lsort -unique $owners]
        if {[llength $owners] != 1} {
            puts "eco: $layer hole at $box touches [llength $owners] nets and is left"
            continue
        }
        set net [lindex $owners 0]
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
        $encoder end
        puts "eco: $layer hole of $area um2 at $box filled with a patch of [$net getName]"
        incr filled
    }
    return $filled
}

set env(QT_QPA_PLATFORM) offscreen
save_and_stream
set holes [metal_holes]
if {[llength $holes] > 0 && [fill_metal_holes $holes] > 0} {
    save_and_stream
    set holes [metal_holes]
}
puts "eco: [llength $holes] metal holes under the minimum area left"

extract_corners eco
report_corners eco $flow_build/eco_report.txt

# Fail on what is left
set misses [count_misses]
dict set misses holes [llength $holes]
foreach miss [trunk_layer_misses] {
    lassign $miss name layer length
    puts [format "eco: clock trunk %s keeps %.2f um of %s" $name $length $layer]
}
puts "eco: left after the last check, [miss_text $misses]"
set left [miss_total $misses {slew capacitance antenna trunk route and2_0 holes}]
if {$left > 0} {
    unset_case_analysis [get_ports $case_ports]
    report_check_types -max_slew -max_capacitance -violators > $flow_build/eco_limits.rpt
    set_case_analysis 0 [get_ports $case_ports]
    error "eco: $left slew, load, antenna, clock layer, routing, and2_0 or metal hole misses left (eco_limits.rpt, eco_antenna.rpt, eco_drc.rpt, eco_holes.txt)"
}
