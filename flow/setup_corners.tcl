# Two-corner setup for the stages after placement

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_build [flow_env FLOW_BUILD build/flow]
set kit_dir [flow_env KIT_DIR build/kit]
set design_top [flow_env DESIGN_TOP nr_demosaic]
set sdc_func [flow_env SDC_FUNC constraints/func.sdc]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $flow_build

set_thread_count [flow_env PNR_THREADS 8]

# Read both corners
# Setup is repaired at the slow corner and hold at the fast one. The SRAM
# has a typical view only, which serves both (the constraints derate it).
# Corners must exist before any library is read, so these stages do not
# use the placement setup.
define_corners slow fast
read_liberty -corner slow $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib
read_liberty -corner fast $kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib

# Read the previous stage
read_db $flow_build/$previous_stage.odb
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built [expr {$previous_stage ne "place"}]
}
read_sdc $sdc_func
source $kit_dir/setRC.tcl


# Keep cells out of use
# Probe cells carry metal on every layer, and the low-power cells need
# supplies that this block does not have. The NPC of and2_0 steps out on one
# side and breaks npc.2 beside some neighbours, so no repair step may use it.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*_16 sky130_fd_sc_hd__and2_0}

# Rules kept outside the database
# The tie cells keep the padding that placement gave them against npc.2.
source $kit_dir/rules/clock_layers.tcl
source $kit_dir/rules/padding.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Find the clock trunk nets
# A trunk net runs from a clock port, a tree buffer or a clock gate's output
# to tree buffers and clock gates alone, since a gate passes the clock on as a
# buffer does. Nets that reach a register or macro clock pin are leaves.
# Trunks must stay on met3 and met4 apart from pin landings.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk hclk} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    set trunks {}
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf|bufbuf)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                # A clock gate passes the clock on as a buffer does
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend pending $gated
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend trunks [$net getName]
        }
    }
    return $trunks
}

# Find the tie nets into the SRAMs
# The port-1 pins (csb1, clk1, addr1) lie on the macros' back faces, about
# 418 um from the strip that holds their tie cells, clk1 and addr1 on met4.
# Routed with met4 legs, the nets into clk1 of u_raw_lines.u_line2 and
# u_dm_lines.u_line1 broke the met4 side-area ratio in the sign-off's
# antenna check (1,308 and 1,178 against 400, run 15): the diode beside
# each tie cell reached the leg at the pin only through a second met4 leg,
# and that check gave it no credit, while the router's own check counted
# it. Held to met1 to met3, such a net lands on its met4 pin with one via,
# and the same check then reads a met4 ratio of 0.03 (trial 15h).
proc macro_tie_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set tie 0
        set macro 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
                set tie 1
            } elseif {[$master isBlock] && [$iterm isInputSignal]} {
                set macro 1
            }
        }
        if {$tie && $macro} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::flow_build/$stage.odb
    write_def $::flow_build/$stage.def
    puts "saved $::flow_build/$stage.odb and .def"
}

# Report timing at both corners
# Setup is judged at the slow corner and hold at the fast one.
proc report_corners {stage file} {
    set setup [worst_slack -max -corner slow]
    set setup_total [total_negative_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set hold_total [total_negative_slack -min -corner fast]
    set handle [open $file w]
    puts $handle [format "slow setup worst slack %.3f ns, total negative slack %.3f ns" $setup $setup_total]
    puts $handle [format "fast hold worst slack %.3f ns, total negative slack %.3f ns" $hold $hold_total]
    close $handle
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded >> $file
    report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded >> $file
    puts [format "%s: slow setup %.3f ns (TNS %.3f), fast hold %.3f ns (TNS %.3f)" \
        $stage $setup $setup_total $hold $hold_total]
}
