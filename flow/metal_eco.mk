# METAL-ONLY ECO
# A patch of connections on the final layout, routed again on the signal layers into a folder
# of its own, e.g. make metal-eco ECO_PATCH=eco/rehearsal.patch ECO_NAME=rehearsal
ECO_NAME ?= rehearsal
ECO_PATCH ?= eco/$(ECO_NAME).patch
ECO_DIR := build/eco/$(ECO_NAME)
ECO_BASE_HASH := eco/base_layers.sha256
ECO_ENV = ECO_BASE=$(BUILD_DIR)/6_final.odb

.PHONY: metal-eco check-metal-eco-negative check-eco-base-negative
metal-eco: $(FINISH_STAMP)
	python3 scripts/base_hash.py $(ECO_BASE_HASH) $(BUILD_DIR)/6_final.def
	mkdir -p $(ECO_DIR)
	$(ECO_ENV) ECO_PATCH=$(ECO_PATCH) ECO_DIR=$(ECO_DIR) \
	  $(call pnr_run,flow/metal_eco.tcl,$(ECO_DIR)/metal_eco.log) | grep '^eco:' \
	  || (tail -20 $(ECO_DIR)/metal_eco.log; exit 1)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds > $(ECO_DIR)/6_final_gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/6_final_gds.log; exit 1)

# NEGATIVE CASES
# The stage stops after its checks of the patch, so each case takes seconds.
# $(call eco_refuse,PATCH,PATTERN): the stage must refuse PATCH with a message that matches PATTERN
eco_refuse = out=$$(ECO_CHECK_ONLY=1 $(ECO_ENV) ECO_PATCH=$(1) ECO_DIR=$(CHECKS_DIR)/eco \
  $(call pnr_run,flow/metal_eco.tcl,$(CHECKS_DIR)/eco/$(basename $(notdir $(1))).log) 2>&1); status=$$?; \
  grep -o 'eco: refused:.*' <<< "$$out"; \
  if [ $$status -eq 0 ] || ! grep -q '$(2)' <<< "$$out"; then echo "not refused: $(1)"; exit 1; fi

check-metal-eco-negative: $(FINISH_STAMP)
	@mkdir -p $(CHECKS_DIR)/eco
	@$(call eco_refuse,tests/cases/eco_undriven.patch,eco: refused: input spare_c0r0_bufx4_0/A would be left unconnected)
	@$(call eco_refuse,tests/cases/eco_two_drivers.patch,eco: refused: net .* would be driven by .* and spare_c0r0_bufx4_0/Y)
	@$(call eco_refuse,tests/cases/eco_tie_functional.patch,eco: refused: tie net spare_c0r0_tie_1 would drive the functional pin)
	@$(call eco_refuse,tests/cases/eco_clock.patch,eco: refused: line 2: clk is a clock net)
	@$(call eco_refuse,tests/cases/eco_scan.patch,eco: refused: line 2: scan_en is a scan net)
	@$(call eco_refuse,tests/cases/eco_supply.patch,eco: refused: line 2: VSS is a supply net)
	@$(call eco_refuse,tests/cases/eco_unknown.patch,eco: refused: line 2: unknown pin Z on spare_c0r0_bufx4_0)
	@ECO_CHECK_ONLY=1 $(ECO_ENV) ECO_PATCH=$(ECO_PATCH) ECO_DIR=$(CHECKS_DIR)/eco \
	  $(call pnr_run,flow/metal_eco.tcl,$(CHECKS_DIR)/eco/accepted.log) | grep '^eco: patch' \
	  || (tail -3 $(CHECKS_DIR)/eco/accepted.log; echo "refused: $(ECO_PATCH)"; exit 1)
	@echo "PASS: every negative case was refused"

# The base with one spare inverter moved by a site.
check-eco-base-negative: $(FINISH_STAMP)
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/base_hash.py $(ECO_BASE_HASH) $(BUILD_DIR)/6_final.def
	@python3 scripts/move_macro.py $(BUILD_DIR)/6_final.def spare_c2r1_invx2_0 0.054 0.0 $(CHECKS_DIR)/eco_base_moved.def
	@$(call expect_fail,python3 scripts/base_hash.py $(ECO_BASE_HASH) $(CHECKS_DIR)/eco_base_moved.def,^FAIL base: )
	@echo "PASS: every negative case was rejected"

# CHECKS ON THE ECO LAYOUT
# The router may move clock wires next to the patch, so the tree's insertion and skew are read
# again, and the chain and floorplan rules are held, on the patched layout.
.PHONY: check-eco-clock-tree check-eco-floorplan
check-eco-clock-tree:
	CHECK_DEF=$(ECO_DIR)/6_final.def CHECK_SPEF=$(ECO_DIR)/6_final.spef \
	  $(call pnr_run,scripts/clock_tree_check.tcl,$(ECO_DIR)/check_clock_tree.log) | grep -E '^(PASS|FAIL|clock_tree:)'

check-eco-floorplan:
	CHECK_STAGE=final CHECK_DEF=$(ECO_DIR)/6_final.def \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(ECO_DIR)/check_final.log) | grep -E '^(PASS|FAIL|[0-9]+ passed)'
