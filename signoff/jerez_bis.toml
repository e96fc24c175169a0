include = ["signoff/jerez_bis.limits.toml", "signoff/jerez_bis.shared.toml"]
# The 1.1 GHz part is built from release 1.2's sources with ECO 1's patch (make eco1-source).
design = "build/jerez_bis/eco1/design.json"

[files]
synth = "build/jerez_bis/1_synth.v"
odb = "build/jerez_bis/10_final.odb"
gds = "build/jerez_bis/jerez_bis.gds"

# Modes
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
# A one-cycle stall per block at the input must fail the rate in both loaded runs. The bench reads the patched
# copy of the sources, so the copy is written again after the fault's patch.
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

# Committed hand-off views, written by flow/views.tcl from the routed database
[[rebuilt]]
committed = "views/jerez_bis.lef"
built = "build/jerez_bis/views/jerez_bis.lef"

[[rebuilt]]
committed = "views/jerez_bis_SS.lib"
built = "build/jerez_bis/views/jerez_bis_SS.lib"

[[rebuilt]]
committed = "views/jerez_bis_TT.lib"
built = "build/jerez_bis/views/jerez_bis_TT.lib"

[[rebuilt]]
committed = "views/jerez_bis_FF.lib"
built = "build/jerez_bis/views/jerez_bis_FF.lib"
