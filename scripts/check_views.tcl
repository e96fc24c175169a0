# Timing view of one corner against STA on the routed database (env VIEW_CORNER; CHECK_VIEW for another file)

set view_corner $::env(VIEW_CORNER)
set stage_corners [list $view_corner]
set ::clock_tree_built 1
source flow/settings.tcl
set view_dir $build_dir/views
set view_file $view_dir/${design}_$view_corner.lib
if {[info exists ::env(CHECK_VIEW)]} {
    set view_file $::env(CHECK_VIEW)
}
foreach file [list $view_file $view_dir/func_undriven.sdc] {
    if {![file exists $file]} {
        error "no $file"
    }
}

# Sessions as the views were written, from the same constraints
set ::env(SDC_FILE) $view_dir/func_undriven.sdc
source flow/setup.tcl
load_design $build_dir/10_final.odb
read_spef $build_dir/10_final.spef

# A figure matches when it lies within 2 ps or 0.5% of STA, whichever is larger.
set tolerance_ps 2.0
set tolerance_share 0.005
set failures 0
set report [open $build_dir/reports/handoff_views_$view_corner.rpt w]
proc compare {what view sta derated} {
    global tolerance_ps tolerance_share failures report
    set limit [expr {max($tolerance_ps, $tolerance_share * abs($sta))}]
    set difference [expr {$view - $sta}]
    set verdict pass
    if {abs($difference) > $limit} {
        set verdict FAIL
        incr failures
    }
    set line [format "%-36s %9.2f %9.2f %7.2f  %-4s %9.2f %7.2f" $what $view $sta $difference $verdict $derated \
        [expr {$derated - $view}]]
    puts $line
    puts $report $line
}

# Liberty tables by pin, related pin, timing type and table
set source [open $view_file]
set text [read $source]
close $source
if {![regexp {library\s*\(\s*(\S+)\s*\)} $text -> library_name]} {
    error "$view_file holds no library"
}
puts $report "View $view_file ($library_name) against STA at $view_corner on $build_dir/10_final.odb"
set tables [dict create]
set pin ""
set related ""
set type ""
set table ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\s*\w*\s*\)\s*\{} $line -> table]} {
        set index {}
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
        set index [split [string map {" " ""} $values] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
        dict set tables [list $pin $related $type $table] [list $index [split [string map {" " ""} $values] ,]]
    }
}

proc view_value {pin related type table {load 0}} {
    global tables view_file
    set key [list $pin $related $type $table]
    if {![dict exists $tables $key]} {
        error "$view_file has no $table of $type from $related at $pin"
    }
    lassign [dict get $tables $key] index values
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no path for $args"
    }
    return [get_property [lindex $paths 0] slack]
}

# Reference registers of the port budgets
# Each must stay clocked within 5 ps of the mean arrival of its clock, or the budgets move with the layout.
set references [dict create]
foreach line [split [exec cat $view_dir/func_undriven.sdc] "\n"] {
    if {[regexp {^set (core|bus)_reference \[get_pins \{([^\}]+)\}\]} $line -> kind name]} {
        dict set references [dict get {core clk bus pclk} $kind] $name
    }
}
foreach clock {clk pclk} {
    if {![dict exists $references $clock]} {
        error "no reference register for $clock in $view_dir/func_undriven.sdc"
    }
    set sum 0.0
    set count 0
    foreach clock_pin [all_registers -clock_pins -clock $clock] {
        set sum [expr {$sum + ([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
        incr count
    }
    set mean [expr {$sum / $count}]
    set reference [get_pins [dict get $references $clock]]
    set arrival [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2}]
    set line [format "%s arrival at %d register clock pins: mean %.2f ps, reference %.2f ps" $clock $count $mean $arrival]
    if {abs($arrival - $mean) > 5.0} {
        append line "  FAIL"
        incr failures
    }
    puts $line
    puts $report $line
}

# Interface figures by STA
# Each input is launched at its clock's edge with no delay, as write_timing_model does, and clock uncertainty is
# left out, since the view leaves it to the top. Clock to output counts the load on the output net, wire and port
# load together, which is the table's index.
set inputs {
    in_valid clk in_data[0] clk in_data[23] clk out0_ready clk out1_ready clk
    apb_sel pclk apb_write pclk apb_addr[2] pclk apb_wdata[31] pclk scan_in[0] clk scan_in[7] pclk
}
set outputs {
    in_ready clk out0_data[0] clk out1_data[31] clk out1_valid clk
    apb_rdata[0] pclk apb_ready pclk apb_slverr pclk scan_out[0] clk scan_out[7] pclk
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}

proc measure {} {
    global inputs outputs
    set figures [dict create]
    foreach clock {clk pclk} {
        tee -variable latency -quiet [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $latency -> early late]} {
            error "no rise latency for $clock in:\n$latency"
        }
        dict set figures [list $clock "" min_clock_tree_path cell_rise] $early
        dict set figures [list $clock "" max_clock_tree_path cell_rise] $late
    }
    foreach {port clock} $inputs {
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            dict set figures [list $port $clock setup_rising ${edge}_constraint] \
                [expr {$period - [worst_slack -${edge}_from [get_ports $port] -path_delay max]}]
            dict set figures [list $port $clock hold_rising ${edge}_constraint] \
                [expr {-[worst_slack -${edge}_from [get_ports $port] -path_delay min]}]
        }
    }
    foreach {port clock} $outputs {
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            dict set figures [list $port $clock rising_edge cell_$edge] \
                [expr {$period - [worst_slack -${edge}_to [get_ports $port] -path_delay max]}]
        }
    }
    return $figures
}

# Output loads
set loads [dict create]
foreach {port clock} $outputs {
    tee -variable net_report -quiet [list report_net -digits 4 $port]
    if {![regexp {Total capacitance:\s*(-?[0-9.]+)} $net_report -> load]} {
        error "no load for $port in:\n$net_report"
    }
    dict set loads $port $load
}

# write_timing_model sets the derates aside, so the view is compared with nominal timing. The difference that
# the block's own derates make is listed beside it.
set derated [measure]
unset_timing_derate
set nominal [measure]

set header [format "%-36s %9s %9s %7s  %-4s %9s %7s" "figure (ps)" view nominal diff "" derated ocv]
puts $header
puts $report $header
dict for {key value} $nominal {
    lassign $key pin related type table
    set load 0
    if {[dict exists $loads $pin]} {
        set load [dict get $loads $pin]
    }
    set name [dict get {min_clock_tree_path "insertion, min" max_clock_tree_path "insertion, max" setup_rising setup
        hold_rising hold rising_edge "clock to output"} $type]
    if {$type in {setup_rising hold_rising rising_edge}} {
        append name ", [string map {_constraint "" cell_ ""} $table]"
    }
    compare "$pin $name" [view_value {*}$key $load] $value [dict get $derated $key]
}

puts $report "Views check at $view_corner: $failures failures"
close $report
puts "Views check at $view_corner: $failures failures"
if {$failures} {
    exit 1
}
