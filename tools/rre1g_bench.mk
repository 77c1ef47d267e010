# Bench runs of the 1.0 GHz grade outside sign-off

RRE1G_BENCH_DIR ?= $(BUILD)/rre1g/bench
RRE1G_BENCH_THREADS ?= 4
RRE1G_SWEEP_PERIODS ?= 0.9 1.0 1.1428 1.25
RRE1G_BENCH_FILES = rre1g/tb/models/fakeram_256x128.sv rre1g/tb/models/fakeregfile_128x64.sv \
  rre1g/tb/models/fakeregfile_64x64.sv rre1g/rtl/*.sv rre1g/tb/rre_model.sv rre1g/tb/rre_transport.sv \
  rre1g/tb/rre_dma.sv rre1g/tb/rre_reg_driver.sv rre1g/tb/rre_tb.sv
RRE1G_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("rre1g/design.json"))["bench"]["plusargs"]))')
RRE1G_BOUND_CASE := tests/cases/rre1g_bench_bound.txt

.PHONY: rre1g-bench-sweep rre1g-bench-bound-case rre1g-errata

rre1g-bench-sweep:
	@mkdir -p $(RRE1G_BENCH_DIR)
	@ls $(RRE1G_BENCH_FILES) > $(RRE1G_BENCH_DIR)/files.f
	@passed=0; failed=0; for period in $(RRE1G_SWEEP_PERIODS); do for run in $(RRE1G_BENCH_RUNS); do \
	  log=$(RRE1G_BENCH_DIR)/$$period-$$(echo $$run | tr '=,' '-_').log; \
	  timeout 900 poppy sim --threads $(RRE1G_BENCH_THREADS) --top rre_tb --timescale 1ns/1ps -f $(RRE1G_BENCH_DIR)/files.f \
	    $$(echo $$run | tr ',' ' ' | sed 's/^/+/; s/ / +/g') +period_ns=$$period > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "period $$period $$run: pass"; \
	  else failed=$$((failed + 1)); echo "period $$period $$run: '$$last' ($$(grep -m 1 '^ERROR' $$log | cut -c1-150)), log $$log"; fi; \
	done; done; \
	echo "rre1g-bench-sweep: $$passed passed, $$failed failed"; test $$failed -eq 0

# A run that cannot find a clk_reg edge clear of clk_core must stop on the
# search's bound with its message, not pass, hang or reach the watchdog
rre1g-bench-bound-case: $(RRE1G_BOUND_CASE)
	@mkdir -p $(RRE1G_BENCH_DIR)
	@ls $(RRE1G_BENCH_FILES) > $(RRE1G_BENCH_DIR)/files.f
	@args=$$(sed -n 's/^# Run: //p' $(RRE1G_BOUND_CASE)); expect=$$(sed -n 's/^# Expect: //p' $(RRE1G_BOUND_CASE)); \
	log=$(RRE1G_BENCH_DIR)/bound-case.log; \
	timeout 900 poppy sim --threads $(RRE1G_BENCH_THREADS) --top rre_tb --timescale 1ns/1ps -f $(RRE1G_BENCH_DIR)/files.f \
	  $$args > $$log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "rre1g-bench-bound-case: the run timed out, log $$log"; exit 1; fi; \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -q "^ERROR.*$$expect" $$log && ! grep -q watchdog $$log; then \
	  grep -m 1 '^ERROR' $$log | cut -c1-240; echo "rre1g-bench-bound-case: the run stopped on the bound, as it must"; \
	else tail -n 3 $$log; echo "rre1g-bench-bound-case: the run did not stop on the bound ('$$expect'), log $$log"; exit 1; fi

# Directed errata cases on the grade's bench: fail on 1.1, pass on the grade
rre1g-errata:
	$(MAKE) --no-print-directory errata ECO12_SRC=rre1g ERRATA_SOURCES=eco-src ERRATA_DIR=$(BUILD)/rre1g/errata
