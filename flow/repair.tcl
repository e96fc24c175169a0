# Electrical and setup repair at the slow corner

# Slow corner only, as for placement
set stage_corners SS
source flow/setup.tcl
load_design $build_dir/4_place.odb
source flow/canonical_order.tcl
set stage_names [canonical_names [ord::get_db_block]]

# Tie cells
# Synthesis leaves one tie cell for each constant. Every load gets one of its own beside it instead (the SRAMs'
# unused write-data pins too), so no tie net crosses the die or drives a slow edge.
foreach {cell port} [concat $tie_lo $tie_hi] {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement

# Test inputs
# The functional constraints hold scan_en and test_mode at 0, which would leave their nets unbuffered.
# They are left free here, so that scan_en gets a buffer tree for its 8,000 SE pins.
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers
# Every port already has a register next to it. The buffers isolate the pin from that register's wire.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design -max_utilization 0.70

# Setup
# The clock is still ideal. A margin of 20 ps keeps room for the skew that the tree will add.
# No utilization bound on the setup repair. The resizer holds the macros' area against the rows' area, so a bound
# of 0.70 stops any setup repair with RSZ-0025.
repair_timing -setup -setup_margin 20 -repair_tns 100

global_connect
estimate_parasitics -placement
report_stage 5_repair
canonical_order [ord::get_db_block] $stage_names
write_db $build_dir/5_repair.odb
