# ECO 1 final stage: supply connections, checks, DEF, netlist and extraction of the rewired and rerouted database
# The base's fill and taps stand as they are, since no cell moved.

set stage_corners {SS FF}
set ::clock_tree_built 1
# Run with BUILD_DIR set to the ECO's folder, which lies inside the base's.
source flow/setup.tcl
set base_dir [file dirname $build_dir]
# The base's parasitics come before the constraints, so that the port budgets count from the same register as in
# the base. The clock tree is unchanged, and this stage's own extraction is read afterwards.
load_design $build_dir/12_eco.odb {
    foreach corner $stage_corners {
        read_spef -corner $corner $base_dir/10_final.spef
    }
}
unset_case_analysis [get_ports {scan_en test_mode}]

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db $build_dir/10_final.odb
write_def $build_dir/10_final.def
set physical {}
foreach vt {L R SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat $physical $tap_cell] $build_dir/10_final.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
foreach corner $stage_corners {
    read_spef -corner $corner $build_dir/10_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_stage 10_final
foreach bit {0 16} {
    report_checks -through [get_nets "lane_sum.result_data\\\[$bit\\\]"] -scenes SS -digits 1 -fields {cap slew fanout}
    report_checks -through [get_nets "lane_sum.result_data\\\[$bit\\\]"] -scenes FF -path_delay min -digits 1
}
