# Spare cell edit for STATUS.ERROR

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set kit_dir [flow_env KIT_DIR build/kit]
set eco_build [flow_env ECO_BUILD build/eco/status_error]
set start_def [flow_env ECO_START_DEF build/flow/eco.def]
set table [flow_env ECO_TABLE $eco_build/spare_map.csv]
set_thread_count [flow_env PNR_THREADS 8]

# Read the released layout
read_lef $kit_dir/lef/sky130_fd_sc_hd.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $start_def
set block [ord::get_db_block]

proc fail {message} {
    puts "status_error edit: FAIL: $message"
    exit 1
}

# Names in the table are plain, and the DEF escapes brackets
proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc tie_net_of {inst} {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    return [find_net ${group}_lo]
}

set changed [dict create]
proc mark {net} {
    dict set ::changed [$net getName] 1
}

# Read the table
set handle [open $table]
set rows {}
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "spare,*" $line]} {
        continue
    }
    lappend rows [split $line ","]
}
close $handle
if {[llength $rows] == 0} {
    fail "$table has no row"
}

# Rewire each row's cell
foreach row $rows {
    lassign $row name function inputs output
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne "sky130_fd_sc_hd__$function"} {
        fail "$name is a $master, not a $function"
    }
    set spare [string match spare_g* $name]

    foreach connection [split $inputs " "] {
        lassign [split $connection "="] pin net_name
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$spare && ($old eq "NULL" || [$old getName] ne [[tie_net_of $inst] getName])} {
            fail "$name/$pin is not on its group's tie net, so the spare is taken"
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_* $net_name]} {
                fail "no net $net_name"
            }
            set net [odb::dbNet_create $block $net_name]
        }
        if {$old ne "NULL"} {
            mark $old
            $iterm disconnect
        }
        $iterm connect $net
        mark $net
        puts "status_error edit: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
    }

    lassign [split $output "="] pin net_name
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$spare} {
        if {$old ne "NULL"} {
            fail "$name/$pin already drives [$old getName]"
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $iterm connect $net
        mark $net
        puts "status_error edit: $name/$pin drives [$net getName]"
    } elseif {$old eq "NULL" || ([$old getName] ne $net_name && [$old getName] ne [string map {[ \\[ ] \\]} $net_name])} {
        fail "$name/$pin is not on $net_name"
    }
}

# Take the wires off every net whose pins changed
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "status_error edit: changed net $name, [llength [$net getITerms]] pins"
}
set handle [open $eco_build/changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle

write_def $eco_build/edited.def
puts "status_error edit: [dict size $changed] nets changed, wrote $eco_build/edited.def"
