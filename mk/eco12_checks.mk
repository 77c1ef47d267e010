# Checks of the release 1.2 sources

XCHECK12_CASE ?= tests/cases/xcheck12_in_ready_no_reset.patch

.PHONY: eco12-xcheck

# Four-state check of the 1.2 sources, then their broken case. The 1.1 case
# does not apply to them, because in_ready has a reset block of its own in 1.2.
eco12-xcheck: $(ECO12_SRC)/.patched
	scripts/xcheck.sh $(ECO12_SRC)/rtl $(ECO12_BUILD)/xcheck
	$(MAKE) --no-print-directory xcheck-case XCHECK_RTL=$(ECO12_SRC)/rtl XCHECK_BUILD=$(ECO12_BUILD)/xcheck \
	  XCHECK_CASE=$(XCHECK12_CASE)
