# METAL-ONLY ECO
# The base is the final layout of the full-layer build, held to its recorded hash. A change is a
# patch of connections on the base, judged by the sign-off's logic checks before routing and then
# routed again on the signal layers in the slot's ECO folder (build/eco/NAME for the main line),
# e.g. make metal-eco ECO_NAME=rehearsal. Each slot has its own base, hash file, patches, ECO
# folder and ECO sign-off configuration (flow/slots/SLOT.mk). The base's folder and stamp are
# named outright, because the checks of the ECO layout run in a sub-make whose build folder is
# the ECO folder.
BASE_DIR := build/$(SLOT_BUILD)
BASE_STAMP := $(BASE_DIR)/stamps/finish.$(FINISH_KEY)
ECO_NAME ?= rehearsal
ECO_PATCH ?= $(SLOT_ECO)/$(ECO_NAME).patch
ECO_DIR := $(SLOT_ECO_BUILD)/$(ECO_NAME)
ECO_BASE_HASH := $(SLOT_ECO)/base_layers.sha256
ECO_ENV = ECO_BASE=$(BASE_DIR)/6_final.odb

# The synthesis that the change is signed off against: the base's own, for a patch that keeps
# the function, or CHANGE_SYNTH_DIR built from changed RTL.
CHANGE_SYNTH_DIR ?= $(BASE_DIR)
CHANGE_SYNTH := $(CHANGE_SYNTH_DIR)/1_synth.v
SUB_MAKE = $(MAKE)

METAL_ECO_KEY := $(call stage_key,$(FINISH_KEY),$(ECO_PATCH) $(BACKEND_SETUP) flow/metal_eco.tcl \
  flow/route_layers.tcl flow/bank_edges.tcl flow/overflow.tcl flow/gds.py)
$(if $(wildcard $(ECO_DIR)/6_final.gds),,$(shell rm -f $(ECO_DIR)/stamps/metal_eco.*))
METAL_ECO_STAMP := $(ECO_DIR)/stamps/metal_eco.$(METAL_ECO_KEY)

.PHONY: base synth-change metal-eco eco-patched eco-logic
base: $(BASE_STAMP)
synth-change:
	$(SUB_MAKE) synth BUILD_DIR=$(CHANGE_SYNTH_DIR)
metal-eco: $(METAL_ECO_STAMP)

# PATCH, LOGIC CHECKS, ROUTING
# The patched database is written before any routing, and the sign-off's logic checks compare
# its netlist with the synthesis of the current RTL; routing starts only when they pass.
eco_stage = $(ECO_ENV) ECO_PATCH=$(ECO_PATCH) ECO_DIR=$(ECO_DIR) ECO_PHASE=$(1) \
  $(call pnr_run,flow/metal_eco.tcl,$(ECO_DIR)/metal_eco_$(1).log) | grep '^eco:' \
  || (tail -20 $(ECO_DIR)/metal_eco_$(1).log; exit 1)

eco-patched: $(BASE_STAMP)
	python3 scripts/base_hash.py $(ECO_BASE_HASH) $(BASE_DIR)/6_final.def
	mkdir -p $(ECO_DIR)
	$(call eco_stage,patch)

eco-logic: eco-patched synth-change
	signoff run $(SLOT_ECO_CONFIG) --only logic -D eco=$(ECO_NAME) -D layout=6_patched \
	  --out $(ECO_DIR)/signoff_patched

$(METAL_ECO_STAMP): $(BASE_STAMP)
	rm -f $(ECO_DIR)/stamps/metal_eco.* && mkdir -p $(ECO_DIR)/stamps
	$(SUB_MAKE) eco-logic
	$(call eco_stage,route)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds > $(ECO_DIR)/6_final_gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/6_final_gds.log; exit 1)
	cp $(BASE_DIR)/4_scan_chains.txt $(BASE_DIR)/scan_chains.txt $(ECO_DIR)/
	$(call tap_slack,$(BASE_DIR),base)
	$(call tap_slack,$(ECO_DIR),eco)
	touch $@

# $(call tap_slack,LAYOUT_DIR,NAME): setup and hold slack at both corners on the base nets that
# the patch loads, in the layout of LAYOUT_DIR with its parasitics
tap_slack = TAP_DB=$(1)/6_final.odb TAP_SPEF=$(1)/6_final.spef TAP_PATCH=$(ECO_PATCH) TAP_OUT_DIR=$(ECO_DIR) \
  TAP_REPORT=$(ECO_DIR)/tap_slack_$(2).rpt $(call pnr_run,scripts/tap_slack.tcl,$(ECO_DIR)/tap_slack_$(2).log) \
  | grep -E '^(tap slack|FAIL)'

# NEGATIVE CASES
# The stage stops after its checks of the patch, so each case takes seconds. The cases that name
# cells of one layout (hold buffers, spare groups) are the slot's own, in SLOT_ECO_CASES, and the
# others are shared.
# $(call eco_refuse,PATCH,PATTERN): the stage must refuse PATCH with a message that matches PATTERN
ECO_CHECKS_DIR := $(ECO_DIR)/checks
eco_refuse = out=$$(ECO_CHECK_ONLY=1 $(ECO_ENV) ECO_PATCH=$(1) ECO_DIR=$(ECO_CHECKS_DIR) \
  $(call pnr_run,flow/metal_eco.tcl,$(ECO_CHECKS_DIR)/$(basename $(notdir $(1))).log) 2>&1); status=$$?; \
  grep -o 'eco: refused:.*' <<< "$$out"; \
  if [ $$status -eq 0 ] || ! grep -q '$(2)' <<< "$$out"; then echo "not refused: $(1)"; exit 1; fi
# $(call eco_accept,PATCH): the stage must take PATCH
eco_accept = ECO_CHECK_ONLY=1 $(ECO_ENV) ECO_PATCH=$(1) ECO_DIR=$(ECO_CHECKS_DIR) \
  $(call pnr_run,flow/metal_eco.tcl,$(ECO_CHECKS_DIR)/$(basename $(notdir $(1))).log) | grep '^eco: patch' \
  || (tail -3 $(ECO_CHECKS_DIR)/$(basename $(notdir $(1))).log; echo "refused: $(1)"; exit 1)

.PHONY: check-metal-eco-negative check-eco-base-negative
check-metal-eco-negative: $(BASE_STAMP)
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_refuse,tests/cases/eco_undriven.patch,eco: refused: input spare_c0r0_bufx4_0/A would be left unconnected)
	@$(call eco_refuse,tests/cases/eco_two_drivers.patch,eco: refused: net .* would be driven by .* and spare_c0r0_bufx4_0/Y)
	@$(call eco_refuse,tests/cases/eco_tie_functional.patch,eco: refused: tie net spare_c0r0_tie_1 would drive the functional pin)
	@$(call eco_refuse,tests/cases/eco_clock.patch,eco: refused: line 2: clk is a clock net)
	@$(call eco_refuse,tests/cases/eco_scan.patch,eco: refused: line 2: scan_en is a scan net)
	@$(call eco_refuse,tests/cases/eco_supply.patch,eco: refused: line 2: VSS is a supply net)
	@$(call eco_refuse,tests/cases/eco_unknown.patch,eco: refused: line 2: unknown pin Z on spare_c0r0_bufx4_0)
	@$(call eco_refuse,$(SLOT_ECO_CASES)/eco_scan_link.patch,eco: refused: line 2: hold[0-9]*/A carries the scan link to u_ray_input.g_queue)
	@$(call eco_accept,$(SLOT_ECO_CASES)/eco_scan_load.patch)
	@$(call eco_accept,$(ECO_PATCH))
	@echo "PASS: every negative case was refused"

# The base with one spare inverter moved by a site.
check-eco-base-negative: $(BASE_STAMP)
	@mkdir -p $(ECO_CHECKS_DIR)
	@python3 scripts/base_hash.py $(ECO_BASE_HASH) $(BASE_DIR)/6_final.def
	@python3 scripts/move_macro.py $(BASE_DIR)/6_final.def spare_c2r1_invx2_0 0.054 0.0 $(ECO_CHECKS_DIR)/eco_base_moved.def
	@$(call expect_fail,python3 scripts/base_hash.py $(ECO_BASE_HASH) $(ECO_CHECKS_DIR)/eco_base_moved.def,^FAIL base: )
	@echo "PASS: every negative case was rejected"

# A clock leaf net routed again: the wire of the net on the clock pin of the register that both
# rehearsal patches feed is destroyed with the patch nets, and the stage must stop on the clock
# bar after the route. The case runs the whole route phase in the checks folder. A net routed
# back to its old shapes leaves the bar nothing to stop, and the case fails.
ECO_CLOCK_SINK := u_lane1.u_bank2.m2_voxel\[10\]$$_DFF_P_/CLK
unexport ECO_REROUTE_CLOCK_PIN

.PHONY: check-eco-clock-negative
check-eco-clock-negative: $(BASE_STAMP)
	@mkdir -p $(ECO_CHECKS_DIR)
	@out=$$(ECO_REROUTE_CLOCK_PIN='$(ECO_CLOCK_SINK)' $(ECO_ENV) ECO_PATCH=$(ECO_PATCH) ECO_DIR=$(ECO_CHECKS_DIR) \
	  $(call pnr_run,flow/metal_eco.tcl,$(ECO_CHECKS_DIR)/eco_clock_rerouted.log) 2>&1); status=$$?; \
	  victim=$$(sed -n 's/^eco: wire of clock net \([^ ]*\) on .* destroyed.*/\1/p' <<< "$$out"); \
	  grep -E '^eco: (wire of clock net|wires changed|rerouted clock)' <<< "$$out"; grep -o 'eco: stopped:.*' <<< "$$out"; \
	  if [ $$status -eq 0 ] || [ -z "$$victim" ] || ! grep -qxF "eco: rerouted clock net $$victim" <<< "$$out" \
	    || ! grep -q 'eco: stopped: wires changed on [1-9][0-9]* clock nets' <<< "$$out"; then \
	    tail -3 $(ECO_CHECKS_DIR)/eco_clock_rerouted.log; echo 'not stopped: clock leaf net on $(ECO_CLOCK_SINK) routed again'; exit 1; fi
	@echo "PASS: the rerouted clock net stopped the stage"

# CHECKS ON THE ECO LAYOUT
# The layout checks of the make files run again with the ECO folder as their build folder.
# The chain order is the base's, and the router may move clock wires next to the patch, so the
# tree and the chains are read again there.
ECO_LAYOUT = BUILD_DIR=$(ECO_DIR) FINAL_DEP=$(METAL_ECO_STAMP) FINAL_GDS_DEP=$(METAL_ECO_STAMP) \
  LAYOUT_KEY=$(METAL_ECO_KEY) SYNTH_DEP=$(SYNTH_STAMP) SYNTH_NETLIST=$(CHANGE_SYNTH) \
  SPARE_PATCH=$(ECO_PATCH) SPARE_START=$(BASE_DIR)/6_final.def
ECO_LAYOUT_CHECKS := own-checks check-clock-tree check-floorplan-final check-floorplan-final-negative \
  check-toplevel check-toplevel-negative check-view-bounds check-view-bounds-negative \
  check-spares check-spares-negative headroom-report \
  check-view-pins check-view-pins-negative

.PHONY: eco-views eco-checks
eco-views: $(METAL_ECO_STAMP)
	$(SUB_MAKE) $(ECO_LAYOUT) handoff layout-picture

eco-checks: eco-views
	$(SUB_MAKE) -k $(ECO_LAYOUT) $(ECO_LAYOUT_CHECKS)

# REHEARSAL
# The rehearsal patch through the stage, the sign-off with [frozen] against the base, and the
# layout checks on the ECO folder.
.PHONY: eco-rehearsal
eco-rehearsal: eco-views
	status=0; \
	signoff run $(SLOT_ECO_CONFIG) -D eco=$(ECO_NAME) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_NAME)-eco || status=1; \
	$(CHECK_MAKE) -k eco-checks || status=1; \
	exit $$status
