# Synthesis of the 1.1 sources (release 1.1 ECO)

ECO_SYNTH_DIR := $(patsubst %/,%,$(dir $(ECO_NETLIST)))
ECO_SYNTH_THREADS ?= 4

.PHONY: eco-synth eco-xcheck eco-eqcheck eco-eqcheck-case revision-check revision-check-cases

eco-synth: $(ECO_NETLIST)

# The patched sources are copied anew on every change of the patch, so the
# netlist follows the checksum of their content rather than their dates
$(ECO_SYNTH_DIR)/rre.sum: SETTINGS = N_CTX=$(N_CTX)
$(ECO_SYNTH_DIR)/rre.sum: $(ECO_SRC)/.patched $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth_eco.tcl \
  tools/tools.mk eco/rre_revision.v FORCE
	$(call checksum,$@,$(ECO_SRC)/rtl/*.sv $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth_eco.tcl tools/tools.mk eco/rre_revision.v)

# Synthesise with the revision cell as a box, add the cell's own netlist, then
# check that every revision bit still reaches the read data
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/rre.sum
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.txt tools/synth_eco.tcl N_CTX=$(N_CTX) OUT=$(ECO_SYNTH_DIR) \
	  SRC=$(ECO_SRC) THREADS=$(ECO_SYNTH_THREADS) || { rm -f $@; exit 1; }
	{ echo; cat eco/rre_revision.v; } >> $@ || { rm -f $@; exit 1; }
	tclsh scripts/check_revision.tcl $@ > $(ECO_SYNTH_DIR)/revision.rpt || { cat $(ECO_SYNTH_DIR)/revision.rpt; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_SYNTH_DIR)/revision.rpt
	@base=$$(awk '$$NF == "cells" { print $$1 }' $(SYNTH_DIR)/cells.rpt); \
	  eco=$$(awk '$$NF == "cells" { print $$1 }' $(ECO_SYNTH_DIR)/cells.rpt); \
	  revision=$$(grep -c '_ASAP7_75t_' eco/rre_revision.v); \
	  echo "eco-synth: $$((eco + revision)) cells ($$eco from synthesis, $$revision in the revision cell), 1.0 $$base, difference $$((eco + revision - base))"

# Revision cell in the final netlist and DEF of the ECO; an empty DEF checks the netlist alone
REVISION_NETLIST ?= $(ECO_FINAL)/rre.v
REVISION_DEF ?= $(ECO_FINAL)/rre.def

revision-check:
	tclsh scripts/check_revision.tcl $(REVISION_NETLIST) $(REVISION_DEF)

# The check on its wrong inputs: each must fail on the item its Expect line names.
# A netlist case runs alone, a DEF case with the good netlist, and the good pair must pass.
REVISION_CASES := $(filter-out %_good.v %_good.def,$(wildcard tests/cases/revision_*.v tests/cases/revision_*.def))

revision-check-cases:
	@mkdir -p $(BUILD)/revision
	tclsh scripts/check_revision.tcl tests/cases/revision_good.v tests/cases/revision_good.def > $(BUILD)/revision/good.log
	@tail -n 1 $(BUILD)/revision/good.log
	@fail=0; for c in $(REVISION_CASES); do \
	  item=$$(sed -n 's/^.*Expect: //p' $$c); log=$(BUILD)/revision/$$(basename $$c).log; \
	  case $$c in \
	    *.def) tclsh scripts/check_revision.tcl tests/cases/revision_good.v $$c > $$log 2>&1 ;; \
	    *) tclsh scripts/check_revision.tcl $$c > $$log 2>&1 ;; \
	  esac; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "^FAIL $$item:" $$log; then \
	    echo "case $$c: check failed as expected ($$(grep "^FAIL $$item:" $$log))"; \
	  else echo "case $$c: check did not fail on $$item (exit $$rc, log $$log)"; fail=1; fi; \
	done; exit $$fail

# Four-state check of the patched sources, then its broken case on them
eco-xcheck: $(ECO_SRC)/.patched
	scripts/xcheck.sh $(ECO_SRC)/rtl $(ECO_BUILD)/xcheck
	$(MAKE) --no-print-directory xcheck-case XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_BUILD=$(ECO_BUILD)/xcheck

# Equivalence of the 1.1 netlist with the patched RTL, as make eqcheck does for 1.0.
# The revision cell is compared as built: the reference folds the model's
# constants, the netlist holds the kit's tie cells and buffers.
ECO_EQCHECK_NETLIST ?= $(ECO_NETLIST)
ECO_EQCHECK_STAGES ?= $(ECO_SYNTH_DIR)/stages
ECO_EQCHECK_DIR := $(ECO_BUILD)/eqcheck

eco-eqcheck: $(ECO_EQCHECK_NETLIST)
	rm -rf $(ECO_EQCHECK_DIR)
	mkdir -p $(ECO_EQCHECK_DIR)/ref $(ECO_EQCHECK_DIR)/net
	$(GATESYN) ref --top rre $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) -G N_CTX=$(N_CTX) \
	  --remove-port scan_out -o $(ECO_EQCHECK_DIR)/ref/rre_ref.v --findings $(ECO_EQCHECK_DIR)/ref/findings.txt \
	  $(ECO_SRC)/rtl/*.sv
	perl -0pe 's/\s*,\s*scan_out\s*\)/)/; s/\boutput\s*\[31:0\]\s*scan_out;/wire [31:0] scan_out;/; s/^\s*TAPCELL_\S+\s+\S+\s*\(\s*\);\n//mg' \
	  $(ECO_EQCHECK_NETLIST) > $(ECO_EQCHECK_DIR)/net/rre.v
	cp -r $(ECO_EQCHECK_STAGES) $(ECO_EQCHECK_DIR)/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|, *\]|]|" tools/eqcheck.yaml > $(ECO_EQCHECK_DIR)/job.yaml
	cd $$(realpath $(ECO_EQCHECK_DIR)) && $(EQCHECK) --config job.yaml

# Equivalence on a netlist with one revision bit on the wrong tie: it must fail
ECO_EQCHECK_CASE ?= tests/cases/revision_eqcheck_wrong_tie.sed

eco-eqcheck-case: $(ECO_NETLIST)
	@mkdir -p $(ECO_BUILD)/eqcheck-case
	sed -f $(ECO_EQCHECK_CASE) $(ECO_NETLIST) > $(ECO_BUILD)/eqcheck-case/rre.v
	@if cmp -s $(ECO_NETLIST) $(ECO_BUILD)/eqcheck-case/rre.v; then echo "eco-eqcheck-case: $(ECO_EQCHECK_CASE) changed nothing"; exit 1; fi
	@$(MAKE) --no-print-directory eco-eqcheck ECO_EQCHECK_NETLIST=$(ECO_BUILD)/eqcheck-case/rre.v \
	  ECO_EQCHECK_DIR=$(ECO_BUILD)/eqcheck-case/run > $(ECO_BUILD)/eqcheck-case/eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Found difference for PO\|Verdict' $(ECO_BUILD)/eqcheck-case/eqcheck.log | cut -d' ' -f4-; \
	  if [ $$status -ne 0 ] && grep -q 'Found difference for PO: reg_rdata\[8\]' $(ECO_BUILD)/eqcheck-case/eqcheck.log; then \
	    echo "eco-eqcheck-case: failed as expected"; \
	  else echo "eco-eqcheck-case: the check did not fail on $(ECO_EQCHECK_CASE) (exit $$status)"; exit 1; fi

# Hand mutants of the revision register: each case edits one file of the
# patched sources, and the regs run of the bench must end without BENCH PASS
# and name register 03.
# Sign-off's mutant check draws none there in the 1.1 runs
REVISION_MUTANTS := $(wildcard tests/cases/revision_mutant_*.sed)
REVISION_MUTANT_DIR := $(ECO_BUILD)/revision-mutants
REVISION_BENCH_FILES = tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  rtl/*.sv tb/rre_model.sv tb/rre_transport.sv tb/rre_dma.sv tb/rre_reg_driver.sv tb/rre_tb.sv

.PHONY: revision-mutants
revision-mutants: $(ECO_SRC)/.patched $(REVISION_MUTANTS)
	@dir=$(REVISION_MUTANT_DIR)/none; rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$dir/; \
	  (cd $$dir && ls $(REVISION_BENCH_FILES) > files.f && \
	    timeout 900 poppy sim --threads 4 --top rre_tb --timescale 1ns/1ps -f files.f +test=regs +seed=8) > $$dir/regs.log 2>&1; \
	  if tail -n 1 $$dir/regs.log | grep -qx 'BENCH PASS'; then echo "no mutant: regs run passes"; \
	  else echo "no mutant: regs run did not pass, log $$dir/regs.log"; exit 1; fi
	@fail=0; for c in $(REVISION_MUTANTS); do \
	  name=$$(basename $$c .sed); file=$$(sed -n 's/^# File: //p' $$c); dir=$(REVISION_MUTANT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$dir/; \
	  sed -i -f $$c $$dir/$$file; \
	  if cmp -s $$dir/$$file $(ECO_SRC)/$$file; then echo "case $$name: $$c changed nothing"; fail=1; continue; fi; \
	  (cd $$dir && ls $(REVISION_BENCH_FILES) > files.f && \
	    timeout 900 poppy sim --threads 4 --top rre_tb --timescale 1ns/1ps -f files.f +test=regs +seed=8) > $$dir/regs.log 2>&1; rc=$$?; \
	  if ! tail -n 1 $$dir/regs.log | grep -qx 'BENCH PASS' && grep -q 'register 03' $$dir/regs.log; then \
	    echo "case $$name: regs run failed as expected ($$(grep -m1 'register 03' $$dir/regs.log | cut -c1-120))"; \
	  else echo "case $$name: regs run did not fail on register 03 (exit $$rc), log $$dir/regs.log"; fail=1; fi; \
	done; exit $$fail
