# Faster grade rre1g at 1.0 GHz

RRE1G := rre1g
RRE1G_BUILD ?= $(BUILD)/rre1g

.PHONY: rre1g-rtl-check rre1g-unit rre1g-function

# Hold the grade's RTL to the 1.3 sources until its timing changes begin
rre1g-rtl-check: r13-src
	@mkdir -p $(RRE1G_BUILD)
	@if diff -r $(R13_SRC)/rtl $(RRE1G)/rtl > $(RRE1G_BUILD)/rtl-check.diff; then \
	  echo "rre1g-rtl-check: $(RRE1G)/rtl equals the 1.3 sources ($(words $(wildcard $(RRE1G)/rtl/*.sv)) files)"; \
	else head -n 20 $(RRE1G_BUILD)/rtl-check.diff; \
	  echo "rre1g-rtl-check: $(RRE1G)/rtl differs from the 1.3 sources ($(RRE1G_BUILD)/rtl-check.diff)"; exit 1; fi

# Unit tests of the grade's sources
rre1g-unit:
	$(RRE1G)/tests/unit/run.sh $(abspath $(RRE1G_BUILD))/unit

# Sign-off's function checks on the grade's sources
rre1g-function:
	$(SIGNOFF) run signoff/rre1g.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(SIGNOFF_DIR)/rre1g-function

# Run the check on a copy with one changed line; it must fail on that file
.PHONY: rre1g-rtl-check-case
rre1g-rtl-check-case: r13-src
	@rm -rf $(RRE1G_BUILD)/rtl-case; mkdir -p $(RRE1G_BUILD)/rtl-case
	@cp -r $(RRE1G)/rtl $(RRE1G_BUILD)/rtl-case/
	@sed -i 's/16.h0103/16'"'"'h0104/' $(RRE1G_BUILD)/rtl-case/rtl/rre_revision.sv
	@if $(MAKE) --no-print-directory rre1g-rtl-check RRE1G=$(RRE1G_BUILD)/rtl-case RRE1G_BUILD=$(RRE1G_BUILD)/rtl-case \
	    > $(RRE1G_BUILD)/rtl-case/run.log 2>&1; then \
	  cat $(RRE1G_BUILD)/rtl-case/run.log; echo "rre1g-rtl-check-case: the check passed a changed revision cell"; exit 1; \
	elif grep -q "rre_revision.sv" $(RRE1G_BUILD)/rtl-case/run.log; then \
	  grep -m 2 "^[<>]" $(RRE1G_BUILD)/rtl-case/run.log; echo "rre1g-rtl-check-case: the check failed on the changed file, as it must"; \
	else cat $(RRE1G_BUILD)/rtl-case/run.log; echo "rre1g-rtl-check-case: the check failed without naming the changed file"; exit 1; fi
