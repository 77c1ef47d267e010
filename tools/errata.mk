# Release 1.2 errata runs

ECO12_SRC ?= $(BUILD)/eco12/src
ERRATA_DIR ?= $(BUILD)/errata
ERRATA_SIM ?= poppy
ERRATA_THREADS ?= 4
ERRATA_SEED ?= 1
# Targets that make both source sets; empty when the folders are made by hand
ERRATA_SOURCES ?= eco-src eco12-src
# Release whose rules the bench takes on the fixed sources (the grade's tree is 1.3)
ERRATA_FIXED ?= 1.2

ERRATA_BENCH_FILES = tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  rtl/*.sv tb/rre_model.sv tb/rre_transport.sv tb/rre_dma.sv tb/rre_reg_driver.sv tb/rre_tb.sv

# Each directed case with the error its run on the 1.1 RTL must stop on, as an
# extended regular expression. PASS marks a case that guards a 1.2 fix against a
# fault that 1.1 does not have, so it passes on both. Every case passes on 1.2.
define ERRATA_TABLE
d1_abort|PL_CREDIT_LIMIT 0 for [0-9]+ cycles: aborted completion of context [0-9]+ not sent
d1_limits|PASS
d2_replay|first write, reset [0-9]+ edges after reg_req: register 05 reads 00000000
d2_ended|PASS
d3_ready|beat transferred on edge [0-9]+ \(L\+2[ ,]
d3_short|PASS
endef
export ERRATA_TABLE

.PHONY: errata

# Run the 1.2 bench on the 1.1 RTL under the 1.1 rules and on the 1.2 RTL,
# one case at a time, and compare each outcome with the table
errata: $(ERRATA_SOURCES)
	@rm -rf $(ERRATA_DIR); mkdir -p $(ERRATA_DIR)
	@printf '%s\n' "$$ERRATA_TABLE" > $(ERRATA_DIR)/cases.txt
	@run() { \
	  dir=$(ERRATA_DIR)/$$1/$$3; mkdir -p $$dir; cp -r $$2 $$dir/rtl; cp -r $(ECO12_SRC)/tb $$dir/tb; \
	  (cd $$dir && ls $(ERRATA_BENCH_FILES) > files.f && \
	    timeout 900 $(ERRATA_SIM) sim --threads $(ERRATA_THREADS) --top rre_tb --timescale 1ns/1ps -f files.f \
	      +test=$$3 +seed=$(ERRATA_SEED) +release=$$1) > $$dir/run.log 2>&1; \
	  tail -n 1 $$dir/run.log; \
	}; \
	fail=0; held=0; cases=0; \
	while IFS='|' read -r name expect; do \
	  cases=$$((cases + 1)); \
	  last=$$(run 1.1 $(ECO_SRC)/rtl $$name); error=$$(grep -m1 '^ERROR' $(ERRATA_DIR)/1.1/$$name/run.log | cut -c1-170); \
	  if [ "$$expect" = PASS ]; then \
	    if [ "$$last" = "BENCH PASS" ]; then old=ok; echo "errata $$name: 1.1 passed, as this case guards a 1.2 fix"; \
	    else old=bad; echo "errata $$name: 1.1 did not pass ($$error), log $(ERRATA_DIR)/1.1/$$name/run.log"; fi; \
	  elif [ "$$last" = "BENCH FAIL" ] && grep -Eq "^ERROR .*$$expect" $(ERRATA_DIR)/1.1/$$name/run.log; then \
	    old=ok; echo "errata $$name: 1.1 failed as expected ($$error)"; \
	  else old=bad; echo "errata $$name: 1.1 did not fail on the fault (last line '$$last', $$error), log $(ERRATA_DIR)/1.1/$$name/run.log"; fi; \
	  last=$$(run $(ERRATA_FIXED) $(ECO12_SRC)/rtl $$name); error=$$(grep -m1 '^ERROR' $(ERRATA_DIR)/$(ERRATA_FIXED)/$$name/run.log | cut -c1-170); \
	  if [ "$$last" = "BENCH PASS" ]; then new=ok; echo "errata $$name: $(ERRATA_FIXED) passed"; \
	  else new=bad; echo "errata $$name: $(ERRATA_FIXED) did not pass ($$error), log $(ERRATA_DIR)/$(ERRATA_FIXED)/$$name/run.log"; fi; \
	  echo "$$name 1.1 $$old $(ERRATA_FIXED) $$new" >> $(ERRATA_DIR)/outcomes.txt; \
	  if [ $$old = ok ] && [ $$new = ok ]; then held=$$((held + 1)); else fail=1; fi; \
	done < $(ERRATA_DIR)/cases.txt; \
	echo "errata: $$held of $$cases cases held their outcomes ($(ERRATA_DIR)/outcomes.txt)"; exit $$fail

# bench_case DIR TEST RELEASE: run one case of the bench in DIR, which holds rtl/
# and tb/, under the rules of RELEASE, and print the log's last line
define ERRATA_CASE_RUN
bench_case() { \
  (cd $$1 && ls $(ERRATA_BENCH_FILES) > files.f && \
    timeout 900 $(ERRATA_SIM) sim --threads $(ERRATA_THREADS) --top rre_tb --timescale 1ns/1ps -f files.f \
      +test=$$2 +seed=$(ERRATA_SEED) +release=$$3) > $$1/run.log 2>&1; \
  tail -n 1 $$1/run.log; \
}
endef
