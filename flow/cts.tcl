# Clock tree, post-tree repair and legalization

# Setup is repaired at the slow corner and hold at the fast one.
set stage_corners {SS FF}
source flow/setup.tcl
load_design $build_dir/6_detail.odb
set block [ord::get_db_block]
source flow/canonical_order.tcl
set stage_names [canonical_names $block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Test inputs
# Scan enable and test mode stay free, so that the shift paths and the gated clocks in test are timed as well.
unset_case_analysis [get_ports {scan_en test_mode}]

# Clock pins
# A pin placed at y = 0 is centred on the die edge, half outside it, so both clock pins move up by half their
# length. Pins already inside keep their place.
foreach name {clk pclk} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {[$box yMin] < 0} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMax] - [$box yMin]) / 2.0 / $dbu}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    }
}

# SRAM clock pins
# The tree builder puts macros on the tree of the clock gates, which arrives well ahead of the registers around
# them, and a gate that drives the ring directly leaves a slow edge at its pin. Each clock net of an SRAM gets a
# buffer of its own beside the pins instead, so the builder balances that buffer as a gated branch.
proc macro_clock_buffer {inst} {
    global block dbu
    set by_net [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && $net ne "NULL"} {
            dict lappend by_net [$net getName] $iterm
        }
    }
    set index 0
    dict for {root_name pins} $by_net {
        set root [$block findNet $root_name]
        set name [string map {.macro {}} [$inst getName]].clock
        if {[dict size $by_net] > 1} {
            append name $index
        }
        incr index
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net

        # Beside the pins, outside the macro halo
        lassign [[lindex $pins 0] getAvgXY] found x y
        set box [$inst getBBox]
        set outside [expr {round(3.0 * $dbu)}]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set x [expr {[$box xMin] - $outside - [[$buffer getMaster] getWidth]}]
        } else {
            set x [expr {[$box xMax] + $outside}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "Clock: [$inst getName] on its own buffer from $root_name ([llength $pins] pins)"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        macro_clock_buffer $inst
    }
}
detailed_placement
estimate_parasitics -placement

# Tree
# LVT BUFx12 for the branches, with wires estimated on M5 as routed. The builder pads the shallower gated
# branches and the free registers' tree with delay buffers to the deepest nest (unit gate, then word gates). Built without that
# padding (-no_insertion_delay), the tree reached 496 ps instead of 652 at SS and needed 402 hold buffers instead
# of 4,400, but the trim then took 1,524 stages, against 281 stages and delay buffers here, mostly ahead of gates
# that never stop. That cost 8.8 mW of clock power, too much for the partial-load limit.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# Long leaf wires
# The free registers (unit resets, reset synchronizers) are few and spread over the die, and the builder hangs
# them on leaf nets up to 100 um long, whose far ends exceed 60 ps of slew. Those wires are buffered here, and the
# trim below balances the new stages with the rest.
repair_clock_nets -max_wire_length 40

# Delay stages
# The builder's delay buffers are BUFx12 in chains, where each drives one buffer input. A BUFx4 there has about
# the same delay at a third of the power, and these stages never stop, so each one that drives a single buffer is
# swapped. The trim below measures the tree again after the swap. Route-3, with BUFx12 stages, read 60.5% at
# partial load on its global route (limit 60%); with BUFx4 stages the same placement read 59.2%, since the tree
# above the gates fell from 2.13 to 1.34 mW.
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set loads [lsearch -all -inline -not -exact [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? "" : [[[$iterm getInst] getMaster] getName]}
    }] ""]
    if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} {
        $inst swapMaster $delay_cell
        incr swapped
    }
}
puts "Clock: $swapped delay buffers swapped to [$delay_cell getName]"

# Skew trim
# The builder balances gated branches against free ones only coarsely, so every branch is brought up to the
# latest group at the slow corner by BUFx4 stages in front of its gate or buffer. A group is a set of sinks whose
# arrivals lie within trim_spread, and no branch is ever made faster. Registers that share a net with later
# branches, such as the unit resets on the free tree, get stages of their own.
set trim_spread 10.0
set trim_stage 25.0
set trim_cell BUFx4_ASAP7_75t_L
set trim_count 0

proc clock_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return gate
    }
    if {[regexp {^(BUF|INV)} $master]} {
        return buffer
    }
    return sink
}

# Sink latencies at one corner in ps, SRAM clock pins included, keyed by pin name
proc sink_latencies {corner} {
    global block
    set found [dict create]
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                dict set found [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
            }
        }
    }

    # The timer does not count the SRAMs as registers, so their clock pins are added here.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set vertex [lindex [[get_pins $name] vertices] 0]
            dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
                if {[dict exists $corners $corner]} {
                    dict set found $name [expr {[dict get $corners $corner] * 1e12}]
                }
            }
        }
    }
    return $found
}

# Clock network below a net, as {pin kind children sinks}
# The children are the buffers and gates that the net drives, and the sinks the latencies of its own registers.
proc clock_node {pin_name kind net latencies} {
    set children {}
    set sinks {}
    set sink_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set kind_here [clock_kind $inst]
        if {$kind_here eq "sink"} {
            set key [string map {\\ {}} $name]
            if {[dict exists $latencies $key]} {
                lappend sinks [dict get $latencies $key]
                lappend sink_pins [list $name [dict get $latencies $key]]
            }
            continue
        }
        set output [[$inst findITerm [expr {$kind_here eq "gate" ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
            lappend children [clock_node $name $kind_here $output $latencies]
        }
    }
    return [list $pin_name $kind $children $sinks $sink_pins]
}

proc subtree_sinks {node} {
    lassign $node pin kind children sinks
    foreach child $children {
        set sinks [concat $sinks [subtree_sinks $child]]
    }
    return $sinks
}

proc spread_of {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean of the latest group in a subtree, or -1 when it holds no sink
proc latest_group {node spread} {
    lassign $node pin kind children sinks
    set all [subtree_sinks $node]
    if {[llength $all] == 0} {
        return -1
    }
    if {[spread_of $all] <= $spread || [llength $children] == 0} {
        return [mean_of $all]
    }
    set latest -1
    if {[llength $sinks] > 0} {
        set latest [mean_of $sinks]
    }
    foreach child $children {
        set latest [expr {max($latest, [latest_group $child $spread])}]
    }
    return $latest
}

# Delays to insert, top down
# Each node takes what brings the latest group below it to the target, less what its parents already added.
proc trim_plan {node target spread shift depth} {
    lassign $node pin kind children sinks
    set latest [latest_group $node $spread]
    if {$latest < 0} {
        return {}
    }
    set plan {}
    set delay [expr {$target - $latest - $shift}]
    if {$depth > 0 && $delay > 0} {
        lappend plan [list $pin $delay]
        set shift [expr {$shift + $delay}]
    }
    if {[spread_of [subtree_sinks $node]] > $spread} {
        foreach child $children {
            set plan [concat $plan [trim_plan $child $target $spread $shift [expr {$depth + 1}]]]
        }

        # Registers that share a net with later branches get stages of their own.
        foreach entry [lindex $node 4] {
            lassign $entry sink_pin latency
            set delay [expr {$target - $latency - $shift}]
            if {$delay > 0} {
                lappend plan [list $sink_pin $delay]
            }
        }
    }
    return $plan
}

# Stages in front of a pin
proc insert_stages {pin_name count} {
    global block trim_count trim_cell
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    set master [[ord::get_db] findMaster $trim_cell]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        incr trim_count
        set buffer [odb::dbInst_create $block $master clock_trim_$trim_count]
        set stage_net [odb::dbNet_create $block clock_trim_net_$trim_count]
        $stage_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $stage_net
        $iterm connect $stage_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $stage_net
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trim_roots {clk pclk}
foreach root $trim_roots {
    set target($root) -1
}
for {set pass 0} {$pass < 2} {incr pass} {
    set latencies [sink_latencies SS]
    foreach root $trim_roots {
        set tree [clock_node $root port [[$block findBTerm $root] getNet] $latencies]
        set sinks [subtree_sinks $tree]
        if {$target($root) < 0} {
            set target($root) [latest_group $tree $trim_spread]
        }
        set stages 0
        foreach entry [trim_plan $tree $target($root) $trim_spread 0 0] {
            lassign $entry pin delay
            set count [expr {round($delay / $trim_stage)}]
            if {$count > 0} {
                insert_stages $pin $count
                incr stages $count
            }
        }
        puts [format "Clock: %s pass %d, sinks %.1f to %.1f ps against a target of %.1f, %d stages added" \
            $root $pass [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] $target($root) $stages]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Constraints with the tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
detailed_placement

tee -file $build_dir/reports/7_clock.rpt -quiet {report_clock_skew -setup -digits 1}
tee -file $build_dir/reports/7_clock.rpt -append -quiet {report_clock_skew -hold -digits 1}
tee -file $build_dir/reports/7_clock.rpt -append -quiet {report_clock_latency -digits 1}
puts [exec cat $build_dir/reports/7_clock.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/7_tree.odb

# Repair
# Setup at the slow corner, then hold at the fast one with a margin for the routed wires.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
# The mirroring pass that follows the tree runs at the start of the global route stage instead, on the
# database as read: run here, after the repairs in the same session, it mirrored a different one of some
# 16,500 cells in different runs of the same input, and on the database as read it repeated (runs/14).
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_stage 7_cts
canonical_order $block $stage_names
write_db $build_dir/7_cts.odb
