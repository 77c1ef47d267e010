# Bench runs of the 1.0 GHz grade

RRE1G_BENCH_DIR ?= $(BUILD)/rre1g/bench
RRE1G_BENCH_SIM ?= poppy
RRE1G_BENCH_THREADS ?= 4
RRE1G_BENCH_TIMEOUT ?= 900
RRE1G_SWEEP_PERIODS ?= 0.9 1.0 1.1428 1.25
RRE1G_BOUND_CASE ?= tests/cases/rre1g_bench_bound.txt

# Bench files in the order of rre1g/design.json
RRE1G_BENCH_FILES = rre1g/tb/models/fakeram_256x128.sv rre1g/tb/models/fakeregfile_128x64.sv \
  rre1g/tb/models/fakeregfile_64x64.sv rre1g/rtl/*.sv rre1g/tb/rre_model.sv rre1g/tb/rre_transport.sv \
  rre1g/tb/rre_dma.sv rre1g/tb/rre_reg_driver.sv rre1g/tb/rre_tb.sv

# Run the bench with the given plusargs into a log and print its last line, or TIMEOUT
define RRE1G_BENCH_RUN
bench_run() { \
  timeout $(RRE1G_BENCH_TIMEOUT) $(RRE1G_BENCH_SIM) sim --threads $(RRE1G_BENCH_THREADS) --top rre_tb --timescale 1ns/1ps \
    -f $(RRE1G_BENCH_DIR)/files.f $$1 < /dev/null > $$2 2>&1; \
  if [ $$? -eq 124 ]; then echo TIMEOUT; else tail -n 1 $$2; fi; \
}
endef

.PHONY: rre1g-bench-sweep rre1g-bench-bound-case rre1g-errata

# The design's bench runs at each period, one after another, with +period_ns last as sign-off adds it
rre1g-bench-sweep:
	@mkdir -p $(RRE1G_BENCH_DIR)
	@ls $(RRE1G_BENCH_FILES) > $(RRE1G_BENCH_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' rre1g/design.json \
	  > $(RRE1G_BENCH_DIR)/runs.txt
	@$(RRE1G_BENCH_RUN); \
	passed=0; failed=0; rm -f $(RRE1G_BENCH_DIR)/times.txt; \
	for period in $(RRE1G_SWEEP_PERIODS); do \
	  total=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); log=$(RRE1G_BENCH_DIR)/$$period/$$name.log; mkdir -p $(RRE1G_BENCH_DIR)/$$period; \
	    start=$$(date +%s.%N); last=$$(bench_run "$$args +period_ns=$$period" $$log); \
	    seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	    total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	    if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	      printf 'period %s %-22s pass %6.2f s\n' $$period "$$args" $$seconds; \
	    else failed=$$((failed + 1)); \
	      printf 'period %s %-22s FAIL %6.2f s (%s; %s), log %s\n' $$period "$$args" $$seconds "$$last" \
	        "$$(grep -m 1 '^ERROR' $$log | cut -c1-150)" $$log; fi; \
	  done < $(RRE1G_BENCH_DIR)/runs.txt; \
	  printf 'period %s: %d runs in %.1f s\n' $$period $$(wc -l < $(RRE1G_BENCH_DIR)/runs.txt) $$total \
	    | tee -a $(RRE1G_BENCH_DIR)/times.txt; \
	done; \
	echo "rre1g-bench-sweep: $$passed passed, $$failed failed (logs in $(RRE1G_BENCH_DIR))"; test $$failed -eq 0

# Each Run line of the case file must end in BENCH FAIL on the error of its Expect line,
# before the watchdog; a pass, a time-out or the watchdog fails the target
rre1g-bench-bound-case: $(RRE1G_BOUND_CASE)
	@mkdir -p $(RRE1G_BENCH_DIR)/bound
	@ls $(RRE1G_BENCH_FILES) > $(RRE1G_BENCH_DIR)/files.f
	@$(RRE1G_BENCH_RUN); \
	runs=$$(sed -n 's/^# Run: *//p' $(RRE1G_BOUND_CASE) | wc -l); \
	expects=$$(sed -n 's/^# Expect: *//p' $(RRE1G_BOUND_CASE) | wc -l); \
	if [ $$runs -eq 0 ] || [ $$runs -ne $$expects ]; then \
	  echo "rre1g-bench-bound-case: $$runs Run and $$expects Expect lines in $(RRE1G_BOUND_CASE)"; exit 1; fi; \
	held=0; \
	for n in $$(seq 1 $$runs); do \
	  args=$$(sed -n 's/^# Run: *//p' $(RRE1G_BOUND_CASE) | sed -n "$${n}p"); \
	  expect=$$(sed -n 's/^# Expect: *//p' $(RRE1G_BOUND_CASE) | sed -n "$${n}p"); \
	  log=$(RRE1G_BENCH_DIR)/bound/case$$n.log; \
	  last=$$(bench_run "$$args" $$log); error=$$(grep -m 1 '^ERROR' $$log | cut -c1-240); \
	  if [ "$$last" = "BENCH FAIL" ] && echo "$$error" | grep -Eq "^ERROR .*$$expect" && ! echo "$$error" | grep -q watchdog; then \
	    held=$$((held + 1)); echo "bound case $$n ($$args): stopped on the bound: $$error"; \
	  else echo "bound case $$n ($$args): did not stop on the bound (last line '$$last', $$error), log $$log"; fi; \
	done; \
	echo "rre1g-bench-bound-case: $$held of $$runs runs stopped on their bound"; test $$held -eq $$runs

# The directed cases on the grade's bench: each 1.2 case must fail on the 1.1 RTL as the table
# of tools/errata.mk says, each 1.3 case on the 1.2 RTL as the table of mk/r13_src.mk says, and
# every case must pass on the grade's RTL, which holds the 1.3 function
rre1g-errata:
	$(MAKE) --no-print-directory errata ECO12_SRC=rre1g ERRATA_SOURCES=eco-src ERRATA_FIXED=1.3 \
	  ERRATA_DIR=$(BUILD)/rre1g/errata
	$(MAKE) --no-print-directory r13-errata R13_ERRATA_TB=rre1g/tb R13_ERRATA_NEW=rre1g/rtl R13_ERRATA_GUARDS= \
	  R13_ERRATA_SOURCES=eco12-src R13_ERRATA_DIR=$(BUILD)/rre1g/errata13
