# TOP-LEVEL READING OF THE HAND-OFF VIEWS
# One session a corner. The SS session runs first, because the FF session writes the table.
HANDOFF_DIR ?= build/handoff
TOPLEVEL_DIR := $(BUILD_DIR)/toplevel

# $(call toplevel_run,LEF,SS_VIEW,OUT_DIR)
toplevel_run = (mkdir -p $(3); status=0; \
  for corner in ss ff; do \
    TOPLEVEL_CORNER=$$corner TOPLEVEL_LEF=$(1) TOPLEVEL_LIB_SS=$(2) TOPLEVEL_LIB_FF=$(HANDOFF_DIR)/$(DESIGN)_ff.lib \
    TOPLEVEL_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v TOPLEVEL_DIR=$(3) \
      $(call pnr_run,scripts/toplevel_check.tcl,$(3)/$$corner.log) > /dev/null || status=1; \
    grep -E '^(FAIL|PASS|NOTE|Error|toplevel: .* (insertion|pins of))' $(3)/$$corner.log; \
  done; \
  exit $$status)

# $(call toplevel_reject,LEF,SS_VIEW,PATTERN): the check must fail with a line that matches PATTERN
toplevel_reject = out=$$($(call toplevel_run,$(1),$(2),$(TOPLEVEL_DIR)/negative) 2>&1); status=$$?; \
  echo "$$out" | grep '^FAIL' | head -4; \
  if [ $$status -eq 0 ] || ! echo "$$out" | grep -q '$(3)'; then echo "not rejected: $(3)"; exit 1; fi

.PHONY: check-toplevel check-toplevel-negative
check-toplevel: handoff
	@$(call toplevel_run,$(HANDOFF_DIR)/$(DESIGN).lef,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,$(TOPLEVEL_DIR)); \
	  status=$$?; test -s $(TOPLEVEL_DIR)/slack.txt && cat $(TOPLEVEL_DIR)/slack.txt; exit $$status

# NEGATIVE CASES
# A slow view without the setup arc of ray_tvalid, and an abstract with ray_tdata[0] moved to M2.
check-toplevel-negative: handoff
	@mkdir -p $(TOPLEVEL_DIR)/negative
	@python3 scripts/drop_arc.py $(HANDOFF_DIR)/$(DESIGN)_ss.lib ray_tvalid setup_rising \
	  $(TOPLEVEL_DIR)/negative/$(DESIGN)_ss.lib
	@$(call toplevel_reject,$(HANDOFF_DIR)/$(DESIGN).lef,$(TOPLEVEL_DIR)/negative/$(DESIGN)_ss.lib,^FAIL: ray_tvalid: no setup check)
	@awk '/^  PIN ray_tdata\[0\]$$/ {pin = 1} pin {sub(/LAYER M[0-9]+/, "LAYER M2")} /^  END ray_tdata\[0\]$$/ {pin = 0} {print}' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(TOPLEVEL_DIR)/negative/$(DESIGN).lef
	@$(call toplevel_reject,$(TOPLEVEL_DIR)/negative/$(DESIGN).lef,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,^FAIL: ray_tdata\[0\]: on M2)
	@echo "PASS: every negative case was rejected"
