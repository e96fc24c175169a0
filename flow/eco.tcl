# Hold ECO on the routed database by threshold-voltage swaps
# A cell of another flavour has the same footprint and pins, so the swaps need no routing. Each remaining hold
# miss slows the cell nearest its endpoint that still has setup slack to spare, one flavour at a time (SLVT to
# LVT to RVT), and timing is updated after each pass.

set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_design $build_dir/9_route.odb
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
foreach corner $stage_corners {
    read_spef -corner $corner $build_dir/9_eco.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Slower flavour of a master, or nothing
proc slower_master {master} {
    global db
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
        return ""
    }
    set next [expr {$vt eq "SL" ? "L" : "R"}]
    set found [$db findMaster $base$next]
    return [expr {$found eq "NULL" ? "" : $found}]
}

# Setup slack kept on a swapped cell's output, in ps
set setup_reserve 25.0
# Hold is repaired to 6 ps at FF, not to zero, because the top's flat timing reads hold inside a block 4 to 6 ps
# worse than the block alone.
set hold_target 6.0

# Sign-off takes each port budget from the register nearest the mean clock arrival, chosen in a session of one
# corner, while this session loads SS and FF and may choose another. On route-3 that moved apb_addr[3] to
# apb.index_held[1] from -3.3 ps in sign-off to +11.0 ps here, so paths from input ports are repaired to 20 ps.
set port_hold_target 20.0
set swapped 0
set swaps {}
for {set pass 0} {$pass < 8} {incr pass} {
    # The pins are taken from each query before the next, because a timing query can free the paths.
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 \
            -endpoint_path_count 1] {
        lappend paths [lrange [[$path_end path] pins] 1 end]
    }
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -slack_max $port_hold_target \
            -group_path_count 1000 -endpoint_path_count 1] {
        lappend paths [lrange [[$path_end path] pins] 1 end]
    }
    if {[llength $paths] == 0} {
        break
    }
    set chosen [dict create]
    foreach pins $paths {
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                break
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [string match *DF* $master]} {
                break
            }
            if {![$iterm isOutputSignal] || [dict exists $chosen [$inst getName]]} {
                continue
            }
            if {[slower_master $master] eq "" || [get_property $pin slack_max] < $setup_reserve} {
                continue
            }
            dict set chosen [$inst getName] $inst
            break
        }
    }
    dict for {name inst} $chosen {
        set to [slower_master [[$inst getMaster] getName]]
        lappend swaps [list $name [$to getName]]
        $inst swapMaster $to
        incr swapped
    }
    puts "ECO: pass $pass, [llength $paths] hold paths under $hold_target ps (ports $port_hold_target ps), [dict size $chosen] cells slowed"
    if {[dict size $chosen] == 0} {
        break
    }
}
puts "ECO: $swapped swaps"

# The swaps are written as a list and applied by flow/eco_apply.tcl to the routed database as read, because
# extraction here dropped the router's patches, and a database written from this session would lose them.
set out [open $build_dir/9_eco_swaps.txt w]
foreach swap $swaps {
    puts $out $swap
}
close $out
