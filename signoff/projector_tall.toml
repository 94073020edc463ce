# RELEASE 1.6: THE DERIVATIVE FOR A TALL SLOT
# The main line's netlist laid out for the tall slot, built from its own synthesis in its own
# folder. Its views describe the same cell as the main line's, so they sit in a folder of their own.
include = ["signoff/projector.limits.toml", "signoff/projector_design.toml"]
name = "projector-tall"

[files]
synth = "build/projector_tall/1_synth.v"
def = "build/projector_tall/6_final.def"
gds = "build/projector_tall/6_final.gds"

[[rebuilt]]
committed = "handoff/tall/projector.lef"
built = "build/projector_tall/handoff/projector.lef"

[[rebuilt]]
committed = "handoff/tall/projector_ss.lib"
built = "build/projector_tall/handoff/projector_ss.lib"

[[rebuilt]]
committed = "handoff/tall/projector_ff.lib"
built = "build/projector_tall/handoff/projector_ff.lib"

[[rebuilt]]
committed = "handoff/tall/projector_ss_clocks.txt"
built = "build/projector_tall/handoff/projector_ss_clocks.txt"

[[rebuilt]]
committed = "handoff/tall/projector_ff_clocks.txt"
built = "build/projector_tall/handoff/projector_ff_clocks.txt"
