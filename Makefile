# lovebug-rre: build flow
# Synthesis, floorplan, power grid, pins, scan swap, global placement, scan
# stitching, detailed placement. Each stage reads the previous checkpoint and
# writes its own under $(PNR_BUILD). A stage is redone when the checksum of its
# inputs changes (stamp files NAME.sum), not when their dates do.
#
#   make synth       synthesised netlist
#   make floorplan   die, macros, taps, power grid, pins
#   make place       scan swap, placement, scan chains, detailed placement
#   make picture     PNG of the placed layout
#   make check       floorplan and scan checks on the placed layout
#   make ci-place    the CI flow: through global placement and scan stitching
#   make check-cases the check run on its deliberately wrong inputs
#   make cts, route, final, gds: the later stages, outside the default goal

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build

# Synthesis recipe and tool commands
include tools/tools.mk

# Kit and macro views; the macro list writes macros.mk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# make remakes the list before reading it; the list refuses a withdrawn shape
include $(BUILD)/macros/macros.mk
$(BUILD)/macros/macros.mk: $(wildcard rtl/*.sv) scripts/macro_list.tcl scripts/withdrawn_shapes.txt
	tclsh scripts/macro_list.tcl -out $(BUILD)/macros $(wildcard rtl/*.sv)

# Inputs of the layout flow
NETLIST ?= $(SYNTH_NETLIST)
SDC ?= $(firstword $(wildcard constraints/rre_func.sdc constraints/rre.sdc))
# Constraint files that the SDC sources; all are hashed with each stage
SDC_FILES := $(filter-out constraints/rre_views.sdc,$(sort $(SDC) $(wildcard constraints/*.sdc)))
PIN_FILES := pins/north_ingress.txt pins/south_egress.txt pins/west.txt pins/east.txt
# Cell area for a dry run on an empty netlist (empty: measure the netlist)
CELL_AREA_UM2 ?=

PNR_BUILD ?= $(BUILD)/pnr
REPORTS := $(PNR_BUILD)/reports
LOGS := $(PNR_BUILD)/logs
# Threads for each place-and-route run
PNR_THREADS ?= 8

export PLATFORM_DIR MACRO_LEFS MACRO_LIBS NETLIST SDC CELL_AREA_UM2 PNR_THREADS
export REPORTS
export PIN_DIR := $(CURDIR)/pins

# Settings every stage depends on, hashed with its inputs
SETTINGS = $(PLATFORM_DIR) $(MACRO_LEFS) $(MACRO_LIBS) $(CELL_AREA_UM2) $(PNR_THREADS)

.PHONY: all synth floorplan place picture picture-floorplan check ci-place ci-check \
	check-cases utilisation cts repair route final gds FORCE
FORCE:

# Keep stamps that pattern rules make
.PRECIOUS: $(PNR_BUILD)/%.png.sum $(PNR_BUILD)/%.png

all: place picture check

# checksum FILE INPUTS: rewrite the stamp FILE only when the checksum of the
# INPUTS' content and of the settings changes
define checksum
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(SETTINGS)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# stage NAME SCRIPT INPUT EXTRA: checksum stamp, then the run
# INPUT is the previous checkpoint's .odb (its DEF and netlist are hashed) or
# the netlist; EXTRA lists further files whose content the stage reads
define stage
$(PNR_BUILD)/$(1).sum: $(3) $(4) flow/common.tcl flow/$(2).tcl FORCE
	$$(call checksum,$$@,flow/common.tcl flow/$(2).tcl $(4) $(SDC_FILES) $(if $(filter %.odb,$(3)),$(3:.odb=.def) $(3:.odb=.v),$(3)))

$(PNR_BUILD)/$(1).odb: $(PNR_BUILD)/$(1).sum
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): flow/$(2).tcl, log $(LOGS)/$(1).log"
	@test -n "$(PNR)" || { echo "PNR (the place-and-route command) is not set by tools/tools.mk"; exit 1; }
	IN=$(3) OUT=$(PNR_BUILD)/$(1) $(PNR) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST),))
$(eval $(call stage,2_pdn,pdn,$(PNR_BUILD)/1_floorplan.odb,))
$(eval $(call stage,3_pins,pins,$(PNR_BUILD)/2_pdn.odb,$(PIN_FILES)))
$(eval $(call stage,4_scan_swap,scan_swap,$(PNR_BUILD)/3_pins.odb,))
$(eval $(call stage,5_place_global,place_global,$(PNR_BUILD)/4_scan_swap.odb,))
$(eval $(call stage,6_scan_stitch,scan_stitch,$(PNR_BUILD)/5_place_global.odb,))
$(eval $(call stage,7_place_detail,place_detail,$(PNR_BUILD)/6_scan_stitch.odb,))

synth: $(NETLIST)

floorplan: $(PNR_BUILD)/3_pins.odb

place: $(PNR_BUILD)/7_place_detail.odb

# Pictures: openroad draws a DEF headless
$(PNR_BUILD)/%.png.sum: $(PNR_BUILD)/%.odb flow/picture.tcl FORCE
	$(call checksum,$@,flow/picture.tcl $(PNR_BUILD)/$*.def)

$(PNR_BUILD)/%.png: $(PNR_BUILD)/%.png.sum
	@mkdir -p $(LOGS)
	DEF=$(PNR_BUILD)/$*.def PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1 \
	  || { tail -n 20 $(LOGS)/picture_$*.log; exit 1; }
	@echo "picture: $@"

picture: $(PNR_BUILD)/7_place_detail.png

picture-floorplan: $(PNR_BUILD)/3_pins.png

# check: the placed layout held to the floorplan and scan targets
CHECK_ENV = NETLIST=$(NETLIST) PIN_DIR=$(PIN_DIR)
check: $(PNR_BUILD)/7_place_detail.odb scripts/check_floorplan.tcl
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	CHECK_DB=$(PNR_BUILD)/7_place_detail.odb CHECK_LEGAL=1 $(CHECK_ENV) \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt | grep -E '^(PASS|FAIL|check_floorplan)'

ci-check: $(PNR_BUILD)/6_scan_stitch.odb scripts/check_floorplan.tcl
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	CHECK_DB=$(PNR_BUILD)/6_scan_stitch.odb CHECK_LEGAL=0 $(CHECK_ENV) \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/ci_check_floorplan.txt | grep -E '^(PASS|FAIL|check_floorplan)'

ci-place: synth ci-check

# Each case makes one deliberate fault in the placed layout; the check must
# fail on it with the item the case names
CASES := $(wildcard tests/cases/check_floorplan_*.tcl)
check-cases: $(PNR_BUILD)/7_place_detail.odb scripts/check_floorplan.tcl $(CASES)
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	@fail=0; for c in $(CASES); do \
	  item=$$(sed -n 's/^# Expect: //p' $$c); \
	  CHECK_DB=$(PNR_BUILD)/7_place_detail.odb CHECK_LEGAL=1 CHECK_MUTATE=$$c $(CHECK_ENV) \
	    $(PNR) scripts/check_floorplan.tcl > $(REPORTS)/case_$$(basename $$c .tcl).txt 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q "^FAIL $$item" $(REPORTS)/case_$$(basename $$c .tcl).txt; then \
	    echo "case $$c: check failed as expected ($$item)"; \
	  else echo "case $$c: check did not fail on $$item (exit $$rc)"; fail=1; fi; \
	done; exit $$fail

utilisation: $(PNR_BUILD)/7_place_detail.odb scripts/utilisation.tcl
	@test -n "$(PNR)" || { echo "PNR is not set by tools/tools.mk"; exit 1; }
	CHECK_DB=$(PNR_BUILD)/7_place_detail.odb $(PNR) scripts/utilisation.tcl 2>&1 | grep '^utilisation'

# Later stages: clock trees, routing, finish (fill, final DEF, netlist, GDS
# in $(FINAL_DIR)); not in the default goal yet
FINAL_DIR ?= $(BUILD)/final
export FINAL_DIR
# Shift-mode constraints: from the tree on, both modes are timed and repaired
SHIFT_SDC ?= constraints/rre_shift.sdc
# Sign-off's extracted parasitics of the layout in $(FINAL_DIR), read by the
# final reports (not by any stage, so that a build depends on committed files
# alone)
SIGNOFF_OUT ?= $(BUILD)/signoff/rre
SIGNOFF_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/FF.spef
# The checkpoint that the finish stage takes: the ECO round on the routed layout
FINAL_FROM ?= $(PNR_BUILD)/10_eco.odb
export SHIFT_SDC
$(eval $(call stage,8_cts,cts,$(PNR_BUILD)/7_place_detail.odb,))
# Scan chains ordered again on the built tree's clock arrivals
$(eval $(call stage,8_scan_order,scan_order,$(PNR_BUILD)/8_cts.odb,))
REPAIR_FROM ?= $(PNR_BUILD)/8_scan_order.odb
$(eval $(call stage,8_repair,repair,$(REPAIR_FROM),))
$(eval $(call stage,9_route,route,$(PNR_BUILD)/8_repair.odb,))
# Parasitics of 9_route from OpenROAD's own extractor (the one that gives
# sign-off's parasitics), for the ECO round
$(PNR_BUILD)/9_route.spef: $(PNR_BUILD)/9_route.odb flow/extract.tcl
	IN=$(PNR_BUILD)/9_route.def OUT=$@ SPEF_LEFS="$(REPORT_LEFS)" \
	  SPEF_RC=$(PLATFORM_DIR)/setRC.tcl SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_init -threads 1 -exit flow/extract.tcl > $(LOGS)/9_route_spef.log 2>&1 \
	  || { tail -n 30 $(LOGS)/9_route_spef.log; rm -f $@; exit 1; }
ECO_SPEF := $(PNR_BUILD)/9_route.spef
export ECO_SPEF
$(eval $(call stage,10_eco,eco,$(PNR_BUILD)/9_route.odb,$(PNR_BUILD)/9_route.spef))
$(eval $(call stage,11_final,finish,$(FINAL_FROM),))

cts: $(PNR_BUILD)/8_cts.odb

repair: $(PNR_BUILD)/8_repair.odb

route: $(PNR_BUILD)/9_route.odb

eco: $(PNR_BUILD)/10_eco.odb

final: $(PNR_BUILD)/11_final.odb

gds: final
	@test -s $(FINAL_DIR)/rre.gds || { echo "gds: $(FINAL_DIR)/rre.gds missing"; exit 1; }
	@echo "gds: $(FINAL_DIR)/rre.gds"

# Own checks of the simulator and the scan chains
include tools/xcheck.mk
include tools/checks.mk

# Model checking, outside CI
include model/model.mk

# Scan-order cases, hold-repair breakdown, congestion map, extraction
# correlation, release sign-off and hand-off
include mk/scan.mk
include mk/hold.mk
include mk/congestion.mk
include mk/correlation.mk
include mk/signoff.mk
include mk/eco.mk
include tools/eco.mk
include mk/spares.mk
include mk/eco12.mk
include tools/eco12.mk
include mk/eco12_checks.mk
include tools/errata.mk
include tools/fix12.mk
include mk/rre1g.mk
include tools/rre1g.mk
include mk/rre1g_trial.mk
include tools/rre1g_bench.mk
include tools/rre1g_mutants.mk
include mk/r13_src.mk
include mk/r13_flow.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_DIR := $(BUILD)/signoff-runs

.PHONY: function early early-placed eqcheck-placed withdrawn withdrawn-cases slvt unit ci

# Sign-off's function checks on the sources: lock, design, bench, coverage, mutants
function:
	$(SIGNOFF) run signoff/rre.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_DIR)/function

# Early constraint and tap checks, on the synthesised netlist and on the stitched placement
early: $(NETLIST)
	$(SIGNOFF) run signoff/rre.toml -j $(SIGNOFF_JOBS) --early $(NETLIST) --out $(SIGNOFF_DIR)/early-synth

early-placed: $(PNR_BUILD)/6_scan_stitch.odb
	$(SIGNOFF) run signoff/rre.toml -j $(SIGNOFF_JOBS) --early $(PNR_BUILD)/6_scan_stitch.def \
	  --out $(SIGNOFF_DIR)/early-placed

# Equivalence of the stitched placement's netlist with the RTL
eqcheck-placed: $(PNR_BUILD)/6_scan_stitch.odb
	$(MAKE) eqcheck EQCHECK_NETLIST=$(PNR_BUILD)/6_scan_stitch.v

# No withdrawn shape in the netlists; the check must reject its bad case
withdrawn-cases:
	@mkdir -p $(BUILD)/withdrawn
	tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_good.v
	@tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_bad.v > $(BUILD)/withdrawn/bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/withdrawn/bad.log; \
	  if [ $$status -eq 1 ] && grep -q "withdrawn shape instance: .*fakeram7_256x256" $(BUILD)/withdrawn/bad.log; then \
	    echo "withdrawn-cases: bad netlist rejected as expected"; \
	  else echo "withdrawn-cases: the check did not reject tests/cases/withdrawn_bad.v (exit $$status)"; exit 1; fi

withdrawn: withdrawn-cases $(NETLIST) $(PNR_BUILD)/6_scan_stitch.odb
	tclsh scripts/check_withdrawn.tcl $(NETLIST) $(PNR_BUILD)/6_scan_stitch.v

# SLVT share of the newest netlist of the flow; the check must reject its bad case
SLVT_NETLIST ?= $(PNR_BUILD)/7_place_detail.v
slvt: $(SLVT_NETLIST)
	tclsh scripts/slvt_share.tcl $(SLVT_NETLIST)
	@tclsh scripts/slvt_share.tcl tests/cases/slvt_over_limit.v > $(BUILD)/slvt_case.log 2>&1; \
	  status=$$?; tail -n 2 $(BUILD)/slvt_case.log; \
	  if [ $$status -eq 1 ]; then echo "slvt: over-limit case rejected as expected"; \
	  else echo "slvt: the check passed tests/cases/slvt_over_limit.v"; exit 1; fi

# Unit tests of the free list, register port and slice
unit:
	tests/unit/run.sh $(BUILD)/unit

# CI: every step runs; .ci/run counts the steps that pass and fail
CI_STEPS := function eco-function ci-place early-placed eqcheck-placed withdrawn xcheck xcheck-case unit ir-map-cases eco-unit revision-check-cases revision-mutants \
  eco12-function eco12-unit eco12-unit-misses eco12-xcheck errata fix12-mutants \
  r13-function r13-unit r13-errata r13-xcheck fix13-mutants \
  rre1g-rtl-check rre1g-rtl-check-case rre1g-function rre1g-bench-bound-case rre1g-bench-sweep rre1g-errata rre1g-mutants \
  rre1g-paths-cases
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: step $$step PASS"; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: step $$step FAIL"; fi; \
	done; \
	echo "ci: failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of the final layout in $(VIEWS_DIR): abstract LEF, timing
# models and parasitics at SS and FF, netlist and constraints of both modes.
# One session a corner, slow first (it also writes the corner-free views):
# with both corners loaded, the fast model would take the slow clock-to-output
VIEWS_DIR ?= $(BUILD)/views
export VIEWS_DIR
VIEWS_IN ?= $(PNR_BUILD)/11_final.odb
VIEWS_SCRATCH ?= $(BUILD)/views-check
# The check holds the views to the final DEF and GDS and to the pin orders
VIEWS_CHECK = VIEWS_DEF=$(FINAL_DIR)/rre.def VIEWS_GDS=$(FINAL_DIR)/rre.gds PIN_DIR=$(PIN_DIR) \
  timeout 900 openroad -no_init -exit scripts/check_views.tcl

.PHONY: views views-cases

$(VIEWS_DIR)/views.sum: $(VIEWS_IN) flow/common.tcl flow/views.tcl FORCE
	$(call checksum,$@,flow/common.tcl flow/views.tcl constraints/rre_views.sdc $(SDC_FILES) $(VIEWS_IN:.odb=.def) $(VIEWS_IN:.odb=.v))

$(VIEWS_DIR)/rre_slow.lib: $(VIEWS_DIR)/views.sum
	@mkdir -p $(LOGS)
	@test -n "$(PNR)" || { echo "PNR (the place-and-route command) is not set by tools/tools.mk"; exit 1; }
	IN=$(VIEWS_IN) CORNER=slow $(PNR) flow/views.tcl > $(LOGS)/views_slow.log 2>&1 \
	  || { tail -n 30 $(LOGS)/views_slow.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/rre_fast.lib: $(VIEWS_DIR)/rre_slow.lib
	IN=$(VIEWS_IN) CORNER=fast $(PNR) flow/views.tcl > $(LOGS)/views_fast.log 2>&1 \
	  || { tail -n 30 $(LOGS)/views_fast.log; rm -f $@; exit 1; }

# Each view read back and held to the design's ports, the layout and the
# timer; the port timing tables go into the report
views: $(VIEWS_DIR)/rre_fast.lib scripts/check_views.tcl
	@mkdir -p $(REPORTS)
	CHECK_SCRATCH=$(VIEWS_SCRATCH)/views $(VIEWS_CHECK) 2>&1 | tee $(REPORTS)/check_views.txt \
	  | grep -E '^(PASS|FAIL|check_views|timing [a-z]+:|  port group|  [a-z_]+ \()'

# Each case spoils one view; the check must fail on the item that the case
# names. The timer sessions run only for the cases of the timing items
VIEWS_CASES := $(wildcard tests/cases/check_views_*.tcl)
views-cases: $(VIEWS_DIR)/rre_fast.lib scripts/check_views.tcl $(VIEWS_CASES)
	@mkdir -p $(REPORTS)
	@fail=0; for c in $(VIEWS_CASES); do \
	  item=$$(sed -n 's/^# Expect: //p' $$c); \
	  report=$(REPORTS)/case_$$(basename $$c .tcl).txt; \
	  echo "case $$c: running"; \
	  case $$item in timing_*) timing=1 ;; *) timing=0 ;; esac; \
	  CHECK_MUTATE=$$c CHECK_TIMING=$$timing CHECK_SCRATCH=$(VIEWS_SCRATCH)/$$(basename $$c .tcl) \
	    $(VIEWS_CHECK) > $$report 2>&1; rc=$$?; \
	  if [ -n "$$item" ] && [ $$rc -ne 0 ] && grep -q "^FAIL $$item:" $$report; then \
	    echo "case $$c: check failed as expected ($$(grep -m1 "^FAIL $$item:" $$report | cut -c1-200))"; \
	  else echo "case $$c: check did not fail on '$$item' (exit $$rc), report $$report"; fail=1; fi; \
	done; exit $$fail

.PHONY: eco clock-report clock-report-final final-report

# Views for the openroad reports: technology, cells and macros; Liberty by corner
REPORT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach t,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) $(MACRO_LEFS)
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(foreach g,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(g)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)
CLOCK_VIEWS = CLOCK_LEFS="$(REPORT_LEFS)" CLOCK_SDC=$(SDC) \
  CLOCK_LIBS_SLOW="$(call corner_libs,SS)" CLOCK_LIBS_FAST="$(call corner_libs,FF)"
REPORT_VIEWS = REPORT_LEFS="$(REPORT_LEFS)" \
  REPORT_LIBS_SLOW="$(call corner_libs,SS)" REPORT_LIBS_FAST="$(call corner_libs,FF)"

# Skew, insertion and port-register spread of the built tree, placement estimates
clock-report: $(PNR_BUILD)/8_cts.odb scripts/clock_report.tcl
	CLOCK_DEF=$(PNR_BUILD)/8_cts.def $(CLOCK_VIEWS) CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl \
	  openroad -no_init -exit scripts/clock_report.tcl 2>&1 \
	  | tee $(REPORTS)/clock_report_cts.txt | grep '^clock_report'

# The same on the final layout, with sign-off's parasitics
clock-report-final: $(FINAL_DIR)/rre.def $(SIGNOFF_SPEF_SLOW) $(SIGNOFF_SPEF_FAST) scripts/clock_report.tcl
	CLOCK_DEF=$(FINAL_DIR)/rre.def $(CLOCK_VIEWS) \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) CLOCK_SPEF_FAST=$(SIGNOFF_SPEF_FAST) \
	  openroad -no_init -exit scripts/clock_report.tcl 2>&1 \
	  | tee $(REPORTS)/clock_report_final.txt | grep '^clock_report'

# Flops that see a rising clock edge in each mode, by their clock's source
# (a clock gate or the tree alone), on the final netlist at SS
CLOCKS_OUT ?= $(BUILD)/shift_clocks
shift-clocks: $(FINAL_DIR)/rre.v scripts/shift_clocks.tcl
	@mkdir -p $(CLOCKS_OUT); fail=0; for mode in func shift; do \
	  CLOCKS_NETLIST=$(FINAL_DIR)/rre.v CLOCKS_LIBS="$(call corner_libs,SS)" CLOCKS_TOP=rre \
	    CLOCKS_SDC=constraints/rre_$$mode.sdc timeout 1800 sta -no_init -exit scripts/shift_clocks.tcl \
	    > $(CLOCKS_OUT)/$$mode.log 2>&1 || fail=1; \
	  grep -A4 '^shift_clocks' $(CLOCKS_OUT)/$$mode.log || fail=1; \
	done; exit $$fail

.PHONY: shift-clocks

# The final clock report on its deliberately wrong inputs: each case must
# stop it with the message that the case names
CLOCK_CASES := $(wildcard tests/cases/clock_report_*.tcl)
.PHONY: clock-report-cases
clock-report-cases: $(FINAL_DIR)/rre.def $(SIGNOFF_SPEF_SLOW) $(SIGNOFF_SPEF_FAST) scripts/clock_report.tcl $(CLOCK_CASES)
	@mkdir -p $(REPORTS)
	@fail=0; for c in $(CLOCK_CASES); do \
	  expect=$$(sed -n 's/^# Expect: //p' $$c); \
	  log=$(REPORTS)/case_$$(basename $$c .tcl).txt; \
	  CLOCK_DEF=$(FINAL_DIR)/rre.def $(CLOCK_VIEWS) CLOCK_MUTATE=$$c \
	    CLOCK_SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) CLOCK_SPEF_FAST=$(SIGNOFF_SPEF_FAST) \
	    openroad -no_init -exit scripts/clock_report.tcl > $$log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q "^clock_report: FAIL: .*$$expect" $$log; then \
	    echo "case $$c: report failed as expected ($$expect)"; \
	  else echo "case $$c: report did not fail on $$expect (exit $$rc)"; fail=1; fi; \
	done; exit $$fail

# Slack per mode and corner of the final layout, with sign-off's parasitics;
# one session a mode and corner, as sign-off times them
final-report: $(FINAL_DIR)/rre.def $(SIGNOFF_SPEF_SLOW) $(SIGNOFF_SPEF_FAST) scripts/final_report.tcl
	@mkdir -p $(REPORTS)
	for mode in func shift; do for corner in slow fast; do \
	  log=$(REPORTS)/final_report_$${mode}_$$corner.txt; \
	  REPORT_DEF=$(FINAL_DIR)/rre.def $(REPORT_VIEWS) REPORT_CORNERS=$$corner \
	    REPORT_MODE=$$mode REPORT_SDC=constraints/rre_$$mode.sdc \
	    REPORT_SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) REPORT_SPEF_FAST=$(SIGNOFF_SPEF_FAST) \
	    openroad -no_init -exit scripts/final_report.tcl > $$log 2>&1 \
	    || { grep '^final_report' $$log; exit 1; }; \
	  grep '^final_report' $$log; \
	done; done

# Extraction probe: the router's own extraction of the final checkpoint, with
# the kit's cut resistances and coupling kept, written as SPEF, then the final
# report timed on it (reports final_report_probe_*), to compare with the final
# report on sign-off's parasitics
PROBE_SPEF ?= $(REPORTS)/probe.spef
.PHONY: extract-probe
extract-probe: $(PNR_BUILD)/11_final.odb scripts/extract_probe.tcl
	@mkdir -p $(REPORTS)
	PROBE_ODB=$(PNR_BUILD)/11_final.odb PROBE_RC=$(PLATFORM_DIR)/setRC.tcl \
	  PROBE_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PROBE_SPEF=$(PROBE_SPEF) \
	  $(PNR) -threads 4 scripts/extract_probe.tcl > $(REPORTS)/extract_probe.txt 2>&1 \
	  || { grep '^extract_probe' $(REPORTS)/extract_probe.txt; exit 1; }
	grep '^extract_probe' $(REPORTS)/extract_probe.txt
	for mode in func shift; do for corner in slow fast; do \
	  log=$(REPORTS)/final_report_probe_$${mode}_$$corner.txt; \
	  REPORT_DEF=$(FINAL_DIR)/rre.def $(REPORT_VIEWS) REPORT_CORNERS=$$corner \
	    REPORT_MODE=$$mode REPORT_SDC=constraints/rre_$$mode.sdc \
	    REPORT_SPEF_SLOW=$(PROBE_SPEF) REPORT_SPEF_FAST=$(PROBE_SPEF) \
	    openroad -no_init -exit scripts/final_report.tcl > $$log 2>&1 \
	    || { grep '^final_report' $$log; exit 1; }; \
	  grep '^final_report' $$log; \
	done; done

# IR-drop map of sign-off's static analysis of the final layout: a panel a
# rail over the die, and the worst drop over the die and the register-file
# cluster (design review R11). Reads the ir folder of the last sign-off run
IR_MAP_DIR ?= $(SIGNOFF_OUT)/ir
IR_MAP_PNG ?= $(REPORTS)/ir_map.png
.PHONY: ir-map ir-map-cases
ir-map: $(FINAL_DIR)/rre.def scripts/ir_map.tcl
	@mkdir -p $(REPORTS)
	IR_DIR=$(IR_MAP_DIR) DEF=$(FINAL_DIR)/rre.def MACRO_LEFS="$(MACRO_LEFS)" \
	  PNG=$(IR_MAP_PNG) REPORT=$(REPORTS)/ir_map.txt tclsh scripts/ir_map.tcl
	cat $(REPORTS)/ir_map.txt

# The map on a small layout: a good input passes, each deliberately wrong
# input (tests/cases/ir_map/*/expect names the message) stops it
IR_MAP_CASES := $(sort $(dir $(wildcard tests/cases/ir_map/*/expect)))
ir-map-cases: scripts/ir_map.tcl
	@mkdir -p $(BUILD)/ir-map-cases
	@fail=0; for c in $(IR_MAP_CASES); do \
	  name=$$(basename $$c); expect=$$(cat $$c/expect); \
	  log=$(BUILD)/ir-map-cases/$$name.log; \
	  IR_DIR=$$c DEF=tests/cases/ir_map/rre.def MACRO_LEFS="$(MACRO_LEFS)" \
	    PNG=$(BUILD)/ir-map-cases/$$name.png REPORT=$(BUILD)/ir-map-cases/$$name.txt \
	    tclsh scripts/ir_map.tcl > $$log 2>&1; rc=$$?; \
	  if [ "$$expect" = "pass" ]; then \
	    if [ $$rc -eq 0 ]; then echo "case $$name: map drawn as expected"; \
	    else echo "case $$name: map failed (exit $$rc)"; fail=1; fi; \
	  elif [ $$rc -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "case $$name: map stopped as expected ($$expect)"; \
	  else echo "case $$name: map did not stop with '$$expect' (exit $$rc)"; fail=1; fi; \
	done; exit $$fail
