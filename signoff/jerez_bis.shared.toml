# Entries that every sign-off configuration of Jerez-BIS shares: ports, macros, scan, crossings and allowed inputs.
# The modes' constraints, the power window and the faults differ between the 1.1 GHz part and the 1.25 GHz grade,
# so each configuration states its own.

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

# Crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["apb.apb_alive", "apb.req_toggle", "apb.sync_alive.chain[1]", "handshake.core_alive", "handshake.ack_toggle", "handshake.core_open", "handshake.status_active", "handshake.status_pending", "handshake.status_select", "handshake.sync_alive.chain[1]"]
reason = "link state, toggles and status bits, each a level held for many cycles of the receiving clock. Two pairs must keep their order: a request toggle is taken only while the core's unregistered view of apb_alive is high and passes one more flop than it, and an acknowledge is taken only while the APB side's unregistered view of core_alive is high and passes one more flop, so alive may arrive one receiving edge after its toggle. func.sdc holds apb_alive and req_toggle into the core to 400 ps each, well below one core period, and the crossing bound of one core period keeps core_alive and ack_toggle far within one pclk period"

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
