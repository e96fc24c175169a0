# Detailed placement and its checks

# Slow corner only, as for placement
set stage_corners SS
source flow/setup.tcl
load_design $build_dir/5_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_detail
source scripts/region_util.tcl
write_db $build_dir/6_detail.odb
source scripts/picture.tcl

# Congestion estimate
# A global route after the database is written gives the overflow, and its guides are not kept.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/6_congestion.rpt
