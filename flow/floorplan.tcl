# Floorplan

source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
proc to_um {dbu_value} {
    return [expr {double($dbu_value) / $::dbu}]
}

# Find the line memories
# Each macro is found by its master and by the wrapper instance around it,
# whatever separator synthesis put into the flattened name.
set macro_names {
    L1 u_raw_lines u_line1
    L2 u_raw_lines u_line2
    L3 u_raw_lines u_line3
    L4 u_raw_lines u_line4
    L5 u_raw_lines u_line5
    L6 u_raw_lines u_line6
    D1 u_dm_lines u_line1
    D2 u_dm_lines u_line2
    D3 u_dm_lines u_line3
    D4 u_dm_lines u_line4
}
foreach {label buffer line} $macro_names {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master &&
            [regexp "^${buffer}\[./\]${line}\[./\]u_sram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one $sram_master under $buffer/$line, found [llength $found]"
    }
    set macro($label) [lindex $found 0]
}
set sram [[lindex [array get macro] 1] getMaster]
set macro_width [to_um [$sram getHeight]]
set macro_height [to_um [$sram getWidth]]
puts [format "floorplan: macros upright %.2f x %.2f um" $macro_width $macro_height]

# Sizes of the plan
set target_utilization [flow_env CORE_UTILIZATION 0.46]
set corridor 10.0
set strip 20.0
set die_margin_x 4.6
set die_margin_y 5.44
set site_width 0.46
set row_height 2.72

# Rows of macros, west to east
# A macro entry names the edge that carries its data pins. A channel is a
# routing corridor with a strip of rows beside each pin edge that faces it.
set north_row {
    {corridor 10}
    {macro L1 east}
    {channel 110}
    {macro L2 west}
    {corridor 10}
    {macro L3 east}
    {channel 180}
    {macro D1 west}
    {corridor 10}
    {macro D2 east}
    {channel 87}
}
set south_row {
    {channel 87}
    {macro L4 west}
    {corridor 10}
    {macro L5 east}
    {channel 180}
    {macro L6 west}
    {corridor 10}
    {macro D3 east}
    {channel 110}
    {macro D4 west}
    {corridor 10}
}

# Place macro edges between reserved met4 tracks
# Reserved tracks sit at 0.46 + 4.6k um. A west edge at 1.38 or 1.6 + 4.6k um
# keeps both edges of the 416.54 um macro 0.92 and 1.14 um from a reserved
# track. The data pin edge gets the wider gap: at 0.92 um the router found
# no legal via onto the met4 data pins between the track's obstruction and
# the macro's met3 obstruction.
proc snap_macro_x {x side} {
    set period 4.6
    set phase [expr {$side eq "west" ? 1.6 : 1.38}]
    return [expr {$phase + ceil(($x - $phase) / $period - 1e-9) * $period}]
}

# Lay out each row from west to east
set core_x0 $die_margin_x
foreach row {north south} {
    set cursor $core_x0
    set segments {}
    foreach entry [set ${row}_row] {
        lassign $entry kind value side
        if {$kind eq "macro"} {
            set x [snap_macro_x $cursor $side]
            if {[llength $segments] > 0} {
                lset segments end 2 $x
            }
            lappend segments [list macro $x [expr {$x + $macro_width}] $value $side]
            set cursor [expr {$x + $macro_width}]
        } else {
            lappend segments [list $kind $cursor [expr {$cursor + $value}] {} {}]
            set cursor [expr {$cursor + $value}]
        }
    }
    set ${row}_segments $segments
    set ${row}_end $cursor
}
set core_x1 [expr {$core_x0 + ceil((max($north_end, $south_end) - $core_x0) / $site_width - 1e-9) * $site_width}]
lset north_segments end 2 $core_x1
lset south_segments end 2 $core_x1
set core_width [expr {$core_x1 - $core_x0}]

# Count the logic
# The outline is fixed, so the cell area only feeds the utilization report.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        incr cell_count
    }
}

# Size the halo for the band's east-west wires
# The band has only met1 and met3 along it, and the wires between the raw
# window, the weight tables and the normalizer overflowed it by about 8% with
# a one-row halo, more once the clock tree was in. Eight rows (21.76 um) on
# each side add free routing along the macro edges. They are blocked for
# cells, so the rows and the utilization stay as they were.
set band_halo [flow_env BAND_HALO 21.76]

# Take the fixed outline
# The outline was fixed at RTL freeze from the 46% utilization of the frozen
# netlist, so a later netlist change cannot move it. The band height is the
# one figure that the outline leaves free, and the die is checked below.
set band_height [flow_env BAND_HEIGHT 255.30]
lassign [flow_env DIE_SIZE {2507.46 1653.76}] die_width_fixed die_height_fixed
# Align the macro tops
# SRAM top edges about 0.8 um above a multiple of 6.9 um routed best on this
# kit, so both rows keep that phase and the band is a multiple of 6.9 um.
set top_period 6.9
set top_phase 0.8
if {abs($band_height / $top_period - round($band_height / $top_period)) > 1e-6} {
    error "floorplan: band height $band_height um is not a multiple of $top_period um"
}
set core_y0 $die_margin_y
set south_y0 [expr {$core_y0 + $corridor - 1.0}]
set south_top [expr {$top_phase + ceil(($south_y0 + $macro_height - $top_phase) / $top_period - 1e-9) * $top_period}]
set south_y0 [expr {$south_top - $macro_height}]
set north_y0 [expr {$south_top + $band_height}]
set north_top [expr {$north_y0 + $macro_height}]
set core_y1 [expr {$core_y0 + ceil(($north_top + $corridor - $core_y0) / $row_height - 1e-9) * $row_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]
if {abs($die_x1 - $die_width_fixed) > 0.005 || abs($die_y1 - $die_height_fixed) > 0.005} {
    error [format "floorplan: die %.2f x %.2f um differs from the fixed %.2f x %.2f um" \
        $die_x1 $die_y1 $die_width_fixed $die_height_fixed]
}

puts [format "floorplan: %d cells, %.0f um2 of standard cells" $cell_count $cell_area]
puts [format "floorplan: band %.2f um, fixed" $band_height]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
    $core_width [expr {$core_y1 - $core_y0}] $die_x1 $die_y1 [expr {$core_width / ($core_y1 - $core_y0)}]]

# Make die, core and tracks
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_dir/rules/tracks.tcl

# Place the macros upright
# Port 0 (clock, select, write enable, upper address bits) sits at the LEF's
# lower-left corner and faces the band. The data edge faces the channel.
array set orientation {
    north,east R90
    north,west MXR90
    south,east MYR90
    south,west R270
}
foreach row {north south} {
    set y0 [set ${row}_y0]
    foreach segment [set ${row}_segments] {
        lassign $segment kind x0 x1 label side
        if {$kind ne "macro"} {
            continue
        }
        set inst $macro($label)
        $inst setOrient $orientation($row,$side)
        $inst setLocation [to_dbu $x0] [to_dbu $y0]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {[$box xMin] != [to_dbu $x0] || [$box yMin] != [to_dbu $y0]} {
            $inst setLocation [expr {2 * [to_dbu $x0] - [$box xMin]}] [expr {2 * [to_dbu $y0] - [$box yMin]}]
        }
        puts [format "floorplan: %s %s at %.2f %.2f %s" $label [$inst getName] $x0 $y0 $orientation($row,$side)]
    }
}

# Check where the pins landed
# The data edge must face its channel and the clock pin the band.
foreach label [lsort [array names macro]] {
    set inst $macro($label)
    set box [$inst getBBox]
    set clock_box [[$inst findITerm clk0] getBBox]
    set data_box [[$inst findITerm dout0[0]] getBBox]
    set row [expr {[$box yMin] > [to_dbu $south_top] ? "north" : "south"}]
    set data_side [expr {abs([$data_box xMax] - [$box xMax]) < abs([$data_box xMin] - [$box xMin]) ? "east" : "west"}]
    set clock_side [expr {abs([$clock_box yMax] - [$box yMax]) < abs([$clock_box yMin] - [$box yMin]) ? "north" : "south"}]
    set wanted_clock [expr {$row eq "north" ? "south" : "north"}]
    foreach segment [set ${row}_segments] {
        if {[lindex $segment 3] eq $label} {
            set wanted_data [lindex $segment 4]
        }
    }
    if {$data_side ne $wanted_data || $clock_side ne $wanted_clock} {
        error "floorplan: $label has data pins $data_side and clock $clock_side"
    }
}

# Keep cells out of the channels and corridors
# Corridors (between back-to-back macros, and between a macro's back or far
# short edge and the core edge) carry the port-1 tie-off wires. The middle of
# each channel carries the macros' data wires to the band. Neither has room
# for cells, and rows there would be too short for taps.
set blockages {}
foreach row {north south} {
    set y0 [set ${row}_y0]
    set y1 [expr {$y0 + $macro_height}]
    set segments [set ${row}_segments]
    for {set index 0} {$index < [llength $segments]} {incr index} {
        lassign [lindex $segments $index] kind x0 x1
        if {$kind eq "macro"} {
            continue
        }
        if {$kind eq "channel"} {
            set west [lindex $segments [expr {$index - 1}]]
            set east [lindex $segments [expr {$index + 1}]]
            if {[lindex $west 0] eq "macro" && [lindex $west 4] eq "east"} {
                set x0 [expr {$x0 + $strip}]
            }
            if {[lindex $east 0] eq "macro" && [lindex $east 4] eq "west"} {
                set x1 [expr {$x1 - $strip}]
            }
        }
        lappend blockages [list $x0 $y0 $x1 $y1]
    }
}

# Keep the band's outer rows off the macros
# Rows that touch a macro's port-0 edge count as part of the macro in the
# placement check. The halo is a routing corridor along each macro row, which
# also leaves room to reach the control pins.
lappend blockages [list $core_x0 $south_top $core_x1 [expr {$south_top + $band_halo}]]
lappend blockages [list $core_x0 [expr {$north_y0 - $band_halo}] $core_x1 $north_y0]
lappend blockages [list $core_x0 $core_y0 $core_x1 $south_y0]
lappend blockages [list $core_x0 $north_top $core_x1 $core_y1]
foreach box $blockages {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 0.01 && $y1 - $y0 > 0.01} {
        odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
}
puts "floorplan: [llength [$block getBlockages]] placement blockages"

# Rebuild rows over the band and the strips
# Rows stay on the core's site grid. Cut pieces under 14 um wide would get no
# tap, so none are made.
proc make_rows {name x0 y0 x1 y1} {
    set site [$::template_row getSite]
    set first_site [expr {int(ceil(($x0 - $::core_x0) / $::site_width - 1e-6))}]
    set last_site [expr {int(floor(($x1 - $::core_x0) / $::site_width + 1e-6))}]
    set first_row [expr {int(ceil(($y0 - $::core_y0) / $::row_height - 1e-6))}]
    set last_row [expr {int(floor(($y1 - $::core_y0) / $::row_height + 1e-6))}]
    set sites [expr {$last_site - $first_site}]
    if {$sites * $::site_width < 14.0} {
        return 0
    }
    for {set row $first_row} {$row < $last_row} {incr row} {
        set orient [expr {$row % 2 ? $::odd_orient : $::even_orient}]
        odb::dbRow_create $::block ${name}_$row $site \
            [to_dbu [expr {$::core_x0 + $first_site * $::site_width}]] \
            [to_dbu [expr {$::core_y0 + $row * $::row_height}]] \
            $orient HORIZONTAL $sites [to_dbu $::site_width]
    }
    return [expr {$sites * $::site_width * ($last_row - $first_row) * $::row_height}]
}
set old_rows [$block getRows]
set template_row [lindex $old_rows 0]
set even_orient [$template_row getOrient]
set odd_orient [expr {$even_orient eq "R0" ? "MX" : "R0"}]
set row_area [make_rows band $core_x0 [expr {$south_top + $band_halo}] $core_x1 [expr {$north_y0 - $band_halo}]]
foreach label [lsort [array names macro]] {
    set box [$macro($label) getBBox]
    set data_box [[$macro($label) findITerm dout0[0]] getBBox]
    set x0 [to_um [$box xMin]]
    set x1 [to_um [$box xMax]]
    if {abs([$data_box xMax] - [$box xMax]) < abs([$data_box xMin] - [$box xMin])} {
        set strip_box [list $x1 [to_um [$box yMin]] [expr {$x1 + $strip}] [to_um [$box yMax]]]
    } else {
        set strip_box [list [expr {$x0 - $strip}] [to_um [$box yMin]] $x0 [to_um [$box yMax]]]
    }
    set row_area [expr {$row_area + [make_rows strip_$label {*}$strip_box]}]
}
foreach row $old_rows {
    odb::dbRow_destroy $row
}

# Report utilization
set core_area [expr {$core_width * ($core_y1 - $core_y0)}]
set macro_area [expr {10 * $macro_width * $macro_height}]
set blocked_area 0.0
foreach box $blockages {
    lassign $box x0 y0 x1 y1
    set blocked_area [expr {$blocked_area + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}
set placeable_area [expr {$core_area - $macro_area - $blocked_area}]
puts [format "floorplan: placeable %.0f um2 (rows %.0f um2), utilization %.1f%%" \
    $placeable_area $row_area [expr {100.0 * $cell_area / $placeable_area}]]

# Reserve every fifth met4 track
source $kit_dir/rules/reserve_met4.tcl

# Insert taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 0 -halo_width_y 0

# Place the pins
# Pixel input enters the band from the west and RGB leaves it to the east.
# The AHB group sits at the mouth of the south wide channel with the test
# ports west of it, and the core clock and reset at the southwest corner.
source $kit_dir/rules/clock_layers.tcl
set band_low [expr {$south_top + 10}]
set band_high [expr {$north_y0 - 10}]
foreach segment $south_segments {
    lassign $segment kind x0 x1
    if {$kind eq "channel" && $x1 - $x0 > 150} {
        set mouth_x0 $x0
        set mouth_x1 $x1
    }
}
set west_channel_x1 [lindex $south_segments 0 2]
set_io_pin_constraint -pin_names {pix_in_valid pix_in_sof pix_in_eol pix_in_data*} \
    -region left:$band_low-$band_high -group -order
set_io_pin_constraint -pin_names {rgb_out_valid rgb_out_sof rgb_out_eol rgb_out_data*} \
    -region right:$band_low-$band_high -group -order
set_io_pin_constraint -pin_names {clk rst_n} \
    -region bottom:[expr {$core_x0 + 10}]-[expr {$west_channel_x1 - 10}]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in* scan_out*} \
    -region bottom:[expr {$mouth_x0 + 5}]-[expr {$mouth_x0 + 45}]
set_io_pin_constraint -pin_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*} \
    -region bottom:[expr {$mouth_x0 + 50}]-[expr {$mouth_x1 - 5}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
