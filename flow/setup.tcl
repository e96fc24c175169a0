# Setup of the OpenROAD stages and checks: libraries, corners, design load and common procs

source flow/settings.tcl
if {[info exists ::env(SDC_FILE)]} {
    set sdc_func $::env(SDC_FILE)
}
set_thread_count $num_threads
file mkdir $build_dir/reports

# Floorplan targets
# The keep-out is a square in the northeast corner, on M1 to M7, for the die's thermal sensor and process monitor.
# The outline is fixed at RTL freeze: synth-1's 6,405 um2 of cells and 4,329 um2 of macros at 52% and 1.6:1.
# Core width and height are whole sites and rows.
set core_utilization 0.52
set core_aspect 1.6
set core_width 181.764
set core_height 113.67
set core_margin 2.16
set keepout_fraction 0.06
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set placed_utilization_max 0.65
set scan_chains 8

# Physical views
# Only the floorplan reads them, since every later database holds them.
set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]

# Liberty by corner
# A stage may name its own corners before it sources this file, and gets all of them otherwise.
# The macros have a single typical view, which is loaded into every corner.
if {![info exists stage_corners]} {
    set stage_corners $corners
}
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach vt $vt_all {
        foreach lib $libs($corner,$vt) {
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}

# Lookup that matched nothing
proc empty_match {command code result operation} {
    if {$code == 0 && [llength $result] == 0 && "-quiet" ni $command} {
        error "constraint matches nothing: $command"
    }
}

# Design load
# Every stage starts from the previous stage's database, except the floorplan, which links the netlist.
# The port budgets take their reference register from the clock arrivals at the moment the constraints are read
# (at_mean_arrival), so a stage that times routed parasitics passes the script that makes them as before_sdc,
# and the constraints are read after it, as sign-off reads its parasitics before the constraints. Read the
# other way, route-3's hold ECO took a register 17 ps later than sign-off's at FF and read a port path
# 17 ps better than sign-off did.
proc load_design {input {before_sdc ""}} {
    global design sdc_func dont_use rc_file clock_layer
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_verilog $input
        link_design $design
    }
    set_dont_use $dont_use

    # The kit estimates clock wires at 51 ohm/um, but our trunk is on M5 at about 19.
    source $rc_file
    set_wire_rc -clock -layer $clock_layer
    if {$before_sdc ne ""} {
        uplevel #0 $before_sdc
    }

    # Every name in the constraints must match, so an empty lookup stops the stage.
    foreach lookup {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        trace add execution $lookup leave empty_match
    }
    read_sdc $sdc_func
    foreach lookup {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        trace remove execution $lookup leave empty_match
    }
}

# Macros by role
# Banks and coefficient banks are told apart by the index in their instance names (bank 0 sorts first).
proc macro_roles {block} {
    set found [dict create fakeregfile_128x64 {} fakeram7_64x256 {} fakeregfile_64x64 {}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $found $master]} {
            dict lappend found $master [list [$inst getName] $inst]
        }
    }
    set roles [dict create]
    foreach {master names} {fakeregfile_128x64 {ring} fakeram7_64x256 {C0 C1} fakeregfile_64x64 {B0 B1 B2 B3}} {
        set insts [lsort -dictionary -index 0 [dict get $found $master]]
        if {[llength $insts] != [llength $names]} {
            error "expected [llength $names] $master, found [llength $insts]"
        }
        foreach role $names entry $insts {
            dict set roles $role [lindex $entry 1]
        }
    }
    return $roles
}

# Keep-out square in microns, from the outline
proc keepout_box {block} {
    global keepout_fraction
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set side [expr {ceil(sqrt($keepout_fraction * $width * $height) / 0.27) * 0.27}]
    return [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
}

# Stage report
# Setup slack at the slow corner, the worst endpoint of each unit, the worst paths and the area.
# Units are the first part of the flat cell names (the top-level instance).
proc report_stage {stage} {
    global build_dir
    set file $build_dir/reports/$stage.rpt
    tee -file $file -quiet {report_worst_slack -max -digits 1}
    tee -file $file -append -quiet {report_tns -max -digits 1}
    tee -file $file -append -quiet {report_design_area}
    tee -variable endpoints -quiet {report_checks -path_delay max -scenes SS -format end -group_path_count 100000}
    set worst [dict create]
    set count [dict create]
    foreach line [split $endpoints "\n"] {
        if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
            continue
        }
        set unit [lindex [split $endpoint "./"] 0]
        if {[string first "/" $endpoint] < 0} {
            set unit ports
        } elseif {[regexp {^_[0-9]+_$} $unit]} {
            set unit top
        }
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
        if {$slack < 0} {
            dict incr count $unit
        } else {
            dict incr count $unit 0
        }
    }
    set summary [open $file a]
    puts $summary "\nWorst setup slack by unit at SS (ps)"
    puts $summary [format "%-24s %10s %10s" unit slack failing]
    foreach unit [lsort [dict keys $worst]] {
        puts $summary [format "%-24s %10.1f %10d" $unit [dict get $worst $unit] [dict get $count $unit]]
    }
    close $summary
    report_checks -path_delay max -scenes SS -group_path_count 3 -sort_by_slack -fields {fanout cap slew} >> $file
    puts [exec cat $file]
}

# Clock of a pin
# Walk back through buffers, inverters and clock gates to the clock port.
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set upstream [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set upstream [[$inst findITerm A] getNet]
            } else {
                break
            }
            if {$upstream ne "NULL"} {
                set root [clock_root $upstream]
            }
        }
    }
    set root_of($net) $root
    return $root
}

# Driver of a net through buffers and inverters
proc source_flop {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Index of the first of the {x y} points nearest to (x, y), by Manhattan distance
proc nearest {points x y} {
    set best 0
    set best_distance -1
    set i 0
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
        incr i
    }
    return $best
}
