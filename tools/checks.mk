# Simulator command lines of the project's own checks
# scripts/scan_flush.sh writes the file list and calls scan-flush-sim.

SCAN_SIM ?= poppy
SCAN_THREADS ?= 2

.PHONY: scan-flush-sim

# Gate level from unknown: kit cell models without their timing (specify) blocks
scan-flush-sim:
	$(SCAN_SIM) sim --threads $(SCAN_THREADS) -nospecify --top rre_scan_tb -f $(SCAN_FILES) --seed 1

# Scan flush of the newest netlist of the layout flow (stitched from scan_stitch on)
SCAN_NETLIST ?= $(firstword $(shell ls -t build/pnr/*.v 2>/dev/null))
SCAN_BUILD ?= build/scan_flush
# Chain report to hold the lengths to (empty: the newest *.chains beside the netlist)
SCAN_CHAINS ?=

.PHONY: scan-flush

scan-flush:
	@test -n "$(SCAN_NETLIST)" || { echo "scan_flush: FAIL: no netlist under build/pnr"; exit 1; }
	scripts/scan_flush.sh $(SCAN_NETLIST) "$(SCAN_CHAINS)" $(SCAN_BUILD)
