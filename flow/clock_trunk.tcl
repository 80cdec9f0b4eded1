# Clock trunk for clk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set power_net [$block findNet vccd1]
set ground_net [$block findNet vssd1]

# Find the band
set band_bottom 1e12
set band_top -1e12
foreach row [$block getRows] {
    if {[string match band_* [$row getName]]} {
        set box [$row getBBox]
        set band_bottom [expr {min($band_bottom, [$box yMin])}]
        set band_top [expr {max($band_top, [$box yMax])}]
    }
}
if {$band_top < $band_bottom} {
    error "clock_trunk: no band rows"
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

# Place a clock cell
# The cell goes on the nearest row that holds it, snapped to the site grid,
# and stays PLACED so that detailed placement can legalize it.
proc clock_cell {name master x y} {
    set width [[$::db findMaster $master] getWidth]
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "clock_trunk: no row for $name"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $site)) * $site}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    foreach pin {VPWR VPB} {
        [$inst findITerm $pin] connect $::power_net
    }
    foreach pin {VGND VNB} {
        [$inst findITerm $pin] connect $::ground_net
    }
    return $inst
}

# Add a buffer or inverter that drives a new net
proc clock_buffer {name master x y input} {
    set inst [clock_cell $name $master $x $y]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $output
}

# Find the centre of a list of pins
proc pin_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# Collect the registers of clk
# A register behind a clock gate carries the gate, one on clk carries an
# empty name. SRAM clock pins count as registers.
set root_net [[$block findBTerm clk] getNet]
set registers {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $x $y $iterm {}]
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found x y
            lappend registers [list $x $y $load $inst]
        }
    }
}
puts "clock_trunk: clk reaches [llength $registers] registers and macro pins"

# Split the band into tap regions of equal count
# Registers in the strips beside the macros join the band region below or
# above them, but keep their own gate copies.
set tap_count [flow_env TRUNK_TAPS 16]
set margin [expr {30 * $dbu}]
set band_registers {}
set strip_registers {}
foreach register $registers {
    set y [lindex $register 1]
    if {$y < $band_bottom - $margin || $y > $band_top + $margin} {
        lappend strip_registers $register
    } else {
        lappend band_registers $register
    }
}
set band_registers [lsort -integer -index 0 $band_registers]
set per_tap [expr {double([llength $band_registers]) / $tap_count}]
set region_edges {}
for {set index 1} {$index < $tap_count} {incr index} {
    lappend region_edges [lindex $band_registers [expr {int($index * $per_tap)}] 0]
}
proc region_of {x} {
    set region 0
    foreach edge $::region_edges {
        if {$x >= $edge} {
            incr region
        }
    }
    return $region
}

# Group registers by region, strip side and gate
set groups [dict create]
foreach register $band_registers {
    lassign $register x y iterm gate
    dict lappend groups [list [region_of $x] band $gate] $register
}
foreach register $strip_registers {
    lassign $register x y iterm gate
    set side [expr {$y < $band_bottom ? "south" : "north"}]
    dict lappend groups [list [region_of $x] $side $gate] $register
}

# Split large groups
# A group is halved across its longer side until it holds at most the
# limit, so that every tree below a gate is one cluster deep.
proc split_group {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set members [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $members] / 2}]
    return [concat [split_group [lrange $members 0 $half-1] $limit] \
        [split_group [lrange $members $half end] $limit]]
}

set group_limit [flow_env TRUNK_GROUP_LIMIT 40]
set split_groups [dict create]
dict for {key members} $groups {
    set part 0
    foreach piece [split_group $members $group_limit] {
        dict set split_groups [concat $key $part] [lmap member $piece {lindex $member 2}]
        incr part
    }
}
set groups $split_groups

# Place the root buffer beside the clk pin
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - 4600}]
set root_y [expr {[$pin_box yMax] + 6 * 2720}]
set root_cell [flow_env TRUNK_ROOT_CELL sky130_fd_sc_hd__clkbuf_16]
set trunk_net [clock_buffer clock_trunk_root $root_cell $root_x $root_y $root_net]
set trunk_nets [list [$root_net getName] [$trunk_net getName]]
set trunk_cells [list clock_trunk_root]

# Lift the trunk up the channel into the band
# Past about a millimetre of met3 an edge at the slow corner grows beyond
# 0.5 ns, so an inverter at the channel mouth and one at the centre of the
# band split the run. Inverters are used above the gates because they are
# about 0.2 ns faster per stage than clock buffers of the same drive.
set trunk_cell [flow_env TRUNK_CELL sky130_fd_sc_hd__clkinv_16]
set trunk_net [clock_buffer clock_trunk_mouth $trunk_cell $root_x $band_middle $trunk_net]
lappend trunk_nets [$trunk_net getName]
lappend trunk_cells clock_trunk_mouth
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_net [clock_buffer clock_trunk_centre $trunk_cell $centre_x $band_middle $trunk_net]
lappend trunk_nets [$trunk_net getName]
lappend trunk_cells clock_trunk_centre

# Check the trunk polarity
# Root, mouth, centre, branch and tap lie on every path, and the registers
# must see clk uninverted.
set tap_cell [flow_env TRUNK_TAP_CELL sky130_fd_sc_hd__clkinv_16]
set inversions 0
foreach cell [list $root_cell $trunk_cell $trunk_cell $trunk_cell $tap_cell] {
    if {[string match *inv* $cell]} {
        incr inversions
    }
}
if {$inversions % 2} {
    error "clock_trunk: $root_cell, $trunk_cell and $tap_cell invert clk"
}

# Find the tap of each region and side
set tap_places [dict create]
for {set region 0} {$region < $tap_count} {incr region} {
    foreach side {band south north} {
        set iterms {}
        dict for {key members} $groups {
            if {[lindex $key 0] == $region && [lindex $key 1] eq $side} {
                lappend iterms {*}$members
            }
        }
        if {[llength $iterms] == 0} {
            continue
        }
        lassign [pin_centre $iterms] x y
        switch $side {
            band {set y [expr {min(max($y, $band_bottom + 8 * 2720), $band_top - 8 * 2720)}]}
            south {set y [expr {$band_bottom + 2720}]}
            north {set y [expr {$band_top - 2 * 2720}]}
        }
        dict set tap_places [list $region $side] [list $x $y]
    }
}

# Add the branch buffers along the band
# Each branch buffer sits at the middle of its regions' taps, so every tap
# sees about the same trunk length.
set branch_count [flow_env TRUNK_BRANCHES 4]
set per_branch [expr {double($tap_count) / $branch_count}]
set branch_of {}
for {set branch 0} {$branch < $branch_count} {incr branch} {
    set first [expr {int(round($branch * $per_branch))}]
    set last [expr {int(round(($branch + 1) * $per_branch)) - 1}]
    set x0 [lindex [dict get $tap_places [list $first band]] 0]
    set x1 [lindex [dict get $tap_places [list $last band]] 0]
    set name clock_trunk_branch$branch
    set net [clock_buffer $name $trunk_cell [expr {($x0 + $x1) / 2}] $band_middle $trunk_net]
    lappend trunk_nets [$net getName]
    lappend trunk_cells $name
    for {set region $first} {$region <= $last} {incr region} {
        lappend branch_of $net
    }
}

# Add the taps
set tap_nets [dict create]
dict for {place location} $tap_places {
    lassign $place region side
    set name clock_tap${region}_$side
    set net [clock_buffer $name $tap_cell {*}$location [lindex $branch_of $region]]
    dict set tap_nets $place $net
    lappend trunk_cells $name
}

# Give each group its own gate copy
# A gate keeps its original cell for its largest group and gets one copy
# per other group, placed at the centre of that group's registers.
# Registers on clk itself get a buffer in place of a gate, to keep them in
# step with the gated ones.
set gate_cell [flow_env TRUNK_GATE_CELL sky130_fd_sc_hd__sdlclkp_4]
set small_gate_cell [flow_env TRUNK_SMALL_GATE_CELL sky130_fd_sc_hd__sdlclkp_2]
set small_group [flow_env TRUNK_SMALL_GROUP 8]
set free_cell [flow_env TRUNK_FREE_CELL sky130_fd_sc_hd__clkbuf_2]
set leaf_nets {}
set copies 0
set used_gates [dict create]
foreach key [lsort -command {apply {{a b} {
        expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}}}} [dict keys $groups]] {
    lassign $key region side gate part
    set iterms [dict get $groups $key]
    lassign [pin_centre $iterms] x y
    set tap_net [dict get $tap_nets [list $region $side]]
    set cell $gate_cell
    if {[llength $iterms] <= $small_group} {
        set cell $small_gate_cell
    }
    if {$gate eq ""} {
        set name clock_free${region}_${side}_$part
        set net [clock_buffer $name $free_cell $x $y $tap_net]
        lappend trunk_cells $name
    } elseif {![dict exists $used_gates $gate]} {
        dict set used_gates $gate 1
        $gate swapMaster [$db findMaster $cell]
        $gate setLocation $x $y
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $tap_net
        set net [[$gate findITerm GCLK] getNet]
    } else {
        set name [$gate getName]_copy$copies
        set copy [clock_cell $name $cell $x $y]
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $tap_net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        incr copies
    }
    foreach iterm $iterms {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    lappend leaf_nets [$net getName]
}
puts "clock_trunk: $tap_count taps, $copies gate copies, [llength $leaf_nets] leaf nets"

# Widen the trunk
create_ndr -name clock_trunk -width {met3:met4 *2}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch [get_cells $trunk_cells]

# Add hclk and its gates
# A tree build replaces every earlier one, so hclk is built in the same
# call, with each of its gate outputs listed.
set fabric_net [[$block findBTerm hclk] getNet]
lappend leaf_nets [$fabric_net getName]
foreach iterm [$fabric_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# Build the trees below the gates
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -apply_ndr none -no_timing \
    -max_skew [flow_env CTS_MAX_SKEW 0.35] \
    -sink_clustering_size [flow_env CTS_CLUSTER_SIZE 40] \
    -sink_clustering_max_diameter [flow_env TRUNK_CLUSTER_DIAMETER 300]
