# Trial placement of the 1.0 GHz grade

RRE1G_TRIAL := $(BUILD)/rre1g/trial
RRE1G_TRIAL_FLOORPLAN := $(RRE1G_TRIAL)/floorplan
RRE1G_TRIAL_REPORTS := $(RRE1G_TRIAL)/reports
RRE1G_TRIAL_LOGS := $(RRE1G_TRIAL)/logs
RRE1G_TRIAL_SDC := rre1g/constraints/rre_func.sdc
RRE1G_TRIAL_SHIFT_SDC := rre1g/constraints/rre_shift.sdc
RRE1G_TRIAL_THREADS := 8
# Spare cells of the 1.2 layout, kept out of the trial's placement
RRE1G_SPARE_DEF ?= $(ECO12_FINAL)/rre.def
# Cell area that sized the 1.0 outline, which 1.2 keeps. The trial netlist's
# own area would size another die
RRE1G_OUTLINE_CELL_AREA_UM2 := 8937.3
RRE1G_TRIAL_STAGES := 4_scan_swap 5_place_global 6_scan_stitch 7_place_detail 8_cts

# The 1.0 flow's stages on the grade's netlist and constraints
RRE1G_TRIAL_VARS = NETLIST=$(RRE1G_NETLIST) SDC=$(RRE1G_TRIAL_SDC) SHIFT_SDC=$(RRE1G_TRIAL_SHIFT_SDC) \
  SDC_FILES="$(sort $(wildcard rre1g/constraints/*.sdc))" CELL_AREA_UM2=$(RRE1G_OUTLINE_CELL_AREA_UM2) \
  PNR_THREADS=$(RRE1G_TRIAL_THREADS)

.PHONY: rre1g-trial rre1g-trial-floorplan rre1g-trial-report rre1g-trial-picture rre1g-paths-cases

# Floorplan, power grid and pins as 1.0 builds them
rre1g-trial-floorplan: $(RRE1G_NETLIST)
	$(MAKE) --no-print-directory PNR_BUILD=$(RRE1G_TRIAL_FLOORPLAN) $(RRE1G_TRIAL_VARS) \
	  $(RRE1G_TRIAL_FLOORPLAN)/3_pins.odb

# Keep-outs over the 1.2 spare cells; the stage also holds the outline,
# macros and pins to the 1.2 layout
$(RRE1G_TRIAL)/3_pins.sum: SETTINGS = $(PLATFORM_DIR) $(MACRO_LEFS) $(MACRO_LIBS) $(RRE1G_TRIAL_THREADS)
$(RRE1G_TRIAL)/3_pins.sum: rre1g-trial-floorplan rre1g/flow/spare_keepout.tcl flow/common.tcl FORCE
	@test -s $(RRE1G_SPARE_DEF) || { echo "rre1g-trial: $(RRE1G_SPARE_DEF) is missing (make eco12-final)"; exit 1; }
	$(call checksum,$@,rre1g/flow/spare_keepout.tcl flow/common.tcl $(RRE1G_SPARE_DEF) \
	  $(RRE1G_TRIAL_FLOORPLAN)/3_pins.def $(RRE1G_TRIAL_FLOORPLAN)/3_pins.v)

$(RRE1G_TRIAL)/3_pins.odb: $(RRE1G_TRIAL)/3_pins.sum
	@mkdir -p $(RRE1G_TRIAL_LOGS) $(RRE1G_TRIAL_REPORTS)
	@echo "3_pins: rre1g/flow/spare_keepout.tcl, log $(RRE1G_TRIAL_LOGS)/3_pins.log"
	IN=$(RRE1G_TRIAL_FLOORPLAN)/3_pins.odb OUT=$(RRE1G_TRIAL)/3_pins SPARE_DEF=$(RRE1G_SPARE_DEF) \
	  REPORTS=$(RRE1G_TRIAL_REPORTS) PNR_THREADS=$(RRE1G_TRIAL_THREADS) \
	  $(PNR) rre1g/flow/spare_keepout.tcl > $(RRE1G_TRIAL_LOGS)/3_pins.log 2>&1 \
	  || { tail -n 30 $(RRE1G_TRIAL_LOGS)/3_pins.log; rm -f $@; exit 1; }
	@grep '^spare_keepout' $(RRE1G_TRIAL_LOGS)/3_pins.log

# Scan swap to clock trees, one stage a call, each timed. The keep-out
# checkpoint stands in for the pins stage's (-o), so the sub-make never
# rebuilds it
rre1g-trial: $(RRE1G_TRIAL)/3_pins.odb
	@mkdir -p $(RRE1G_TRIAL_REPORTS)
	@: > $(RRE1G_TRIAL_REPORTS)/stage_times.txt
	@for stage in $(RRE1G_TRIAL_STAGES); do \
	  start=$$(date +%s%N); \
	  $(MAKE) --no-print-directory PNR_BUILD=$(RRE1G_TRIAL) $(RRE1G_TRIAL_VARS) -o $(RRE1G_TRIAL)/3_pins.odb \
	    $(RRE1G_TRIAL)/$$stage.odb || exit 1; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "stage $$stage $$((tenths / 10)).$$((tenths % 10)) s" | tee -a $(RRE1G_TRIAL_REPORTS)/stage_times.txt; \
	done
	@echo "rre1g-trial: $(RRE1G_TRIAL)/8_cts.odb, stage times in $(RRE1G_TRIAL_REPORTS)/stage_times.txt"

# Placed layout picture, reduced to 1200 pixels and 256 colours for doc/
RRE1G_TRIAL_PNG := doc/rre1g_trial.png
rre1g-trial-picture: $(RRE1G_TRIAL)/7_place_detail.odb
	$(MAKE) --no-print-directory PNR_BUILD=$(RRE1G_TRIAL) $(RRE1G_TRIAL_VARS) -o $(RRE1G_TRIAL)/3_pins.odb \
	  $(RRE1G_TRIAL)/7_place_detail.png
	convert $(RRE1G_TRIAL)/7_place_detail.png -resize 1200x -colors 256 PNG8:$(RRE1G_TRIAL_PNG)
	@echo "rre1g-trial-picture: $(RRE1G_TRIAL_PNG)"

# Paths of the trial's checkpoint at its stage's estimate: setup at SS in
# func, hold at FF in both modes; one session a mode and corner
RRE1G_TRIAL_CHECKPOINT ?= 8_cts
RRE1G_PATHS = PATHS_DEF=$(RRE1G_TRIAL)/$(RRE1G_TRIAL_CHECKPOINT).def PATHS_STAGE=$(RRE1G_TRIAL_CHECKPOINT) \
  PATHS_CHAINS=$(RRE1G_TRIAL)/6_scan_stitch.chains PATHS_LEFS="$(REPORT_LEFS)" PATHS_RC=$(PLATFORM_DIR)/setRC.tcl
rre1g-trial-report: $(RRE1G_TRIAL)/$(RRE1G_TRIAL_CHECKPOINT).odb scripts/rre1g_paths.tcl scripts/rre1g_groups.tcl
	@mkdir -p $(RRE1G_TRIAL_REPORTS)
	@set -e; for run in func:SS:setup func:FF:hold shift:FF:hold; do \
	  IFS=: read mode corner check <<< "$$run"; \
	  name=$${mode}_$$corner; \
	  echo "rre1g-trial-report: $$check, $$mode at $$corner"; \
	  $(RRE1G_PATHS) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_CHECK=$$check \
	    PATHS_SDC=rre1g/constraints/rre_$$mode.sdc PATHS_LIBS="$(call corner_libs,$$corner)" \
	    PATHS_OUT=$(RRE1G_TRIAL_REPORTS)/paths_$$name \
	    timeout 1800 openroad -no_init -exit scripts/rre1g_paths.tcl > $(RRE1G_TRIAL_LOGS)/paths_$$name.log 2>&1 \
	    || { grep '^rre1g_paths' $(RRE1G_TRIAL_LOGS)/paths_$$name.log | tail -n 5; exit 1; }; \
	done
	tclsh scripts/rre1g_groups.tcl $(RRE1G_TRIAL_REPORTS)/paths_func_SS.failing.rpt \
	  $(RRE1G_TRIAL_REPORTS)/paths_func_SS.txt > $(RRE1G_TRIAL_REPORTS)/groups_func_SS.txt
	tclsh scripts/slvt_share.tcl $(RRE1G_TRIAL)/$(RRE1G_TRIAL_CHECKPOINT).v > $(RRE1G_TRIAL_REPORTS)/slvt_share.txt
	cat $(RRE1G_TRIAL_REPORTS)/paths_func_SS.txt $(RRE1G_TRIAL_REPORTS)/paths_func_FF.txt \
	  $(RRE1G_TRIAL_REPORTS)/paths_shift_FF.txt $(RRE1G_TRIAL_REPORTS)/groups_func_SS.txt \
	  $(RRE1G_TRIAL_REPORTS)/slvt_share.txt > $(RRE1G_TRIAL_REPORTS)/trial_report.txt
	@echo "rre1g-trial-report: $(RRE1G_TRIAL_REPORTS)/trial_report.txt"

# The grouping on small reports: a good one passes, each bad one must stop it
# with the message that its case names
RRE1G_PATHS_CASES := $(sort $(wildcard tests/cases/rre1g_paths_*.rpt))
rre1g-paths-cases: scripts/rre1g_groups.tcl $(RRE1G_PATHS_CASES)
	@mkdir -p $(RRE1G_TRIAL)/cases
	@fail=0; for c in $(RRE1G_PATHS_CASES); do \
	  name=$$(basename $$c .rpt); expect=$$(sed -n 's/^# Expect: //p' $$c); \
	  log=$(RRE1G_TRIAL)/cases/$$name.log; \
	  tclsh scripts/rre1g_groups.tcl $$c $${c%.rpt}.txt > $$log 2>&1; rc=$$?; \
	  if [ "$$expect" = "pass" ]; then \
	    if [ $$rc -eq 0 ]; then echo "case $$name: grouped as expected"; \
	    else echo "case $$name: grouping failed (exit $$rc)"; tail -n 3 $$log; fail=1; fi; \
	  elif [ -n "$$expect" ] && [ $$rc -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "case $$name: grouping stopped as expected ($$expect)"; \
	  else echo "case $$name: grouping did not stop with '$$expect' (exit $$rc)"; fail=1; fi; \
	done; exit $$fail
