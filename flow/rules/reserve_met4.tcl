# Reserved met4 tracks

# Obstruct track 0, 5, 10 and so on outside the macros
# The obstruction is the layer's minimum width, so the neighbouring tracks
# stay usable. Over a macro the track is cut out, since the SRAM's own met4
# lies there.
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set die [$block getDieArea]
set half_width 150
set reserved_pitch 4600
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

set obstructions 0
for {set x [expr {[$die xMin] + 460}]} {$x < [$die xMax]} {incr x $reserved_pitch} {
    set spans [list [list [$die yMin] [$die yMax]]]
    foreach box $macros {
        if {$x + $half_width <= [$box xMin] || $x - $half_width >= [$box xMax]} {
            continue
        }
        set kept {}
        foreach span $spans {
            lassign $span low high
            if {[$box yMin] > $low} {
                lappend kept [list $low [expr {min($high, [$box yMin])}]]
            }
            if {[$box yMax] < $high} {
                lappend kept [list [expr {max($low, [$box yMax])}] $high]
            }
        }
        set spans $kept
    }
    foreach span $spans {
        lassign $span low high
        if {$high > $low} {
            odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $low \
                [expr {$x + $half_width}] $high
            incr obstructions
        }
    }
}
puts "reserve_met4: $obstructions obstructions on reserved met4 tracks"
