# Clock tree

set previous_stage place
set ::clock_tree_built 0
source flow/setup_corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
proc to_um {dbu_value} {
    return [expr {double($dbu_value) / $::dbu}]
}

# Find the band and the channel mouths
# The band lies between the tops of the south macro row and the bottoms of
# the north row. A gap of more than 50 um between macros of a row, or
# between a macro and the core edge, is a channel with register strips.
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_x1 [to_um [$core xMax]]
set core_mid_y [to_um [expr {([$core yMin] + [$core yMax]) / 2}]]
set south_top 0.0
set north_bottom 1e9
set rows {south {} north {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set x0 [to_um [$box xMin]]
    set x1 [to_um [$box xMax]]
    if {[to_um [$box yMin]] < $core_mid_y} {
        set south_top [expr {max($south_top, [to_um [$box yMax]])}]
        dict lappend rows south [list $x0 $x1]
    } else {
        set north_bottom [expr {min($north_bottom, [to_um [$box yMin]])}]
        dict lappend rows north [list $x0 $x1]
    }
}
set band_y [expr {($south_top + $north_bottom) / 2}]
set mouths {}
dict for {row spans} $rows {
    set edge $core_x0
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 - $edge > 50} {
            lappend mouths [expr {($edge + $x0) / 2}]
        }
        set edge $x1
    }
    if {$core_x1 - $edge > 50} {
        lappend mouths [expr {($edge + $core_x1) / 2}]
    }
}
set mouths [lsort -real $mouths]
puts [format "cts: band centre at y %.1f um, channel mouths at x %s um" $band_y [join [lmap x $mouths {format %.0f $x}] " "]]

# Plan the taps
# Each channel mouth gets a tap, which also reaches the strips up that
# channel, and gaps wider than the tap pitch along the band get more taps
# at even spacing.
set tap_pitch [flow_env CLOCK_TAP_PITCH 320]
set tap_x {}
set previous $core_x0
foreach x [concat $mouths [list $core_x1]] {
    set parts [expr {int(ceil(($x - $previous) / $tap_pitch))}]
    for {set part 1} {$part < $parts} {incr part} {
        lappend tap_x [expr {$previous + $part * ($x - $previous) / $parts}]
    }
    if {$x < $core_x1} {
        lappend tap_x $x
    }
    set previous $x
}
puts "cts: [llength $tap_x] taps at x [join [lmap x $tap_x {format %.0f $x}] { }] um"

proc nearest_tap {x} {
    set best 0
    for {set index 1} {$index < [llength $::tap_x]} {incr index} {
        if {abs([lindex $::tap_x $index] - $x) < abs([lindex $::tap_x $best] - $x)} {
            set best $index
        }
    }
    return $best
}

# Name the band or the strip that holds a pin
# Groups never mix the band with a strip, because the halo between them
# holds no rows and a buffer at their centroid would land far away.
proc region {iterm} {
    set y [iterm_y $iterm]
    if {$y > $::south_top && $y < $::north_bottom} {
        return band
    }
    return [format "strip%.0f" [expr {round([iterm_x $iterm] / 100.0)}]]
}

# Locate a pin by its own shape, since a macro's clock pin lies at a corner
proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc iterm_y {iterm} {
    set box [$iterm getBBox]
    return [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Make a placed cell or a net
proc new_cell {master_name name x y} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Collect the sinks of clk
set clk_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
puts "cts: [llength $sinks] sinks on clk"

# Split sinks into clusters
# Recursive halving across the longer side of the bounding box until a
# cluster holds at most size clock pins within a half perimeter of span.
proc clusters {iterms size span} {
    set xs [lmap iterm $iterms {iterm_x $iterm}]
    set ys [lmap iterm $iterms {iterm_y $iterm}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && $width + $height <= $span} {
        return [list $iterms]
    }
    set keyed {}
    foreach iterm $iterms x $xs y $ys {
        lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set second [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    return [concat [clusters $first $size $span] [clusters $second $size $span]]
}

proc centroid {iterms} {
    set count [llength $iterms]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {iterm_x $iterm}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {iterm_y $iterm}]] / $count}]
    return [list $x $y]
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}


# Copy the clock gates by leaf
# A gate drives registers across up to 1.7 mm of the band. Its registers are
# split by tap, by band or strip, and into leaf clusters, and every cluster
# gets a copy of the gate (same enable and test enable) and a clkbuf_16
# leaf beside it. The largest cluster keeps the original cell. A clkbuf_16
# meets 150 ps at the typical corner on 24 registers within about 300 um
# of wire, and an sdlclkp_1 that drives one leaf takes about 0.4 ns.
set leaf_limit [flow_env CLOCK_LEAF {24 250}]
set leaf_groups {}
set tap_sinks [lrepeat [llength $tap_x] {}]
set ungated [lrepeat [llength $tap_x] {}]
set copies 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        set tap [nearest_tap [iterm_x $iterm]]
        lset ungated $tap [concat [lindex $ungated $tap] [list $iterm]]
        continue
    }
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_1]
    set gclk [[$inst findITerm GCLK] getNet]
    set by_place [dict create]
    foreach load [$gclk getITerms] {
        if {[$load isInputSignal]} {
            dict lappend by_place [list [nearest_tap [iterm_x $load]] [region $load]] $load
        }
    }
    set leaves {}
    dict for {place loads} $by_place {
        foreach cluster [clusters $loads {*}$leaf_limit] {
            lappend leaves [list [llength $cluster] [lindex $place 0] $cluster]
        }
    }
    set index 0
    foreach entry [lsort -integer -decreasing -index 0 $leaves] {
        lassign $entry count tap cluster
        lassign [centroid $cluster] x y
        if {$index == 0} {
            set gate $inst
            $gate setLocation [to_dbu $x] [to_dbu $y]
        } else {
            set gate [new_cell sky130_fd_sc_hd__sdlclkp_1 "[$inst getName]_copy$index" $x $y]
            foreach pin {GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect [new_net "[$gclk getName]_copy$index"]
            incr copies
        }
        lset tap_sinks $tap [concat [lindex $tap_sinks $tap] [list [$gate findITerm CLK]]]
        lappend leaf_groups [list [$inst getName] $gate GCLK $cluster]
        incr index
    }
}
puts "cts: $copies gate copies"

# Give free registers and macros a stand-in for the gate
# Registers without a gate and the macro clock pins get a clkbuf_2 in the
# gate's place, so that every register sits at the same depth below its tap.
set branch_count 0
for {set tap 0} {$tap < [llength $tap_x]} {incr tap} {
    set by_region [dict create]
    foreach load [lindex $ungated $tap] {
        dict lappend by_region [region $load] $load
    }
    foreach cluster [concat {*}[lmap loads [dict values $by_region] {clusters $loads {*}$leaf_limit}]] {
        lassign [centroid $cluster] x y
        set branch [new_cell sky130_fd_sc_hd__clkbuf_2 clock_branch_$branch_count $x $y]
        [$branch findITerm X] connect [new_net clock_branch_$branch_count]
        lset tap_sinks $tap [concat [lindex $tap_sinks $tap] [list [$branch findITerm A]]]
        lappend leaf_groups [list free_$tap $branch X $cluster]
        incr branch_count
    }
}
puts "cts: $branch_count stand-ins for free registers and macros"

# Add the leaves
set leaf_count 0
set leaf_cells {}
foreach group $leaf_groups {
    lassign $group owner driver pin cluster
    lassign [centroid $cluster] x y
    set leaf [new_cell sky130_fd_sc_hd__clkbuf_16 clock_leaf_$leaf_count $x $y]
    set net [new_net clock_leaf_$leaf_count]
    [$leaf findITerm X] connect $net
    move_loads $cluster $net
    [$leaf findITerm A] connect [[$driver findITerm $pin] getNet]
    lappend leaf_cells $leaf
    incr leaf_count
}
puts "cts: $leaf_count leaves"

# Build the trunk
# Four inverting stages, so that every gate sees the true clock: a root
# beside the pin drives up the southwest channel to a repeater at the band's
# west end, which drives along the band to the two spine drivers at its
# centre, and each half of the spine drives the taps of its half. Stages
# are few and long, because at the slow corner a cell's own delay outweighs
# that of a millimetre of met3, and clkinv_16 drives 0.3 pF in about 0.35 ns
# where clkbuf_16 takes 0.55 ns.
set trunk_master sky130_fd_sc_hd__clkinv_16
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [new_cell $trunk_master clock_root $pin_x [expr {[to_um [$core yMin]] + 10}]]
set west [new_cell $trunk_master clock_band_west [expr {$core_x0 + 40}] $band_y]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set spine_west [new_cell $trunk_master clock_spine_west [expr {$centre_x - 10}] $band_y]
set spine_east [new_cell $trunk_master clock_spine_east [expr {$centre_x + 10}] $band_y]

foreach iterm $sinks {
    if {[$iterm getNet] eq $clk_net} {
        $iterm disconnect
    }
}
[$root findITerm A] connect $clk_net
set trunk_nets {}
foreach {driver loads name} [list $root [list $west] clock_trunk_channel \
        $west [list $spine_west $spine_east] clock_trunk_band] {
    set net [new_net $name]
    [$driver findITerm Y] connect $net
    foreach load $loads {
        [$load findITerm A] connect $net
    }
    lappend trunk_nets $net
}
foreach driver [list $spine_west $spine_east] {
    set net [new_net [$driver getName]]
    [$driver findITerm Y] connect $net
    lappend trunk_nets $net
    set spine_net($driver) $net
}

set trunk_cells [list $root $west $spine_west $spine_east]
set tap_cells {}
for {set tap 0} {$tap < [llength $tap_x]} {incr tap} {
    set x [lindex $tap_x $tap]
    set cell [new_cell $trunk_master clock_tap$tap $x $band_y]
    [$cell findITerm A] connect $spine_net([expr {$x < $centre_x ? $spine_west : $spine_east}])
    set net [new_net clock_tap$tap]
    [$cell findITerm Y] connect $net
    foreach iterm [lindex $tap_sinks $tap] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    puts "cts: tap $tap at x [format %.0f $x] um drives [llength [lindex $tap_sinks $tap]] gates and stand-ins"
    lappend trunk_cells $cell
    lappend tap_cells $cell
}

# Legalize the trunk and the gates
# Trunk cells are then fixed, so that later legalization moves the logic
# around them and not the other way.
detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
}

# Hand each register to the nearest leaf of its gate
# Legalization moves cells in the crowded band by up to a few hundred
# microns, so each register now goes to the nearest leaf under any copy of
# its own gate (or under the stand-ins of its tap), filling no leaf beyond
# its limit.
proc cell_point {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set by_owner [dict create]
foreach group $leaf_groups leaf $leaf_cells {
    dict lappend by_owner [lindex $group 0] $leaf
}
set moved 0
dict for {owner leaves} $by_owner {
    set registers {}
    foreach leaf $leaves {
        foreach load [[[$leaf findITerm X] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend registers $load
            }
        }
    }
    set points [lmap leaf $leaves {cell_point $leaf}]
    set filled [lrepeat [llength $leaves] 0]
    foreach register $registers {
        set x [iterm_x $register]
        set y [iterm_y $register]
        set order {}
        foreach point $points {
            lappend order [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        }
        foreach index [lsort -real -indices $order] {
            if {[lindex $filled $index] < [lindex $leaf_limit 0]} {
                break
            }
        }
        lset filled $index [expr {[lindex $filled $index] + 1}]
        set net [[[lindex $leaves $index] findITerm X] getNet]
        if {[$register getNet] ne $net} {
            $register disconnect
            $register connect $net
            incr moved
        }
    }
}

# Remove what was left empty
# A copy of a gate, or a stand-in, whose leaf lost every register goes with
# it. Should the original gate lose its own, it takes over another leaf of
# its copies.
set removed 0
set kept {}
foreach group $leaf_groups leaf $leaf_cells {
    lassign $group owner driver pin
    set leaf_net [[$leaf findITerm X] getNet]
    if {[llength [$leaf_net getITerms]] > 1} {
        lappend kept [list $group $leaf]
        continue
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    incr removed
    set driver_net [[$driver findITerm $pin] getNet]
    if {[$driver getName] eq $owner} {
        lappend kept [list $group {}]
    } else {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $driver_net
    }
}
set leaf_groups {}
set leaf_cells {}
foreach entry $kept {
    lassign $entry group leaf
    if {$leaf ne ""} {
        lappend leaf_groups $group
        lappend leaf_cells $leaf
        continue
    }
    lassign $group owner driver pin
    set taken 0
    for {set index 0} {$index < [llength $leaf_groups] && !$taken} {incr index} {
        lassign [lindex $leaf_groups $index] other_owner copy
        if {$other_owner ne $owner || $copy eq $driver} {
            continue
        }
        set copy_net [[$copy findITerm GCLK] getNet]
        set leaf [lindex $leaf_cells $index]
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [[$driver findITerm GCLK] getNet]
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_net
        lset leaf_groups $index [lreplace [lindex $leaf_groups $index] 1 1 $driver]
        set taken 1
    }
}
puts "cts: $moved registers handed to a nearer leaf after legalization, $removed empty leaves removed"

# Even out the levels below the spine
# Registers under lightly loaded taps, gates and leaves arrive early and
# those under heavy ones late. Each round sizes a cell one step down when
# its registers arrive on average more than 50 ps before the median of its
# level in the first round and one step up when they arrive that much after
# it: first the taps, then the gates and stand-ins, then the leaves.
# A tap steps down only where the inputs that it drives stay under 0.55 ns
# on estimated wires, and one over that is sized up whatever its arrival:
# stepped down with no bound, four taps drove their 28 to 51 gates at 0.77
# to 0.93 ns at the sign-off's slow corner against its 0.75 ns limit (trial
# 13q). Held at clkinv_16, the light taps in the middle of the band (8 and
# 21 loads) set the earliest arrivals, and skew came to 0.648 ns against
# 0.6 ns (trial 15c); with the bound, taps 0, 1, 5 and 6 step down and skew
# is 0.436 ns (trial 15f). The same bound on the old placement made global
# routing overflow at an SRAM corner (trial 14b); on the placement that
# holds the middle of the band open it routed clean.
# Stand-ins may step down into the clock delay cells. A leaf steps down,
# to clkbuf_2 at the smallest, only where its register pins stay under
# 0.18 ns at the slow corner: the sign-off's typical-corner pin slew is
# about the slow one over 1.59 (1.54 to 1.69 on 3,444 clock pins of run 12),
# so 150 ps there is about 0.23 ns here, and routed wire adds to the
# estimate. In run 12, 12 leaves stepped down to clkbuf_8 on 18 to 24
# registers broke 150 ps. Below clkbuf_8 a leaf loads its gate less, so a
# small early leaf gets no later: one of three registers went from 2.441
# to 2.428 ns at clkbuf_2 (trials 15c and 15e), and the tap step above is
# what evens out the branches. A leaf over the bound is sized up whatever
# its arrival. Every move goes in one direction only, so the rounds settle.
# Leaves that are over the bound at clkbuf_16 once routed hand registers to
# other leaves of their gate in the ECO stage, or are split there.
set ladders {
    tap {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    gate {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
    branch {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
        sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
    leaf {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}
set leaf_slew [flow_env CLOCK_LEAF_SLEW 0.18]
set tap_slew [flow_env CLOCK_TAP_SLEW 0.55]
set resized [dict create]
set targets [dict create]
proc resize_step {inst step level {force 0}} {
    set key [$inst getName]
    if {!$force && [dict exists $::resized $key] && [dict get $::resized $key] != $step} {
        return 0
    }
    set ladder [dict get $::ladders $level]
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $ladder]} {
        return 0
    }
    dict set ::resized $key $step
    $inst swapMaster [$::db findMaster [lindex $ladder $next]]
    return 1
}

proc output_pin {inst} {
    foreach name {GCLK X Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc register_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(sdlclkp|clkbuf|clkinv|clkdlybuf)} $master]} {
            set found [concat $found [register_pins [[output_pin $inst] getNet]]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Worst slew at the register pins of a leaf, which the wire puts above that
# at the leaf's own output
proc leaf_pin_slew {cell} {
    set slew 0.0
    foreach pin [register_pins [[output_pin $cell] getNet]] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [expr {max($slew, [get_property [get_pins $pin] $property])}]
        }
    }
    return $slew
}

# Worst slew at the inputs that a tap drives (gates, stand-ins and
# branches), which bounds a tap's step down as the register pins bound a
# leaf's
proc tap_load_slew {cell} {
    set slew 0.0
    foreach iterm [[[output_pin $cell] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [expr {max($slew, [get_property $pin $property])}]
        }
    }
    return $slew
}

proc level_slew {cell level} {
    switch -- $level {
        leaf {return [leaf_pin_slew $cell]}
        tap {return [tap_load_slew $cell]}
    }
    return 0.0
}

proc level_bound {level} {
    switch -- $level {
        leaf {return $::leaf_slew}
        tap {return $::tap_slew}
    }
    return 1e9
}

proc balance_level {cells level margin} {
    if {[llength $cells] == 0} {
        return [list 0 0]
    }
    set arrivals {}
    foreach cell $cells {
        set output [output_pin $cell]
        set times [lmap pin [register_pins [$output getNet]] {get_property [get_pins $pin] arrival_max_rise}]
        set slew [level_slew $cell $level]
        lappend arrivals [list $cell [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $slew]
    }
    if {![dict exists $::targets $level]} {
        set sorted [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
        dict set ::targets $level [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    set median [dict get $::targets $level]
    set changed 0
    foreach entry $arrivals {
        lassign $entry cell arrival slew
        if {$slew > [level_bound $level]} {
            incr changed [resize_step $cell 1 $level 1]
        } elseif {$arrival < $median - $margin} {
            # A leaf or tap steps down only where its loads stay under the
            # bound; otherwise it goes back up and stays there
            set stepped [resize_step $cell -1 $level]
            if {$stepped && [level_slew $cell $level] > [level_bound $level]} {
                resize_step $cell 1 $level 1
                set stepped 0
            }
            incr changed $stepped
        } elseif {$arrival > $median + $margin} {
            incr changed [resize_step $cell 1 $level]
        }
    }
    return [list $median $changed]
}

set gates {}
set branches {}
foreach group $leaf_groups {
    set cell [lindex $group 1]
    if {[string match *sdlclkp* [[$cell getMaster] getName]]} {
        lappend gates $cell
    } else {
        lappend branches $cell
    }
}
set ::clock_tree_built 1
read_sdc $sdc_func
for {set round 1} {$round <= [flow_env CLOCK_BALANCE_ROUNDS 6]} {incr round} {
    set changed {}
    foreach {level cells} [list tap $tap_cells gate $gates branch $branches leaf $leaf_cells] {
        estimate_parasitics -placement
        lassign [balance_level $cells $level 0.05] median count
        lappend changed $count
    }
    puts [format "cts: balance round %d, median arrival %.3f ns, %s taps, gates, stand-ins and leaves resized" \
        $round $median [join $changed /]]
    if {[tcl::mathop::+ {*}$changed] == 0} {
        break
    }
}
set ::clock_tree_built 0
read_sdc $sdc_func
detailed_placement

# Give the trunk a wider rule
# Double width and spacing on met3 and met4 halve the resistance and the
# coupling. The spine takes about three of the band's met3 tracks.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the hclk tree
# The fabric clock has 714 registers near the AHB pins and no trunk, so the
# tree builder makes its whole tree, copying its gates where that helps and
# balancing the gated branches against the free registers. Given the gate
# outputs as nets of their own (-clk_nets), it balanced nothing across the
# gates, and the free port registers came 1.8 ns before the gated ones
# (run 12). The core clock's tree is complete by now, so every net of it is
# left out. Leaves hold at most 20 registers within 150 um, and their pins
# are bounded by the same 0.18 ns as the core clock's leaves.
proc clock_nets_below {net} {
    set found [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(sdlclkp|clkbuf|clkinv|clkdlybuf)} [[$inst getMaster] getName]]} {
            set output [output_pin $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set found [concat $found [clock_nets_below [$output getNet]]]
            }
        }
    }
    return $found
}
set core_nets [clock_nets_below $clk_net]
puts "cts: [llength $core_nets] nets of the core clock tree left out of the hclk tree"
lassign [flow_env HCLK_LEAF {20 150}] hclk_leaf_size hclk_leaf_span
set_cts_config -skip_nets $core_nets \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none -no_timing -clone_clock_gates \
    -max_skew [flow_env CTS_MAX_SKEW 0.35] \
    -max_sink_slew [flow_env HCLK_SINK_SLEW 0.18] \
    -sink_clustering_size $hclk_leaf_size \
    -sink_clustering_max_diameter $hclk_leaf_span

# Keep the spare flops out of the later repairs
set spare_flops [get_cells -quiet spare_g*_ff*]
if {[llength $spare_flops] > 0} {
    set_dont_touch $spare_flops
}

# Switch the constraints to propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_func

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew -clock clk
report_clock_skew -clock hclk

# Repair setup, then hold
# Hold is repaired with a margin at the fast corner, which keeps routing
# detours and extraction from opening new misses.
repair_timing -setup -setup_margin [flow_env CTS_SETUP_SLACK_MARGIN 0.6]
repair_timing -hold -hold_margin [flow_env HOLD_SLACK_MARGIN 0.1]

# Legalize with the padding rules
detailed_placement
optimize_mirroring
check_placement -verbose

# Give clock nets names of their own
# The tree's nets are named after their driving cells, and a net that
# shares its name with a cell is not annotated from the sign-off's
# parasitics (379 such nets in run 12's first sign-off attempt, and every
# scripted clock net of a finished layout in run 13), so each gets a suffix
# here. The ECO stage does the same for the nets that it makes.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "cts: $renamed nets renamed apart from their cells"

estimate_parasitics -placement
report_corners cts $flow_build/cts_report.txt
report_clock_latency -clock clk
report_design_area

save_stage cts
