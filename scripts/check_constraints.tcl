# Constraints against a synthesized netlist (openroad -exit scripts/check_constraints.tcl)
# CHECK_NETLIST names the netlist and SDC_FILE the constraints. Every lookup in the constraints must match something
# (flow/setup.tcl stops on an empty one), and no endpoint, clock or generated clock may be left unconstrained or
# undefined. Shift mode's constraints time the chains, which the synthesized netlist does not have yet, so with
# CHECK_ENDPOINTS=0 the endpoints are left out and only the lookups and clocks are checked. Used in CI on the 1.25 GHz
# grade's netlist, whose constraints no CI run reads otherwise.

source flow/settings.tcl
set input $::env(CHECK_NETLIST)
if {![file exists $input]} {
    error "no netlist at $input"
}
if {![info exists ::env(SDC_FILE)]} {
    error "SDC_FILE names no constraints"
}
set stage_corners {SS}
source flow/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Each pattern of a lookup must match on its own: a list in which one name is wrong still returns the others, and
# OpenSTA only warns about the missing one.
set ::checking_pattern 0
proc each_pattern_matches {command op} {
    if {$::checking_pattern} {
        return
    }
    set lookup [lindex $command 0]
    set words [lrange $command 1 end]
    if {[llength $words] == 0 || [string match -* [lindex $words end]]} {
        return
    }
    set options [lrange $words 0 end-1]
    if {[lsearch -glob $options -of_objects] >= 0 || [lsearch -glob $options -filter] >= 0} {
        return
    }
    set ::checking_pattern 1
    foreach pattern [lindex $words end] {
        if {[llength [$lookup -quiet {*}$options $pattern]] == 0} {
            set ::checking_pattern 0
            error "constraint pattern $pattern matches nothing: $command"
        }
    }
    set ::checking_pattern 0
}
foreach lookup {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    trace add execution $lookup enter each_pattern_matches
}
load_design $input
foreach lookup {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    trace remove execution $lookup enter each_pattern_matches
}

set endpoints -unconstrained_endpoints
if {[info exists ::env(CHECK_ENDPOINTS)] && $::env(CHECK_ENDPOINTS) eq "0"} {
    set endpoints {}
}
tee -variable setup_check -quiet "check_setup -verbose $endpoints -no_clock -multiple_clock -loops -generated_clocks"
set problems {}
foreach line [split $setup_check "\n"] {
    if {[string trim $line] ne ""} {
        lappend problems [string trim $line]
    }
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk pclk}} {
    lappend problems "clocks are {$clocks}, not clk and pclk"
}
set period none
if {[llength [get_clocks -quiet clk]] == 1} {
    set period [get_property [get_clocks clk] period]
}
puts "Constraints [file tail $::env(SDC_FILE)] on [file tail $input]: clk period $period, [llength $problems] problems[expr {$endpoints eq {} ? ", endpoints not checked" : ""}]"
foreach problem $problems {
    puts "  $problem"
}
if {[llength $problems] > 0} {
    puts "CONSTRAINTS FAIL"
    exit 1
}
puts "CONSTRAINTS PASS"
