# Release sign-off and hand-off

# Release run
SIGNOFF_RELEASE_OUT ?= $(BUILD)/signoff-release
SIGNOFF_RELEASE_JOBS ?= 6
SIGNOFF_RECORD ?= 0
SIGNOFF_RUN_DIR ?= $(BUILD)/signoff-run
SIGNOFF_RUN_STEPS ?=
SIGNOFF_RUN_DRY ?= 0
FINAL_NETLIST ?= $(FINAL_DIR)/rre.v
FINAL_ODB ?= $(PNR_BUILD)/11_final.odb
# Synthesised and stitched netlists that the withdrawn-shape check reads with the layout's
WITHDRAWN_SYNTH ?= $(NETLIST)
WITHDRAWN_STITCHED ?= $(PNR_BUILD)/6_scan_stitch.v

# Release 1.1: the ECO layout, with its views, reports and sign-off beside it
ECO_SIGNOFF_OUT ?= $(ECO_BUILD)/signoff-release
ECO_SIGNOFF_RUN_DIR ?= $(ECO_BUILD)/signoff-run
ECO_FINAL_ODB ?= $(ECO_PNR)/e5_final.odb
ECO_CHECK_VARS = FINAL_DIR=$(ECO_FINAL) FINAL_ODB=$(ECO_FINAL_ODB) REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) \
  VIEWS_IN=$(ECO_FINAL_ODB) VIEWS_DIR=$(ECO_BUILD)/views VIEWS_SCRATCH=$(ECO_BUILD)/views-check \
  WITHDRAWN_SYNTH=$(ECO_NETLIST) SCAN_ORDER_CASE_DIR=$(ECO_BUILD)/scan-order-cases HOLD_OUT=$(ECO_BUILD)/hold \
  CORRELATION_FLOW_DEF=$(ECO_PNR)/e4_hold.def CORRELATION_FLOW_SPEF=$(ECO_PNR)/e4_hold.spef \
  CORRELATION_OUT=$(ECO_BUILD)/correlation HANDOFF_DIR=$(ECO_BUILD)/handoff

# Release 1.2: the metal-only ECO layout, with its views, reports and sign-off beside it
ECO12_SIGNOFF_OUT ?= $(ECO12_BUILD)/signoff-release
ECO12_SIGNOFF_RUN_DIR ?= $(ECO12_BUILD)/signoff-run
ECO12_FINAL_ODB ?= $(ECO12_PNR)/m4_final.odb
ECO12_CHECK_VARS = FINAL_DIR=$(ECO12_FINAL) FINAL_ODB=$(ECO12_FINAL_ODB) REPORTS=$(ECO12_REPORTS) LOGS=$(ECO12_LOGS) \
  VIEWS_IN=$(ECO12_FINAL_ODB) VIEWS_DIR=$(ECO12_BUILD)/views VIEWS_SCRATCH=$(ECO12_BUILD)/views-check \
  WITHDRAWN_SYNTH=$(ECO12_NETLIST) SCAN_ORDER_CASE_DIR=$(ECO12_BUILD)/scan-order-cases HOLD_OUT=$(ECO12_BUILD)/hold \
  CORRELATION_FLOW_DEF=$(ECO12_PNR)/m3_hold.def CORRELATION_FLOW_SPEF=$(ECO12_PNR)/m3_hold.spef \
  CORRELATION_OUT=$(ECO12_BUILD)/correlation HANDOFF_DIR=$(ECO12_BUILD)/handoff \
  SPARES_USED=$(ECO12_REPORTS)/spares_used.txt

# Release 1.3: a new layout run, with its views, reports and sign-off beside it
R13_SIGNOFF_OUT ?= $(R13_BUILD)/signoff-release
R13_SIGNOFF_RUN_DIR ?= $(R13_BUILD)/signoff-run
R13_FINAL_ODB ?= $(R13_PNR)/11_final.odb
R13_CHECK_VARS = FINAL_DIR=$(R13_FINAL) FINAL_ODB=$(R13_FINAL_ODB) REPORTS=$(R13_REPORTS) LOGS=$(R13_LOGS) \
  NETLIST=$(R13_NETLIST) VIEWS_IN=$(R13_FINAL_ODB) VIEWS_DIR=$(R13_BUILD)/views VIEWS_SCRATCH=$(R13_BUILD)/views-check \
  WITHDRAWN_SYNTH=$(R13_NETLIST) WITHDRAWN_STITCHED=$(R13_PNR)/6_scan_stitch.v \
  SCAN_ORDER_CTS=$(R13_PNR)/8_cts.odb SCAN_ORDER_CASE_DIR=$(R13_BUILD)/scan-order-cases \
  HOLD_BEFORE=$(R13_PNR)/8_scan_order.def HOLD_OUT=$(R13_BUILD)/hold \
  CORRELATION_FLOW_DEF=$(R13_PNR)/10_hold.def CORRELATION_FLOW_SPEF=$(R13_PNR)/10_hold.spef \
  CORRELATION_OUT=$(R13_BUILD)/correlation HANDOFF_DIR=$(R13_BUILD)/handoff

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 check-final withdrawn-final utilisation-final handoff

# The driver gets make as MAKE_COMMAND, not MAKE: a line that names MAKE runs
# under make -n too, which would start the whole sign-off
signoff_run = BUILD=$(BUILD) PNR_BUILD=$(PNR_BUILD) SIGNOFF="$(SIGNOFF)" \
  SIGNOFF_RELEASE_JOBS=$(SIGNOFF_RELEASE_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) \
  SIGNOFF_RUN_STEPS="$(SIGNOFF_RUN_STEPS)" SIGNOFF_RUN_DRY=$(SIGNOFF_RUN_DRY) \
  MAKE="$(MAKE_COMMAND)" scripts/signoff_run.sh

# Release 1.3: synthesis of the 1.3 sources, the layout run, and the checks on it
signoff:
	SIGNOFF_RELEASE=1.3 SIGNOFF_CONFIG=signoff/rre13.toml \
	  SIGNOFF_FINAL_DIR=$(R13_FINAL) SIGNOFF_FINAL_NETLIST=$(R13_FINAL)/rre.v \
	  SIGNOFF_SCAN_NETLIST=$(R13_PNR)/11_final.v SIGNOFF_SCAN_CHAINS=$(R13_PNR)/8_scan_order.chains \
	  SIGNOFF_SCAN_BUILD=$(R13_BUILD)/scan_flush \
	  SIGNOFF_RELEASE_OUT=$(R13_SIGNOFF_OUT) SIGNOFF_RUN_DIR=$(R13_SIGNOFF_RUN_DIR) \
	  SIGNOFF_CHECK_VARS="$(R13_CHECK_VARS)" $(signoff_run)

# Release 1.2 as it was signed off: the 1.0 layout, the 1.1 and 1.2 ECOs on
# it, and the checks on the 1.2 layout
signoff-1.2:
	SIGNOFF_RELEASE=1.2 SIGNOFF_CONFIG=signoff/rre_eco12.toml \
	  SIGNOFF_FINAL_DIR=$(ECO12_FINAL) SIGNOFF_FINAL_NETLIST=$(ECO12_FINAL)/rre.v \
	  SIGNOFF_SCAN_NETLIST=$(ECO12_PNR)/m4_final.v SIGNOFF_SCAN_CHAINS=$(ECO_PNR)/e2_spares.chains \
	  SIGNOFF_SCAN_BUILD=$(ECO12_BUILD)/scan_flush \
	  SIGNOFF_RELEASE_OUT=$(ECO12_SIGNOFF_OUT) SIGNOFF_RUN_DIR=$(ECO12_SIGNOFF_RUN_DIR) \
	  SIGNOFF_CHECK_VARS="$(ECO12_CHECK_VARS)" $(signoff_run)

# Release 1.1 as it was signed off: the 1.0 layout, the ECO on it, and the checks on the ECO layout
signoff-1.1:
	SIGNOFF_RELEASE=1.1 SIGNOFF_CONFIG=signoff/rre_eco.toml \
	  SIGNOFF_FINAL_DIR=$(ECO_FINAL) SIGNOFF_FINAL_NETLIST=$(ECO_FINAL)/rre.v \
	  SIGNOFF_SCAN_NETLIST=$(ECO_PNR)/e5_final.v SIGNOFF_SCAN_CHAINS=$(ECO_PNR)/e2_spares.chains \
	  SIGNOFF_SCAN_BUILD=$(ECO_BUILD)/scan_flush \
	  SIGNOFF_RELEASE_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_RUN_DIR=$(ECO_SIGNOFF_RUN_DIR) \
	  SIGNOFF_CHECK_VARS="$(ECO_CHECK_VARS)" $(signoff_run)

# Release 1.0 as it was signed off
signoff-1.0:
	SIGNOFF_RELEASE=1.0 SIGNOFF_CONFIG=signoff/rre.toml \
	  SIGNOFF_FINAL_DIR=$(FINAL_DIR) SIGNOFF_FINAL_NETLIST=$(FINAL_NETLIST) \
	  SIGNOFF_RELEASE_OUT=$(SIGNOFF_RELEASE_OUT) SIGNOFF_RUN_DIR=$(SIGNOFF_RUN_DIR) $(signoff_run)

# Sign-off's function checks on the 1.1 sources: lock, design, bench
.PHONY: eco-function
eco-function: eco-src
	$(SIGNOFF) run signoff/rre_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(SIGNOFF_DIR)/eco-function

# Sign-off's function checks on the 1.2 sources: lock, design, bench
.PHONY: eco12-function
eco12-function: eco12-src
	$(SIGNOFF) run signoff/rre_eco12.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(SIGNOFF_DIR)/eco12-function

# Checks of the final layout. They read the checkpoint as it was built and
# never rebuild a stage, so that a release run judges the layout it signed off
final_built = @test -s $(1) || { echo "$@: FAIL: $(1) is missing or empty (make gds builds it)"; exit 1; }

check-final: scripts/check_floorplan.tcl
	$(call final_built,$(FINAL_ODB))
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(REPORTS)
	CHECK_DB=$(FINAL_ODB) CHECK_LEGAL=1 $(CHECK_ENV) $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan_final.txt | grep -E '^(PASS|FAIL|check_floorplan)'

withdrawn-final: withdrawn-cases
	$(call final_built,$(WITHDRAWN_SYNTH))
	$(call final_built,$(WITHDRAWN_STITCHED))
	$(call final_built,$(FINAL_NETLIST))
	tclsh scripts/check_withdrawn.tcl $(WITHDRAWN_SYNTH) $(WITHDRAWN_STITCHED) $(FINAL_NETLIST)

utilisation-final: scripts/utilisation.tcl
	$(call final_built,$(FINAL_ODB))
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(REPORTS)
	CHECK_DB=$(FINAL_ODB) $(PNR) scripts/utilisation.tcl 2>&1 \
	  | tee $(REPORTS)/utilisation_final.txt | grep '^utilisation'

# Hand-off: the final GDS, the views and the neighbours' pin orders, as built;
# make signoff builds and checks them first
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FILES = $(FINAL_DIR)/rre.gds $(VIEWS_DIR)/rre.lef \
  $(VIEWS_DIR)/rre_slow.lib $(VIEWS_DIR)/rre_fast.lib $(VIEWS_DIR)/rre.v \
  $(VIEWS_DIR)/rre_slow.spef $(VIEWS_DIR)/rre_fast.spef \
  $(VIEWS_DIR)/rre.sdc $(VIEWS_DIR)/rre_shift.sdc \
  pins/north_ingress.txt pins/south_egress.txt

handoff:
	scripts/handoff.sh $(HANDOFF_DIR) $(HANDOFF_FILES)
