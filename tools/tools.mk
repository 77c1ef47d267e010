# Synthesis, place-and-route and equivalence tools

# Tools
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
# Place and route: laypnr runs each stage's script and exits
PNR ?= laypnr -exit

# Size of the design (contexts)
N_CTX ?= 74

# Kit views at the slow corner: the flavours that synthesis mixes, then the memories
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,L R SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
MACRO_LIBERTY := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(ASAP7_LIB_DIR)/$(macro).lib)

# Synthesis at SS, with the functional constraints
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rre.v

.PHONY: synth eqcheck

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.txt tools/synth.tcl N_CTX=$(N_CTX) OUT=$(SYNTH_DIR)

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with reference, netlist and hints one level below.
# Scan stitching rewires scan_out, so both sides lose that port; taps have no function and go.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_DIR := build/eqcheck
EQCHECK_LIBERTY := $(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),'$(lib)',)

eqcheck: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/ref $(EQCHECK_DIR)/net
	$(GATESYN) ref --top rre $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) -G N_CTX=$(N_CTX) \
	  --remove-port scan_out -o $(EQCHECK_DIR)/ref/rre_ref.v --findings $(EQCHECK_DIR)/ref/findings.txt \
	  $(wildcard rtl/*.sv)
	perl -0pe 's/\s*,\s*scan_out\s*\)/)/; s/\boutput\s*\[31:0\]\s*scan_out;/wire [31:0] scan_out;/; s/^\s*TAPCELL_\S+\s+\S+\s*\(\s*\);\n//mg' \
	  $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/net/rre.v
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|, *\]|]|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml
