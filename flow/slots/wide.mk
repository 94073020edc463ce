# WIDE SLOT: the main line
SLOT_BUILD := projector
SIGNOFF_CONFIG := signoff/projector.toml
SLOT_VIEWS := handoff
SLOT_ECO := eco
SLOT_ECO_BUILD := build/eco
SLOT_ECO_CONFIG := signoff/projector_eco.toml
SLOT_ECO_CASES := tests/cases
SIGNOFF_NAME := projector
SLOT_CHECKS :=
SLOT_PATHS := runs/signoff_paths.rst
PIN_REFERENCE := pins/reference/wide/projector.lef
PIN_RELEASE := release 1.5 (commit 5031079)
PIN_MAP := pins/wide.map
