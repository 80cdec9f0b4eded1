# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

# Find the clock root of a flop
# Walk back from the clock pin through clock gates and buffers to a port.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        set input "NULL"
        foreach pin {CLK A} {
            set input [$gate findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Sort scan flops by clock domain
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }

    # Leave the spare flops off the chains
    # A metal-only fix that uses one joins it to the nearest chain.
    if {[string match spare_g* [$inst getName]]} {
        continue
    }
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}
set core_flops [dict get $domains clk]
set fabric_flops [dict get $domains hclk]
puts "scan_stitch: [llength $core_flops] flops on clk, [llength $fabric_flops] on hclk"

# Order flops by location
# Flops are cut into columns of equal count by x, and each column is walked
# up and down in bands 20 um high, so that every chain stays local.
proc location_order {flops columns} {
    set by_x {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend by_x [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    set chains {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $total / $columns}]
        set last [expr {($column + 1) * $total / $columns - 1}]
        set banded {}
        foreach item [lrange $by_x $first $last] {
            lassign $item x y inst
            set band [expr {$y / 20000}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend banded [list $band $key $inst]
        }
        set banded [lsort -integer -index 1 $banded]
        set banded [lsort -integer -index 0 $banded]
        set chain {}
        foreach item $banded {
            lappend chain [lindex $item 2]
        }
        lappend chains $chain
    }
    return $chains
}
set chains [location_order $core_flops [expr {$chain_count - 1}]]
lappend chains [lindex [location_order $fabric_flops 1] 0]

# Keep synchronizer first stages off the chain ends
# A first stage can go metastable, so the flop after it in the chain takes
# its place at the end.
proc synchronizer_first_stage {inst} {
    return [regexp {(^|[./])stage1(\$|$)} [$inst getName]]
}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [synchronizer_first_stage [lindex $chain $position]]} {
        incr position -1
    }
    if {$position < [llength $chain] - 1} {
        set tail [lindex $chain $position]
        set chain [linsert [lreplace $chain $position $position] end $tail]
        lset chains $index $chain
    }
}

# Connect each chain
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Q_N]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[incr ::scan_net_count]"]
        $iterm connect $net
    }
    return $net
}
# Remove a net with no load, and the logic that only drove it
# The tie-offs of the scan outputs (a tie cell and a buffer for each port)
# are left with nothing to drive once the ports move to the chains.
proc sweep_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        set inputs {}
        set busy 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set busy 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        if {$busy} {
            continue
        }
        puts "scan_stitch: removed [$inst getName] ([$master getName])"
        odb::dbInst_destroy $inst
        foreach other [lsort -unique $inputs] {
            sweep_dead_net $other
        }
    }
}
set scan_net_count 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set output_port [$block findBTerm "scan_out\[$index\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $input_port connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # Move the output port off its tie-off
    set old_net [$output_port getNet]
    $output_port disconnect
    if {$old_net ne "NULL"} {
        sweep_dead_net $old_net
    }
    $output_port connect $net
    lappend lengths [llength $chain]
    puts "scan_stitch: chain $index, [llength $chain] flops, ends on [[lindex $chain end] getName]"
}

# Check balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan_stitch: chains of %d to %d flops, spread %.1f%%" $shortest $longest $spread]
