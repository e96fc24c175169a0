# Fill, supply connections, final checks, DEF and netlist

set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
# The ECO's parasitics come before the constraints, so that the port budgets count from the register that
# sign-off takes. The ECO changed no wire, and this stage's own extraction is read once the fill is placed.
load_design $build_dir/9_eco.odb {
    foreach corner $stage_corners {
        read_spef -corner $corner $build_dir/9_eco.spef
    }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# Fill
# Plain fillers only, because decap cells placed after routing can break the spacing to existing wires.
# The placer fills each gap with the threshold voltage of its neighbours, so every flavour is offered.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Supplies reach every cell
check_power_grid -net VDD
check_power_grid -net VSS

# Database, DEF and netlist come before extraction, which drops the router's patches.
report_design_area
write_db $build_dir/10_final.odb
write_def $build_dir/10_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/10_final.v

# Timing on extracted parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
foreach corner $stage_corners {
    read_spef -corner $corner $build_dir/10_final.spef
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_stage 10_final
