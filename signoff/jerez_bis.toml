include = ["signoff/jerez_bis.limits.toml", "signoff/jerez_bis.shared.toml"]
design = "design.json"

[files]
synth = "build/jerez_bis/1_synth.v"
odb = "build/jerez_bis/10_final.odb"
gds = "build/jerez_bis/jerez_bis.gds"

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
