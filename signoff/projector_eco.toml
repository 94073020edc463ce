# METAL-ONLY ECO ON THE BASE LAYERS
# The layout of a metal-only change, judged against the base release's final layout. Cells,
# their places, taps and fill stay, and so do the clock tree, the pins and V7 to M9.
include = ["signoff/projector.limits.toml", "signoff/projector_design.toml"]
name = "projector-eco"

[vars]
eco = "rehearsal"

[files]
synth = "build/projector/1_synth.v"
def = "build/eco/$eco/6_final.def"
gds = "build/eco/$eco/6_final.gds"

[frozen]
start = "build/projector/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
