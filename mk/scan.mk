# Scan-order stage on its deliberately wrong inputs

SCAN_ORDER_CASES := $(wildcard tests/cases/scan_order_*.tcl)
SCAN_ORDER_CASE_DIR := $(BUILD)/scan-order-cases
# The built tree whose chains the cases spoil
SCAN_ORDER_CTS ?= $(PNR_BUILD)/8_cts.odb

.PHONY: scan-order-cases

# Each case spoils the built tree's chains; the stage must stop with the
# message that the case names
scan-order-cases: $(SCAN_ORDER_CTS) flow/scan_order.tcl $(SCAN_ORDER_CASES)
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(SCAN_ORDER_CASE_DIR)
	@fail=0; for c in $(SCAN_ORDER_CASES); do \
	  name=$$(basename $$c .tcl); expect=$$(sed -n 's/^# Expect: //p' $$c); \
	  dir=$(SCAN_ORDER_CASE_DIR)/$$name; mkdir -p $$dir; \
	  IN=$(SCAN_ORDER_CTS) OUT=$$dir/spoilt.odb $(PNR) $$c > $$dir/spoil.log 2>&1 \
	    || { echo "case $$name: spoiling the tree failed, log $$dir/spoil.log"; fail=1; continue; }; \
	  IN=$$dir/spoilt.odb OUT=$$dir/8_scan_order REPORTS=$$dir \
	    $(PNR) flow/scan_order.tcl > $$dir/stage.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -qF "$$expect" $$dir/stage.log; then \
	    echo "case $$name: stage stopped as expected ($$expect)"; \
	  else echo "case $$name: stage did not stop with '$$expect' (exit $$rc)"; fail=1; fi; \
	done; exit $$fail
