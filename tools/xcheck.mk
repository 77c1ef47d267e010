# Four-state simulation of the RTL top after reset
# scripts/xcheck.sh writes the file list and calls xcheck-sim; only the
# simulator's own command line stands here.

XCHECK_SIM ?= poppy
XCHECK_RTL ?= rtl
XCHECK_BUILD ?= build/xcheck
XCHECK_THREADS ?= 2

.PHONY: xcheck xcheck-sim

xcheck:
	scripts/xcheck.sh $(XCHECK_RTL) $(XCHECK_BUILD)

# Registers and memories start unknown: no initial-value option is given
xcheck-sim:
	$(XCHECK_SIM) sim --threads $(XCHECK_THREADS) --top rre_xcheck_tb -f $(XCHECK_FILES) --seed 1

# The check on a deliberately broken copy: it must fail and name in_ready
XCHECK_CASE ?= tests/cases/xcheck_in_ready_no_reset.patch

.PHONY: xcheck-case

xcheck-case:
	@mkdir -p $(XCHECK_BUILD)
	@scripts/xcheck.sh $(XCHECK_RTL) $(XCHECK_BUILD)/case $(XCHECK_CASE) > $(XCHECK_BUILD)/case.log 2>&1; \
	  status=$$?; cat $(XCHECK_BUILD)/case.log; \
	  if [ $$status -eq 1 ] && grep -q 'unknown clk_core output: in_ready x' $(XCHECK_BUILD)/case.log; then \
	    echo "xcheck-case: failed as expected"; \
	  else echo "xcheck-case: the check did not fail on $(XCHECK_CASE) (exit $$status)"; exit 1; fi
