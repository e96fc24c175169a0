# Worst setup slack at SS by kind of path (openroad -exit scripts/path_kinds.tcl)
# KINDS_INPUT names a placed database (ideal clocks, placement parasitics) or the clock tree's database, which is
# routed globally here as flow/global_route.tcl routes it, and timed on that route before any repair (propagated
# clocks). SDC_FILE names the constraints (the grade's or release 1.2's). The table goes to KINDS_REPORT and the log.
# The kinds are the paths that set the period of the 1.25 GHz grade, each path counted once by its worst path:
#   ready      from out0_ready or out1_ready
#   fft_ring   from the ring macro into the FFT
#   fft_stage  other paths that end in the FFT's butterfly stages (fft.first, fft.stage*)
#   fft_twiddle paths that end in the twiddle multipliers (fft.w*)
#   lanes      paths that end in the MAC lanes (lane0 to lane3)
#   lane_sum   paths that end in the four-way sum
#   crossbar   paths that end in the crossbar
#   other      every other path
# Every endpoint must fall in a kind and every kind must have a path, or the script fails.

source flow/settings.tcl
set input $::env(KINDS_INPUT)
set report $::env(KINDS_REPORT)
if {![file exists $input]} {
    error "no database at $input"
}
if {[string match *7_cts* [file tail $input]]} {
    set ::clock_tree_built 1
    set stage grt
} elseif {[string match *4_place* [file tail $input]]} {
    set stage place
} else {
    error "KINDS_INPUT must be a 4_place or 7_cts database: $input"
}
set stage_corners {SS}
source flow/setup.tcl

if {$stage eq "grt"} {
    # Routing as in flow/global_route.tcl: layers and capacity, before the constraints.
    load_design $input {
        optimize_mirroring
        set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
        set_global_routing_layer_adjustment [join $signal_layers -] 0.15
        set_global_routing_layer_adjustment M2 0.65
        set_global_routing_layer_adjustment M3 0.55
        global_route
        estimate_parasitics -global_routing
    }
} else {
    load_design $input
    estimate_parasitics -placement
}

# Known clock offsets (placed design only)
# KINDS_OFFSETS names a table of scripts/clock_offsets.tcl. Each clock gate and SRAM clock pin takes its offset as
# an ideal clock latency, by name; a gate that the table lacks takes the median of the table's gates. Every other
# clock pin on clk is held at 0, as the tree balances the registers to the mean.
set offsets_note [expr {$stage eq "grt" ? "propagated clocks, before repair" : "ideal clocks"}]
if {[info exists ::env(KINDS_OFFSETS)] && $::env(KINDS_OFFSETS) ne ""} {
    if {$stage ne "place"} {
        error "clock offsets apply to a placed design only"
    }
    set table [open $::env(KINDS_OFFSETS)]
    set known [dict create]
    set gate_offsets {}
    foreach line [split [read $table] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "unreadable offset line '$line'"
        }
        dict set known [lindex $line 0] [lindex $line 1]
        if {[string match */CLK [lindex $line 0]]} {
            lappend gate_offsets [lindex $line 1]
        }
    }
    close $table
    if {[llength $gate_offsets] == 0} {
        error "no gate offsets in $::env(KINDS_OFFSETS)"
    }
    set median [lindex [lsort -real $gate_offsets] [expr {[llength $gate_offsets] / 2}]]
    set zero {}
    set counts [dict create table 0 median 0 zero 0]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        foreach pin [get_pins -of_objects $inst] {
            if {![get_property $pin is_clock] || [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] clk] < 0} {
                continue
            }
            set name [get_full_name $pin]
            if {[dict exists $known $name]} {
                set_clock_latency [dict get $known $name] $pin
                dict incr counts table
            } elseif {[string match ICG* $master]} {
                set_clock_latency $median $pin
                dict incr counts median
            } elseif {[string match fake* $master]} {
                error "no offset for SRAM clock pin $name"
            } else {
                lappend zero $pin
                dict incr counts zero
            }
        }
    }
    set_clock_latency 0 $zero
    set offsets_note [format "known clock offsets: %d pins from the table, %d gates at its median %.1f ps, %d pins at 0" \
        [dict get $counts table] [dict get $counts median] $median [dict get $counts zero]]
}

proc kind_of {start end} {
    if {[regexp {^out[01]_ready$} $start]} {
        return ready
    }
    if {[string match ingest.ring.ring* $start] && [string match fft.* $end]} {
        return fft_ring
    }
    if {[regexp {^fft\.(first|stage)} $end]} {
        return fft_stage
    }
    if {[regexp {^fft\.w} $end]} {
        return fft_twiddle
    }
    if {[regexp {^lane[0-3]\.} $end]} {
        return lanes
    }
    if {[string match lane_sum.* $end]} {
        return lane_sum
    }
    if {[string match crossbar.* $end]} {
        return crossbar
    }
    return other
}

set kinds {ready fft_ring fft_stage fft_twiddle lanes lane_sum crossbar other}
foreach kind $kinds {
    set worst($kind) ""
    set failing($kind) 0
    set count($kind) 0
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "no setup paths in $input"
}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "unreadable slack '$slack' at $end"
    }
    set kind [kind_of $start $end]
    incr count($kind)
    if {$slack < 0} {
        incr failing($kind)
    }
    if {$worst($kind) eq "" || $slack < [lindex $worst($kind) 0]} {
        set worst($kind) [list $slack $start $end]
    }
}

set file [open $report w]
puts $file "# Worst setup slack at SS by kind of path, $stage, [file tail $input], $sdc_func, $offsets_note"
puts $file [format "%-12s %9s %8s %8s  %s" kind slack_ps failing paths "worst path"]
set missing {}
foreach kind $kinds {
    if {$worst($kind) eq ""} {
        lappend missing $kind
        continue
    }
    lassign $worst($kind) slack start end
    puts $file [format "%-12s %9.1f %8d %8d  %s -> %s" $kind $slack $failing($kind) \
        $count($kind) $start $end]
}
close $file
puts [exec cat $report]
if {[llength $missing] > 0} {
    error "no path of kind [join $missing {, }]"
}
