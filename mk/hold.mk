# Hold-repair breakdown

# Layouts: the checkpoint with the built tree before repair, whose misses
# are timed, and the final layout, whose repair cells are classed
HOLD_BEFORE ?= $(PNR_BUILD)/8_scan_order.def
HOLD_AFTER ?= $(FINAL_DIR)/rre.def
HOLD_OUT ?= $(BUILD)/hold
HOLD_THREADS ?= 4
HOLD_TIMEOUT ?= 1200
HOLD_MODES := func shift

HOLD_VIEWS = HOLD_LEFS="$(REPORT_LEFS)" HOLD_LIBS="$(call corner_libs,FF)"
HOLD_TABLES = $(foreach mode,$(HOLD_MODES),$(HOLD_OUT)/endpoints_$(mode).txt)
HOLD_CELLS_ENV = $(HOLD_VIEWS) HOLD_STEP=cells HOLD_BEFORE=$(HOLD_BEFORE) HOLD_AFTER=$(HOLD_AFTER) \
  HOLD_TABLES="$(HOLD_TABLES)"
HOLD_RUN = timeout $(HOLD_TIMEOUT) openroad -no_init -threads $(HOLD_THREADS) -exit scripts/hold_breakdown.tcl

hold_exists = @test -s $(1) || { echo "hold_breakdown: FAIL: missing file $(1)"; exit 1; }

.PHONY: hold-breakdown hold-breakdown-cases

# Misses before repair are timed again when the checkpoint, the constraints
# or the script change
$(HOLD_OUT)/misses.sum: FORCE
	$(call hold_exists,$(HOLD_BEFORE))
	$(call checksum,$@,$(HOLD_BEFORE) scripts/hold_breakdown.tcl $(SDC_FILES))

# One session a mode at FF, both at once on half the threads each. The
# script writes its table last, so a stopped session leaves none
$(HOLD_TABLES) &: $(HOLD_OUT)/misses.sum
	@rm -f $(HOLD_TABLES)
	@for mode in $(HOLD_MODES); do \
	  echo "hold_breakdown: $$mode session, log $(HOLD_OUT)/misses_$$mode.log"; \
	  $(HOLD_VIEWS) HOLD_STEP=misses HOLD_MODE=$$mode HOLD_DEF=$(HOLD_BEFORE) HOLD_OUT=$(HOLD_OUT) \
	    HOLD_SDC=constraints/rre_$$mode.sdc HOLD_RC=$(PLATFORM_DIR)/setRC.tcl \
	    timeout $(HOLD_TIMEOUT) openroad -no_init -threads $$(( $(HOLD_THREADS) / 2 )) -exit scripts/hold_breakdown.tcl \
	    > $(HOLD_OUT)/misses_$$mode.log 2>&1 & \
	done; \
	wait; fail=0; \
	for mode in $(HOLD_MODES); do \
	  log=$(HOLD_OUT)/misses_$$mode.log; grep '^hold_breakdown' $$log; \
	  if [ ! -s $(HOLD_OUT)/endpoints_$$mode.txt ]; then \
	    grep -q '^hold_breakdown: FAIL' $$log || echo "hold_breakdown: FAIL: the $$mode session stopped, log $$log"; \
	    fail=1; \
	  else cat $(HOLD_OUT)/misses_$$mode.txt; fi; \
	done; \
	if [ $$fail -ne 0 ]; then rm -f $(HOLD_TABLES); exit 1; fi

# Repair cells of the final layout by class, with the misses of both modes
hold-breakdown: $(HOLD_TABLES)
	$(call hold_exists,$(HOLD_AFTER))
	@echo "hold_breakdown: cell session, log $(HOLD_OUT)/cells.log"
	@$(HOLD_CELLS_ENV) HOLD_OUT=$(HOLD_OUT) $(HOLD_RUN) > $(HOLD_OUT)/cells.log 2>&1; rc=$$?; \
	  grep -v -E '^\[(INFO|WARNING) |^(OpenROAD |Features included|This program is|Components of this)' $(HOLD_OUT)/cells.log; \
	  if [ $$rc -ne 0 ] || ! grep -q '^hold_breakdown: PASS$$' $(HOLD_OUT)/cells.log; then \
	    grep -q '^hold_breakdown: FAIL' $(HOLD_OUT)/cells.log \
	      || echo "hold_breakdown: FAIL: the cell session stopped (exit $$rc), log $(HOLD_OUT)/cells.log"; \
	    exit 1; fi

# Each case spoils one input in the cell session; the breakdown must fail
# with the message that the case names
# Cases named _eco_ need the spares of the 1.1 layout
HOLD_CASES ?= $(filter-out %_eco_spare_wired.tcl,$(wildcard tests/cases/hold_breakdown_*.tcl))
hold-breakdown-cases: $(HOLD_TABLES) $(HOLD_CASES)
	$(call hold_exists,$(HOLD_AFTER))
	@fail=0; for c in $(HOLD_CASES); do \
	  name=$$(basename $$c .tcl); expect=$$(sed -n 's/^# Expect: //p' $$c); \
	  mkdir -p $(HOLD_OUT)/cases/$$name; log=$(HOLD_OUT)/cases/$$name.log; \
	  echo "case $$c: running"; \
	  $(HOLD_CELLS_ENV) HOLD_OUT=$(HOLD_OUT)/cases/$$name HOLD_MUTATE=$$c $(HOLD_RUN) > $$log 2>&1; rc=$$?; \
	  grep '^hold_breakdown: FAIL' $$log; \
	  if [ -n "$$expect" ] && [ $$rc -ne 0 ] && grep -q "^hold_breakdown: FAIL: .*$$expect" $$log; then \
	    echo "case $$c: breakdown failed as expected ($$expect)"; \
	  else echo "case $$c: breakdown did not fail on '$$expect' (exit $$rc)"; fail=1; fi; \
	done; exit $$fail
