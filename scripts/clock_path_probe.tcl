# Clock path to one register pin at SS on a routed database
# (openroad -exit scripts/clock_path_probe.tcl, PROBE_ODB=database PROBE_SPEF=its SPEF PROBE_PIN=register pin)
#
# Prints the pin's latest clock arrival and the setup path through the register with the clock expanded, each
# stage with its net's capacitance and slew, so that two databases can be compared stage by stage. A missing
# variable, file or pin stops the script.

foreach name {PROBE_ODB PROBE_SPEF PROBE_PIN} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
foreach name {PROBE_ODB PROBE_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name: no file $::env($name)"
    }
}
source flow/settings.tcl
set stage_corners {SS}
set ::clock_tree_built 1
source flow/setup.tcl
load_design $::env(PROBE_ODB)
read_spef -corner SS $::env(PROBE_SPEF)
set_propagated_clock [all_clocks]
set pin [get_pins $::env(PROBE_PIN)]
if {[llength $pin] != 1} {
    error "no pin $::env(PROBE_PIN)"
}
puts "PROBE arrival [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] ps"
set inst [get_property $pin full_name]
set output [get_pins -quiet [regsub {/[^/]+$} $inst {/QN}]]
if {[llength $output] != 1} {
    error "no QN pin beside $::env(PROBE_PIN)"
}
report_checks -path_delay max -through $output -format full_clock_expanded -fields {cap slew} -digits 1 -corner SS
