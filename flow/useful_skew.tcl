# Useful skew for the last setup misses

# Hold back a group of registers behind a clock buffer
# The buffer goes in as a clkbuf_8, and one that drives more than 12
# registers then becomes a clkbuf_16, which repair does not take itself.
# Returns the master of the buffer.
proc clock_holdback {pins location name} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
        -location $location -buffer_name $name -net_name ${name}_net]
    set pin [lindex $pins 0]
    set iterm [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    set cell clkbuf_8
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [llength $pins] > 12} {
            set cell clkbuf_16
            [$other getInst] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        }
    }
    return $cell
}

# Delay the clocks of late captures
# A register that misses setup at the slow corner, while the paths that it
# launches and every hold or removal check at its inputs have room, gets a
# clock buffer of its own in front of its clock pin, so its capture edge
# comes later. Registers on one leaf net share the buffer. The misses that
# sizing cannot mend come from the spread of the derated insertion delay
# between gated branches, which this gives back. A scan input whose hold
# would be too short gets a delay cell of its own, since the shift runs at
# 50 ns. Returns a list with one entry for each inserted cell.
# Tell whether a register reaches a port through buffers alone
proc port_register {inst} {
    set nets {}
    foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {[llength [get_ports -quiet -of_objects $net]] > 0} {
                return 1
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                set cell [get_cells -of_objects $pin]
                if {![string match *buf* [get_property $cell ref_name]]} {
                    continue
                }
                foreach other [get_pins -of_objects $cell -filter "direction != internal"] {
                    set other_net [get_nets -quiet -of_objects $other]
                    if {$other_net ne "" && $other_net ni $nets} {
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

proc delay_late_captures {margin} {
    set groups [dict create]
    set scan_pads {}

    # Find the earliest clock pin
    # The delayed pin must stay inside the 0.6 ns skew budget of the clock
    # tree, counted from the earliest sink with the buffer's own delay.
    set earliest 1e9
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < $earliest} {
            set earliest $arrival
        }
    }
    set skew_budget [flow_env CLOCK_SKEW_BUDGET 0.6]
    set buffer_delay 0.35
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
            -group_path_count 500 -endpoint_path_count 1] {
        if {![$path_end is_check]} {
            continue
        }
        set inst [get_cells -of_objects [$path_end pin]]
        set name [get_full_name $inst]
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set need [expr {$margin - [$path_end slack] * 1e9}]

        # Leave port registers alone, since their clock arrival sets the
        # port budgets
        if {[port_register $inst]} {
            puts "useful skew: $name is a port register"
            continue
        }

        # Keep the skew inside its budget
        set skew_room [expr {$earliest + $skew_budget - [get_property $clock_pin arrival_max_rise] - $buffer_delay}]
        if {$skew_room < 0} {
            puts [format "useful skew: %s would take the clock skew over %.2f ns" $name $skew_budget]
            continue
        }

        # Measure the room on both sides
        set room 1e9
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 1e9} {
                set room [expr {min($room, $slack - $margin)}]
            }
        }
        set scan_hold 1e9
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {$pin eq $clock_pin} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack >= 1e9} {
                continue
            }
            if {[get_property $pin lib_pin_name] eq "SCD"} {
                set scan_hold [expr {$slack - $margin}]
                set scan_pin $pin
            } else {
                set room [expr {min($room, $slack - $margin)}]
            }
        }
        if {$room < $need} {
            puts [format "useful skew: %s needs %.3f ns, has %.3f" $name $need $room]
            continue
        }
        if {$scan_hold < $need} {
            lappend scan_pads $scan_pin
        }

        # Group by leaf net
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend groups $net $clock_pin
    }

    # Pad the scan inputs
    set buffers {}
    foreach pin $scan_pads {
        lappend buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
            -load_pins [list $pin] -buffer_name scan_hold -net_name scan_hold_net]
        puts "useful skew: [get_full_name $pin] behind a delay cell"
    }

    # Insert one buffer per group, at its registers' centroid
    # A clkbuf_8 keeps the clock-pin slew under 150 ps at the typical corner
    # on up to 12 registers, where a clkbuf_2 on five reached 313 ps; more
    # registers get a clkbuf_16.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    dict for {net pins} $groups {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
        set cell [clock_holdback $pins $location skew_buffer]
        lappend buffers $cell
        puts "useful skew: $count clock pins of $net behind a $cell"
    }
    return $buffers
}

# Hold back the earliest clock sinks
# The lightest tap and leaves of the scripted tree bring a few registers in
# up to 0.74 ns before the latest (trial 11f), which is all of the skew miss.
# Registers that arrive more than the budget before the latest get a clock
# buffer of their own in front of their clock pins, one for each leaf net.
# It is a clkbuf_8 on up to 12 registers and a clkbuf_16 on more, because a
# clkbuf_2 on 16 registers reached 342 ps of clock-pin slew at the typical
# corner (run 12 trial) and a clkbuf_8 on 21 to 24 reached 150 to 195 ps
# (run 12).
# Port registers are left alone, since their arrival sets the port budgets.
# Clock nets are held from repair, so the hold is lifted for the insertion.
# Returns a list with one entry for each inserted cell.
proc delay_early_sinks {budget} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[get_property $pin lib_pin_name] eq "clk1"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals [list $pin $arrival]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    foreach entry $arrivals {
        if {[lindex $entry 1] == $latest} {
            puts [format "clock skew: latest clock pin %s at %.3f ns" [get_full_name [lindex $entry 0]] $latest]
            break
        }
    }
    set groups [dict create]
    foreach entry $arrivals {
        lassign $entry pin arrival
        if {$arrival >= $latest - $budget} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[port_register $inst]} {
            puts "clock skew: [get_full_name $inst] is a port register"
            continue
        }
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    # The hold-back serves a few early registers. Where most of the tree is
    # early, the latest sinks are the fault, and holding back the rest would
    # only crowd the rows (trial 13a), so nothing is held back.
    set early [tcl::mathop::+ 0 {*}[lmap pins [dict values $groups] {llength $pins}]]
    if {$early > 0.2 * [llength $arrivals]} {
        puts "clock skew: $early of [llength $arrivals] clock pins arrive over $budget ns before the latest, more than a fifth; none held back"
        return {}
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffers {}
    dict for {net pins} $groups {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
        set db_net [$::block findNet $net]
        set held [$db_net isDoNotTouch]
        $db_net setDoNotTouch 0
        set cell [clock_holdback $pins $location early_hold]
        lappend buffers $cell
        $db_net setDoNotTouch $held
        puts [format "clock skew: %d clock pins of %s behind a %s" $count $net $cell]
    }
    return $buffers
}
