# TOP-LEVEL READING OF THE HAND-OFF VIEWS
# One session a corner. The SS session runs first, because the FF session writes the table.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
TOPLEVEL_DIR := $(BUILD_DIR)/toplevel

# $(call toplevel_run,LEF,SS_VIEW,OUT_DIR)
toplevel_run = (mkdir -p $(3); status=0; \
  for corner in ss ff; do \
    TOPLEVEL_CORNER=$$corner TOPLEVEL_LEF=$(1) TOPLEVEL_LIB_SS=$(2) TOPLEVEL_LIB_FF=$(HANDOFF_DIR)/$(DESIGN)_ff.lib \
    TOPLEVEL_CLOCKS_SS=$(HANDOFF_DIR)/$(DESIGN)_ss_clocks.txt TOPLEVEL_CLOCKS_FF=$(HANDOFF_DIR)/$(DESIGN)_ff_clocks.txt \
    TOPLEVEL_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v TOPLEVEL_DIR=$(3) \
      $(call pnr_run,scripts/toplevel_check.tcl,$(3)/$$corner.log) > /dev/null || status=1; \
    grep -E '^(FAIL|PASS|NOTE|Error|toplevel: .* (insertion|pins of))' $(3)/$$corner.log; \
  done; \
  exit $$status)

# $(call toplevel_reject,LEF,SS_VIEW,PATTERN): the check must fail with a line that matches PATTERN
toplevel_reject = out=$$($(call toplevel_run,$(1),$(2),$(TOPLEVEL_DIR)/negative) 2>&1); status=$$?; \
  echo "$$out" | grep '^FAIL' | head -4; \
  if [ $$status -eq 0 ] || ! grep -q '$(3)' <<< "$$out"; then echo "not rejected: $(3)"; exit 1; fi

.PHONY: check-toplevel check-toplevel-negative
check-toplevel: handoff
	@$(call toplevel_run,$(HANDOFF_DIR)/$(DESIGN).lef,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,$(TOPLEVEL_DIR)); \
	  status=$$?; test -s $(TOPLEVEL_DIR)/slack.txt && cat $(TOPLEVEL_DIR)/slack.txt; exit $$status

# NEGATIVE CASES
# A slow view without the setup arc of ray_tvalid, an abstract with ray_tdata[0] moved to M2, one
# with clk as a signal pin, and the other slot's committed abstract. Until the tall slot's views
# are committed, the wide slot takes the tall build's abstract instead.
OTHER_SLOT := $(filter-out $(SLOT),$(SLOTS))
OTHER_SLOT_LEF_wide := handoff/$(DESIGN).lef
OTHER_SLOT_LEF_tall := $(firstword $(wildcard handoff/tall/$(DESIGN).lef) build/projector_tall/handoff/$(DESIGN).lef)
OTHER_SLOT_LEF := $(OTHER_SLOT_LEF_$(OTHER_SLOT))

check-toplevel-negative: handoff
	@mkdir -p $(TOPLEVEL_DIR)/negative
	@python3 scripts/drop_arc.py $(HANDOFF_DIR)/$(DESIGN)_ss.lib ray_tvalid setup_rising \
	  $(TOPLEVEL_DIR)/negative/$(DESIGN)_ss.lib
	@$(call toplevel_reject,$(HANDOFF_DIR)/$(DESIGN).lef,$(TOPLEVEL_DIR)/negative/$(DESIGN)_ss.lib,^FAIL: ray_tvalid: no setup check)
	@awk '/^  PIN ray_tdata\[0\]$$/ {pin = 1} pin {sub(/LAYER M[0-9]+/, "LAYER M2")} /^  END ray_tdata\[0\]$$/ {pin = 0} {print}' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(TOPLEVEL_DIR)/negative/$(DESIGN).lef
	@$(call toplevel_reject,$(TOPLEVEL_DIR)/negative/$(DESIGN).lef,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,^FAIL: ray_tdata\[0\]: on M2)
	@awk '/^  PIN clk$$/ {pin = 1} pin {sub(/USE CLOCK/, "USE SIGNAL")} /^  END clk$$/ {pin = 0} {print}' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(TOPLEVEL_DIR)/negative/$(DESIGN).lef
	@$(call toplevel_reject,$(TOPLEVEL_DIR)/negative/$(DESIGN).lef,$(HANDOFF_DIR)/$(DESIGN)_ss.lib,^FAIL: clk: USE SIGNAL)
	@test -s $(OTHER_SLOT_LEF) || { echo "FAIL: no abstract of the $(OTHER_SLOT) slot at $(OTHER_SLOT_LEF)"; exit 1; }
	@echo "$(OTHER_SLOT) slot's abstract: $(OTHER_SLOT_LEF)"
	@$(call toplevel_reject,$(OTHER_SLOT_LEF),$(HANDOFF_DIR)/$(DESIGN)_ss.lib,^FAIL: projector: .* where slot $(SLOT) is )
	@echo "PASS: every negative case was rejected"

# VIEW BOUNDS
# Each view against the block's own paths at its corner, at each input slew and output load of
# scripts/view_bounds.tcl. The views as the timing-model writer leaves them, before the derates
# are carried in, must fail at every slew and load.
# $(call view_bounds_run,VIEW_DIR,OUT_DIR)
view_bounds_run = (mkdir -p $(2); \
  for corner in ss ff; do \
    VIEW_BOUNDS_SIDE=block VIEW_BOUNDS_CORNER=$$corner VIEW_BOUNDS_OUT=$(2)/block_$$corner.txt \
      $(call pnr_run,scripts/view_bounds.tcl,$(2)/block_$$corner.log) > /dev/null || exit 1; \
    VIEW_BOUNDS_SIDE=view VIEW_BOUNDS_CORNER=$$corner VIEW_BOUNDS_OUT=$(2)/view_$$corner.txt \
    VIEW_BOUNDS_LEF=$(HANDOFF_DIR)/$(DESIGN).lef VIEW_BOUNDS_LIB=$(1)/$(DESIGN)_$$corner.lib \
      $(call pnr_run,scripts/view_bounds.tcl,$(2)/view_$$corner.log) > /dev/null || exit 1; \
  done; \
  python3 scripts/view_bounds.py $(2) $(2)/table.rst)

.PHONY: check-view-bounds check-view-bounds-negative
check-view-bounds: handoff
	@$(call view_bounds_run,$(HANDOFF_DIR),$(TOPLEVEL_DIR)/view_bounds)

check-view-bounds-negative: handoff
	@out=$$($(call view_bounds_run,$(HANDOFF_RAW_DIR),$(TOPLEVEL_DIR)/view_bounds_raw) 2>&1); status=$$?; \
	  echo "$$out" | grep -E '^FAIL: (ray_tready|tree clk)' | head -4; echo "$$out" | tail -1; \
	  conditions=$$(awk '{print ($$2 + 0) " ps slew, " $$3 "x load"}' $(TOPLEVEL_DIR)/view_bounds_raw/block_ss.txt | sort -u); \
	  if [ $$status -eq 0 ] || [ -z "$$conditions" ]; then echo "not rejected: the writer's own views"; exit 1; fi; \
	  while read -r condition; do \
	    if ! grep -qF "FAIL: ray_tready: late arc at SS ($$condition)" <<< "$$out"; then \
	      echo "not rejected at $$condition: the writer's own views"; exit 1; fi; \
	  done <<< "$$conditions"; \
	  echo "PASS: the writer's own views were rejected at $$(wc -l <<< "$$conditions") slews and loads"
