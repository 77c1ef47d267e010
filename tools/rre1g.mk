# Synthesis of the 1.0 GHz grade

RRE1G_SYNTH_DIR := $(BUILD)/rre1g/synth
RRE1G_NETLIST := $(RRE1G_SYNTH_DIR)/rre.v
RRE1G_SYNTH_SDC := rre1g/constraints/rre_func.sdc
RRE1G_SYNTH_THREADS := 8
RRE1G_SYNTH_TIMEOUT := 3600

.PHONY: rre1g-synth

rre1g-synth: $(RRE1G_NETLIST)

# Redo on the checksum of the grade's sources and constraints
$(RRE1G_SYNTH_DIR)/rre.sum: SETTINGS = N_CTX=$(N_CTX) SDC=$(RRE1G_SYNTH_SDC) THREADS=$(RRE1G_SYNTH_THREADS)
$(RRE1G_SYNTH_DIR)/rre.sum: $(wildcard rre1g/rtl/*.sv rre1g/constraints/*.sdc) tools/synth.tcl tools/synth_eco.tcl \
  tools/tools.mk eco/rre_revision_1.2.v FORCE
	$(call checksum,$@,$(wildcard rre1g/rtl/*.sv rre1g/constraints/*.sdc) tools/synth.tcl tools/synth_eco.tcl \
	  tools/tools.mk eco/rre_revision_1.2.v)

# The 1.2 synthesis on the grade's tree at 1.0 GHz, with the 1.2 revision cell appended
$(RRE1G_NETLIST): $(RRE1G_SYNTH_DIR)/rre.sum
	mkdir -p $(RRE1G_SYNTH_DIR)
	@start=$$(date +%s%N); \
	timeout $(RRE1G_SYNTH_TIMEOUT) $(GATESYN) --run-record $(RRE1G_SYNTH_DIR)/run.txt tools/synth_eco.tcl \
	  N_CTX=$(N_CTX) OUT=$(RRE1G_SYNTH_DIR) SRC=rre1g SDC=$(RRE1G_SYNTH_SDC) THREADS=$(RRE1G_SYNTH_THREADS) \
	  > $(RRE1G_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(RRE1G_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }; \
	echo "synthesis $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(RRE1G_SYNTH_DIR)/synth.time
	@grep -m 1 '"native"' $(RRE1G_SYNTH_DIR)/run.txt || { echo "rre1g-synth: no summary in run.txt"; rm -f $@; exit 1; }
	{ echo; cat eco/rre_revision_1.2.v; } >> $@ || { rm -f $@; exit 1; }
	REVISION_VALUE=0x0102 tclsh scripts/check_revision.tcl $@ > $(RRE1G_SYNTH_DIR)/revision.rpt \
	  || { cat $(RRE1G_SYNTH_DIR)/revision.rpt; rm -f $@; exit 1; }
	@tail -n 1 $(RRE1G_SYNTH_DIR)/revision.rpt
