include = ["signoff/chirk_chest.limits.toml", "signoff/chirk_chest.common.toml",
           "signoff/chirk_chest.strip.power.toml"]
name = "chirk_chest-$revision"
design = "design.json"

[vars]
revision = "strip"

# The strip starts from the netlist of the base revision.
[files]
synth = "build/flow/base/chirk_chest.synth.v"
def = "build/flow/$revision/final.def"
gds = "build/flow/$revision/final.gds"

# FROZEN AGAINST THE BASE
[frozen]
start = "build/flow/base/final.def"
keep = ["logic", "pins", "pin_order"]
except = ["scan_*", "test_mode", "irq"]
reason = "the east pins follow the east edge, which moves west by the width of the strip, and keep their order and spacing along it"

# POWER TARGET
# Release 1.3 adds spare cells and gate clones at most 1.0 mW above release 1.2 (105.6 mW in the strip revision).
[[goal]]
figure = "power_mw"
max = 106.6
