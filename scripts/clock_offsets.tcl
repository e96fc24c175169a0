# Clock offsets of the clock gates and SRAM clock pins of a routed block (openroad -exit scripts/clock_offsets.tcl)
# OFFSETS_INPUT names a routed final database with its SPEF beside it, OFFSETS_FILE the table written: for every clock
# pin of a clock gate (ICG) or an SRAM macro on clk, its clock arrival at SS less the mean arrival at the registers
# on clk, in ps. scripts/path_kinds.tcl sets these as clock latencies on a placed design's pins, so that a placement
# trial is timed with the offsets that its clock tree is known to give.

source flow/settings.tcl
set input $::env(OFFSETS_INPUT)
set output $::env(OFFSETS_FILE)
set spef [file rootname $input].spef
foreach file [list $input $spef] {
    if {![file exists $file]} {
        error "no $file"
    }
}
set stage_corners {SS}
set ::clock_tree_built 1
source flow/setup.tcl
load_design $input [list read_spef $spef]

set clock [get_clocks clk]
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Registers: clock pins of sequential cells that are no clock gate and no macro
set register_sum 0.0
set register_count 0
set gate_pins {}
set macro_pins {}
foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] clk] < 0} {
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} {
        continue
    } else {
        set register_sum [expr {$register_sum + [arrival $pin]}]
        incr register_count
    }
}
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
        lappend gate_pins [get_pins -of_objects $inst -filter "name == CLK"]
    } elseif {[string match fake* $master]} {
        # Every clock pin of a macro, the read and the write clock of the register files alike
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_clock]} {
                lappend macro_pins $pin
            }
        }
    }
}
if {$register_count == 0 || [llength $gate_pins] == 0 || [llength $macro_pins] == 0} {
    error "found $register_count registers, [llength $gate_pins] gates and [llength $macro_pins] macro pins on clk"
}
set mean [expr {$register_sum / $register_count}]

set file [open $output w]
puts $file "# Clock offsets at SS against the mean register arrival ([format %.1f $mean] ps over $register_count registers)"
puts $file "# from [file tail $input], written by scripts/clock_offsets.tcl"
foreach pin [concat $gate_pins $macro_pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] clk] < 0} {
        continue
    }
    puts $file [format "%s %.1f" [get_full_name $pin] [expr {[arrival $pin] - $mean}]]
}
close $file
puts "Clock offsets: [llength $gate_pins] gates and [llength $macro_pins] macro pins, mean register arrival [format %.1f $mean] ps"
