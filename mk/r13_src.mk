# Release 1.3 sources: patch, unit tests, bench cases

R13_BUILD ?= $(BUILD)/r13
R13_SRC ?= $(R13_BUILD)/src
R13_PATCH := eco/rre-1.3.patch
R13_INPUTS = $(ECO_PATCH) $(ECO12_PATCH) $(R13_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) \
  $(wildcard tests/unit/*)

.PHONY: r13-src r13-unit r13-errata r13-xcheck r13-function fix13-mutants

# Apply the 1.1, 1.2 and 1.3 patches, in that order, to a copy of the 1.0
# sources, whenever the content of a patch or a source changes
$(R13_BUILD)/src.sum: SETTINGS =
$(R13_BUILD)/src.sum: $(R13_INPUTS) FORCE
	$(call checksum,$@,$(R13_INPUTS))

$(R13_SRC)/.patched: $(R13_BUILD)/src.sum
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)/tests
	cp -r rtl tb $(R13_SRC)/
	cp -r tests/unit $(R13_SRC)/tests/
	patch -d $(R13_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(R13_SRC) -p1 --no-backup-if-mismatch < $(ECO12_PATCH)
	patch -d $(R13_SRC) -p1 --no-backup-if-mismatch < $(R13_PATCH)
	touch $@

r13-src: $(R13_SRC)/.patched

# Unit tests of the 1.3 sources, regs_held among them
r13-unit: $(R13_SRC)/.patched
	$(R13_SRC)/tests/unit/run.sh $(abspath $(R13_BUILD))/unit

# Directed cases of the three 1.3 faults, each with the error that its run on
# the 1.2 RTL must stop on, as an extended regular expression. Every case of
# the table, and every 1.2 case below it, must pass on the 1.3 RTL.
define R13_ERRATA_TABLE
d4_order|round robin: context [0-9]+ walked a second time while context [0-9]+ waited with [0-9]+ cells
d5_kept|short reset after reg_ack: write of 40 lost at [0-9]+ of [0-9]+ placements
d5_quick|quick requester, short reset after reg_ack: write of 40 lost at [0-9]+ of [0-9]+ placements
d6_held|held 6 edges past reg_ack, .*: second reg_ack at [0-9.]+ ns, after an edge that sampled reg_req low
endef
export R13_ERRATA_TABLE

R13_ERRATA_GUARDS ?= d1_abort d1_limits d2_replay d2_ended d3_ready d3_short
R13_ERRATA_DIR ?= $(R13_BUILD)/errata
R13_ERRATA_TB ?= $(R13_SRC)/tb
R13_ERRATA_OLD ?= $(ECO12_SRC)/rtl
R13_ERRATA_NEW ?= $(R13_SRC)/rtl
# Targets that make the source sets; empty when the folders are made by hand
R13_ERRATA_SOURCES ?= eco12-src r13-src

# Run the 1.3 bench on the 1.2 RTL under the 1.2 rules and on the 1.3 RTL, one
# case at a time, and compare each outcome with the table
r13-errata: $(R13_ERRATA_SOURCES)
	@rm -rf $(R13_ERRATA_DIR); mkdir -p $(R13_ERRATA_DIR)
	@printf '%s\n' "$$R13_ERRATA_TABLE" > $(R13_ERRATA_DIR)/cases.txt
	@$(ERRATA_CASE_RUN); \
	prepare() { \
	  mkdir -p $(R13_ERRATA_DIR)/$$1/$$2; cp -r $$3 $(R13_ERRATA_DIR)/$$1/$$2/rtl; cp -r $(R13_ERRATA_TB) $(R13_ERRATA_DIR)/$$1/$$2/tb; \
	}; \
	first_error() { grep -m1 '^ERROR' $(R13_ERRATA_DIR)/$$1/$$2/run.log | cut -c1-200; }; \
	held=0; outcomes=0; faults=0; guards=0; \
	while IFS='|' read -r name expect; do \
	  outcomes=$$((outcomes + 1)); faults=$$((faults + 1)); prepare 1.2 $$name $(R13_ERRATA_OLD); \
	  last=$$(bench_case $(R13_ERRATA_DIR)/1.2/$$name $$name 1.2); error=$$(first_error 1.2 $$name); \
	  if [ "$$last" = "BENCH FAIL" ] && grep -Eq "^ERROR .*$$expect" $(R13_ERRATA_DIR)/1.2/$$name/run.log; then \
	    held=$$((held + 1)); echo "r13-errata $$name: 1.2 failed as expected ($$error)"; echo "$$name 1.2 fails ok" >> $(R13_ERRATA_DIR)/outcomes.txt; \
	  else echo "r13-errata $$name: 1.2 did not fail on the fault (last line '$$last', $$error), log $(R13_ERRATA_DIR)/1.2/$$name/run.log"; \
	    echo "$$name 1.2 fails bad" >> $(R13_ERRATA_DIR)/outcomes.txt; fi; \
	done < $(R13_ERRATA_DIR)/cases.txt; \
	for name in $$(cut -d'|' -f1 $(R13_ERRATA_DIR)/cases.txt) $(R13_ERRATA_GUARDS); do \
	  outcomes=$$((outcomes + 1)); prepare 1.3 $$name $(R13_ERRATA_NEW); \
	  last=$$(bench_case $(R13_ERRATA_DIR)/1.3/$$name $$name 1.3); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    held=$$((held + 1)); echo "r13-errata $$name: 1.3 passed"; echo "$$name 1.3 passes ok" >> $(R13_ERRATA_DIR)/outcomes.txt; \
	  else echo "r13-errata $$name: 1.3 did not pass (last line '$$last', $$(first_error 1.3 $$name)), log $(R13_ERRATA_DIR)/1.3/$$name/run.log"; \
	    echo "$$name 1.3 passes bad" >> $(R13_ERRATA_DIR)/outcomes.txt; fi; \
	done; \
	echo "r13-errata: $$held of $$outcomes outcomes held ($$faults cases fail on 1.2 and pass on 1.3, $(words $(R13_ERRATA_GUARDS)) cases of 1.2 pass on 1.3; $(R13_ERRATA_DIR)/outcomes.txt)"; \
	test $$held -eq $$outcomes

# Four-state check of the 1.3 sources, then their broken case, which 1.3
# shares with 1.2 (in_ready keeps its own reset block)
r13-xcheck: $(R13_SRC)/.patched
	scripts/xcheck.sh $(R13_SRC)/rtl $(R13_BUILD)/xcheck
	$(MAKE) --no-print-directory xcheck-case XCHECK_RTL=$(R13_SRC)/rtl XCHECK_BUILD=$(R13_BUILD)/xcheck \
	  XCHECK_CASE=$(XCHECK12_CASE)

# Sign-off's function checks on the 1.3 sources
r13-function: $(R13_SRC)/.patched
	$(SIGNOFF) run signoff/rre13.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_DIR)/r13-function

# Hand mutants of the 1.3 mends, with the 1.2 fix-mutant driver on the 1.3 copy
FIX13_CASES := $(sort $(wildcard tests/cases/fix13_mutant_*.sed))

fix13-mutants: $(R13_SRC)/.patched $(FIX13_CASES)
	$(MAKE) --no-print-directory fix12-mutants ECO12_SRC=$(abspath $(R13_SRC)) FIX12_SOURCES= FIX12_CASES="$(FIX13_CASES)" \
	  FIX12_DIR=$(R13_BUILD)/fix13-mutants
