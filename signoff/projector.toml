# RELEASE 1.4: SATURATION STATUS AS A METAL-ONLY CHANGE
# The ECO layout of the change on release 1.3's base layers, judged against a fresh synthesis
# of the current RTL. Cells, their places, taps and fill stay, and so do the clock tree, the
# pins and V7 to M9.
include = ["signoff/projector.limits.toml", "signoff/projector_design.toml"]

[vars]
eco = "saturation"
layout = "6_final"

[files]
synth = "build/synth/1_synth.v"
def = "build/eco/$eco/$layout.def"
gds = "build/eco/$eco/6_final.gds"

[frozen]
start = "build/base/layout/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]

[[rebuilt]]
committed = "handoff/projector.lef"
built = "build/eco/saturation/handoff/projector.lef"

[[rebuilt]]
committed = "handoff/projector_ss.lib"
built = "build/eco/saturation/handoff/projector_ss.lib"

[[rebuilt]]
committed = "handoff/projector_ff.lib"
built = "build/eco/saturation/handoff/projector_ff.lib"

[[rebuilt]]
committed = "handoff/projector_ss_clocks.txt"
built = "build/eco/saturation/handoff/projector_ss_clocks.txt"

[[rebuilt]]
committed = "handoff/projector_ff_clocks.txt"
built = "build/eco/saturation/handoff/projector_ff_clocks.txt"

# WRONG PATCH
# The change with lane 1's clamp flags left out of the OR must fail the check against the RTL
# and the gate-level bench. The build writes the patched database's DEF in place of the routed
# one, because both checks read only its netlist.
[[fault]]
name = "eco_lane1_flags_rtl"
patch = "tests/faults/eco_lane1_flags.patch"
build = "make eco-patched && cp build/eco/saturation/6_patched.def build/eco/saturation/6_final.def"
fails = "rtl:registers"

[[fault]]
name = "eco_lane1_flags_gatesim"
patch = "tests/faults/eco_lane1_flags.patch"
build = "make eco-patched && cp build/eco/saturation/6_patched.def build/eco/saturation/6_final.def"
fails = "gatesim"
