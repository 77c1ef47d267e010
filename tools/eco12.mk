# Synthesis and equivalence of the 1.2 sources (release 1.2 ECO)

ECO12_SYNTH_DIR := $(patsubst %/,%,$(dir $(ECO12_NETLIST)))

.PHONY: eco12-synth

eco12-synth: $(ECO12_NETLIST)

# The netlist follows the checksum of the patched RTL's content
$(ECO12_SYNTH_DIR)/rre.sum: SETTINGS = N_CTX=$(N_CTX)
$(ECO12_SYNTH_DIR)/rre.sum: $(ECO12_SRC)/.patched $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth_eco.tcl \
  tools/tools.mk eco/rre_revision_1.2.v FORCE
	$(call checksum,$@,$(ECO12_SRC)/rtl/*.sv $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth_eco.tcl tools/tools.mk eco/rre_revision_1.2.v)

# As the 1.1 synthesis, with the 1.2 revision cell appended
$(ECO12_NETLIST): $(ECO12_SYNTH_DIR)/rre.sum
	mkdir -p $(ECO12_SYNTH_DIR)
	$(GATESYN) --run-record $(ECO12_SYNTH_DIR)/run.txt tools/synth_eco.tcl N_CTX=$(N_CTX) OUT=$(ECO12_SYNTH_DIR) \
	  SRC=$(ECO12_SRC) THREADS=$(ECO_SYNTH_THREADS) || { rm -f $@; exit 1; }
	{ echo; cat eco/rre_revision_1.2.v; } >> $@ || { rm -f $@; exit 1; }
	REVISION_VALUE=0x0102 tclsh scripts/check_revision.tcl $@ > $(ECO12_SYNTH_DIR)/revision.rpt \
	  || { cat $(ECO12_SYNTH_DIR)/revision.rpt; rm -f $@; exit 1; }
	@tail -n 1 $(ECO12_SYNTH_DIR)/revision.rpt
