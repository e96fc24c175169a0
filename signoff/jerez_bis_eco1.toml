# Release 1.3: release 1.2's base with ECO 1 (symmetric output saturation), metal only
include = ["signoff/jerez_bis.limits.toml", "signoff/jerez_bis.shared.toml"]
design = "build/jerez_bis/eco1/design.json"

[files]
synth = "build/jerez_bis/eco1/1_synth.v"
odb = "build/jerez_bis/eco1/10_final.odb"
gds = "build/jerez_bis/eco1/jerez_bis.gds"

# Modes, with release 1.2's constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power
# The window is the workload run's steady state at full load (5,276 to 7,487 ns at sign-off's 0.910 ns period), so
# that power and the drop are judged at full load rather than over reset, configuration and pipeline fill.
[power]
workload = "test=workload"
from_ns = 5300
to_ns = 7450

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

# Base of the ECO
# Every cell stays where release 1.2 has it, fill and taps included, with the same master, so only metal and via
# masks change.
[frozen]
start = "build/jerez_bis/10_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "metal-only ECO on release 1.2's base layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO's nets (75) and the island tie-low nets that lose loads (6), from the ECO table
[[goal]]
figure = "nets_rerouted"
max = 81

# Committed hand-off views of the ECO'd layout, written by flow/views.tcl
[[rebuilt]]
committed = "views/eco1/jerez_bis.lef"
built = "build/jerez_bis/eco1/views/jerez_bis.lef"

[[rebuilt]]
committed = "views/eco1/jerez_bis_SS.lib"
built = "build/jerez_bis/eco1/views/jerez_bis_SS.lib"

[[rebuilt]]
committed = "views/eco1/jerez_bis_TT.lib"
built = "build/jerez_bis/eco1/views/jerez_bis_TT.lib"

[[rebuilt]]
committed = "views/eco1/jerez_bis_FF.lib"
built = "build/jerez_bis/eco1/views/jerez_bis_FF.lib"
