# Jerez-BIS 1.25 GHz grade, functional mode (ps, fF)
# The grade's own copy of release 1.2's constraints/func.sdc, which stays as released. Only the core period
# and the crossing and reset bounds of one core period differ: 800 for 909.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Scan enable and test mode are tied low by the top in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]

# Input stream, west edge
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 410 [get_ports {in_data* in_valid}]
set_input_delay {*}$core -min 0 [get_ports {in_data* in_valid}]
set_output_delay {*}$core -max 410 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Sub-band outputs, east edge
set_input_delay {*}$core -max 360 [get_ports {out0_ready out1_ready}]
set_input_delay {*}$core -min 0 [get_ports {out0_ready out1_ready}]
set_output_delay {*}$core -max 360 [get_ports {out0_data* out0_valid out1_data* out1_valid}]
set_output_delay {*}$core -min 0 [get_ports {out0_data* out0_valid out1_data* out1_valid}]

# APB, south edge
set bus [at_mean_arrival pclk]
set_input_delay {*}$bus -max 2500 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$bus -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$bus -max 2500 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$bus -min 0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# Crossings between clk and pclk
# Only toggles, held data and status bits cross, each into a synchronizer or a register loaded after one.
# A held word is sampled at least two core cycles after its toggle, so one core period bounds every path.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Link pair into the core
# The core takes a request only while its unregistered view of alive is high, and the toggle passes one more flop,
# so alive may be captured up to one core edge after a toggle cleared with it. These two paths are held to 400 ps,
# clock latency ignored, so that their skew stays well below the 800 ps core period.
set link_launch [get_cells {apb.apb_alive* apb.req_toggle*}]
set link_capture [get_cells {handshake.sync_alive.chain[0]* handshake.sync_req.chain[0]*}]
set_max_delay 400 -ignore_clock_latency -from $link_launch -to $link_capture

# Resets
# rst_n and presetn are asynchronous and reach only their reset synchronizers, so they get the crossing bound.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports
# The chains carry no data in this mode, but each scan port keeps a budget on its own chain's clock so that every
# port is timed. Chains 0 to 6 hold clk flops and chain 7 the pclk flops.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 360 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 360 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$bus -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[7]}]
