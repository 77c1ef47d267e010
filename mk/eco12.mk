# Release 1.2: metal-only ECO on the routed 1.1 layout

ECO12_BUILD ?= $(BUILD)/eco12
ECO12_PNR ?= $(ECO12_BUILD)/pnr
ECO12_FINAL ?= $(ECO12_BUILD)/final
ECO12_SRC ?= $(ECO12_BUILD)/src
ECO12_NETLIST ?= $(ECO12_BUILD)/synth/rre.v
# The routed, filled 1.1 layout that the edits start from
ECO12_BASE ?= $(ECO_PNR)/e5_final.odb
ECO12_REPORTS := $(ECO12_PNR)/reports
ECO12_LOGS := $(ECO12_PNR)/logs

export ECO12_NETLIST ECO12_FINAL

.PHONY: eco12-src eco12-unit eco12 eco12-edit eco12-route

# Apply the 1.1 and 1.2 patches, in that order, to a copy of the 1.0 sources
ECO12_PATCH := eco/rre-1.2.patch
$(ECO12_SRC)/.patched: $(ECO_PATCH) $(ECO12_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(wildcard tests/unit/*)
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)/tests
	cp -r rtl tb $(ECO12_SRC)/
	cp -r tests/unit $(ECO12_SRC)/tests/
	patch -d $(ECO12_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(ECO12_SRC) -p1 --no-backup-if-mismatch < $(ECO12_PATCH)
	touch $@

eco12-src: $(ECO12_SRC)/.patched

# Unit tests of the 1.2 sources
eco12-unit: $(ECO12_SRC)/.patched
	$(ECO12_SRC)/tests/unit/run.sh $(abspath $(ECO12_BUILD))/unit

# eco12_stage NAME SCRIPT INPUT EXTRA ENV: as the 1.1 ECO stages, under $(ECO12_PNR)
define eco12_stage
$(ECO12_PNR)/$(1).sum: $(3) $(4) flow/common.tcl eco/flow12/$(2).tcl FORCE
	$$(call checksum,$$@,flow/common.tcl eco/flow12/$(2).tcl $(4) $(SDC_FILES) $(if $(filter %.odb,$(3)),$(3:.odb=.def) $(3:.odb=.v),$(3)))

$(ECO12_PNR)/$(1).odb: $(ECO12_PNR)/$(1).sum
	@mkdir -p $(ECO12_LOGS) $(ECO12_REPORTS)
	@echo "$(1): eco/flow12/$(2).tcl, log $(ECO12_LOGS)/$(1).log"
	@test -n "$(PNR)" || { echo "PNR (the place-and-route command) is not set by tools/tools.mk"; exit 1; }
	IN=$(3) OUT=$(ECO12_PNR)/$(1) REPORTS=$(ECO12_REPORTS) $(5) $(PNR) eco/flow12/$(2).tcl > $(ECO12_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO12_LOGS)/$(1).log; rm -f $$@; exit 1; }
endef

# Named edits of the three fixes and the revision bits on spare cells
$(eval $(call eco12_stage,m1_edit,edit,$(ECO12_BASE),eco/flow12/spares.tcl))
$(ECO12_PNR)/m1_edit.touched: $(ECO12_PNR)/m1_edit.odb ;

# Route of the edited nets on the signal layers, no cell moved
$(eval $(call eco12_stage,m2_route,route,$(ECO12_PNR)/m1_edit.odb,$(ECO12_PNR)/m1_edit.touched,ECO_TOUCHED="$(ECO12_PNR)/m1_edit.touched"))

# Parasitics of m2_route from the flow's extractor, for the timing stage
$(ECO12_PNR)/m2_route.spef: $(ECO12_PNR)/m2_route.odb flow/extract.tcl
	IN=$(ECO12_PNR)/m2_route.def OUT=$@ $(ECO_EXTRACT) \
	  openroad -no_init -threads 1 -exit flow/extract.tcl > $(ECO12_LOGS)/m2_route_spef.log 2>&1 \
	  || { tail -n 30 $(ECO12_LOGS)/m2_route_spef.log; rm -f $@; exit 1; }

eco12-edit: $(ECO12_PNR)/m1_edit.odb
eco12-route: $(ECO12_PNR)/m2_route.odb

# Listed miss: the held-request sweep of the register port fails on 1.0 to
# 1.2 (a second acknowledge after reg_req fell). The target passes while it
# still fails, and fails once it passes, so that the listing is kept true
.PHONY: eco12-unit-misses
eco12-unit-misses: $(ECO12_SRC)/.patched
	@if $(ECO12_SRC)/tests/unit/run.sh $(abspath $(ECO12_BUILD))/unit-misses regs_held > $(ECO12_BUILD)/unit-misses.log 2>&1; then \
	  echo "eco12-unit-misses: regs_held passes now; take it off the list of misses"; exit 1; \
	else grep -m 3 '^ERROR\|^FAIL' $(ECO12_BUILD)/unit-misses.log; echo "eco12-unit-misses: regs_held fails as listed"; fi

# Whole-layout timing at FF and SS in both modes, hold repair on spare delay cells
$(eval $(call eco12_stage,m3_hold,hold,$(ECO12_PNR)/m2_route.odb,$(ECO12_PNR)/m2_route.spef flow/extract.tcl eco/flow12/spares.tcl,\
  ECO_SPEF=$(ECO12_PNR)/m2_route.spef $$(ECO_EXTRACT)))
# Supplies, final DEF, netlist, GDS in $(ECO12_FINAL); the fill is the 1.1 fill
$(eval $(call eco12_stage,m4_final,finish,$(ECO12_PNR)/m3_hold.odb,,FINAL_DIR=$(ECO12_FINAL)))

eco12-final: $(ECO12_PNR)/m4_final.odb $(ECO12_REPORTS)/spares_used.txt

# Every spare that the edits and the hold repair put to use
$(ECO12_REPORTS)/spares_used.txt: $(ECO12_PNR)/m3_hold.odb
	cat $(ECO12_REPORTS)/m1_edit_spares.txt $(ECO12_REPORTS)/m3_hold_spares.txt > $@

eco12: eco12-final $(ECO12_NETLIST)
	@test -s $(ECO12_FINAL)/rre.gds || { echo "eco12: $(ECO12_FINAL)/rre.gds missing"; exit 1; }
	@echo "eco12: $(ECO12_FINAL)/rre.def, rre.gds"

# Revision cell of the 1.2 layout, which must read 0x0102
.PHONY: revision12-check
revision12-check:
	REVISION_VALUE=0x0102 tclsh scripts/check_revision.tcl $(ECO12_FINAL)/rre.v $(ECO12_FINAL)/rre.def

# Sign-off's equivalence on the edit stage's checkpoint, before any route:
# the edited netlist against the synthesised 1.2 sources
.PHONY: eco12-equiv
eco12-equiv: $(ECO12_PNR)/m1_edit.odb $(ECO12_NETLIST)
	$(SIGNOFF) run signoff/rre_eco12.toml -j $(SIGNOFF_JOBS) --only equiv -D final_def=$(ECO12_PNR)/m1_edit.def \
	  --out $(ECO12_BUILD)/equiv-edit

# Picture of the used spares and the nets that the edits made, over the macros
.PHONY: eco12-picture
ECO12_PICTURE ?= $(ECO12_REPORTS)/spares12.png
eco12-picture: $(ECO12_PNR)/m3_hold.odb $(ECO12_REPORTS)/spares_used.txt scripts/eco12_picture.tcl
	DEF=$(ECO12_PNR)/m3_hold.def PNG=$(ECO12_PICTURE) SPARES_USED=$(ECO12_REPORTS)/spares_used.txt QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/eco12_picture.tcl > $(ECO12_LOGS)/eco12_picture.log 2>&1 \
	  || { tail -n 20 $(ECO12_LOGS)/eco12_picture.log; exit 1; }
	@grep '^eco12_picture' $(ECO12_LOGS)/eco12_picture.log
	DEF=$(ECO12_PNR)/m3_hold.def PNG=$(ECO12_PICTURE:.png=_control.png) SPARES_USED=$(ECO12_REPORTS)/spares_used.txt \
	  AREA="40 75 330 130" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/eco12_picture.tcl > $(ECO12_LOGS)/eco12_picture_control.log 2>&1 \
	  || { tail -n 20 $(ECO12_LOGS)/eco12_picture_control.log; exit 1; }
	@grep '^eco12_picture' $(ECO12_LOGS)/eco12_picture_control.log
