# Spare cell groups

# Every group holds the same mix, so that a metal-only fix can draw on the
# nearest one. Inputs are tied low by the group's own tie cell, outputs are
# left open, and the flops' clock and reset pins are tied too, so that no
# spare loads a clock tree or a reset net until a fix joins it.
set spare_mix {
    ff0 sdfrtp_2 ff1 sdfrtp_2 mux2 mux2_2 xor2 xor2_2 xnor2 xnor2_2
    a21oi a21oi_2 o21ai o21ai_2 nand2 nand2_2 nor2 nor2_2 buf buf_2 inv inv_2
    tie conb_1
}
set spare_reach [flow_env SPARE_REACH 145]
set site_width 460
set row_height 2720

# Collect the rows of one region
proc spare_rows {pattern} {
    set rows {}
    foreach row [$::block getRows] {
        if {[string match $pattern [$row getName]]} {
            lappend rows $row
        }
    }
    return $rows
}

proc rows_box {rows} {
    set box {}
    foreach row $rows {
        set b [$row getBBox]
        if {$box eq ""} {
            set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
            [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
    return $box
}

# Mark the sites that cells already hold
# Tie cells and padded masters take one more site on each side, which the
# npc.2 rule keeps for fill.
set padded_masters {}
set handle [open $kit_dir/rules/padded_masters.txt]
foreach name [split [read $handle]] {
    if {$name ne ""} {
        lappend padded_masters $name
    }
}
close $handle
lappend padded_masters sky130_fd_sc_hd__conb_1
set taken [dict create]
proc take_sites {inst} {
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] in $::padded_masters ? $::site_width : 0}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
        dict lappend ::taken $y [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        take_sites $inst
    }
}

# Find the free site nearest to a point
# Returns x, row and distance of the best site in the given rows, or an
# empty list. The cell and its padding must miss every taken span.
proc nearest_site {rows width pad target_x target_y} {
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set y [$box yMin]
        set dy [expr {abs($y + $::row_height / 2 - $target_y)}]
        if {$best ne "" && $dy >= [lindex $best 2]} {
            continue
        }
        set spans [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
        set gaps {}
        set left [$box xMin]
        foreach span $spans {
            lassign $span s0 s1
            if {$s0 > $left} {
                lappend gaps [list $left $s0]
            }
            set left [expr {max($left, $s1)}]
        }
        if {$left < [$box xMax]} {
            lappend gaps [list $left [$box xMax]]
        }
        foreach gap $gaps {
            lassign $gap g0 g1
            set low [expr {max($g0 + $pad, [$box xMin])}]
            set high [expr {min($g1 - $pad, [$box xMax]) - $width}]
            set low [expr {[$box xMin] + (($low - [$box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
            set high [expr {[$box xMin] + (($high - [$box xMin]) / $::site_width) * $::site_width}]
            if {$high < $low} {
                continue
            }
            set x [expr {$target_x - $width / 2}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $::site_width) * $::site_width}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $x $row $distance]
            }
        }
    }
    return $best
}

# Place one group around a point
proc place_spare_group {group rows target_x target_y} {
    set tie ""
    set inputs {}
    foreach {kind master_name} $::spare_mix {
        set master [$::db findMaster sky130_fd_sc_hd__$master_name]
        if {$master eq "NULL"} {
            error "spare_cells: no master sky130_fd_sc_hd__$master_name"
        }
        set width [$master getWidth]
        set pad [expr {[$master getName] in $::padded_masters ? $::site_width : 0}]
        set site [nearest_site $rows $width $pad $target_x $target_y]
        if {$site eq ""} {
            error "spare_cells: no free site for $group $kind"
        }
        lassign $site x row
        set inst [odb::dbInst_create $::block $master "${group}_$kind"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        take_sites $inst
        if {$kind eq "tie"} {
            set tie $inst
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
    }
    set net [odb::dbNet_create $::block "${group}_lo"]
    [$tie findITerm LO] connect $net
    foreach iterm $inputs {
        $iterm connect $net
    }
    return [llength $inputs]
}

# Plan the groups
# Along the band the groups stand on its centre line, spaced so that a cell
# at the band's edge is within reach. Each strip gets groups at even steps
# along its length, and the AHB slave gets one of its own beside its pins.
set groups {}
set band_rows [spare_rows band_*]
lassign [rows_box $band_rows] band_x0 band_y0 band_x1 band_y1
set reach [expr {round($spare_reach * $dbu)}]
set half_height [expr {($band_y1 - $band_y0) / 2.0}]
set step [expr {2.0 * sqrt(double($reach) * $reach - $half_height * $half_height)}]
set count [expr {int(ceil(($band_x1 - $band_x0) / $step))}]
for {set index 0} {$index < $count} {incr index} {
    set x [expr {round($band_x0 + ($index + 0.5) * ($band_x1 - $band_x0) / double($count))}]
    lappend groups [list band $band_rows $x [expr {round(($band_y0 + $band_y1) / 2.0)}] clk]
}
set ahb_x {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(hsel|haddr|hwdata|hrdata)} [$bterm getName]]} {
        lappend ahb_x [lindex [$bterm getFirstPinLocation] 1]
    }
}
if {[llength $ahb_x] == 0} {
    error "spare_cells: no AHB pins"
}
set ahb_x [expr {round(([tcl::mathfunc::min {*}$ahb_x] + [tcl::mathfunc::max {*}$ahb_x]) / 2.0)}]
lappend groups [list ahb $band_rows $ahb_x [expr {$band_y0 + 10 * $row_height}] hclk]
foreach label {L1 L2 L3 L4 L5 L6 D1 D2 D3 D4} {
    set rows [spare_rows strip_${label}_*]
    lassign [rows_box $rows] x0 y0 x1 y1
    set north [expr {$y0 > $band_y1}]
    set count [expr {int(ceil(($y1 - $y0) / (2.0 * $reach)))}]
    for {set index 0} {$index < $count} {incr index} {
        set offset [expr {($index + 0.5) * ($y1 - $y0) / double($count)}]
        set y [expr {round($north ? $y0 + $offset : $y1 - $offset)}]
        lappend groups [list strip_$label $rows [expr {($x0 + $x1) / 2}] $y clk]
    }
}

# Place the groups
set spare_cells 0
set index 0
foreach item $groups {
    lassign $item region rows x y domain
    incr index
    set group [format "spare_g%02d" $index]
    set tied [place_spare_group $group $rows $x $y]
    incr spare_cells [expr {[llength $spare_mix] / 2}]
    puts [format "spare_cells: %s in %s at %.1f %.1f um for %s, %d inputs tied" \
        $group $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $domain $tied]
}
puts "spare_cells: [llength $groups] groups, $spare_cells cells with their tie cells"

# Keep the spares out of every repair
# Flops stay free until the clock tree is built, because the tree builder
# stops on a register that it may not touch. The tree stage sets them.
set spare_gates {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![string match *_ff* [$inst getName]]} {
        lappend spare_gates [$inst getName]
    }
}
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets spare_g*_lo]
