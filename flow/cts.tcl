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

# Clock gates
# The wrappers and synthesis give every gate as ICGx1 in RVT. In LVT the same gate is about a fifth faster on
# route-7's loads, so each one becomes LVT here, and is sized by its load once the tree below it is built.
set gate_cell [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_cell
    }
}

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
set macro_advance 40.0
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

    # The timer does not count the SRAMs as registers, so their clock pins are added here. They are counted
    # macro_advance later than they are, so that the tree clocks them that much ahead of the registers: their
    # inputs need 50 ps of hold at every corner, and their outputs leave 218 ps after the edge.
    global macro_advance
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
                    dict set found $name [expr {[dict get $corners $corner] * 1e12 + $macro_advance}]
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

# Gate drive
# A gate that drives more than 6 fF takes the x2 cell, and more than 12 fF the x3.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [sta::find_net [[[$inst findITerm GCLK] getNet] getName]]
    set load [expr {[$net capacitance [sta::find_scene SS] max] * 1e15}]
    if {$load > 12.0} {
        $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    } elseif {$load > 6.0} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
    }
}
estimate_parasitics -placement

# Padding removal
# The builder pads every branch to its estimate of the deepest nest, and on route-7 it overshot by 100 to 130 ps:
# the FFT's subtree, the deepest, took 45 ps of padding and every other branch 180 to 375 ps, so the trim then raised
# the whole tree to the latest of them (630 ps at SS). Padding stages are taken out here, top down, as long as
# the latest group below each one stays at or above the latest that no removal can lower. The trim then
# balances from there.
proc pin_arrival {name} {
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    dict for {clock corners} $found {
        if {[dict exists $corners SS]} {
            return [expr {[dict get $corners SS] * 1e12}]
        }
    }
    error "no SS arrival at $name"
}

proc padding_delay {node} {
    lassign $node pin kind
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$kind ne "buffer" || ![string match delaybuf* $name]} {
        return 0.0
    }
    return [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}]
}

# The latest sink once every padding stage above it is gone, as {latency pin}
proc floor_latest {node} {
    lassign $node pin kind children sinks sink_pins
    set latest {-1e9 none}
    foreach entry $sink_pins {
        lassign $entry name latency
        if {$latency > [lindex $latest 0]} {
            set latest [list $latency $name]
        }
    }
    foreach child $children {
        lassign [floor_latest $child] latency name
        set latency [expr {$latency - [padding_delay $child]}]
        if {$latency > [lindex $latest 0]} {
            set latest [list $latency $name]
        }
    }
    return $latest
}

# A stage goes when the latest group below it stays within half a stage of the floor, since the trim then
# brings any sink that ends early back up.
proc removable_padding {node target shift} {
    lassign $node pin kind children sinks
    set found {}
    set delay [padding_delay $node]
    if {$delay > 0 && [latest_group $node 0.0] - $shift - $delay >= $target - $delay / 2.0} {
        lappend found [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set shift [expr {$shift + $delay}]
    }
    foreach child $children {
        set found [concat $found [removable_padding $child $target $shift]]
    }
    return $found
}

proc remove_buffer {name} {
    global block
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set removed 0
foreach root {clk pclk} {
    set latencies [sink_latencies SS]
    set tree [clock_node $root port [[$block findBTerm $root] getNet] $latencies]
    lassign [floor_latest $tree] floor floor_pin
    set stages [removable_padding $tree $floor 0.0]
    foreach name $stages {
        remove_buffer $name
    }
    incr removed [llength $stages]
    estimate_parasitics -placement
    puts [format "Clock: %s padding floor %.1f ps at %s, %d padding stages removed" $root $floor $floor_pin \
        [llength $stages]]
}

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

# Scan order by clock leaf
# The chains were stitched by placement before the tree existed, so neighbours in a chain often hang on
# different leaf nets, and on route-7 shift paths were about three quarters of the endpoints that needed hold
# buffers after the tree. Each chain keeps its flops and its first and last flops, and its interior is ordered again
# leaf net by leaf net, nearest leaf first and nearest flop within it, so most shift paths launch and capture on
# one leaf. A synchronizer's second stage stays right behind its first.
proc read_chains {file} {
    global block
    set chains {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
            dict set chains $chain clock $clock
            dict set chains $chain flops {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                error "scan flop $name is not in the database"
            }
            dict with chains $chain {
                lappend flops $inst
            }
        }
    }
    close $handle
    return $chains
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc first_stage {inst} {
    set source [source_flop [[$inst findITerm D] getNet]]
    return [expr {$source ne "" && [clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
}

set chains [read_chains $build_dir/scan_chains_placed.txt]
set moved 0
dict for {chain entry} $chains {
    set flops [dict get $entry flops]

    # Units of one flop, or a first stage with its second stage right behind it in the old order. The chain's
    # first and last units keep their places.
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set inst [lindex $flops $i]
        set next [lindex $flops [expr {$i + 1}]]
        if {$next ne "" && [first_stage $inst] && [source_flop [[$next findITerm D] getNet]] eq $inst} {
            lappend units [list $inst $next]
            incr i
        } else {
            lappend units [list $inst]
        }
    }

    # Groups by leaf net
    set order [lindex $units 0]
    set groups [dict create]
    foreach unit [lrange $units 1 end-1] {
        dict lappend groups [leaf_of [lindex $unit 0]] $unit
    }
    lassign [[lindex $order end] getLocation] px py
    while {[dict size $groups] > 0} {
        set leaves {}
        set places {}
        dict for {leaf members} $groups {
            foreach unit $members {
                lappend leaves $leaf
                lappend places [[lindex $unit 0] getLocation]
            }
        }
        set best [lindex $leaves [nearest $places $px $py]]
        set left [dict get $groups $best]
        dict unset groups $best
        while {[llength $left] > 0} {
            set pick [nearest [lmap unit $left {[lindex $unit 0] getLocation}] $px $py]
            set unit [lindex $left $pick]
            set left [lreplace $left $pick $pick]
            set order [concat $order $unit]
            lassign [[lindex $unit end] getLocation] px py
        }
    }
    if {[llength $units] > 1} {
        set order [concat $order [lindex $units end]]
    }
    if {[llength $order] != [llength $flops]} {
        error "chain $chain: [llength $order] flops after ordering, [llength $flops] before"
    }

    # Every first stage that had its second stage behind it still has
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
        set inst [lindex $flops $i]
        set next [lindex $flops [expr {$i + 1}]]
        if {[first_stage $inst] && [source_flop [[$next findITerm D] getNet]] eq $inst} {
            set at [lsearch -exact $order $inst]
            if {[lindex $order [expr {$at + 1}]] ne $next} {
                error "chain $chain: [$inst getName] is no longer followed by its second stage [$next getName]"
            }
        }
    }

    # Stitch the interior again
    for {set i 1} {$i < [llength $order]} {incr i} {
        set inst [lindex $order $i]
        set source [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne $source} {
            $iterm disconnect
            $iterm connect $source
            incr moved
        }
    }
    dict set chains $chain flops $order
}

# Chain list for the shift simulation
# Each SDFH has only QN, so the data inverts at every flop along a chain.
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Generated by flow/cts.tcl: chain, clock, length, then the flops from scan_in to scan_out"
dict for {chain entry} $chains {
    set order [dict get $entry flops]
    puts $chain_file "chain $chain [dict get $entry clock] [llength $order]"
    foreach inst $order {
        puts $chain_file "  [string map {\\ {}} [$inst getName]]"
    }
}
close $chain_file
puts "Scan: $moved scan inputs stitched again by clock leaf"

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
