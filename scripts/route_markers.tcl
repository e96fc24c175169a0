# First detailed-routing iteration on a global-routed database, for the markers that the router starts from
# env MARKERS_INPUT: the database (default the build's 8_grt.odb); MARKERS_OUT: the folder for the marker report,
# the macro outlines and the partly routed database. Summarize with scripts/route_markers.py.

set stage_corners SS
set ::clock_tree_built 1
source flow/settings.tcl
set input $build_dir/8_grt.odb
if {[info exists ::env(MARKERS_INPUT)]} {
    set input $::env(MARKERS_INPUT)
}
set out $build_dir/markers
if {[info exists ::env(MARKERS_OUT)]} {
    set out $::env(MARKERS_OUT)
}
file mkdir $out
source flow/setup.tcl
load_design $input

# Macro outlines and the die, in microns, for the summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outlines [open $out/macros.txt w]
set die [$block getDieArea]
puts $outlines [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outlines [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $outlines

# The router writes a marker file for iteration 0 only at the debug level 'report' (-drc_report_iter_step starts at
# iteration 1). It goes on with iteration 1, so stop it once $out/iter0_drc.rpt-0.rpt is written.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_debug_level DRT report 1
detailed_route -output_drc $out/iter0_drc.rpt -droute_end_iter 1 -verbose 1
puts "Markers: $out/iter0_drc.rpt-0.rpt"
