# Release 2.0: the 1.25 GHz grade, a drop-in for the 1.1 GHz part
# Release 1.3's function (release 1.2's sources, ECO 1's patch, then the grade's patch) laid out anew on release
# 1.2's outline, keep-out, pins and spare islands, with clk at 0.800 ns.
include = ["signoff/jerez_bis_1250.limits.toml", "signoff/jerez_bis.shared.toml"]
design = "build/jerez_bis_1250/design.json"

[files]
synth = "build/jerez_bis_1250/1_synth.v"
odb = "build/jerez_bis_1250/10_final.odb"
gds = "build/jerez_bis_1250/jerez_bis.gds"

# Modes, with the grade's constraints
[[mode]]
name = "func"
sdc = ["grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/shift.sdc"]

# Power
# The window is the workload run's steady state at full load at 0.800 ns (5,174 to 7,119 ns in the bench's run of
# the grade's copy), so that power and the drop are judged at full load. The configuration on pclk takes the same
# time as at 0.909 ns, so the steady state starts fewer core cycles in than on the 1.1 GHz part.
[power]
workload = "test=workload"
from_ns = 5200
to_ns = 7100

# Faults of our own
# A one-cycle stall per block at the input must fail the rate in both loaded runs. The grade's bench reads its
# patched copy of the sources, so the copy is written again after the fault's patch.
[[fault]]
name = "slow_block_workload"
patch = "tests/faults/slow_block.patch"
build = "make grade-source"
fails = "bench:run/test=workload"

[[fault]]
name = "slow_block_partial"
patch = "tests/faults/slow_block.patch"
build = "make grade-source"
fails = "bench:run/test=partial"

# Hand-off views of the grade, written by flow/views.tcl from its routed database. The LEF is release 1.2's, byte
# for byte, since the grade is a drop-in.
[[rebuilt]]
committed = "views/jerez_bis.lef"
built = "build/jerez_bis_1250/views/jerez_bis.lef"

[[rebuilt]]
committed = "views/grade/jerez_bis_SS.lib"
built = "build/jerez_bis_1250/views/jerez_bis_SS.lib"

[[rebuilt]]
committed = "views/grade/jerez_bis_TT.lib"
built = "build/jerez_bis_1250/views/jerez_bis_TT.lib"

[[rebuilt]]
committed = "views/grade/jerez_bis_FF.lib"
built = "build/jerez_bis_1250/views/jerez_bis_FF.lib"
