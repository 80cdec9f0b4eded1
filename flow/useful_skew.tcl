# Useful skew for the last setup misses

# Delay the clocks of late captures
# A register that misses setup at the slow corner, while the paths that it
# launches and every hold or removal check at its inputs have room, gets a
# clock buffer of its own in front of its clock pin, so its capture edge
# comes later. Registers on one leaf net share the buffer. The misses that
# sizing cannot mend come from the spread of the derated insertion delay
# between gated branches, which this gives back. A scan input whose hold
# would be too short gets a delay cell of its own, since the shift runs at
# 50 ns. Returns the new cells.
proc delay_late_captures {margin} {
    set groups [dict create]
    set scan_pads {}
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

    # Insert one buffer per group
    dict for {net pins} $groups {
        set cell [expr {[llength $pins] > 8 ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_2"}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
            -buffer_name skew_buffer -net_name skew_net]
        lappend buffers $buffer
        puts "useful skew: [llength $pins] clock pins of $net behind $cell"
    }
    return $buffers
}
