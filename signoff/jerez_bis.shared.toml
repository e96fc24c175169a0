# Entries that every sign-off configuration of Jerez-BIS shares: ports, modes, macros, scan, power, crossings,
# allowed inputs and faults

# Port drivers and loads in every mode, and the budgets of the scan ports and of shift mode, which the
# specification leaves to us
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, each with one typical view and our own model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

# Power
# The window is the workload run's steady state at full load (5,276 to 7,487 ns at sign-off's 0.910 ns period), so
# that power and the drop are judged at full load rather than over reset, configuration and pipeline fill.
[power]
workload = "test=workload"
from_ns = 5300
to_ns = 7450

# Crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["apb.apb_alive", "apb.req_toggle", "apb.sync_alive.chain[1]", "handshake.core_alive", "handshake.ack_toggle", "handshake.core_open", "handshake.status_active", "handshake.status_pending", "handshake.status_select", "handshake.sync_alive.chain[1]"]
reason = "link state, toggles and status bits, each a level held for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["apb.req_commit", "apb.req_swap", "apb.req_address", "apb.req_config", "apb.published_config", "apb.select", "apb.stage[*].word"]
reason = "request data held on pclk from before the request toggle until the acknowledge, sampled by the core only after its synchronized view of the toggle or of the link opening"

[[crossing]]
scheme = "qualified"
from = ["handshake.ack_error"]
reason = "the acknowledge error bit is held from before the acknowledge toggle and read on pclk only after that toggle is synchronized"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.chain"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_sync.chain"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "registers are word-addressed, so the byte address bits are ignored; the slave answers from the setup phase and APB always follows a setup phase with its access phase, so PENABLE adds nothing the slave needs"

# Faults of our own
# A one-cycle stall per block at the input must fail the rate in both loaded runs.
# The ECO's bench reads a patched copy of the sources, so the copy is written again after the fault's patch.
[[fault]]
name = "slow_block_workload"
patch = "tests/faults/slow_block.patch"
build = "make eco1-source"
fails = "bench:run/test=workload"

[[fault]]
name = "slow_block_partial"
patch = "tests/faults/slow_block.patch"
build = "make eco1-source"
fails = "bench:run/test=partial"
