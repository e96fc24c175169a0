# Cells by unit, SLVT share and gated flops (openroad -exit scripts/cell_stats.tcl)

source flow/settings.tcl
set input $build_dir/1_synth.v
if {[info exists ::env(STATS_INPUT)]} {
    set input $::env(STATS_INPUT)
}
if {![file exists $input]} {
    error "no netlist or database at $input"
}

# Design
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $input
    link_design $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taken spares
# A spare that an ECO took is functional logic and counts with its unit's cells and flops.
set taken_file flow/spares_taken.txt
if {[info exists ::env(SPARE_TAKEN)]} {
    set taken_file $::env(SPARE_TAKEN)
}
set taken [dict create]
set file [open $taken_file]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne "" && [string index [string trim $line] 0] ne "#"} {
        dict set taken [lindex $line 0] 1
    }
}
close $file

# Clock source of a register
# The clock pin is followed back through buffers and inverters; it is gated when an ICG drives it.
proc gated {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return 0
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Count
set total 0
set slvt 0
set flops 0
set gated_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set unit "(top level)"
    regexp {^([^.]+)\.} [$inst getName] -> unit
    set spare [expr {[string match spare_* [$inst getName]] && ![dict exists $taken [$inst getName]]}]
    if {$spare} {
        set unit "(spares)"
    }
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set area($unit) 0.0
        set unit_flops($unit) 0
        set unit_gated($unit) 0
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr total
    if {[string match *_SL $name]} {
        incr slvt
    }
    # Spare flops are on no clock until an ECO takes one, so the gated share counts functional flops only.
    if {[regexp {^(DFF|SDF)} $name] && !$spare} {
        incr flops
        incr unit_flops($unit)
        if {[gated [$inst findITerm CLK]]} {
            incr gated_flops
            incr unit_gated($unit)
        }
    }
}
if {$total == 0 || $flops == 0} {
    error "no standard cells or no flops in $input"
}

# Report
set slvt_share [expr {100.0 * $slvt / $total}]
set gated_share [expr {100.0 * $gated_flops / $flops}]
puts [format "%-16s %8s %10s %7s %7s" unit cells "area um2" flops gated]
foreach unit [lsort [array names cells]] {
    puts [format "%-16s %8d %10.1f %7d %7d" $unit $cells($unit) $area($unit) $unit_flops($unit) $unit_gated($unit)]
}
puts [format "%-16s %8d %10s %7d %7d" total $total "" $flops $gated_flops]
puts [format "SLVT cells %d of %d, %.1f%% (limit 32%%)" $slvt $total $slvt_share]
puts [format "Gated flops %d of %d, %.1f%% (limit at least 90%%)" $gated_flops $flops $gated_share]
if {$slvt_share > 32.0 || $gated_share < 90.0} {
    puts "STATS FAIL"
    exit 1
}
puts "STATS PASS"
