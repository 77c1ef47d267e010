# Hand mutants of the release 1.2 fixes

ECO12_SRC ?= $(BUILD)/eco12/src
FIX12_DIR ?= $(BUILD)/eco12/fix12-mutants
FIX12_SIM ?= poppy
FIX12_THREADS ?= 4
FIX12_TIMEOUT ?= 1800
# Target that makes the 1.2 sources; empty when the folder is made by hand
FIX12_SOURCES ?= eco12-src
FIX12_CASES := $(sort $(wildcard tests/cases/fix12_mutant_*.sed))

FIX12_BENCH_FILES = tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  rtl/*.sv tb/rre_model.sv tb/rre_transport.sv tb/rre_dma.sv tb/rre_reg_driver.sv tb/rre_tb.sv

.PHONY: fix12-mutants

# Each case edits the file on its File line in a copy of the 1.2 sources and
# names on its Run lines the runs that must fail on that copy: "unit BENCH" is
# a bench of tests/unit/run.sh, "bench TEST SEED" a test of the bench. Every
# named run must pass on an unedited copy first. A run that does not build,
# start or reach a verdict is neither a pass nor a kill.
fix12-mutants: $(FIX12_SOURCES) $(FIX12_CASES)
	@test -n "$(FIX12_CASES)" || { echo "fix12-mutants: no case in tests/cases"; exit 1; }
	@test -d $(ECO12_SRC)/rtl || { echo "fix12-mutants: no 1.2 sources in $(ECO12_SRC)"; exit 1; }
	@rm -rf $(FIX12_DIR); mkdir -p $(FIX12_DIR)
	@copy() { \
	  mkdir -p $$1 && cp -r $(ECO12_SRC)/rtl $(ECO12_SRC)/tb $(ECO12_SRC)/tests $$1/; \
	}; \
	run() { \
	  local dir=$$(realpath $$1) kind=$$2 name=$$3 seed=$$4 log rc; \
	  log=$$dir/$$kind-$$name$${seed:+-$$seed}.log; \
	  case $$kind in \
	    unit) \
	      timeout $(FIX12_TIMEOUT) $$dir/tests/unit/run.sh $$dir/unit $$name > $$log 2>&1; rc=$$?; \
	      if [ $$rc -eq 124 ]; then echo "error: timed out, log $$log"; \
	      elif grep -q '(no binary)' $$log; then echo "error: did not build, log $$log"; \
	      elif [ $$rc -eq 0 ] && tail -n 1 $$log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then echo pass; \
	      elif [ $$rc -ne 0 ] && grep -q '^FAIL ' $$log; then \
	        echo "fail: $$(grep -m 1 '^FAIL ' $$log | cut -d' ' -f2): $$(grep -m 1 -E '^(ERROR|FAIL:)' $$log | cut -c1-150)"; \
	      else echo "error: no verdict (exit $$rc), log $$log"; fi ;; \
	    bench) \
	      (cd $$dir && ls $(FIX12_BENCH_FILES) > files.f && \
	        timeout $(FIX12_TIMEOUT) $(FIX12_SIM) sim --threads $(FIX12_THREADS) --top rre_tb --timescale 1ns/1ps \
	          -f files.f +test=$$name +seed=$$seed) > $$log 2>&1; rc=$$?; \
	      if [ $$rc -eq 124 ]; then echo "error: timed out, log $$log"; \
	      elif ! grep -q "^test $$name, seed $$seed," $$log; then echo "error: did not start, log $$log"; \
	      elif tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo pass; \
	      elif tail -n 1 $$log | grep -qx 'BENCH FAIL'; then echo "fail: $$(grep -m 1 '^ERROR' $$log | cut -c1-150)"; \
	      else echo "error: no verdict (exit $$rc), log $$log"; fi ;; \
	    *) echo "error: unknown run '$$kind $$name $$seed'" ;; \
	  esac; \
	}; \
	fail=0; \
	copy $(FIX12_DIR)/none; \
	sed -n 's/^# Run: *//p' $(FIX12_CASES) | sort -u > $(FIX12_DIR)/runs.txt; \
	while read -r kind name seed; do \
	  label="$$kind $$name$${seed:+ $$seed}"; status=$$(run $(FIX12_DIR)/none $$kind $$name $$seed); \
	  echo "$$label|$$status" >> $(FIX12_DIR)/none.txt; \
	  if [ "$$status" = pass ]; then echo "no mutant: $$label passes"; \
	  else echo "no mutant: $$label does not pass ($$status)"; fail=1; fi; \
	done < $(FIX12_DIR)/runs.txt; \
	killed=0; survived=0; unjudged=0; \
	for c in $(FIX12_CASES); do \
	  case=$$(basename $$c .sed); file=$$(sed -n 's/^# File: //p' $$c); dir=$(FIX12_DIR)/$$case; \
	  runs=$$(sed -n 's/^# Run: *//p' $$c); \
	  if [ -z "$$file" ] || [ -z "$$runs" ] || [ ! -f $(ECO12_SRC)/$$file ]; then \
	    echo "case $$case: no File line, no Run line or no such file"; unjudged=$$((unjudged + 1)); fail=1; continue; \
	  fi; \
	  copy $$dir; sed -i -f $$c $$dir/$$file; \
	  if cmp -s $$dir/$$file $(ECO12_SRC)/$$file; then \
	    echo "case $$case: $$c changed nothing"; unjudged=$$((unjudged + 1)); fail=1; continue; \
	  fi; \
	  verdict=killed; \
	  while read -r kind name seed; do \
	    label="$$kind $$name$${seed:+ $$seed}"; status=$$(run $$dir $$kind $$name $$seed); \
	    echo "case $$case: $$label: $$status"; \
	    if ! grep -qxF "$$label|pass" $(FIX12_DIR)/none.txt; then verdict=unjudged; \
	    else case $$status in \
	      fail:*) ;; \
	      pass) [ $$verdict = killed ] && verdict=survived ;; \
	      *) verdict=unjudged ;; \
	    esac; fi; \
	  done <<< "$$runs"; \
	  echo "case $$case: $$verdict"; \
	  case $$verdict in \
	    killed) killed=$$((killed + 1)) ;; \
	    survived) survived=$$((survived + 1)); fail=1 ;; \
	    *) unjudged=$$((unjudged + 1)); fail=1 ;; \
	  esac; \
	done; \
	echo "fix12-mutants: $$killed killed, $$survived survived, $$unjudged not judged, of $(words $(FIX12_CASES)) mutants"; \
	exit $$fail
