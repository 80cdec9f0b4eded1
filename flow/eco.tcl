# Routed ECO

set previous_stage finish
source flow/setup_corners.tcl
source flow/useful_skew.tcl
set block [ord::get_db_block]
set diode sky130_fd_sc_hd__diode_2

# Take the routed repair from the tool hook
# The hook defines routed_repair (repair of slew, load, setup and hold on
# the routed layout, with routing and extraction) and mend_markers (the
# router's own mending of the markers that a detailed route left).
set repair_hook [flow_env ECO_REPAIR_HOOK {}]
if {$repair_hook eq "" || ![file readable $repair_hook]} {
    error "eco: no routed repair hook to read (ECO_REPAIR_HOOK '$repair_hook')"
}
source $repair_hook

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

# Hold the clock trunks to met3 and met4, and the SRAM tie nets off met4
# The trunk list is taken again before every route, because useful skew and
# repair can turn a leaf net into a trunk. The clock layer rule is given
# again too, since a detailed route sets its own layer range.
proc hold_clock_trunks {} {
    source $::kit_dir/rules/clock_layers.tcl
    set ::clock_trunk_nets [clock_trunk_nets]
    set ::macro_tie_nets [macro_tie_nets]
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
        capacitance [sta::max_capacitance_violation_count] \
        bounds [llength [slew_violating_nets]]]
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

# Size clock drivers for slew
# Repair leaves clock nets alone. Each clock net with a load over its bound
# gets a larger size of its driver, the smallest one of the same cell
# family that brings every load under the bound on the parasitics in hand.
# Only the driver's master changes, so no net is added. The tree stage
# bounds its taps' and leaves' loads on estimated wires; what the routed
# wire puts over the bounds below is sized here (a clkbuf_2 leaf on trial
# 15f's layout went to clkbuf_4).
#
# Bounds at the slow corner: a register's or macro's clock pin (a clock pin
# of its view, clock gates aside) 0.23 ns, since the sign-off bounds those
# pins to 150 ps at the typical corner, about 0.243 ns at the slow one (the
# ratio was 1.54 to 1.69 on run 12's clock pins, and a leaf at 0.240 ns
# read 148 ps on trial 13q's layout); every other pin 0.70 ns,
# under the 0.75 ns limit, since the sign-off's extraction put hclk buffer
# inputs at 0.756 ns that this stage's own put under 0.72 ns (run 12).
# Clock inverters and buffers may take the 16 size that the tree uses;
# other cells keep to the sizes that repair may use.
set slew_bound_clock_pin [flow_env ECO_CLOCK_PIN_SLEW 0.23]
set slew_bound [flow_env ECO_SLEW 0.70]

proc load_slew_bound {iterm} {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {__sdlclkp} [[$load getMaster] getName]]} {
        return $::slew_bound_clock_pin
    }
    return $::slew_bound
}

# Worst excess of a net's loads over their bounds, in ns (0 or less when all meet them)
proc net_slew_excess {net} {
    set worst -1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set bound [load_slew_bound $iterm]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew - $bound > $worst} {
                set worst [expr {$slew - $bound}]
            }
        }
    }
    return $worst
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets with a load over its bound, worst first
proc slew_violating_nets {{types {SIGNAL CLOCK}}} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni $types} {
            continue
        }
        set excess [net_slew_excess $net]
        if {$excess > 0} {
            lappend found [list $excess $net]
        }
    }
    return [lmap entry [lsort -real -decreasing -index 0 $found] {lindex $entry 1}]
}

# Larger sizes of a cell, smallest first
proc larger_sizes {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master_name -> family size]} {
        return {}
    }
    if {[regexp {__(fill|tap|decap|diode|conb|probe|lpflow)} $family]} {
        return {}
    }
    set clock_cell [regexp {__(clkinv|clkbuf)$} $family]
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [$master getName] -> other] && $other > $size} {
                if {$other >= 16 && !$clock_cell} {
                    continue
                }
                lappend sizes [list $other [$master getName]]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
}

# Try the larger sizes of one net's driver
# Returns 1 when a size brings the net under its bounds, 0 when none does,
# in which case the driver keeps the size that came nearest.
proc size_driver {net} {
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    set best [list [net_slew_excess $net] $original]
    foreach master [larger_sizes $original] {
        replace_cell [$inst getName] [get_lib_cells */$master]
        set excess [net_slew_excess $net]
        if {$excess <= 0} {
            puts [format "eco: %s %s -> %s for %s" [$inst getName] $original $master [$net getName]]
            return 1
        }
        if {$excess < [lindex $best 0]} {
            set best [list $excess $master]
        }
    }
    set master [lindex $best 1]
    if {[[$inst getMaster] getName] ne $master} {
        replace_cell [$inst getName] [get_lib_cells */$master]
    }
    if {$master ne $original} {
        puts [format "eco: %s %s -> %s for %s, still %.3f ns over" [$inst getName] $original $master [$net getName] [lindex $best 0]]
    }
    return 0
}

# Size every violating net's driver, twice over
# A larger driver loads the net ahead of it more, so a second pass takes
# what the first one moved over a bound. Clock nets whose driver is at its
# largest size and still misses are returned for a split.
proc size_for_slew {{types {SIGNAL CLOCK}}} {
    set unresolved {}
    for {set pass 1} {$pass <= 2} {incr pass} {
        set nets [slew_violating_nets $types]
        puts "eco: sizing pass $pass, [llength $nets] nets with a load over its bound"
        set unresolved {}
        foreach net $nets {
            if {![size_driver $net]} {
                lappend unresolved $net
            }
        }
    }
    return $unresolved
}

# Hand a leaf's farthest registers to nearby leaves of the same gate
# A leaf of the core clock drives the registers of one gate (or, under a
# stand-in, the free registers of one tap), and every copy of that gate has
# the same enable, so a register may hang on any leaf of the gate, as the
# tree stage hands them out by distance. A leaf at clkbuf_16 whose register
# pins still miss their bound gives its farthest registers, up to half of
# them, to the nearest other leaf of the same gate that is at most 30 um
# farther from the register, within 150 um of it (the reach of a leaf
# cluster in the tree stage), and holds fewer than 24. Without the 150 um,
# registers 380 um from their leaf went to another leaf as far away, whose
# pins then read 185 ps at the typical corner (trial 14n). No cell is added: a
# split leaf and its gate copy took 20 um of row in the full east of the
# band, where legalization put them 365 um from their registers (trial 14h).
# Returns the count of registers handed over.
proc leaf_owner {leaf} {
    set input [$leaf findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    set driver [clock_net_driver [$input getNet]]
    if {$driver eq "NULL"} {
        return ""
    }
    if {[regexp {__sdlclkp} [[$driver getMaster] getName]]} {
        return [regsub {_copy[0-9]+(_split[0-9]*)?$} [$driver getName] {}]
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set tap [clock_net_driver [$iterm getNet]]
            if {$tap ne "NULL"} {
                return "free_[regsub {_split[0-9]*$} [$tap getName] {}]"
            }
        }
    }
    return ""
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rehang_leaf {leaf} {
    set owner [leaf_owner $leaf]
    if {$owner eq ""} {
        return 0
    }
    set net [[$leaf findITerm X] getNet]
    set dbu [$::block getDbUnitsPerMicron]
    set others {}
    foreach inst [$::block getInsts] {
        if {$inst ne $leaf && [string match clock_leaf_* [$inst getName]] && [leaf_owner $inst] eq $owner} {
            set other_net [[$inst findITerm X] getNet]
            set count [llength [lmap iterm [$other_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
            lappend others [list $inst $other_net $count]
        }
    }
    lassign [iterm_point [$leaf findITerm X]] leaf_x leaf_y
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [iterm_point $iterm] x y
            lappend registers [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $iterm]
        }
    }
    set registers [lsort -integer -decreasing -index 0 $registers]
    set limit [expr {[llength $registers] / 2}]
    set moved 0
    set touched [list $net]
    foreach entry $registers {
        if {$moved >= $limit} {
            break
        }
        lassign $entry distance iterm
        lassign [iterm_point $iterm] x y
        set best ""
        set best_distance 0
        for {set index 0} {$index < [llength $others]} {incr index} {
            lassign [lindex $others $index] other other_net count
            if {$count >= 24} {
                continue
            }
            lassign [iterm_point [$other findITerm X]] other_x other_y
            set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$other_distance <= $distance + 30 * $dbu && $other_distance <= 150 * $dbu &&
                    ($best eq "" || $other_distance < $best_distance)} {
                set best $index
                set best_distance $other_distance
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign [lindex $others $best] other other_net count
        set held [list [$net isDoNotTouch] [$other_net isDoNotTouch]]
        $net setDoNotTouch 0
        $other_net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $other_net
        $net setDoNotTouch [lindex $held 0]
        $other_net setDoNotTouch [lindex $held 1]
        lset others $best 2 [expr {$count + 1}]
        if {$other_net ni $touched} {
            lappend touched $other_net
        }
        incr moved
    }
    foreach touched_net $touched {
        set wire [$touched_net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [$leaf getName] handed $moved of [llength $registers] registers to other leaves of $owner"
    return $moved
}

# Split the clock nets that sizing left over a bound
# An inverter or buffer at its largest size splits its net where a clock
# cell's input or a data pin misses 0.70 ns. A leaf whose register pins
# pass ECO_CLOCK_PIN_REHANG (0.235 ns, under the sign-off's 150 ps at the
# typical corner: leaves at 0.240 and 0.267 ns at its slow corner read 148
# and 165 ps there on trial 13q's layout) hands registers to other leaves
# of its gate, which adds no cell, and is not split: a split leaf and its
# gate copy found room only 232 um from their registers in the full east of
# the band and lengthened the gate's enable and test-enable nets to 1.18
# and 1.00 ns (trial 14k), and splitting ten leaves and their gates, again in
# the next round, crowded the rows beside an SRAM corner until routing
# failed (trials 13f, 13j, 13m). A leaf that finds no other leaf near
# enough keeps its registers, and its net is routed again ahead of the
# others after the repair.
proc split_clock_nets {nets} {
    set rehang_bound [flow_env ECO_CLOCK_PIN_REHANG 0.235]
    set count 0
    set rehung 0
    foreach net $nets {
        set driver [net_driver_iterm $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {__(clkinv|clkbuf)_16$} [[$inst getMaster] getName]]} {
            continue
        }
        set hard 0
        set register_slew 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set bound [load_slew_bound $iterm]
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew eq ""} {
                    continue
                }
                if {$bound > 0.5 && $slew > $bound} {
                    set hard 1
                } elseif {$bound < 0.5} {
                    set register_slew [expr {max($register_slew, $slew)}]
                }
            }
        }
        if {!$hard && $register_slew <= $rehang_bound} {
            continue
        }
        if {!$hard && [string match clock_leaf_* [$inst getName]]} {
            if {[rehang_leaf $inst] > 0} {
                incr rehung
            } else {
                puts [format "eco: %s keeps its registers at %.3f ns; its net is routed again first" \
                    [$inst getName] $register_slew]
            }
            continue
        }
        split_clock_net $inst $driver
        incr count
    }
    puts "eco: $count clock nets split, $rehung leaves gave registers to others"
    return $count
}

# Legalize the changed cells alone
# The rows are about 83% full. With every cell free, legalizing 91 resized
# and new clock cells moved 5,902 cells by up to 145 um (trial 14f), and
# with the cells within 30 um of a changed one free, 512 cells moved and
# some went 128 to 199 um into a strip beyond the band; their nets were
# routed again on longer ways, and setup fell from +0.02 ns to -1.66 and
# -2.77 ns on data paths through the moved cells (trial 14g). Every
# other cell is locked, so a changed cell takes the nearest free site and
# nothing else moves. A tap, which the tree stage made firm, is freed for
# this: left firm at a larger size, five taps overlapped their neighbours,
# and the router found no way into the pins beside them (trial 14h). Letting
# the cells in the same row within 12 um of a grown data cell give way, with
# a bound of 12 um on the moves, still moved one cell 907 um and failed
# setup (trial 14m), since the legalizer passes the bound where legality needs
# it.
proc legalize_changed {changed} {
    set fixed {}
    foreach inst $changed {
        set status [$inst getPlacementStatus]
        if {$status in {FIXED FIRM}} {
            $inst setPlacementStatus PLACED
            lappend fixed [list $inst $status]
        }
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach entry $fixed {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

# Take back a cell's larger size where it found no room nearby
# A cell that grew moves to the nearest free site, and in the full rows a
# scan flop went 278 um and a leaf 123 um from their neighbours (trials 14h
# and 14i), which costs more on their paths than the slew gains. A resized
# cell that moved over ECO_SIZE_MOVE (10 um) gets its size and place back,
# which are free, since nothing else moved. Returns the cells that stay
# changed.
proc revert_far_moves {changed before places} {
    set dbu [$::block getDbUnitsPerMicron]
    set reach [expr {[flow_env ECO_SIZE_MOVE 10] * $dbu}]
    set kept {}
    set reverted {}
    foreach inst $changed {
        set name [$inst getName]
        if {![dict exists $places $name]} {
            lappend kept $inst
            continue
        }
        lassign [dict get $places $name] x0 y0 orient
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $reach} {
            lappend kept $inst
            continue
        }
        dict set ::grown_masters $name [[$inst getMaster] getName]
        set master [dict get $before $name]
        replace_cell $name [get_lib_cells */$master]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        puts [format "eco: %s keeps %s, since the larger size found room only %.0f um away" $name $master \
            [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
        lappend reverted $inst
    }
    if {[llength $reverted] > 0} {
        legalize_changed $reverted
    }
    set ::reverted_cells $reverted
    return $kept
}

# Buffer a data net whose driver found no room to grow
# A buffer beside the driver takes over all the loads, so the small driver
# sees a short wire. Three nets were left so in trial 14n: an
# o22ai_1 on 191 um (1.40 ns), an inv_2 on 789 um to three loads (1.14 ns)
# and a nor4bb_1 (0.85 ns), whose larger sizes found room only 21 to
# 210 um away. The buffer, a third of a larger o22ai's width, takes the
# nearest free sites. It has at least the drive of the size that did not
# fit, and never less than a buf_4: in trial 30a a buf_4 beside a
# buf_4 on a net of 1,134 um left its load at 0.755 ns, where 0.75 ns is
# allowed.
set grown_masters [dict create]

proc stand_in_buffer {inst} {
    set drive 4
    set name [$inst getName]
    if {[dict exists $::grown_masters $name]} {
        regexp {_([0-9]+)$} [dict get $::grown_masters $name] -> drive
    }
    foreach size {4 6 8 12} {
        if {$size >= $drive} {
            return sky130_fd_sc_hd__buf_$size
        }
    }
    return sky130_fd_sc_hd__buf_12
}

proc buffer_at_drivers {insts} {
    set dbu [$::block getDbUnitsPerMicron]
    foreach inst $insts {
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set buffer [stand_in_buffer $inst]
        insert_buffer -buffer_cell $buffer -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name slew_buffer -net_name slew_buffer_net
        $net setDoNotTouch $held
        puts "eco: [$net getName] buffered beside its driver [$inst getName] with a [regsub {^sky130_fd_sc_hd__} $buffer {}]"
    }
}

# Size, legalize and route again once
# types names the nets to size: CLOCK for the tree, whose nets repair
# leaves alone, or SIGNAL for data nets that the routed repair left over a
# bound. A clock round also splits the nets of clock cells at their
# largest size and pads the input ports' hold paths. The nets whose pins
# changed are routed again. Returns the count of changed cells.
proc sizing_round {label types} {
    set block $::block
    set before [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental
    unset_case_analysis [get_ports $::case_ports]
    set unresolved [size_for_slew $types]
    if {$types eq "CLOCK"} {
        split_clock_nets $unresolved
    }
    set_case_analysis 0 [get_ports $::case_ports]
    if {$types eq "CLOCK"} {
        pad_port_hold
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    legalize_changed $changed
    set changed [revert_far_moves $changed $before $places]
    if {$types eq "SIGNAL" && [llength $::reverted_cells] > 0} {
        buffer_at_drivers $::reverted_cells
        set added {}
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                lappend added $inst
            }
        }
        legalize_changed $added
        set changed [concat $changed $added]
    }
    set moved 0
    set farthest 0
    set farthest_name none
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]]} {
            lassign [dict get $places [$inst getName]] x0 y0
            lassign [$inst getLocation] x1 y1
            set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$distance > 0} {
                incr moved
            }
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_name [$inst getName]
            }
        }
    }
    puts [format "eco: %s round, %d new or resized cells, %d cells moved, up to %.2f um (%s)" $label \
        [llength $changed] $moved [expr {double($farthest) / [$block getDbUnitsPerMicron]}] $farthest_name]

    hold_clock_trunks
    global_route -end_incremental
    if {[llength $changed] > 0} {
        route_detail
        mend_route
        repair_routed_antennas
    }
    return [llength $changed]
}

# Mend what a detailed route left
# The router's own mending of markers goes first; the nets still named in
# its report are then routed anew from their global routes.
proc mend_route {} {
    if {[drt::detailed_route_num_drvs] == 0} {
        return
    }
    puts "eco: [mend_markers] router violations left after mending"
    detailed_route -check_only -output_drc $::flow_build/eco_drc.rpt -verbose 0
    if {[drt::detailed_route_num_drvs] > 0} {
        reroute_drc_nets
    }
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

# Route the nets over their bounds again, ahead of all others
# After the routed repair, most data nets left over the slew bound ran on
# detours through crowded rows (310 um apart, 2,317 um of wire); routed
# again first, with the other nets giving way, 13 of 18 such nets came under
# the bound with no router violation and no loss of slack (trial 14k's
# database, trial 14l). Clock leaves over their bound (560 um of wire for
# 367 um between the pins of one) are routed again the same way. Returns
# the count of nets routed again.
proc reroute_first {} {
    unset_case_analysis [get_ports $::case_ports]
    set nets [slew_violating_nets]
    set_case_analysis 0 [get_ports $::case_ports]
    if {[llength $nets] == 0} {
        return 0
    }
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    hold_clock_trunks
    global_route -end_incremental
    route_first [lmap net $nets {$net getName}] $::flow_build/eco_drc.rpt
    mend_route
    puts "eco: [llength $nets] nets over their bounds routed again first"
    return [llength $nets]
}

# Repair the clock tree, then the data nets and timing
# The clock round sizes and splits the tree's drivers first. The data
# nets' slews, setup and hold then go to the router's own repair of routed
# layouts, which extracts, repairs, routes the changed nets again and takes
# back each round that leaves routing violations or loses more than it
# gains. Own rounds of repair and incremental routing never converged
# beside the north-west corner of SRAM u_dm_lines.u_line4, where its
# control pins share the channel mouth with two macros' data wires (541 to
# 15,426 violations, trials 13a to 13p and 14a), and a whole new detailed
# route after each round brought as many new slew misses as it mended
# (trial 14c). Nets left over their bounds are routed again ahead of the
# others, the repair runs once more on those routes, what is still over is
# routed again first, sized where the larger size fits in place, and routed
# again first. Hold
# keeps a margin there, since that repair times both
# corners on the slow corner's extraction rules. The functional
# constraints hold scan_en at 0, which hides its tree from repair, while
# the sign-off counts its slews in both modes: left under case analysis,
# the repair left 11 scan-enable pins at 1.07 ns (trial 14i), so scan_en is
# freed for it, as for the route stage's repair. A data net that it leaves
# over its bound (3 nets on trial 13q's layout, trial 14d) gets a larger
# driver where that fits in place, or a buffer beside the driver.
#
# The earliest registers are not held back here: legalizing the hold-back
# buffers in the full rows moved 1,981 cells, and setup fell to -1.42 ns
# (trial 14g). The project's clock report measures the skew that is left.
remove_fillers
set misses [count_misses]
puts "eco: before the clock round, [miss_text $misses]"
if {[catch {sizing_round clock CLOCK} changed]} {
    puts $::errorInfo
    error "eco: clock round stopped: $changed"
}
set rules_slow $kit_dir/rcx/rules.openrcx.sky130A.max.calibre
set_extraction_rules_file $rules_slow
hold_clock_trunks
unset_case_analysis [get_ports scan_en]
routed_repair $rules_slow [flow_env ECO_HOLD_MARGIN 0.03]
set_case_analysis 0 [get_ports scan_en]
extract_corners eco_repaired
if {[reroute_first] > 0} {
    extract_corners eco_rerouted
    hold_clock_trunks
    unset_case_analysis [get_ports scan_en]
    routed_repair $rules_slow [flow_env ECO_HOLD_MARGIN 0.03]
    set_case_analysis 0 [get_ports scan_en]
    extract_corners eco_repaired2
    if {[reroute_first] > 0} {
        extract_corners eco_rerouted2
    }
}
unset_case_analysis [get_ports $case_ports]
set left [llength [slew_violating_nets SIGNAL]]
set_case_analysis 0 [get_ports $case_ports]
if {$left > 0} {
    puts "eco: $left data nets over their bounds after the routed repair"
    if {[catch {sizing_round data SIGNAL} changed]} {
        puts $::errorInfo
        error "eco: data round stopped: $changed"
    }
    extract_corners eco_sized
    if {[reroute_first] > 0} {
        extract_corners eco_sized_rerouted
    }
}

# Size the data nets that OpenROAD's extraction puts over their bounds
# The router's extraction read less slew than OpenROAD's, which the sign-off
# uses, on the longest data nets: on run 30's layout 0.664 and 0.675 ns at
# the inputs of load_slew13101 and load_slew13103, where OpenROAD read
# 0.750 and 0.751 ns (0.75 ns allowed), 11 to 13% more, and 2 to 9% more on
# the other pins over 0.5 ns. Each of those two nets runs 710 um or more
# from one buffer to the next. The routed layout is therefore extracted once
# more in OpenROAD at the slow corner, and the data nets that this puts over
# their bounds get larger drivers as in the data round. A larger driver
# took both pins to 0.62 and 0.58 ns on that extraction.
proc read_openroad_slow {stem} {
    set def $::flow_build/$stem.def
    set spef $::flow_build/${stem}_slow.spef
    file delete -force $spef
    write_def $def
    set command [flow_env RC_CHECK_TOOL openroad]
    if {[catch {exec env KIT_DIR=$::kit_dir EXTRACT_DEF=$def EXTRACT_SPEF=$spef $command -exit flow/extract_slow.tcl 2>@1} output]
        || ![file exists $spef]} {
        puts $output
        error "eco: the OpenROAD extraction of $def wrote no SPEF"
    }
    read_spef -corner slow $spef
    puts "eco: slow corner timed on OpenROAD's extraction ($spef)"
}

read_openroad_slow eco_openroad
unset_case_analysis [get_ports $case_ports]
set left [llength [slew_violating_nets SIGNAL]]
set_case_analysis 0 [get_ports $case_ports]
puts "eco: $left data nets over their bounds on OpenROAD's extraction"
if {$left > 0} {
    if {[catch {sizing_round openroad SIGNAL} changed]} {
        puts $::errorInfo
        error "eco: OpenROAD round stopped: $changed"
    }
}
extract_corners eco_openroad_sized
if {$left > 0 && [reroute_first] > 0} {
    extract_corners eco_openroad_rerouted
}

# Clean up after the repair
# Rerouted nets can break an antenna ratio again, a trunk can be left with
# wire on met1 or met2, and a detailed route can stop with violations left.
# Each pass mends what is left and routes again, while something is left
# and the last pass changed something, up to ECO_CLEANUP_PASSES times.
# Slew and load misses that the repair left are not repaired again here;
# the last check below fails on them.
set passes [flow_env ECO_CLEANUP_PASSES 3]
for {set pass 1} {$pass <= $passes} {incr pass} {
    set misses [count_misses]
    puts "eco: before cleanup $pass, [miss_text $misses]"
    if {[miss_total $misses {antenna trunk route}] == 0} {
        break
    }
    set changed 0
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
# Slew is counted once more on OpenROAD's extraction of the slow corner,
# against the constraints' and the Liberty's limits.
set misses [count_misses]
dict set misses holes [llength $holes]
read_openroad_slow eco_final_openroad
unset_case_analysis [get_ports $case_ports]
dict set misses openroad_slew [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports $case_ports]
read_spef -corner slow $flow_build/eco_slow.spef
foreach miss [trunk_layer_misses] {
    lassign $miss name layer length
    puts [format "eco: clock trunk %s keeps %.2f um of %s" $name $length $layer]
}
puts "eco: left after the last check, [miss_text $misses]"
set left [miss_total $misses {slew capacitance antenna trunk route and2_0 holes openroad_slew}]
if {$left > 0} {
    unset_case_analysis [get_ports $case_ports]
    report_check_types -max_slew -max_capacitance -violators > $flow_build/eco_limits.rpt
    set_case_analysis 0 [get_ports $case_ports]
    error "eco: $left slew, load, antenna, clock layer, routing, and2_0, metal hole or OpenROAD slew misses left (eco_limits.rpt, eco_antenna.rpt, eco_drc.rpt, eco_holes.txt)"
}
