# Scan flop swap

# Replace every flip-flop by its scan twin
# The twin keeps the instance name and every connection. Its scan data input
# is left open for the stitching after global placement, and its scan enable
# joins scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(e?)df([a-z]+)_([0-9]+)$} $name -> enable kind drive]} {
        continue
    }
    set prefix [expr {$enable eq "e" ? "se" : "s"}]
    set twin [$db findMaster sky130_fd_sc_hd__${prefix}df${kind}_$drive]
    if {$twin eq "NULL"} {
        set twin [$db findMaster sky130_fd_sc_hd__${prefix}df${kind}_1]
    }
    if {$twin eq "NULL"} {
        puts "scan_swap: no scan twin for [$inst getName] ($name)"
        incr kept
        continue
    }

    # Rebuild the instance on the twin
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set origin [$inst getOrigin]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    $inst setOrigin {*}$origin
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept left without a scan twin"
if {$kept > 0} {
    error "scan_swap: $kept flops have no scan twin"
}
