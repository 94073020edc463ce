# MUTANTS OF ERRORS.SATURATED
# Each patch in tests/mutants/ breaks a copy of rtl/ on purpose. The bench is built on every copy as the
# sign-off builds it, and each run below must fail on every patched copy and pass on the unpatched one.
# A run fails when it exits with an error, hangs past MUTANT_SECONDS, prints BENCH FAIL or an error,
# or does not end on BENCH PASS.
SHELL := /bin/bash

MUTANT_DIR := build/mutants
MUTANT_PATCH_DIR := tests/mutants
MUTANTS := $(sort $(basename $(notdir $(wildcard $(MUTANT_PATCH_DIR)/*.patch))))
MUTANT_RUNS := test=saturation test=random,seed=1
MUTANT_SECONDS := 120
MUTANT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTANT_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
MUTANT_BENCH := tb/fakeregfile_128x64.sv tb/icg_model.sv tb/projector_tb.sv
VERILATOR ?= verilator

# The bench's main process becomes one very large function, which takes many minutes to compile with
# optimisation, so the model is compiled without it. The runs are short either way.
MUTANT_BUILD_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 1 --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module projector_tb -o bench

.PHONY: check-mutants
check-mutants:
	@rm -rf $(MUTANT_DIR)
	@$(MAKE) --no-print-directory -f tests/mutants.mk -j 4 -k \
	  $(foreach name,original $(MUTANTS),$(MUTANT_DIR)/$(name)/verdict) || true
	@status=0; killed=0; survived=0; \
	if [ ! -f $(MUTANT_DIR)/original/verdict ]; then \
	  echo "FAIL original: not built or not run"; status=1; \
	elif [ -s $(MUTANT_DIR)/original/verdict ]; then \
	  echo "FAIL original: fails $$(paste -sd ' ' $(MUTANT_DIR)/original/verdict)"; status=1; \
	else \
	  echo "PASS original: passes $(MUTANT_RUNS)"; \
	fi; \
	for name in $(MUTANTS); do \
	  verdict=$(MUTANT_DIR)/$$name/verdict; \
	  if [ ! -f $$verdict ]; then \
	    echo "FAIL $$name: not built or not run"; status=1; \
	  elif [ -s $$verdict ]; then \
	    echo "killed $$name: by $$(paste -sd ' ' $$verdict)"; killed=$$((killed + 1)); \
	  else \
	    echo "FAIL $$name: survived $(MUTANT_RUNS)"; survived=$$((survived + 1)); status=1; \
	  fi; \
	done; \
	echo "$$killed killed, $$survived survived of $(words $(MUTANTS)) mutants"; \
	exit $$status

# The verdict lists the runs that failed, one a line.
$(MUTANT_DIR)/%/verdict:
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@if [ $* != original ]; then \
	  head -1 $(MUTANT_PATCH_DIR)/$*.patch | grep -q '^# deliberate test bug' \
	    || { echo "$*: the patch does not begin with '# deliberate test bug'"; exit 1; }; \
	  patch -d $(@D) -p1 -F 0 --batch --no-backup-if-mismatch < $(MUTANT_PATCH_DIR)/$*.patch > $(@D)/patch.log 2>&1 \
	    && ! grep -q -E 'offset|fuzz' $(@D)/patch.log \
	    || { echo "$*: the patch does not apply cleanly"; cat $(@D)/patch.log; exit 1; }; \
	fi
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(VERILATOR) $(MUTANT_BUILD_FLAGS) --Mdir $(@D)/obj -Itb -I$(@D)/rtl \
	  $(addprefix $(@D)/,$(MUTANT_RTL)) $(MUTANT_BENCH) > $(@D)/build.log 2>&1 \
	  || { echo "$*: the bench does not build, see $(@D)/build.log"; exit 1; }
	@: > $(@D)/failed
	@for run in $(MUTANT_RUNS); do \
	  log=$(@D)/$$run.log; \
	  timeout $(MUTANT_SECONDS) $(@D)/obj/bench +verilator+seed+1 +$${run//,/ +} +period_ns=$(MUTANT_PERIOD_NS) \
	    > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "$$run" >> $(@D)/failed; \
	  fi; \
	done
	@mv $(@D)/failed $@

# A patch that changes only a comment must survive and one whose lines are not in the RTL must not
# apply, and check-mutants must fail on both.
MUTANT_NEGATIVE_DIR := build/mutants_negative

.PHONY: check-mutants-negative
check-mutants-negative:
	@rm -rf $(MUTANT_NEGATIVE_DIR) && mkdir -p $(MUTANT_NEGATIVE_DIR)/patches $(MUTANT_NEGATIVE_DIR)/edited
	@sed 's|^  // SCAN$$|  // SCAN OUTPUTS|' rtl/projector.sv > $(MUTANT_NEGATIVE_DIR)/edited/projector.sv
	@{ echo "# deliberate test bug: none, only a comment changes"; \
	  diff -u --label a/rtl/projector.sv --label b/rtl/projector.sv rtl/projector.sv \
	    $(MUTANT_NEGATIVE_DIR)/edited/projector.sv; } > $(MUTANT_NEGATIVE_DIR)/patches/comment_only.patch || true
	@sed 's/(|lane_saturated)/(|lane_saturation)/' tests/mutants/lane1_left_out.patch \
	  > $(MUTANT_NEGATIVE_DIR)/patches/stale_context.patch
	@out=$$($(MAKE) --no-print-directory -f tests/mutants.mk check-mutants \
	    MUTANT_PATCH_DIR=$(MUTANT_NEGATIVE_DIR)/patches MUTANT_DIR=$(MUTANT_NEGATIVE_DIR)/runs 2>&1); \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|killed)|does not apply' <<< "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL comment_only: survived' <<< "$$out" \
	    || ! grep -q '^stale_context: the patch does not apply cleanly' <<< "$$out"; then \
	    echo "FAIL: check-mutants did not fail on a surviving mutant and a patch that does not apply"; exit 1; \
	  fi; \
	  echo "PASS: check-mutants failed on both bad patches"
