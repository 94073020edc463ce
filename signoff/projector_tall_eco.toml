# METAL-ONLY CHANGE ON THE DERIVATIVE'S LAYOUT
# The ECO layout of a patch on the final layout of the tall slot, judged against the synthesis
# of its base. Cells, their places, taps and fill stay, and so do the clock tree, the pins and
# V7 to M9.
include = ["signoff/projector.limits.toml", "signoff/projector_design.toml"]
name = "projector-tall-eco"

[vars]
eco = "rehearsal"
layout = "6_final"

[files]
synth = "build/projector_tall/1_synth.v"
def = "build/eco_tall/$eco/$layout.def"
gds = "build/eco_tall/$eco/6_final.gds"

[frozen]
start = "build/projector_tall/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
