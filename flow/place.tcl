# Global placement, scan stitching and pin placement

# Placement and setup repair are judged at the slow corner alone, which takes a third off the
# timing-driven passes. Hold and the other corners come with the clock tree.
set stage_corners SS
source flow/setup.tcl
load_design $build_dir/3_pdn.odb
set block [ord::get_db_block]
source flow/canonical_order.tcl
set stage_names [canonical_names $block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Placement density
# About 0.43 of the free rows are used at synthesis, so 0.62 keeps each unit compact and leaves room for
# scan, the clock tree and repair.
set place_density 0.62

# First pass, so that the chains are stitched by location
global_placement -density $place_density
source flow/scan.tcl

# With the chains stitched, every endpoint must be constrained.
# The functional constraints cut scan_in and scan_out on purpose, so only those ends are let through.
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_ends "scan_out\[$chain\]"
    lappend chain_ends "[string map {\\ {}} [[lindex $chain_order($chain) 0] getName]]/SI"
}
tee -variable setup_check -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [lrange [split $setup_check "\n"] 1 end] {
    set endpoint [string trim $line]
    if {$endpoint ne "" && $endpoint ni $chain_ends} {
        lappend unconstrained $endpoint
    }
}
if {[llength $unconstrained] > 0} {
    puts $setup_check
    error "[llength $unconstrained] unconstrained endpoints, for example [lindex $unconstrained 0]"
}

# Timing-driven pass at the slow corner
global_placement -timing_driven -routability_driven -density $place_density

# Spare cells
# They are made once the logic has its places, so that the placer does not pull them towards their tie nets,
# and are fixed where the legalizer puts them.
source flow/spares.tcl
make_spares $block

# Legal positions
# The global placer leaves some cells overlapping the keep-out edge and the macro halos, so the placed
# database is legalized here and checked as such.
detailed_placement
fix_spares $block
check_placement

estimate_parasitics -placement
report_stage 4_place
source scripts/region_util.tcl

# The buffers that the timing-driven pass made take their database slots in name order.
canonical_order $block $stage_names
write_db $build_dir/4_place.odb
