# Scan chains stitched by placement
# Sourced by the placement stage after the first global placement, with the database loaded.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk pclk}} {
        error "scan flop [$inst getName] has no clock from clk or pclk"
    }
    dict set domain $inst $clock
    lappend flops $inst
}

# Synchronizer stages
# A flop whose data comes straight from a flop of the other clock is treated as a first stage, and held words
# captured behind a clock gate look the same. Its second stage, if any, follows it in the chain, so a first
# stage drives nothing but its synchronizer. No first stage ends a chain.
set source_of [dict create]
set first_stage [dict create]
foreach inst $flops {
    set source [source_flop [[$inst findITerm D] getNet]]
    dict set source_of $inst $source
    if {$source ne "" && [dict get $domain $source] ne [dict get $domain $inst]} {
        dict set first_stage $inst 1
    }
}
set second_of [dict create]
set second_stage [dict create]
foreach inst $flops {
    set source [dict get $source_of $inst]
    if {$source ne "" && [dict exists $first_stage $source] && ![dict exists $second_of $source]
            && [dict get $domain $source] eq [dict get $domain $inst] && ![dict exists $first_stage $inst]} {
        dict set second_of $source $inst
        dict set second_stage $inst 1
    }
}
puts "Scan: [llength $flops] flops, [dict size $first_stage] fed straight from the other clock"

# Chains per clock
# Chains 0 to 6 take the clk flops and chain 7 the pclk flops, as the shift constraints state.
set chain_clock {clk clk clk clk clk clk clk pclk}
if {[llength $chain_clock] != $scan_chains} {
    error "chain clocks do not match $scan_chains chains"
}

# Order
# A domain is split into groups along a serpentine over the die, in eight bands from south to north. Each group
# is then ordered by nearest neighbour, starting from the flop closest to its scan_in pin.
set die [$block getDieArea]
set band [expr {([$die yMax] - [$die yMin]) / 8}]
foreach clock {clk pclk} {
    set keyed {}
    foreach inst $flops {
        if {[dict get $domain $inst] ne $clock || [dict exists $second_stage $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst $x $y]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set total [llength $keyed]
    set chains_here [lsearch -all $chain_clock $clock]
    set count [llength $chains_here]
    set n 0
    foreach chain $chains_here {
        set left [lrange $keyed [expr {$n * $total / $count}] [expr {($n + 1) * $total / $count - 1}]]
        incr n
        set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set px [$box xMin]
        set py [$box yMin]
        set order {}
        while {[llength $left] > 0} {
            set best [nearest [lmap entry $left {lrange $entry 3 4}] $px $py]
            set entry [lindex $left $best]
            set left [lreplace $left $best $best]
            set inst [lindex $entry 2]
            lappend order $inst
            if {[dict exists $second_of $inst]} {
                lappend order [dict get $second_of $inst]
            }
            lassign [[lindex $order end] getLocation] px py
        }
        set chain_order($chain) $order
    }
}

# A chain must not end on a first stage, nor on a flop that already drives a port.
proc free_end {inst} {
    set net [[$inst findITerm QN] getNet]
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order $chain_order($chain)
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        if {![dict exists $first_stage $inst] && ![dict exists $second_stage $inst] && [free_end $inst]} {
            break
        }
    }
    if {$i < 0} {
        error "chain $chain has no flop that can end it"
    }
    set chain_order($chain) [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

# Stitch
# scan_in drives the first SI, each QN the next SI, and the last QN takes over scan_out from its tie cell.
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}
set ties {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin [$block findBTerm "scan_in\[$chain\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $pin connect $net
    }
    foreach inst $chain_order($chain) {
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $net
        set net [output_net $inst]
    }
    set pin [$block findBTerm "scan_out\[$chain\]"]
    set old [$pin getNet]
    if {$old ne "NULL"} {
        $pin disconnect
        lappend ties $old
    }
    $pin connect $net
}

# Scan enable on every clock gate
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        set old [$iterm getNet]
        if {$old ne $scan_enable} {
            $iterm disconnect
            $iterm connect $scan_enable
            if {$old ne "NULL"} {
                lappend ties $old
            }
        }
    }
}

# Tie cells and nets left without a load
foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# Chain list
# The clock tree stage orders each chain's interior again and writes the list for the shift simulation.
set chain_file [open $build_dir/scan_chains_placed.txt w]
puts $chain_file "# Generated by flow/scan.tcl: chain, clock, length, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order $chain_order($chain)
    puts $chain_file "chain $chain [lindex $chain_clock $chain] [llength $order]"
    foreach inst $order {
        puts $chain_file "  [string map {\\ {}} [$inst getName]]"
    }
    puts "Scan: chain $chain on [lindex $chain_clock $chain], [llength $order] flops"
}
close $chain_file
