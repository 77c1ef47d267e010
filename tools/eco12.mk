# Synthesis and equivalence of the 1.2 sources (release 1.2 ECO)

ECO12_SYNTH_DIR := $(patsubst %/,%,$(dir $(ECO12_NETLIST)))

.PHONY: eco12-synth eco12-eqcheck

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

# Equivalence of the edited 1.1 netlist (before the route) with the 1.2 RTL,
# as the 1.1 check does. Fill and tap cells, which have no pins, are dropped,
# and scan_out becomes a wire; a line-by-line filter, since the layout
# netlist with its fill is five times the synthesised one
ECO12_EQCHECK_NETLIST ?= $(ECO12_PNR)/m1_edit.v
ECO12_EQCHECK_DIR ?= $(ECO12_BUILD)/eqcheck

eco12-eqcheck: $(ECO12_EQCHECK_NETLIST) $(ECO12_NETLIST)
	rm -rf $(ECO12_EQCHECK_DIR)
	mkdir -p $(ECO12_EQCHECK_DIR)/ref $(ECO12_EQCHECK_DIR)/net
	$(GATESYN) ref --top rre $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) -G N_CTX=$(N_CTX) \
	  --remove-port scan_out -o $(ECO12_EQCHECK_DIR)/ref/rre_ref.v --findings $(ECO12_EQCHECK_DIR)/ref/findings.txt \
	  $(ECO12_SRC)/rtl/*.sv
	awk '/^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]* \(\);$$/ { next } \
	  /^ *scan_out\);$$/ { sub(/,$$/, ");", held); print held; held = ""; have = 0; next } \
	  /^ *output \[31:0\] scan_out;$$/ { sub(/output/, "wire") } \
	  { if (have) print held; held = $$0; have = 1 } END { if (have) print held }' \
	  $(ECO12_EQCHECK_NETLIST) > $(ECO12_EQCHECK_DIR)/net/rre.v
	cp -r $(ECO12_SYNTH_DIR)/stages $(ECO12_EQCHECK_DIR)/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|, *\]|]|" tools/eqcheck.yaml > $(ECO12_EQCHECK_DIR)/job.yaml
	cd $$(realpath $(ECO12_EQCHECK_DIR)) && $(EQCHECK) --config job.yaml
