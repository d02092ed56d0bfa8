include = ["signoff/chirk_chest.limits.toml", "signoff/chirk_chest.common.toml",
           "signoff/chirk_chest.base.power.toml"]
name = "chirk_chest-$revision"
design = "design.json"

# The strip revision has a configuration of its own, signoff/chirk_chest_strip.toml.
[vars]
revision = "base"

[files]
synth = "build/flow/base/chirk_chest.synth.v"
def = "build/flow/$revision/final.def"
gds = "build/flow/$revision/final.gds"

# POWER TARGET
# Release 1.3 adds spare cells and gate clones at most 1.0 mW above release 1.2 (103.8 mW in the base).
[[goal]]
figure = "power_mw"
max = 104.8
