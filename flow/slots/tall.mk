# TALL SLOT: the derivative, the main line's netlist laid out for the next chip's slot
SLOT_BUILD := projector_tall
SIGNOFF_CONFIG := signoff/projector_tall.toml
SLOT_VIEWS := handoff/tall
SLOT_ECO := eco/tall
SLOT_ECO_BUILD := build/eco_tall
SLOT_ECO_CONFIG := signoff/projector_tall_eco.toml
SLOT_ECO_CASES := tests/cases/tall
SIGNOFF_NAME := projector-tall
SLOT_CHECKS :=
SLOT_PATHS := runs/signoff_paths_tall.rst
PIN_REFERENCE := pins/reference/tall/projector.lef
PIN_RELEASE := release 1.6 (commit fb8c069)
PIN_MAP := pins/tall.map
