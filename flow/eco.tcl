# Hold ECO on the routed database by threshold-voltage swaps
# A cell of another flavour has the same footprint and pins, so the swaps need no routing. Each remaining hold
# miss slows the cell nearest its endpoint that still has setup slack to spare, one flavour at a time (SLVT to
# LVT to RVT), and timing is updated after each pass.

set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl

# Extracted parasitics, read before the constraints so that the port budgets count from the register that
# sign-off takes
load_design $build_dir/9_route.odb {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/9_eco.spef
    foreach corner $stage_corners {
        read_spef -corner $corner $build_dir/9_eco.spef
    }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set db [ord::get_db]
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

# Port budgets
# Sign-off takes each port budget from the register nearest the mean clock arrival in a session of one corner,
# while this session loads SS and FF and takes the register nearest the mean at both. For each clock and corner,
# the offset between the two registers is measured here, and paths from input ports are repaired at each corner
# to the hold target plus that offset, so that they meet the target as sign-off times them.
proc corner_references {} {
    set offsets [dict create]
    foreach clock {clk pclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set ours [lindex [at_mean_arrival $clock] 3]
        set ours_times [dict get [::clock_arrival::at_vertex [lindex [$ours vertices] 0] rise 1] $clock]
        dict for {corner mean} $means {
            set best ""
            dict for {pin corners} $pins {
                set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $rising $clock $corner]} {
                    continue
                }
                set time [dict get $rising $clock $corner]
                set off [expr {abs($time - $mean)}]
                if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0]
                        && [sta::get_full_name $pin] < [lindex $best 1])} {
                    set best [list $off [sta::get_full_name $pin] $time]
                }
            }
            if {$best eq ""} {
                error "ECO: no rising register of $clock at $corner"
            }
            set offset [sta::time_sta_ui [expr {[dict get $ours_times $corner] - [lindex $best 2]}]]
            dict set offsets $clock $corner $offset
            puts [format "ECO: %s at %s: reference %s here, %s alone, %.2f ps apart" $clock $corner \
                [sta::get_full_name $ours] [lindex $best 1] $offset]
        }
    }
    return $offsets
}
set offsets [corner_references]
# Input ports by the clock of their budget
set port_clocks [dict create clk {} pclk {}]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk pclk rst_n presetn scan_en test_mode}} {
        continue
    }
    if {[regexp {^(apb_|scan_in\[7\])} $name]} {
        dict lappend port_clocks pclk $port
    } else {
        dict lappend port_clocks clk $port
    }
}
# A later reference register in sign-off makes input setup worse there by the same offset.
set setup_reserve_ports $setup_reserve
dict for {clock corners} $offsets {
    set setup_reserve_ports [expr {max($setup_reserve_ports, $setup_reserve - [dict get $corners SS])}]
}
set setup_reserve $setup_reserve_ports
puts [format "ECO: setup reserve %.1f ps" $setup_reserve]

set swapped 0
set swaps {}
for {set pass 0} {$pass < 8} {incr pass} {
    # The pins are taken from each query before the next, because a timing query can free the paths.
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 \
            -endpoint_path_count 1] {
        lappend paths [lrange [[$path_end path] pins] 1 end]
    }
    dict for {clock ports} $port_clocks {
        foreach corner $stage_corners {
            set target [expr {$hold_target + max(0.0, [dict get $offsets $clock $corner])}]
            foreach path_end [find_timing_paths -from $ports -path_delay min -corner $corner -slack_max $target \
                    -group_path_count 1000 -endpoint_path_count 1] {
                lappend paths [lrange [[$path_end path] pins] 1 end]
            }
        }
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
            if {![$iterm isOutputSignal] || [dict exists $chosen [$inst getName]] || [$inst isDoNotTouch]} {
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
    puts "ECO: pass $pass, [llength $paths] hold paths under $hold_target ps (ports with their offsets), [dict size $chosen] cells slowed"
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
