include = ["signoff/chirk_chest.limits.toml", "signoff/chirk_chest.common.toml",
           "signoff/chirk_chest.base.power.toml"]
name = "chirk_chest-hold-$revision"
design = "build/eco/hold/design.json"

# The lane hold ECO of the base revision: the routed 1.0 database with the change's cells.
[vars]
revision = "base"

[files]
synth = "build/eco/hold/chirk_chest.synth.v"
def = "build/flow/$revision/hold.def"
gds = "build/flow/$revision/hold.gds"

# FROZEN AGAINST THE ROUTED 1.0 LAYOUT
[frozen]
start = "build/flow/$revision/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "a functional ECO on the routed 1.0 layout: new cells go into the fill of the rows, and no 1.0 cell, pin or edge moves"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 1500
