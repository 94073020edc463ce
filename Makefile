include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := projector

# SLOTS
# The chip's slot for the block: wide (the main line) or tall (the derivative), e.g.
# make SLOT=tall finish. Each slot has its own settings (flow/slots/SLOT.tcl) and its own build,
# view, ECO and sign-off folders (flow/slots/SLOT.mk).
SLOTS := wide tall
SLOT ?= wide
$(if $(filter $(SLOT),$(SLOTS)),,$(error SLOT is '$(SLOT)', not one of $(SLOTS)))
export SLOT
include flow/slots/$(SLOT).mk
BUILD_DIR ?= build/$(SLOT_BUILD)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard sdc/*.sdc)
LAYOUT_FILES := flow/settings.tcl flow/slots/$(SLOT).tcl flow/setup.tcl $(SDC_FILES)

export FLOW_HOME
export RESULTS_DIR := $(BUILD_DIR)
export REPORTS_DIR := $(BUILD_DIR)/reports
export NETLIST := $(BUILD_DIR)/1_synth.v
export PIN_MAP

# CONTENT STAMPS
# A stage's stamp is named by the hash of its inputs and of the stage before it,
# so a stage is redone when their content changes, never because of a date.
stage_key = $(shell (echo $(1); cat /dev/null $(sort $(2)) | sha256sum) | sha256sum | cut -c1-16)
drop_stale = $(if $(wildcard $(2)),,$(shell rm -f $(BUILD_DIR)/stamps/$(1).*))

SYNTH_KEY := $(call stage_key,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY),$(LAYOUT_FILES) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl $(PIN_MAP))
PLACE_KEY := $(call stage_key,$(FLOORPLAN_KEY),$(LAYOUT_FILES) flow/place.tcl flow/scan.tcl flow/regions.tcl flow/route_layers.tcl flow/spares.tcl)
$(call drop_stale,synth,$(BUILD_DIR)/1_synth.v)
$(call drop_stale,floorplan,$(BUILD_DIR)/2_floorplan.odb)
$(call drop_stale,place,$(BUILD_DIR)/3_place.odb)

SYNTH_STAMP := $(BUILD_DIR)/stamps/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(BUILD_DIR)/stamps/floorplan.$(FLOORPLAN_KEY)
PLACE_STAMP := $(BUILD_DIR)/stamps/place.$(PLACE_KEY)

.PHONY: synth floorplan place check-floorplan early equiv ci-flow clean-flow
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

# SYNTHESIS
$(SYNTH_STAMP):
	rm -f $(BUILD_DIR)/stamps/synth.* && mkdir -p $(BUILD_DIR)/stamps $(BUILD_DIR)/synth $(REPORTS_DIR)
	rm -rf $(BUILD_DIR)/synth/stages
	$(call synth_run,$(BUILD_DIR)/synth,sdc/func.sdc,$(RTL_FILES)) > $(BUILD_DIR)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/synth/synth.log; exit 1)
	cp $(BUILD_DIR)/synth/synth.v $(NETLIST)
	touch $@

# FLOORPLAN
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(BUILD_DIR)/stamps/floorplan.*
	$(call pnr_run,flow/floorplan.tcl,$(BUILD_DIR)/2_floorplan.log) > /dev/null \
	  || (tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1)
	touch $@

# PLACEMENT
$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(BUILD_DIR)/stamps/place.*
	$(call pnr_run,flow/place.tcl,$(BUILD_DIR)/3_place.log) > /dev/null \
	  || (tail -20 $(BUILD_DIR)/3_place.log; exit 1)
	touch $@

# CHECKS
# The checks hold the slot's targets from their own table, and take the slot from CHECK_SLOT.
export CHECK_SLOT := $(SLOT)

check-floorplan: $(PLACE_STAMP)
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD_DIR)/2_floorplan.def \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD_DIR)/check_floorplan.log) | grep -E '^(PASS|FAIL|[0-9]+ passed)'
	CHECK_STAGE=placed CHECK_DEF=$(BUILD_DIR)/3_place.def \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD_DIR)/check_placed.log) | grep -E '^(PASS|FAIL|[0-9]+ passed)'

# $(call floorplan_reject,DEF,PATTERN[,STAGE]): the check must fail on DEF with a line that matches PATTERN
floorplan_reject = out=$$(CHECK_STAGE=$(or $(3),floorplan) CHECK_DEF=$(1) \
  $(call pnr_run,scripts/check_floorplan.tcl,$(basename $(1)).log) 2>&1); status=$$?; \
  echo "$$out" | grep '^FAIL'; \
  if [ $$status -eq 0 ] || ! grep -q '$(2)' <<< "$$out"; then echo "not rejected: $(2)"; exit 1; fi

# On both slots, lane 0 with bank 1 moved 4 um east, which leaves an 8 um channel in front of
# bank 2, and with bank 1 moved 1 um north into the rows above it. The floorplan with one pin
# moved by one track must fail the pin reference, and the floorplan stage must stop on a pin map
# without that pin's row and on one with a row for brick_out_tuser, a port the block does not
# have. Those stage runs write into the checks folder. The floorplan as it is must fail when the
# pin reference is missing, and when the reference holds a polygon, a shape that the check does
# not read. On the wide slot, a brick input pin moved 74.1 um east lies past the midpoint of the
# north edge wherever the placer put it. On the tall slot, a register port pin is moved along the
# west edge to three quarters of its height, into the scan span, a brick input pin is put in the
# middle of the south edge, and the slot's settings are set at 1.25 to 1 with width and height
# swapped. The tall cases move the pins from wherever the placer put them to points taken from
# the die's size.
.PHONY: check-floorplan-negative
check-floorplan-negative: $(PLACE_STAMP)
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/move_macro.py $(BUILD_DIR)/2_floorplan.def u_lane0.u_bank1.u_ram.u_macro 4.0 0.0 \
	  $(CHECKS_DIR)/floorplan_channel.def
	@$(call floorplan_reject,$(CHECKS_DIR)/floorplan_channel.def,^FAIL channel: u_lane0.u_bank1.u_ram.u_macro to u_lane0.u_bank2.u_ram.u_macro)
	@python3 scripts/move_macro.py $(BUILD_DIR)/2_floorplan.def u_lane0.u_bank1.u_ram.u_macro 0.0 1.0 \
	  $(CHECKS_DIR)/floorplan_halo.def
	@$(call floorplan_reject,$(CHECKS_DIR)/floorplan_halo.def,^FAIL keepout: u_lane0.u_bank1.u_ram.u_macro)
	@python3 scripts/move_macro.py $(BUILD_DIR)/2_floorplan.def $(MOVED_PIN) $(MOVED_PIN_STEP) \
	  $(CHECKS_DIR)/floorplan_pin.def
	@$(call floorplan_reject,$(CHECKS_DIR)/floorplan_pin.def,^FAIL pin_reference: $(MOVED_PIN): )
	@grep -v '^$(MOVED_PIN) ' $(PIN_MAP) > $(CHECKS_DIR)/pin_map_short.map
	@$(call pin_map_reject,$(CHECKS_DIR)/pin_map_short.map,pin map $(CHECKS_DIR)/pin_map_short.map: port $(MOVED_PIN) has no row)
	@sed -n 's/^$(MOVED_PIN) /brick_out_tuser /p' $(PIN_MAP) | cat $(PIN_MAP) - > $(CHECKS_DIR)/pin_map_extra.map
	@$(call pin_map_reject,$(CHECKS_DIR)/pin_map_extra.map,pin map $(CHECKS_DIR)/pin_map_extra.map: row brick_out_tuser names no signal port)
	@cp $(BUILD_DIR)/2_floorplan.def $(CHECKS_DIR)/reference_missing.def
	@export PIN_REFERENCE=$(CHECKS_DIR)/reference_missing.lef; \
	  $(call floorplan_reject,$(CHECKS_DIR)/reference_missing.def,^FAIL pin_reference: no abstract at )
	@cp $(BUILD_DIR)/2_floorplan.def $(CHECKS_DIR)/reference_polygon.def
	@sed '0,/^ *RECT /s//        POLYGON /' $(PIN_REFERENCE) > $(CHECKS_DIR)/reference_polygon.lef
	@export PIN_REFERENCE=$(CHECKS_DIR)/reference_polygon.lef; \
	  $(call floorplan_reject,$(CHECKS_DIR)/reference_polygon.def,^FAIL pin_reference: .* not read: POLYGON )
ifeq ($(SLOT),wide)
	@python3 scripts/move_macro.py $(BUILD_DIR)/3_place.def 'brick_in_tdata[101]' 74.1 0.0 \
	  $(CHECKS_DIR)/placed_pin.def
	@$(call floorplan_reject,$(CHECKS_DIR)/placed_pin.def,^FAIL pin_edge: brick_in_tdata\[101\] at ,placed)
else ifeq ($(SLOT),tall)
	@python3 scripts/move_macro.py $(BUILD_DIR)/3_place.def 'cfg_wdata[0]' left 0.775 \
	  $(CHECKS_DIR)/placed_register_pin.def
	@$(call floorplan_reject,$(CHECKS_DIR)/placed_register_pin.def,^FAIL pin_edge: cfg_wdata\[0\] at left ,placed)
	@python3 scripts/move_macro.py $(BUILD_DIR)/3_place.def 'brick_in_tdata[101]' bottom 0.5 \
	  $(CHECKS_DIR)/placed_brick_pin.def
	@$(call floorplan_reject,$(CHECKS_DIR)/placed_brick_pin.def,^FAIL pin_edge: brick_in_tdata\[101\] at bottom ,placed)
	@sed -e 's/^set die_aspect [0-9.]*/set die_aspect 1.25/' -e 's/^set die_width /set die_swap /' \
	  -e 's/^set die_height /set die_width /' -e 's/^set die_swap /set die_height /' \
	  flow/slots/tall.tcl > $(CHECKS_DIR)/settings_ratio.tcl
	@cp $(BUILD_DIR)/2_floorplan.def $(CHECKS_DIR)/settings_ratio.def
	@export SLOT_SETTINGS=$(CHECKS_DIR)/settings_ratio.tcl; \
	  $(call floorplan_reject,$(CHECKS_DIR)/settings_ratio.def,^FAIL settings_aspect: die_aspect 1.25)
endif
	@echo "PASS: every negative case was rejected"

early: $(PLACE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(BUILD_DIR)/signoff_early

equiv: $(PLACE_STAMP)
	$(call reference_run,$(BUILD_DIR)/reference.v,$(RTL_FILES)) > $(BUILD_DIR)/reference.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/reference.log; exit 1)
	$(call equiv_run,$(BUILD_DIR)/equiv,$(BUILD_DIR)/reference.v,$(BUILD_DIR)/3_place.v,$(BUILD_DIR)/synth/stages)

# EQUIVALENCE OF THE FINAL NETLIST
.PHONY: equiv-final check-equiv-final-negative
equiv-final: $(FINAL_DEP)
	$(call reference_run,$(BUILD_DIR)/reference.v,$(RTL_FILES)) > $(BUILD_DIR)/reference.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/reference.log; exit 1)
	$(call equiv_run,$(BUILD_DIR)/equiv_final,$(BUILD_DIR)/reference.v,$(BUILD_DIR)/6_final.v,$(BUILD_DIR)/synth/stages)

# $(call equiv_reject,NAME,GATE,CHANGE,POINT): the final netlist with GATE changed must end not
# equivalent, first at POINT
equiv_reject = python3 scripts/change_gate.py $(BUILD_DIR)/6_final.v $(CHECKS_DIR)/$(1).v '$(2)' $(3) \
  && out=$$($(call equiv_reject_run,$(BUILD_DIR)/equiv_$(1),$(BUILD_DIR)/reference.v,$(CHECKS_DIR)/$(1).v,$(BUILD_DIR)/synth/stages) 2>&1); \
  status=$$?; echo "$$out" | grep '^equivalence:'; \
  if [ $$status -ne 0 ] || ! grep -q '^equivalence: rejected, first difference at $(4) ' <<< "$$out"; then \
    echo "not rejected: $(1)"; exit 1; fi

# The gate behind the output buffer of cfg_rdata[1] becomes its complement's dual, and the gate at
# the data pin of u_lane0.u_tree.total[43] and of one stepper weight bit, two registers that the
# sign-off's rtl check leaves to random runs, becomes its complement.
check-equiv-final-negative: $(FINAL_DEP)
	@mkdir -p $(CHECKS_DIR)
	$(call reference_run,$(BUILD_DIR)/reference.v,$(RTL_FILES)) > $(BUILD_DIR)/reference.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/reference.log; exit 1)
	@$(call equiv_reject,final_output_gate,driver:cfg_rdata[1],--cell NAND2x1_ASAP7_75t_L,cfg_rdata\[1\])
	@$(call equiv_reject,final_total_gate,driver:u_lane0.u_tree.total[43]$$_DFF_P_/D,--complement,.*)
	@$(call equiv_reject,final_weight_gate,driver:u_lane0.u_stepper.d_weight[51]$$_DFF_P_/D,--complement,.*)
	@echo "PASS: every negative case was rejected"

# The derivative's floorplan and its checks, in a make of its own for the tall slot
.PHONY: ci-flow-tall
ci-flow-tall:
	$(MAKE) SLOT=tall check-pin-map check-pin-map-negative check-same-netlist check-same-netlist-negative \
	  check-floorplan check-floorplan-negative

ci-flow: check-pin-map check-pin-map-negative check-same-netlist check-same-netlist-negative \
  check-floorplan check-floorplan-negative early equiv ci-flow-tall

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/backend.mk
include flow/metal_eco.mk

# CHECKS ON THE FINAL LAYOUT
# The clock tree stage stitches the scan chains again, so their rules are held on the
# final layout too, where hold cells sit on the links.
.PHONY: check-floorplan-final check-floorplan-final-negative
check-floorplan-final: $(FINAL_DEP)
	CHECK_STAGE=final CHECK_DEF=$(BUILD_DIR)/6_final.def \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD_DIR)/check_final.log) | grep -E '^(PASS|FAIL|[0-9]+ passed)'

# $(call move_scan_run,FROM,FIRST,COUNT,TO,BEFORE,OUT): the final DEF with COUNT flops of chain FROM,
# from position FIRST on, moved in front of position BEFORE of chain TO
move_scan_run = SCAN_DEF=$(BUILD_DIR)/6_final.def SCAN_RECORD=$(SCAN_CHAINS) SCAN_FROM=$(1) SCAN_FIRST=$(2) \
  SCAN_COUNT=$(3) SCAN_TO=$(4) SCAN_BEFORE=$(5) SCAN_OUT=$(6) \
  $(call pnr_run,scripts/move_scan_run.tcl,$(basename $(6))_move.log) | grep '^moved' \
  || (tail -20 $(basename $(6))_move.log; exit 1)

# chain, first flop after its first spare, flops after that spare, the spare's position
spare_end_move = $(shell awk '$$3 ~ /^spare_/ && !($$1 in spare) {spare[$$1] = $$2} {size[$$1] = $$2 + 1} \
  END {for (c in spare) if (spare[c] < size[c] - 1) {print c, spare[c] + 1, size[c] - spare[c] - 1, spare[c]; exit}}' $(SCAN_CHAINS))

# Chain 0 with 140 flops moved to chain 1, which leaves 602 and about 882 flops, chain 0 with two
# cfg_clk flops from chain 15, and the first chain that holds a spare flop before its end with
# the flops after that spare moved in front of it.
check-floorplan-final-negative: $(FINAL_DEP)
	@mkdir -p $(CHECKS_DIR)
	@$(call move_scan_run,0,300,140,1,400,$(CHECKS_DIR)/final_balance.def)
	@$(call floorplan_reject,$(CHECKS_DIR)/final_balance.def,^FAIL scan_balance: clk: 15 chains of 602 88[0-9] ,final)
	@$(call move_scan_run,15,10,2,0,100,$(CHECKS_DIR)/final_domains.def)
	@$(call floorplan_reject,$(CHECKS_DIR)/final_domains.def,^FAIL scan_chains: .*chain 0 clocks: clk cfg_clk,final)
	@test -n "$(spare_end_move)" || { echo "no chain holds a spare flop before its end"; exit 1; }
	@$(call move_scan_run,$(word 1,$(spare_end_move)),$(word 2,$(spare_end_move)),$(word 3,$(spare_end_move)),$(word 1,$(spare_end_move)),$(word 4,$(spare_end_move)),$(CHECKS_DIR)/final_spare_end.def)
	@$(call floorplan_reject,$(CHECKS_DIR)/final_spare_end.def,^FAIL scan_chains: .*chain $(word 1,$(spare_end_move)) ends on spare flop,final)
	@echo "PASS: every negative case was rejected"

FINAL_NETLIST := $(BUILD_DIR)/6_final.v
FINAL_STAGE := $(FINAL_DEP)
SCAN_CHAINS := $(BUILD_DIR)/4_scan_chains.txt
include scripts/checks.mk
include scripts/toplevel.mk

# MODELS
.PHONY: model-check cases
model-check:
	python3 model/test_model.py
	python3 model/cycle_model.py --check

cases:
	python3 model/make_cases.py
	git diff --exit-code tests/cases

# SIMULATION
# One bench run in the simulator, e.g. make sim TEST=hazards
TEST ?= workload
.PHONY: sim bench
sim:
	mkdir -p $(BUILD_DIR)/sim
	$(call sim_run,projector_tb,tb/files.f) +test=$(TEST) | tee $(BUILD_DIR)/sim/$(TEST).log | tail -5

# The testbench, its design rules, coverage and mutants, as the sign-off command runs them
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_bench

# CONTINUOUS INTEGRATION
# CI stops at global placement, so its gating and threshold-voltage checks
# read the placed netlist.
.PHONY: ci ci-netlist-checks
ci: model-check bench ci-flow check-negative ci-netlist-checks

ci-netlist-checks: place
	$(MAKE) check-gating check-vt FINAL_NETLIST=$(BUILD_DIR)/3_place.v FINAL_STAGE=place
	$(CHECK_ENV) scripts/reset_check.sh rtl

# WORST PATHS ON RECORD
# Excerpts of the last sign-off run's own timing reports, for runs/.
# RUN_NAME names the run in the excerpt, e.g. RUN_NAME="clean checkout of 1d80637".
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
RUN_NAME ?=
.PHONY: signoff-paths
signoff-paths:
	python3 scripts/signoff_paths.py $(SIGNOFF_OUT) $(SLOT_PATHS) "$(RUN_NAME)"

# WORKLOAD POWER BY GROUP
# From the per-instance table of the last sign-off run, at the clock period of the grade.
POWER_PERIOD_NS ?= $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')
.PHONY: power-groups
power-groups:
	python3 scripts/power_groups.py "$(or $(RUN_NAME),this run)=$(SIGNOFF_OUT):$(POWER_PERIOD_NS)"

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks of the targets that
# it does not measure, the proof of the final netlist, and the metal-only ECO stage's refusals on
# this base. Every part runs, and any failure fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
# The checks run through a copy of MAKE, because a recipe line that names MAKE itself runs
# even under make -n, and a dry run must run nothing.
SIGNOFF_FLAGS ?=
CHECK_MAKE = $(MAKE)
SIGNOFF_CHECKS := own-checks check-clock-tree check-floorplan check-floorplan-negative \
  check-floorplan-final check-floorplan-final-negative check-toplevel check-toplevel-negative \
  check-view-bounds check-view-bounds-negative check-spares check-spares-negative \
  headroom-probe headroom-wide \
  equiv-final check-equiv-final-negative check-metal-eco-negative check-eco-base-negative \
  check-hold-cells check-hold-cells-negative stall-path brick-path check-pin-map check-pin-map-negative \
  check-view-pins check-view-pins-negative check-same-netlist check-same-netlist-negative \
  check-eco-clock-negative $(SLOT_CHECKS)
.PHONY: signoff signoff-slot
signoff-slot: gds handoff layout-picture
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(CHECK_MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# Every slot in a make of its own, the main line first.
signoff:
	status=0; \
	for slot in $(SLOTS); do $(CHECK_MAKE) SLOT=$$slot signoff-slot || status=1; done; \
	exit $$status

# STALL PATH
# The stall into the frozen stages' clock gates, and each lane's descriptor take into its queue,
# at the slow corner on the final layout. A report: the sign-off's timing judges the slack.
.PHONY: stall-path
stall-path: $(FINAL_DEP)
	mkdir -p $(REPORTS_DIR)
	$(call pnr_run,scripts/stall_path.tcl,$(BUILD_DIR)/stall_path.log) > $(REPORTS_DIR)/6_final_stall_path.rpt \
	  || (tail -20 $(BUILD_DIR)/stall_path.log; exit 1)
	grep -E '^(stall_path|FAIL)' $(REPORTS_DIR)/6_final_stall_path.rpt
	! grep -q '^FAIL' $(REPORTS_DIR)/6_final_stall_path.rpt

# BRICK PORT PATH
# The unload's ready input into the brick port's buffer count at the slow corner. A report.
.PHONY: brick-path
brick-path: $(FINAL_DEP)
	mkdir -p $(REPORTS_DIR)
	$(call pnr_run,scripts/brick_path.tcl,$(BUILD_DIR)/brick_path.log) > $(REPORTS_DIR)/6_final_brick_path.rpt \
	  || (tail -20 $(BUILD_DIR)/brick_path.log; exit 1)
	grep -E '^(brick_path|FAIL)' $(REPORTS_DIR)/6_final_brick_path.rpt

# SAME NETLIST
# Both slots lay out the grade's one synthesis, whose netlist sha256 is committed in
# flow/synth_netlist.sha256. Each slot's own synthesis must give that netlist byte for byte, so
# that only the layout differs between slots. A netlist with one gate renamed must fail.
SYNTH_NETLIST_HASH := flow/synth_netlist.sha256
same_netlist = expected=$$(cat $(2)); actual=$$(sha256sum < $(1) | cut -c1-64); \
  if ! [[ "$$expected" =~ ^[0-9a-f]{64}$$ ]]; then echo "FAIL same_netlist: $(2) holds no sha256"; exit 1; \
  elif [ ! -s $(1) ]; then echo "FAIL same_netlist: $(1) is missing or empty"; exit 1; \
  elif [ "$$actual" = "$$expected" ]; then echo "PASS same_netlist: $(1) sha256 $$actual, as committed"; \
  else echo "FAIL same_netlist: $(1) sha256 $$actual, committed $$expected"; exit 1; fi
.PHONY: check-same-netlist check-same-netlist-negative
check-same-netlist: $(SYNTH_STAMP)
	@$(call same_netlist,$(NETLIST),$(SYNTH_NETLIST_HASH))

check-same-netlist-negative: $(SYNTH_STAMP)
	@mkdir -p $(CHECKS_DIR)
	@sed '0,/ _[0-9]*_ (/s// _renamed_ (/' $(NETLIST) > $(CHECKS_DIR)/renamed_synth.v
	@! cmp -s $(NETLIST) $(CHECKS_DIR)/renamed_synth.v || { echo "no gate renamed in $(NETLIST)"; exit 1; }
	@$(call expect_fail,$(call same_netlist,$(CHECKS_DIR)/renamed_synth.v,$(SYNTH_NETLIST_HASH)),^FAIL same_netlist:)
	@echo "PASS: every negative case was rejected"

include tests/mutants.mk

# PIN MAPS
# Each slot's map is generated from its released abstract, which stays unchanged as the slot's
# pin reference. make pin-map writes the slot's map; check-pin-map writes it again and compares.
# The layout checks compare with the reference itself, never with the map that placed the pins
# or with the abstract that the build writes.
export PIN_REFERENCE

.PHONY: pin-map check-pin-map check-pin-map-negative check-view-pins check-view-pins-negative
pin-map:
	python3 scripts/pin_map.py $(PIN_REFERENCE) "$(PIN_RELEASE)" $(PIN_MAP)

check-pin-map:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/pin_map.py $(PIN_REFERENCE) "$(PIN_RELEASE)" $(CHECKS_DIR)/pin_map.map \
	  || { echo "FAIL pin_map: no map from $(PIN_REFERENCE)"; exit 1; }
	@python3 scripts/compare_pin_map.py $(CHECKS_DIR)/pin_map.map $(PIN_MAP)

# BUILT ABSTRACT
check-view-pins: handoff
	@tclsh scripts/check_view_pins.tcl $(PIN_REFERENCE) $(HANDOFF_DIR)/$(DESIGN).lef

# NEGATIVE CASES
# brick_out_tlast moved by one track along its edge: an M5 pin on the north edge of the wide slot
# steps 0.048 um in x, an M4 pin on the east edge of the tall slot 0.048 um in y.
MOVED_PIN := brick_out_tlast
MOVED_PIN_STEP_wide := 0.048 0.0
MOVED_PIN_STEP_tall := 0.0 0.048
MOVED_PIN_STEP := $(MOVED_PIN_STEP_$(SLOT))

# $(call map_row_move,MAP,PORT,DX,DY,OUT): MAP with the row of PORT moved by DX, DY um
map_row_move = awk -v port='$(2)' -v dx=$(3) -v dy=$(4) \
  '$$1 == port {for (i = 3; i <= 6; i++) $$i = sprintf("%.3f", $$i + (i % 2 ? dx : dy)); moved = 1} \
  {print} END {exit !moved}' $(1) > $(5)

# $(call lef_pin_move,LEF,PIN,DX,DY,OUT): LEF with the shapes of PIN moved by DX, DY um
lef_pin_move = awk -v pin='$(2)' -v dx=$(3) -v dy=$(4) \
  '$$1 == "PIN" && $$2 == pin {moving = 1} \
  moving && $$1 == "RECT" {for (i = 2; i <= 5; i++) $$i = sprintf("%.3f", $$i + (i % 2 ? dy : dx)); moved = 1} \
  $$1 == "END" && $$2 == pin {moving = 0} {print} END {exit !moved}' $(1) > $(5)

# $(call pin_map_reject,MAP,PATTERN): the floorplan stage must stop on MAP with a message that
# matches PATTERN. It writes into the checks folder, so the slot's own floorplan stays as it is.
pin_map_reject = mkdir -p $(basename $(1))/reports; \
  out=$$(PIN_MAP=$(1) RESULTS_DIR=$(basename $(1)) REPORTS_DIR=$(basename $(1))/reports \
    $(call pnr_run,flow/floorplan.tcl,$(basename $(1)).log) 2>&1); status=$$?; \
  grep -o 'pin map .*' <<< "$$out" | head -1; \
  if [ $$status -eq 0 ] || ! grep -q '$(2)' <<< "$$out"; then echo "not rejected: $(2)"; exit 1; fi

check-pin-map-negative: check-pin-map
	@$(call map_row_move,$(PIN_MAP),$(MOVED_PIN),$(word 1,$(MOVED_PIN_STEP)),$(word 2,$(MOVED_PIN_STEP)),$(CHECKS_DIR)/pin_map_moved.map)
	@row=$$(grep '^$(MOVED_PIN) ' $(CHECKS_DIR)/pin_map_moved.map); \
	  $(call expect_fail,python3 scripts/compare_pin_map.py $(CHECKS_DIR)/pin_map.map $(CHECKS_DIR)/pin_map_moved.map,^FAIL pin_map: .* line [0-9]*: $$row)
	@echo "PASS: every negative case was rejected"

check-view-pins-negative: handoff
	@mkdir -p $(CHECKS_DIR)
	@$(call lef_pin_move,$(HANDOFF_DIR)/$(DESIGN).lef,$(MOVED_PIN),$(word 1,$(MOVED_PIN_STEP)),$(word 2,$(MOVED_PIN_STEP)),$(CHECKS_DIR)/view_pin_moved.lef)
	@$(call expect_fail,tclsh scripts/check_view_pins.tcl $(PIN_REFERENCE) $(CHECKS_DIR)/view_pin_moved.lef,^FAIL view_pins: $(MOVED_PIN): )
	@echo "PASS: every negative case was rejected"
