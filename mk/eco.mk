# Release 1.1: functional ECO on the routed 1.0 layout

ECO_BUILD ?= $(BUILD)/eco
ECO_PNR ?= $(ECO_BUILD)/pnr
ECO_FINAL ?= $(ECO_BUILD)/final
ECO_SRC ?= $(ECO_BUILD)/src
ECO_NETLIST ?= $(ECO_BUILD)/synth/rre.v
# The 1.0 synthesised netlist, whose cones the 1.1 netlist is compared with
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST)
# The routed, filled 1.0 layout that the ECO starts from
ECO_BASE ?= $(PNR_BUILD)/11_final.odb
# The 1.0 scan chain report that the spare flops are stitched into
ECO_BASE_CHAINS ?= $(PNR_BUILD)/8_scan_order.chains
ECO_REPORTS := $(ECO_PNR)/reports
ECO_LOGS := $(ECO_PNR)/logs

export ECO_NETLIST ECO_BASE_NETLIST ECO_BASE ECO_BASE_CHAINS ECO_FINAL

.PHONY: eco-src eco eco-route eco-final

# Apply the 1.1 patch to a copy of the 1.0 sources
ECO_PATCH := eco/rre-1.1.patch
$(ECO_SRC)/.patched: $(ECO_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(wildcard tests/unit/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/.patched

# Unit tests of the patched sources
.PHONY: eco-unit
eco-unit: $(ECO_SRC)/.patched
	$(ECO_SRC)/tests/unit/run.sh $(abspath $(ECO_BUILD))/unit

# eco_stage NAME SCRIPT INPUT EXTRA ENV: as the flow's stages, under
# $(ECO_PNR); ENV sets further variables for this stage alone
define eco_stage
$(ECO_PNR)/$(1).sum: $(3) $(4) flow/common.tcl eco/flow/$(2).tcl FORCE
	$$(call checksum,$$@,flow/common.tcl eco/flow/$(2).tcl $(4) $(SDC_FILES) $(if $(filter %.odb,$(3)),$(3:.odb=.def) $(3:.odb=.v),$(3)))

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "$(1): eco/flow/$(2).tcl, log $(ECO_LOGS)/$(1).log"
	@test -n "$(PNR)" || { echo "PNR (the place-and-route command) is not set by tools/tools.mk"; exit 1; }
	IN=$(3) OUT=$(ECO_PNR)/$(1) REPORTS=$(ECO_REPORTS) $(5) $(PNR) eco/flow/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/$(1).log; rm -f $$@; exit 1; }
endef

# Changed cones and the revision cell
$(eval $(call eco_stage,e1_logic,logic,$(ECO_BASE),$(ECO_NETLIST) $(ECO_BASE_NETLIST)))
# Spare cells in islands, spare flops stitched into the chains
$(eval $(call eco_stage,e2_spares,spares,$(ECO_PNR)/e1_logic.odb,$(ECO_BASE_CHAINS)))
# Nets that each edit stage left without wires, written with its checkpoint
$(ECO_PNR)/e1_logic.touched: $(ECO_PNR)/e1_logic.odb ;
$(ECO_PNR)/e2_spares.touched: $(ECO_PNR)/e2_spares.odb ;
# Incremental route of the touched nets
ECO_TOUCHED := $(ECO_PNR)/e1_logic.touched $(ECO_PNR)/e2_spares.touched
$(eval $(call eco_stage,e3_route,route,$(ECO_PNR)/e2_spares.odb,$(ECO_TOUCHED),ECO_TOUCHED="$(ECO_TOUCHED)"))
# Parasitics of e3_route from the flow's extractor, for the hold round
$(ECO_PNR)/e3_route.spef: $(ECO_PNR)/e3_route.odb flow/extract.tcl
	IN=$(ECO_PNR)/e3_route.def OUT=$@ SPEF_LEFS="$(REPORT_LEFS)" \
	  SPEF_RC=$(PLATFORM_DIR)/setRC.tcl SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_init -threads 1 -exit flow/extract.tcl > $(ECO_LOGS)/e3_route_spef.log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/e3_route_spef.log; rm -f $@; exit 1; }
# Whole-layout timing at FF and SS in both modes, hold repair, route again;
# a further round extracts its own checkpoint with the same extractor
ECO_EXTRACT = SPEF_LEFS="$(REPORT_LEFS)" SPEF_RC=$(PLATFORM_DIR)/setRC.tcl \
  SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
$(eval $(call eco_stage,e4_hold,hold,$(ECO_PNR)/e3_route.odb,$(ECO_PNR)/e3_route.spef flow/extract.tcl,\
  ECO_SPEF=$(ECO_PNR)/e3_route.spef $$(ECO_EXTRACT)))
# Fill, supplies, final DEF, netlist, GDS in $(ECO_FINAL)
$(eval $(call eco_stage,e5_final,finish,$(ECO_PNR)/e4_hold.odb,flow/finish.tcl,FINAL_DIR=$(ECO_FINAL)))

eco-route: $(ECO_PNR)/e3_route.odb

eco-final: $(ECO_PNR)/e5_final.odb

eco: eco-final
	@test -s $(ECO_FINAL)/rre.gds || { echo "eco: $(ECO_FINAL)/rre.gds missing"; exit 1; }
	@echo "eco: $(ECO_FINAL)/rre.def, rre.gds"

# The logic stage on its deliberately wrong edits: each case must stop it
# with the message that the case names
ECO_CASES := $(wildcard tests/cases/eco_logic_*.tcl)
.PHONY: eco-cases
eco-cases: $(ECO_BASE) $(ECO_NETLIST) eco/flow/logic.tcl $(ECO_CASES)
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	@fail=0; for c in $(ECO_CASES); do \
	  name=$$(basename $$c .tcl); expect=$$(sed -n 's/^# Expect: //p' $$c); \
	  dir=$(ECO_BUILD)/cases/$$name; mkdir -p $$dir; \
	  IN=$(ECO_BASE) OUT=$$dir/e1_logic REPORTS=$$dir ECO_MUTATE=$$c \
	    $(PNR) eco/flow/logic.tcl > $$dir/stage.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -qF "$$expect" $$dir/stage.log; then \
	    echo "case $$name: stage stopped as expected ($$expect)"; \
	  else echo "case $$name: stage did not stop with '$$expect' (exit $$rc)"; fail=1; fi; \
	done; exit $$fail

# Picture of an ECO checkpoint, as the flow draws its own
.PHONY: eco-picture
$(ECO_PNR)/%.png: $(ECO_PNR)/%.odb flow/picture.tcl
	@mkdir -p $(ECO_LOGS)
	DEF=$(ECO_PNR)/$*.def PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_LOGS)/picture_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/picture_$*.log; exit 1; }
	@echo "picture: $@"

eco-picture: $(ECO_PNR)/e4_hold.png
