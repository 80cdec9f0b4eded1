# Routing tracks

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Rebuild the met4 x pattern without every fifth track
# Four patterns at five pitches each leave track 0, 5, 10 and so on out.
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set die [$block getDieArea]
set grid [$block findTrackGrid $met4]
set y_origin [lindex [$grid getGridPatternY 0] 0]
set y_count [lindex [$grid getGridPatternY 0] 1]
set y_step [lindex [$grid getGridPatternY 0] 2]
odb::dbTrackGrid_destroy $grid

set pitch 920
set reserved_pitch [expr {5 * $pitch}]
set first [expr {[$die xMin] + 460}]
set grid [odb::dbTrackGrid_create $block $met4]
foreach index {1 2 3 4} {
    set origin [expr {$first + $index * $pitch}]
    set count [expr {([$die xMax] - $origin) / $reserved_pitch + 1}]
    $grid addGridPatternX $origin $count $reserved_pitch
}
$grid addGridPatternY $y_origin $y_count $y_step
