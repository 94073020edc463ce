# FULL-LAYER BUILD OF THE CURRENT RTL
# The whole flow from synthesis, as the next full-layer spin would run it. Not released: the
# hand-off views of the release come from the ECO layout.
include = ["signoff/projector.limits.toml", "signoff/projector_design.toml"]
name = "projector-full"

[files]
synth = "build/projector/1_synth.v"
def = "build/projector/6_final.def"
gds = "build/projector/6_final.gds"
