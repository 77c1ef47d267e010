# Release 1.3 layout: synthesis and a new run of the flow

# Sources: the 1.3 copy once its patch is in the tree, the 1.2 copy until then
ifneq ($(wildcard eco/rre-1.3.patch),)
R13_RTL := $(R13_SRC)/rtl
R13_RTL_STAMP := $(R13_SRC)/.patched
else
R13_RTL := $(ECO12_SRC)/rtl
R13_RTL_STAMP := $(ECO12_SRC)/.patched
endif

include tools/r13.mk

R13_PNR := $(R13_BUILD)/pnr
R13_FINAL := $(R13_BUILD)/final
R13_REPORTS := $(R13_PNR)/reports
R13_LOGS := $(R13_PNR)/logs
R13_THREADS := 8
R13_STAGE_TIMEOUT := 5400

# Cell area that sized the 1.0 outline, which 1.2 keeps. The 1.3 netlist's
# own area would size another die
R13_OUTLINE_CELL_AREA_UM2 := 8937.3

# Routing target of global placement. With the placer's default of 1.0 the
# 1.3 netlist overflowed global routing by 2 to 7 tracks at densities 0.50 to
# 0.56, mostly at the north-west corner of slice 2 beside spare island 40; at
# 0.9 and the flow's density no edge overflows and no area is above 100%
R13_PLACE_ROUTE_TARGET := 0.9

# Spare islands and revision cell at their 1.2 places, from the committed list
R13_SPARE_LIST := flow13/spares13.txt

R13_ENV = NETLIST=$(R13_NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
  CELL_AREA_UM2=$(R13_OUTLINE_CELL_AREA_UM2) PLACE_ROUTE_TARGET=$(R13_PLACE_ROUTE_TARGET) PNR_THREADS=$(R13_THREADS) REPORTS=$(R13_REPORTS) \
  FINAL_DIR=$(R13_FINAL) ECO_SPEF=$(R13_PNR)/9_route.spef HOLD_SPEF=$(R13_PNR)/10_eco.spef HOLD_LISTS="$(R13_HOLD_LISTS)"

.PHONY: r13-layout r13-place r13-repair r13-route r13-final r13-times r13-picture r13-spares-list

# r13_stage NAME SCRIPT INPUT EXTRA: a 1.0 stage (or one of flow13/) under
# $(R13_PNR), redone on the checksum of its inputs, bounded and timed
define r13_stage
$(R13_PNR)/$(1).sum: SETTINGS = $(PLATFORM_DIR) $(MACRO_LEFS) $(MACRO_LIBS) $(R13_OUTLINE_CELL_AREA_UM2) $(R13_PLACE_ROUTE_TARGET) $(R13_THREADS)
$(R13_PNR)/$(1).sum: $(3) $(4) flow/common.tcl $(2) FORCE
	$$(call checksum,$$@,flow/common.tcl $(2) $(4) $(SDC_FILES) $(if $(filter %.odb,$(3)),$(3:.odb=.def) $(3:.odb=.v),$(3)))

$(R13_PNR)/$(1).odb: $(R13_PNR)/$(1).sum
	@mkdir -p $(R13_LOGS) $(R13_REPORTS)
	@echo "r13 $(1): $(2), log $(R13_LOGS)/$(1).log"
	@test -n "$(PNR)" || { echo "PNR (the place-and-route command) is not set by tools/tools.mk"; exit 1; }
	@start=$$$$(date +%s%N); \
	IN=$(3) OUT=$(R13_PNR)/$(1) $(R13_ENV) timeout $(R13_STAGE_TIMEOUT) $(PNR) $(2) \
	  > $(R13_LOGS)/$(1).log 2>&1 || { tail -n 30 $(R13_LOGS)/$(1).log; rm -f $$@; exit 1; }; \
	echo "$(1) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" > $(R13_LOGS)/$(1).time; \
	cat $(R13_LOGS)/$(1).time
endef

# The 1.0 floorplan, power grid and pins on the 1.3 netlist
$(eval $(call r13_stage,1_floorplan,flow/floorplan.tcl,$(R13_NETLIST),))
$(eval $(call r13_stage,2_pdn,flow/pdn.tcl,$(R13_PNR)/1_floorplan.odb,))
$(eval $(call r13_stage,3_pins,flow/pins.tcl,$(R13_PNR)/2_pdn.odb,$(PIN_FILES)))

# Spare islands and the revision cell, fixed where 1.2 has them
$(eval $(call r13_stage,3_spares,flow13/spares.tcl,$(R13_PNR)/3_pins.odb,$(R13_SPARE_LIST)))

# Scan, placement, clock trees, repair, route and finish as in 1.0
$(eval $(call r13_stage,4_scan_swap,flow/scan_swap.tcl,$(R13_PNR)/3_spares.odb,))
$(eval $(call r13_stage,5_place_global,flow/place_global.tcl,$(R13_PNR)/4_scan_swap.odb,))
$(eval $(call r13_stage,6_scan_stitch,flow/scan_stitch.tcl,$(R13_PNR)/5_place_global.odb,))
$(eval $(call r13_stage,7_place_detail,flow/place_detail.tcl,$(R13_PNR)/6_scan_stitch.odb,))
$(eval $(call r13_stage,8_cts,flow/cts.tcl,$(R13_PNR)/7_place_detail.odb,))
$(eval $(call r13_stage,8_scan_order,flow/scan_order.tcl,$(R13_PNR)/8_cts.odb,))
$(eval $(call r13_stage,8_repair,flow/repair.tcl,$(R13_PNR)/8_scan_order.odb,))
$(eval $(call r13_stage,9_route,flow/route.tcl,$(R13_PNR)/8_repair.odb,))

# Parasitics of 9_route from the flow's extractor, for the ECO round
$(R13_PNR)/9_route.spef: $(R13_PNR)/9_route.odb flow/extract.tcl
	IN=$(R13_PNR)/9_route.def OUT=$@ SPEF_LEFS="$(REPORT_LEFS)" \
	  SPEF_RC=$(PLATFORM_DIR)/setRC.tcl SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_init -threads 1 -exit flow/extract.tcl > $(R13_LOGS)/9_route_spef.log 2>&1 \
	  || { tail -n 30 $(R13_LOGS)/9_route_spef.log; rm -f $@; exit 1; }

$(eval $(call r13_stage,10_eco,flow/eco.tcl,$(R13_PNR)/9_route.odb,$(R13_PNR)/9_route.spef))

# Parasitics of 10_eco, for the hold round
$(R13_PNR)/10_eco.spef: $(R13_PNR)/10_eco.odb flow/extract.tcl
	IN=$(R13_PNR)/10_eco.def OUT=$@ SPEF_LEFS="$(REPORT_LEFS)" \
	  SPEF_RC=$(PLATFORM_DIR)/setRC.tcl SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_init -threads 1 -exit flow/extract.tcl > $(R13_LOGS)/10_eco_spef.log 2>&1 \
	  || { tail -n 30 $(R13_LOGS)/10_eco_spef.log; rm -f $@; exit 1; }

# Hold of every endpoint of 10_eco at FF, one mode a session, in the timer
# and with the Liberty that sign-off uses
R13_HOLD_LISTS := $(R13_PNR)/10_eco_hold_func.txt $(R13_PNR)/10_eco_hold_shift.txt
$(R13_PNR)/10_eco_hold_%.txt: $(R13_PNR)/10_eco.spef scripts/correlate.tcl
	@echo "r13 hold list $*: log $(R13_LOGS)/10_eco_hold_$*.log"
	@$(call correlation_session,flow,$*_fast,$(R13_PNR)/10_eco.def,$(R13_PNR)/10_eco.spef,$@,4) \
	  > $(R13_LOGS)/10_eco_hold_$*.log 2>&1 || { grep '^correlate' $(R13_LOGS)/10_eco_hold_$*.log | tail -n 5; rm -f $@; exit 1; }

# Delay cells at the endpoints that the ECO round left under 8 ps at FF
$(eval $(call r13_stage,10_hold,flow13/hold.tcl,$(R13_PNR)/10_eco.odb,$(R13_PNR)/10_eco.spef $(R13_HOLD_LISTS)))
$(eval $(call r13_stage,11_final,flow/finish.tcl,$(R13_PNR)/10_hold.odb,))

R13_STAGES := 1_floorplan 2_pdn 3_pins 3_spares 4_scan_swap 5_place_global 6_scan_stitch 7_place_detail \
  8_cts 8_scan_order 8_repair 9_route 10_eco 10_hold 11_final

r13-place: $(R13_PNR)/7_place_detail.odb

r13-repair: $(R13_PNR)/8_repair.odb

r13-route: $(R13_PNR)/9_route.odb

r13-final: $(R13_PNR)/11_final.odb
	@test -s $(R13_FINAL)/rre.gds || { echo "r13-final: $(R13_FINAL)/rre.gds missing"; exit 1; }
	@echo "r13-final: $(R13_FINAL)/rre.def, rre.gds, rre.v"

r13-layout: r13-final r13-times

# Stage times of the last run of each stage
r13-times:
	@mkdir -p $(R13_REPORTS)
	@{ cat $(R13_SYNTH_DIR)/synth.time; for stage in $(R13_STAGES); do \
	  test -s $(R13_LOGS)/$$stage.time && cat $(R13_LOGS)/$$stage.time; done; } > $(R13_REPORTS)/stage_times.txt
	@cat $(R13_REPORTS)/stage_times.txt

# The spare list from the 1.2 layout. It is committed, so that a build needs
# neither ECO flow; run this only to write it again
R13_SPARE_DEF ?= $(ECO12_FINAL)/rre.def
R13_SPARE_NETLIST ?= $(ECO12_FINAL)/rre.v
r13-spares-list: flow13/spares13_list.tcl
	@test -s $(R13_SPARE_DEF) && test -s $(R13_SPARE_NETLIST) \
	  || { echo "r13-spares-list: $(R13_SPARE_DEF) or $(R13_SPARE_NETLIST) missing (make eco12-final builds them)"; exit 1; }
	tclsh flow13/spares13_list.tcl $(R13_SPARE_DEF) $(R13_SPARE_NETLIST) > $(R13_SPARE_LIST).new \
	  || { rm -f $(R13_SPARE_LIST).new; exit 1; }
	mv $(R13_SPARE_LIST).new $(R13_SPARE_LIST)
	@head -n 1 $(R13_SPARE_LIST); grep -c '^spare ' $(R13_SPARE_LIST)

# Revision cell of the 1.3 layout, which must read 0x0103
.PHONY: revision13-check
revision13-check:
	REVISION_VALUE=0x0103 tclsh scripts/check_revision.tcl $(R13_FINAL)/rre.v $(R13_FINAL)/rre.def

# Routed layout before fill, reduced to 1,200 pixels and 256 colours
R13_PICTURE := doc/layout13_small.png
r13-picture: $(R13_PNR)/10_hold.odb flow/picture.tcl
	@mkdir -p $(R13_LOGS)
	DEF=$(R13_PNR)/10_hold.def PNG=$(R13_PNR)/10_hold.png QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -no_init -exit flow/picture.tcl > $(R13_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(R13_LOGS)/picture.log; exit 1; }
	convert $(R13_PNR)/10_hold.png -resize 1200x -colors 256 PNG8:$(R13_PICTURE)
	@echo "r13-picture: $(R13_PICTURE) from $(R13_PNR)/10_hold.def"
