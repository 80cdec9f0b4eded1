# Placement

set previous_stage pdn
source flow/setup.tcl
source $kit_dir/rules/clock_layers.tcl
source $kit_dir/rules/padding.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Pad the tie cells
# A tie cell that abuts some cells breaks the npc.2 spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Swap in scan flops
source flow/scan_swap.tcl

# Find a free site for a tie cell
# Returns the lower-left corner in a strip row nearest to y, stepping away
# from the macro edge until the cell and its padding miss every tap.
proc free_tie_site {label y step} {
    set tie_width 1380
    set pad 460
    set best {}
    foreach row [$::block getRows] {
        if {![string match "strip_${label}_*" [$row getName]]} {
            continue
        }
        set box [$row getBBox]
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set row_y [$box yMin]
    set x [expr {$step > 0 ? [$box xMin] + $pad : [$box xMax] - $tie_width - $pad}]
    while {[$box xMin] <= $x - $pad && $x + $tie_width + $pad <= [$box xMax]} {
        set clear 1
        foreach inst $::fixed_cells {
            set other [$inst getBBox]
            if {[$other yMin] < $row_y + 2720 && [$other yMax] > $row_y &&
                [$other xMin] < $x + $tie_width + $pad && [$other xMax] > $x - $pad} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $x $row_y [$row getOrient]]
        }
        incr x [expr {$step * 460}]
    }
    error "place: no free site for a tie cell in the strip of $label"
}

# Tie off each macro's constant pins locally
# Synthesis leaves one constant net for all ten macros. Left alone, repair
# buffers it into inverter chains that cross over the macros. Each macro
# gets one tie cell for port 1 at the far end of its strip and one for the
# constant data pins (upper din0 bits, wmask0) beside them, both fixed in
# place, with their nets kept from buffering.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
        lappend fixed_cells $inst
    }
}
set macro_labels {
    u_raw_lines.u_line1.u_sram L1 u_raw_lines.u_line2.u_sram L2 u_raw_lines.u_line3.u_sram L3
    u_raw_lines.u_line4.u_sram L4 u_raw_lines.u_line5.u_sram L5 u_raw_lines.u_line6.u_sram L6
    u_dm_lines.u_line1.u_sram D1 u_dm_lines.u_line2.u_sram D2 u_dm_lines.u_line3.u_sram D3
    u_dm_lines.u_line4.u_sram D4
}
set constant_nets {}
set local_nets {}
foreach {name label} $macro_labels {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    set data_box [[$macro findITerm dout0\[0\]] getBBox]
    set east [expr {abs([$data_box xMax] - [$box xMax]) < abs([$data_box xMin] - [$box xMin])}]
    set step [expr {$east ? 1 : -1}]
    set north [expr {[[[$macro findITerm clk0] getBBox] yMin] < ([$box yMin] + [$box yMax]) / 2}]
    set far_y [expr {$north ? [$box yMax] - 2720 : [$box yMin]}]

    # Sort the constant pins by group
    set groups [dict create port1 {} data {}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] getMaster] eq $tie_master} {
                set driver [[$other getMTerm] getName]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lappend constant_nets $net
        set pin [[$iterm getMTerm] getName]
        set group [expr {[regexp {^(csb1|clk1|addr1\[[0-9]+\])$} $pin] ? "port1" : "data"}]
        dict lappend groups $group [list $iterm $driver]
    }

    # Make the tie cells and move the pins onto them
    foreach group {port1 data} {
        set pins [dict get $groups $group]
        if {[llength $pins] == 0} {
            continue
        }
        if {$group eq "port1"} {
            set y $far_y
        } else {
            set sum 0
            foreach item $pins {
                set pin_box [[lindex $item 0] getBBox]
                incr sum [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            }
            set y [expr {$sum / [llength $pins]}]
        }
        lassign [free_tie_site $label $y $step] x row_y orient
        set tie [odb::dbInst_create $block $tie_master "${name}_${group}_tie"]
        $tie setOrient $orient
        $tie setLocation $x $row_y
        $tie setPlacementStatus FIRM
        lappend fixed_cells $tie
        foreach level {HI LO} {
            set net [odb::dbNet_create $block "${name}_${group}_[string tolower $level]"]
            [$tie findITerm $level] connect $net
            set tie_net($level) $net
        }
        set used {}
        foreach item $pins {
            lassign $item iterm level
            $iterm disconnect
            $iterm connect $tie_net($level)
            lappend used $level
        }
        foreach level {HI LO} {
            if {$level ni $used} {
                odb::dbNet_destroy $tie_net($level)
            } else {
                lappend local_nets [$tie_net($level) getName]
            }
        }
        puts [format "place: %s %s tie at %.2f %.2f for %d pins" $label $group \
            [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [llength $pins]]
    }
}
set_dont_touch [get_nets $local_nets]

# Hold the shared constants out of buffering
# What the shared nets still drive (constant register inputs) gets its own
# tie cells after global placement, when the loads have places.
set shared_constants {}
foreach net [lsort -unique $constant_nets] {
    if {[$net getName] ni $shared_constants} {
        lappend shared_constants [$net getName]
    }
}
set_dont_touch [get_nets $shared_constants]

# Keep logic out of the strips while placing globally
# Left open, the strips fill with band logic whose wires then run over the
# macros' far edges from strip to strip and crowd the channel mouths. Each
# strip is blocked for global placement alone. Its macro's own cells (those
# on the data-edge nets) are then put beside their pins, so the strip holds
# the capture and write registers that the plan gives it.
set strip_blockages {}
foreach {name label} $macro_labels {
    set x0 {}
    foreach row [$block getRows] {
        if {![string match "strip_${label}_*" [$row getName]]} {
            continue
        }
        set box [$row getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend strip_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}

# Place the spare cell groups
# They are fixed before global placement, so that the logic is placed around them.
source flow/spare_cells.tcl

# Place globally
# The placer judges the routes of this band badly overfull and then lets
# cells pack up to 0.99 where they swell. The band's ends came out 92 to 93%
# full, the padding of the npc.2 rule filled the rest, and the middle of the
# band was 35 to 50% full (run 14). With no free site in the east, the ECO
# stage's larger sizes and buffers and the tree's leaves were legalized 190
# to 380 um from their nets. The cap on that packing keeps room in the rows.
# The middle of the band is where the routes between its two ends cross,
# and where global routing is tightest on every placement (146 to 157% of
# what detailed routing fills, near x 1,250 to 1,340 um). With the cap alone
# the placer filled it from 35-45% to 50-65%, and detailed routing then left
# over 4,000 violations there (trials 15a and 15b). A bound on the density
# of that stretch of the band keeps it as open as before.
set middle [flow_env PLACE_MIDDLE {}]
set middle_blockage {}
if {$middle ne ""} {
    lassign $middle middle_x0 middle_x1 middle_density
    set band_y0 {}
    foreach row [$block getRows] {
        if {[string match "band_*" [$row getName]]} {
            set box [$row getBBox]
            if {$band_y0 eq ""} {
                set band_y0 [$box yMin]
                set band_y1 [$box yMax]
            }
            set band_y0 [expr {min($band_y0, [$box yMin])}]
            set band_y1 [expr {max($band_y1, [$box yMax])}]
        }
    }
    set middle_blockage [create_blockage -region [list $middle_x0 [expr {double($band_y0) / $dbu}] \
        $middle_x1 [expr {double($band_y1) / $dbu}]] -max_density $middle_density]
    puts "place: band from x $middle_x0 to $middle_x1 um held to $middle_density% density"
}
global_placement -timing_driven -density [flow_env PLACE_DENSITY 0.65] \
    -routability_max_density [flow_env PLACE_MAX_DENSITY 0.99] \
    -random_seed [flow_env PLACE_SEED 1]
if {$middle_blockage ne ""} {
    odb::dbBlockage_destroy $middle_blockage
}

# Pull each macro's own cells into its strip
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}
set pulled 0
foreach {name label} $macro_labels {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    set data_box [[$macro findITerm dout0\[0\]] getBBox]
    set east [expr {abs([$data_box xMax] - [$box xMax]) < abs([$data_box xMin] - [$box xMin])}]
    set edge_x [expr {$east ? [$box xMax] : [$box xMin]}]
    set target_x [expr {$east ? $edge_x + 6000 : $edge_x - 8000}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $local_nets} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {abs($edge_x - ([$pin_box xMin] + [$pin_box xMax]) / 2) > 2000} {
            continue
        }
        set others {}
        set shared [expr {[llength [$net getBTerms]] > 0}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                set shared 1
            }
            lappend others $inst
        }
        if {$shared} {
            continue
        }
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach inst $others {
            if {![$inst isFixed]} {
                $inst setLocation $target_x $pin_y
                incr pulled
            }
        }
    }
}
puts "place: $pulled cells pulled into the strips"

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Split the remaining constants
unset_dont_touch [get_nets $shared_constants]
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# Buffer the ports and repair
# The scan enable reaches every scan flop. The functional constraints hold
# it at 0, so repair must be told to buffer ports under case analysis, or
# its net stays unbuffered and misses the slew limit in shift mode.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report $flow_build/place_report.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_design_area >> $report

# Estimate congestion
global_route -allow_congestion -verbose \
    -congestion_report_file $flow_build/place_congestion.rpt
report_design_area

puts [format "place: worst setup slack %.3f ns" [sta::worst_slack -max]]
puts [format "place: total negative slack %.3f ns" [sta::total_negative_slack -max]]

save_stage place
write_verilog $flow_build/place.v

# Draw the placed design
# The open tool reads the DEF, since it cannot read this database.
set picture_script $flow_build/place_picture.tcl
set handle [open $picture_script w]
puts $handle "read_lef $kit_dir/lef/sky130_fd_sc_hd.tlef"
puts $handle "read_lef $kit_dir/lef/sky130_fd_sc_hd_merged.lef"
puts $handle "read_lef $kit_dir/lef/$sram_master.lef"
puts $handle "read_def $flow_build/place.def"
puts $handle "save_image -resolution 3.2 $flow_build/place.png"
close $handle
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit $picture_script >& $flow_build/place_picture.log
puts "place: picture in $flow_build/place.png"
