# OWN CHECKS
# Scripts for the targets that sign-off does not measure. The simulator command
# comes from tools/tools.mk as sim_run, with the top and a file list.
SYNTH_NETLIST ?= $(NETLIST)
FINAL_NETLIST ?= $(BUILD_DIR)/3_place.v
FINAL_STAGE ?= place
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_ENV := CHECKS_DIR=$(CHECKS_DIR) SIM_RUN='$(call sim_run,$$1,$$2)'

.PHONY: own-checks check-gating check-vt check-reset check-scan check-negative
own-checks: check-negative check-gating check-vt check-reset check-scan

check-gating: $(FINAL_STAGE)
	python3 scripts/gated_flops.py $(FINAL_NETLIST)

check-vt: $(FINAL_STAGE)
	python3 scripts/vt_share.py $(FINAL_NETLIST)

check-reset: synth
	$(CHECK_ENV) scripts/reset_check.sh rtl
	$(CHECK_ENV) scripts/reset_check.sh netlist $(SYNTH_NETLIST)

check-scan: $(FINAL_STAGE)
	$(CHECK_ENV) scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS)

# NEGATIVE CASES
# Each check must reject these inputs with FAIL and exit status 1.
expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -3; \
  if [ $$status -ne 1 ] || ! grep -q "$(2)" <<< "$$out"; then echo "not rejected: $(1)"; exit 1; fi

check-negative:
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,python3 scripts/gated_flops.py tests/cases/checks_bad.v,^gated flops: 2 of 4)
	@$(call expect_fail,python3 scripts/vt_share.py tests/cases/checks_bad.v,^SLVT share: 62.5%)
	@$(call expect_fail,python3 scripts/gated_flops.py tests/cases/checks_unparsed.v,connections must be by name)
	@echo "PASS: every negative case was rejected"

# SPARE CELLS
# Both checks run, and either failing fails the target.
.PHONY: check-spares check-spares-negative
check-spares: $(FINISH_STAMP)
	status=0; \
	python3 scripts/spare_sites.py $(BUILD_DIR)/6_final.def || status=1; \
	python3 scripts/spare_compare.py $(BUILD_DIR)/3_place.def $(BUILD_DIR)/6_final.def || status=1; \
	exit $$status

# Group c3r0, beside lane 0's bank 0, left out must break the distance bound, and a gate moved by
# 20 sites must show. An inner group such as c1r1 can go without breaking the bound, which the
# points beside the bank columns set.
check-spares-negative: $(FINISH_STAMP)
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,python3 scripts/spare_sites.py --remove-group c3r0 $(BUILD_DIR)/6_final.def,^FAIL: .* more than)
	@python3 scripts/move_macro.py $(BUILD_DIR)/6_final.def spare_c2r2_nand2x1_0 1.08 0 $(CHECKS_DIR)/spare_moved.def > /dev/null
	@$(call expect_fail,python3 scripts/spare_compare.py $(BUILD_DIR)/3_place.def $(CHECKS_DIR)/spare_moved.def,^FAIL: spare_c2r2_nand2x1_0: x )
	@echo "PASS: every negative case was rejected"

# Spare flops in shift mode, and the scan inputs that they feed; the negative case closes the
# spare clock gates by holding scan_en at 0.
spare_shift = CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_SPEF=$(BUILD_DIR)/6_final.spef SHIFT_SCAN_EN=$(1) \
  $(call pnr_run,scripts/spare_shift.tcl,$(BUILD_DIR)/spare_shift_$(1).log)

.PHONY: check-spare-shift check-spare-shift-negative
check-spare-shift: $(FINISH_STAMP)
	$(call spare_shift,1) | grep -E '^(PASS|FAIL)'

check-spare-shift-negative: $(FINISH_STAMP)
	@$(call expect_fail,$(call spare_shift,0),^FAIL spare shift: spare_.* has no clock)
	@echo "PASS: every negative case was rejected"
