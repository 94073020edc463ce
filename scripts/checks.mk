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

SYNTH_DEP ?= synth
check-reset: $(SYNTH_DEP)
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
# Both checks run, and either failing fails the target. On an ECO layout the spares that the
# patch names are taken: the table gives what is left, and the comparison with the base expects
# exactly the patch's connections on them and no change on any other spare.
SPARE_PATCH ?=
SPARE_START ?= $(BUILD_DIR)/3_place.def
spare_patch_args = $(if $(SPARE_PATCH),--patch $(SPARE_PATCH))

.PHONY: check-spares check-spares-negative
check-spares: $(FINAL_DEP)
	status=0; \
	python3 scripts/spare_sites.py $(spare_patch_args) $(BUILD_DIR)/6_final.def || status=1; \
	python3 scripts/spare_compare.py $(spare_patch_args) $(SPARE_START) $(BUILD_DIR)/6_final.def || status=1; \
	exit $$status

# Group c3r0, beside lane 0's bank 0, left out must break the distance bound, and a gate moved by
# 20 sites must show, as must a spare clock gate whose enable is moved onto a tie-low cell. An
# inner group such as c1r1 can go without breaking the bound, which the points beside the bank
# columns set. On an ECO layout, a patch that leaves out the lines of its
# first spare must fail the comparison, and so must a patch line that cannot be read.
check-spares-negative: $(FINAL_DEP)
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,python3 scripts/spare_sites.py --remove-group c3r0 $(BUILD_DIR)/6_final.def,^FAIL: .* more than)
	@python3 scripts/move_macro.py $(BUILD_DIR)/6_final.def spare_c2r2_nand2x1_0 1.08 0 $(CHECKS_DIR)/spare_moved.def > /dev/null
	@$(call expect_fail,python3 scripts/spare_compare.py $(spare_patch_args) $(SPARE_START) $(CHECKS_DIR)/spare_moved.def,^FAIL: spare_c2r2_nand2x1_0: x )
	@sed -e '/^ *- spare_c0r0_tie_0 /s/ ( spare_c0r0_icgx1_0 ENA )//' -e 's/^\( *- spare_c0r0_tie_1 \)/\1( spare_c0r0_icgx1_0 ENA ) /' \
	  $(BUILD_DIR)/6_final.def > $(CHECKS_DIR)/spare_enable_low.def
	@$(call expect_fail,python3 scripts/spare_compare.py $(spare_patch_args) $(SPARE_START) $(CHECKS_DIR)/spare_enable_low.def,^FAIL: .*spare_c0r0_icgx1_0/ENA: driven by spare_c0r0_tielox1_1/L)
ifneq ($(SPARE_PATCH),)
	@spare=$$(grep -o -m1 'spare_c[0-9]*r[0-9]*_[a-z0-9]*_[0-9]*/' $(SPARE_PATCH)); \
	  grep -v "$$spare" $(SPARE_PATCH) > $(CHECKS_DIR)/spare_partial.patch; \
	  $(call expect_fail,python3 scripts/spare_compare.py --patch $(CHECKS_DIR)/spare_partial.patch $(SPARE_START) $(BUILD_DIR)/6_final.def,^FAIL: $$spare)
	@sed '0,/^connect /s/^\(connect [^ ]*\) .*/\1/' $(SPARE_PATCH) > $(CHECKS_DIR)/spare_unreadable.patch
	@$(call expect_fail,python3 scripts/spare_sites.py --patch $(CHECKS_DIR)/spare_unreadable.patch $(BUILD_DIR)/6_final.def,^FAIL: .* cannot read)
endif
	@echo "PASS: every negative case was rejected"

