# Synthesis of the release 1.3 sources

R13_SYNTH_DIR := $(R13_BUILD)/synth
R13_NETLIST := $(R13_SYNTH_DIR)/rre.v
R13_SYNTH_THREADS := 8
R13_SYNTH_TIMEOUT := 3600

.PHONY: r13-synth

r13-synth: $(R13_NETLIST)

# Redo on the checksum of the patched RTL's content
$(R13_SYNTH_DIR)/rre.sum: SETTINGS = N_CTX=$(N_CTX) THREADS=$(R13_SYNTH_THREADS)
$(R13_SYNTH_DIR)/rre.sum: $(R13_RTL_STAMP) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth_eco.tcl \
  tools/tools.mk eco/rre_revision_1.3.v FORCE
	$(call checksum,$@,$(R13_RTL)/*.sv $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth_eco.tcl \
	  tools/tools.mk eco/rre_revision_1.3.v)

# As the 1.2 synthesis, with the 1.3 revision cell appended
$(R13_NETLIST): $(R13_SYNTH_DIR)/rre.sum
	mkdir -p $(R13_SYNTH_DIR)
	@echo "r13-synth: $(R13_RTL), log $(R13_SYNTH_DIR)/synth.log"
	@start=$$(date +%s%N); \
	timeout $(R13_SYNTH_TIMEOUT) $(GATESYN) --run-record $(R13_SYNTH_DIR)/run.txt tools/synth_eco.tcl \
	  N_CTX=$(N_CTX) OUT=$(R13_SYNTH_DIR) SRC=$(R13_RTL:/rtl=) THREADS=$(R13_SYNTH_THREADS) \
	  > $(R13_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(R13_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }; \
	echo "synthesis $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(R13_SYNTH_DIR)/synth.time
	@grep -m 1 '"native"' $(R13_SYNTH_DIR)/run.txt || { echo "r13-synth: no summary in run.txt"; rm -f $@; exit 1; }
	{ echo; cat eco/rre_revision_1.3.v; } >> $@ || { rm -f $@; exit 1; }
	REVISION_VALUE=0x0103 tclsh scripts/check_revision.tcl $@ > $(R13_SYNTH_DIR)/revision.rpt \
	  || { cat $(R13_SYNTH_DIR)/revision.rpt; rm -f $@; exit 1; }
	@tail -n 1 $(R13_SYNTH_DIR)/revision.rpt
