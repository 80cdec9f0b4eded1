# Power grid

set previous_stage floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Connect supplies
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Define the core grid
# Stripe ends on the west and east edges become the block's supply pins.
define_pdn_grid -name core_grid -pins met5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins

# Add met4 stripes between reserved tracks
# Reserved met4 tracks lie at 0.46 + 4.6k um from the die origin, so every
# stripe centre sits at 2.76 + 4.6k um, halfway between two of them. The
# pitch is twelve reserved pitches, which keeps the ground stripes in phase.
set met4_width 1.6
set met4_pitch 55.2
set met4_offset [expr {2.76 + 4.6 * 3 - fmod($core_x0, 4.6)}]
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch \
    -offset $met4_offset

# Add met4 straps in each register strip
# Strip rows beside the macros are 20 um wide and most miss the regular
# stripes, so each strip gets its own pair where the pattern leaves a net out.
set strips {}
foreach row [$block getRows] {
    if {[regexp {^strip_([A-Z][0-9])_} [$row getName] -> label]} {
        set box [$row getBBox]
        dict set strips $label [list [$box xMin] [$box xMax]]
    }
}
set pattern_first [expr {$core_x0 + $met4_offset}]
set half_pitch [expr {$met4_pitch / 2}]
foreach label [lsort [dict keys $strips]] {
    lassign [dict get $strips $label] strip_x0 strip_x1
    set strip_x0 [expr {double($strip_x0) / $dbu}]
    set strip_x1 [expr {double($strip_x1) / $dbu}]
    set covered {}
    set candidates {}
    for {set centre [expr {$pattern_first + 4.6 * ceil(($strip_x0 + 1.5 - $pattern_first) / 4.6)}]} \
        {$centre <= $strip_x1 - 1.5} {set centre [expr {$centre + 4.6}]} {
        set phase [expr {round(($centre - $pattern_first) / 4.6)}]
        if {$phase % 6 == 0} {
            lappend covered [expr {$phase % 12 == 0 ? "vccd1" : "vssd1"}]
        } else {
            lappend candidates $centre
        }
    }
    set needed {}
    foreach net {vccd1 vssd1} {
        if {$net ni $covered} {
            lappend needed $net
        }
    }
    foreach net $needed centre [lrange $candidates 0 [expr {[llength $needed] - 1}]] {
        if {$centre eq ""} {
            error "pdn: no room for a $net strap in the strip of $label"
        }
        add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -nets $net \
            -pitch $met4_pitch -offset [expr {$centre - $core_x0}] -number_of_straps 1
        puts [format "pdn: %s strap at %.2f um in the strip of %s" $net $centre $label]
    }
}

# Add met5 stripes over the band
# The band holds nearly all cells, so the met5 mesh covers it alone and is fed
# from both ends.
set band_y0 1e9
set band_y1 0
foreach row [$block getRows] {
    if {[string match band_* [$row getName]]} {
        set box [$row getBBox]
        set band_y0 [expr {min($band_y0, double([$box yMin]) / $dbu)}]
        set band_y1 [expr {max($band_y1, double([$box yMax]) / $dbu)}]
    }
}
set met5_width 3.2
set met5_pitch 40.0
set band_margin 12.0
set met5_sets [expr {int(floor(($band_y1 - $band_y0 - 2 * $band_margin - $met5_pitch / 2) / $met5_pitch)) + 1}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset [expr {$band_y0 + $band_margin - $core_y0}] -number_of_straps $met5_sets \
    -extend_to_boundary

# Add met5 straps over the macro rings
# Upright, each macro's met4 ring runs east to west along both short edges,
# with vssd1 2.23 um and vccd1 5.63 um inside the edge. Met4 stripes can't
# reach the inner vccd1 segment, so a 1.6 um met5 strap lies on each segment
# along the whole row, joined to the ring and to the channel stripes.
set bottom_edges {}
set top_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend bottom_edges [$box yMin]
        lappend top_edges [$box yMax]
    }
}
# Each pair is one stripe statement, since two close straps on one layer
# must share a pitch to be kept apart.
foreach edges [list [lsort -integer -unique $bottom_edges] [lsort -integer -unique $top_edges]] \
    first_net {GROUND POWER} first_depth {2.23 -5.63} {
    foreach edge $edges {
        set edge [expr {double($edge) / $dbu}]
        add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -spacing 1.8 \
            -pitch $met5_pitch -offset [expr {$edge + $first_depth - $core_y0}] \
            -starts_with $first_net -number_of_straps 1 -extend_to_boundary
    }
}
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the macro rings to the straps
define_pdn_grid -macro -name sram_grid -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Check both nets
# At this stage only taps and macros load the grid, so an island of rails
# with no tap on it would show up here as well.
foreach net {vccd1 vssd1} {
    check_power_grid -net $net -floorplanning -error_file $flow_build/pdn_$net.rpt
    puts "pdn: $net grid connected"
}

save_stage pdn
