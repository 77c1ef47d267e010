# Trial placement of the 1.0 GHz grade

RRE1G_TRIAL := $(BUILD)/rre1g/trial
RRE1G_TRIAL_REPORTS := $(RRE1G_TRIAL)/reports
RRE1G_TRIAL_LOGS := $(RRE1G_TRIAL)/logs
RRE1G_TRIAL_SDC := rre1g/constraints/rre_func.sdc
RRE1G_TRIAL_SHIFT_SDC := rre1g/constraints/rre_shift.sdc
RRE1G_TRIAL_SDC_FILES := $(sort $(wildcard rre1g/constraints/*.sdc))
RRE1G_TRIAL_THREADS := 8
RRE1G_TRIAL_TIMEOUT := 3600

# The 1.2 layout, whose spare cells the trial places where 1.2 has them
RRE1G_SPARE_DEF ?= $(ECO12_FINAL)/rre.def
RRE1G_SPARE_NETLIST ?= $(ECO12_FINAL)/rre.v

# Cell area that sized the 1.0 outline, which 1.2 keeps. The trial netlist's
# own area would size another die
RRE1G_OUTLINE_CELL_AREA_UM2 := 8937.3

RRE1G_TRIAL_ENV = NETLIST=$(RRE1G_NETLIST) SDC=$(RRE1G_TRIAL_SDC) SHIFT_SDC=$(RRE1G_TRIAL_SHIFT_SDC) \
  CELL_AREA_UM2=$(RRE1G_OUTLINE_CELL_AREA_UM2) PNR_THREADS=$(RRE1G_TRIAL_THREADS) REPORTS=$(RRE1G_TRIAL_REPORTS)

.PHONY: rre1g-trial rre1g-trial-report rre1g-trial-picture rre1g-paths-cases rre1g-trial-baseline

# rre1g_stage NAME SCRIPT INPUT EXTRA ENV: a stage of the trial under
# $(RRE1G_TRIAL), redone on the checksum of its inputs, bounded and timed
define rre1g_stage
$(RRE1G_TRIAL)/$(1).sum: SETTINGS = $(PLATFORM_DIR) $(MACRO_LEFS) $(MACRO_LIBS) $(RRE1G_OUTLINE_CELL_AREA_UM2) $(RRE1G_TRIAL_THREADS)
$(RRE1G_TRIAL)/$(1).sum: $(3) $(4) flow/common.tcl $(2) FORCE
	$$(call checksum,$$@,flow/common.tcl $(2) $(4) $(RRE1G_TRIAL_SDC_FILES) $(if $(filter %.odb,$(3)),$(3:.odb=.def) $(3:.odb=.v),$(3)))

$(RRE1G_TRIAL)/$(1).odb: $(RRE1G_TRIAL)/$(1).sum
	@mkdir -p $(RRE1G_TRIAL_LOGS) $(RRE1G_TRIAL_REPORTS)
	@echo "rre1g-trial $(1): $(2), log $(RRE1G_TRIAL_LOGS)/$(1).log"
	@start=$$$$(date +%s%N); \
	IN=$(3) OUT=$(RRE1G_TRIAL)/$(1) $(RRE1G_TRIAL_ENV) $(5) timeout $(RRE1G_TRIAL_TIMEOUT) $(PNR) $(2) \
	  > $(RRE1G_TRIAL_LOGS)/$(1).log 2>&1 || { tail -n 30 $(RRE1G_TRIAL_LOGS)/$(1).log; rm -f $$@; exit 1; }; \
	echo "$(1) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" > $(RRE1G_TRIAL_LOGS)/$(1).time; \
	cat $(RRE1G_TRIAL_LOGS)/$(1).time
endef

# The 1.0 floorplan, power grid and pins on the grade's netlist
$(eval $(call rre1g_stage,1_floorplan,flow/floorplan.tcl,$(RRE1G_NETLIST),))
$(eval $(call rre1g_stage,2_pdn,flow/pdn.tcl,$(RRE1G_TRIAL)/1_floorplan.odb,))
$(eval $(call rre1g_stage,3_pins,flow/pins.tcl,$(RRE1G_TRIAL)/2_pdn.odb,$(PIN_FILES)))

# The 1.2 spare cells, fixed where 1.2 has them and tied off
$(eval $(call rre1g_stage,3_spares,rre1g/flow/spares.tcl,$(RRE1G_TRIAL)/3_pins.odb,$(RRE1G_SPARE_DEF) $(RRE1G_SPARE_NETLIST),\
  SPARE_DEF=$(RRE1G_SPARE_DEF) SPARE_NETLIST=$(RRE1G_SPARE_NETLIST)))

# Scan swap, placement, stitching and clock trees as in 1.0
$(eval $(call rre1g_stage,4_scan_swap,flow/scan_swap.tcl,$(RRE1G_TRIAL)/3_spares.odb,))
$(eval $(call rre1g_stage,5_place_global,flow/place_global.tcl,$(RRE1G_TRIAL)/4_scan_swap.odb,))
$(eval $(call rre1g_stage,6_scan_stitch,flow/scan_stitch.tcl,$(RRE1G_TRIAL)/5_place_global.odb,))
$(eval $(call rre1g_stage,7_place_detail,flow/place_detail.tcl,$(RRE1G_TRIAL)/6_scan_stitch.odb,))
$(eval $(call rre1g_stage,8_cts,flow/cts.tcl,$(RRE1G_TRIAL)/7_place_detail.odb,))

RRE1G_TRIAL_STAGES := 1_floorplan 2_pdn 3_pins 3_spares 4_scan_swap 5_place_global 6_scan_stitch 7_place_detail 8_cts

# Stage times of the last run of each stage
rre1g-trial: $(RRE1G_TRIAL)/8_cts.odb
	@{ cat $(RRE1G_SYNTH_DIR)/synth.time; for stage in $(RRE1G_TRIAL_STAGES); do cat $(RRE1G_TRIAL_LOGS)/$$stage.time; done; } \
	  > $(RRE1G_TRIAL_REPORTS)/stage_times.txt
	@cat $(RRE1G_TRIAL_REPORTS)/stage_times.txt
	@echo "rre1g-trial: $(RRE1G_TRIAL)/8_cts.odb"

# Placed layout with its clock trees, reduced to 1,200 pixels and 256 colours
RRE1G_TRIAL_PNG := doc/rre1g_trial.png
rre1g-trial-picture: $(RRE1G_TRIAL)/8_cts.odb flow/picture.tcl
	@mkdir -p $(RRE1G_TRIAL_LOGS)
	DEF=$(RRE1G_TRIAL)/8_cts.def PNG=$(RRE1G_TRIAL)/8_cts.png QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -no_init -exit flow/picture.tcl > $(RRE1G_TRIAL_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(RRE1G_TRIAL_LOGS)/picture.log; exit 1; }
	convert $(RRE1G_TRIAL)/8_cts.png -resize 1200x -colors 256 PNG8:$(RRE1G_TRIAL_PNG)
	@echo "rre1g-trial-picture: $(RRE1G_TRIAL_PNG) from $(RRE1G_TRIAL)/8_cts.def"

# Paths of the clock-tree checkpoint on placement parasitics: setup at SS in
# func, hold at FF in func and shift. Each mode and corner has a session of
# its own, since the register that port budgets count from is chosen over
# the corners loaded
RRE1G_PATHS_ENV = PATHS_DEF=$(RRE1G_TRIAL)/8_cts.def PATHS_CHAINS=$(RRE1G_TRIAL)/6_scan_stitch.chains \
  PATHS_LEFS="$(REPORT_LEFS)" PATHS_RC=$(PLATFORM_DIR)/setRC.tcl PATHS_THREADS=$(RRE1G_TRIAL_THREADS)
rre1g-trial-report: $(RRE1G_TRIAL)/8_cts.odb scripts/rre1g_paths.tcl scripts/rre1g_groups.tcl scripts/slvt_share.tcl
	@mkdir -p $(RRE1G_TRIAL_REPORTS) $(RRE1G_TRIAL_LOGS)
	@for run in func:SS:setup func:FF:hold shift:FF:hold; do \
	  IFS=: read mode corner check <<< "$$run"; \
	  name=$${mode}_$$corner; \
	  if [ $$corner = SS ]; then libs="$(call corner_libs,SS)"; else libs="$(call corner_libs,FF)"; fi; \
	  echo "rre1g-trial-report: $$check, $$mode at $$corner, log $(RRE1G_TRIAL_LOGS)/paths_$$name.log"; \
	  $(RRE1G_PATHS_ENV) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_CHECK=$$check \
	    PATHS_SDC=rre1g/constraints/rre_$$mode.sdc PATHS_LIBS="$$libs" \
	    PATHS_OUT=$(RRE1G_TRIAL_REPORTS)/paths_$$name \
	    timeout 1800 openroad -no_init -exit scripts/rre1g_paths.tcl > $(RRE1G_TRIAL_LOGS)/paths_$$name.log 2>&1 \
	    || { grep '^rre1g_paths' $(RRE1G_TRIAL_LOGS)/paths_$$name.log | tail -n 5; \
	         echo "rre1g-trial-report: the $$mode $$corner session failed"; exit 1; }; \
	done
	tclsh scripts/rre1g_groups.tcl $(RRE1G_TRIAL_REPORTS)/paths_func_SS.failing.rpt \
	  $(RRE1G_TRIAL_REPORTS)/paths_func_SS.txt > $(RRE1G_TRIAL_REPORTS)/groups_func_SS.txt
	tclsh scripts/slvt_share.tcl $(RRE1G_TRIAL)/8_cts.v > $(RRE1G_TRIAL_REPORTS)/slvt_share.txt
	cat $(RRE1G_TRIAL_REPORTS)/paths_func_SS.txt $(RRE1G_TRIAL_REPORTS)/paths_func_FF.txt \
	  $(RRE1G_TRIAL_REPORTS)/paths_shift_FF.txt $(RRE1G_TRIAL_REPORTS)/groups_func_SS.txt \
	  $(RRE1G_TRIAL_REPORTS)/slvt_share.txt > $(RRE1G_TRIAL_REPORTS)/trial_report.txt
	@grep -v '^  ' $(RRE1G_TRIAL_REPORTS)/trial_report.txt | head -n 60
	@echo "rre1g-trial-report: $(RRE1G_TRIAL_REPORTS)/trial_report.txt"

# The grouping on small reports: a good one passes, each bad one must stop it
# with the message that its case names
RRE1G_PATHS_CASES := $(sort $(wildcard tests/cases/rre1g_paths_*.rpt))
rre1g-paths-cases: scripts/rre1g_groups.tcl $(RRE1G_PATHS_CASES)
	@mkdir -p $(RRE1G_TRIAL)/cases
	@test -n "$(RRE1G_PATHS_CASES)" || { echo "rre1g-paths-cases: no case in tests/cases"; exit 1; }
	@fail=0; for c in $(RRE1G_PATHS_CASES); do \
	  name=$$(basename $$c .rpt); expect=$$(sed -n 's/^# Expect: //p' $$c); \
	  log=$(RRE1G_TRIAL)/cases/$$name.log; \
	  timeout 60 tclsh scripts/rre1g_groups.tcl $$c $${c%.rpt}.txt > $$log 2>&1; rc=$$?; \
	  groups=$$(sed -n 's/^# Groups: //p' $$c); \
	  if [ "$$expect" = "pass" ]; then \
	    if [ $$rc -eq 0 ] && [ "$$(grep -c '^group ' $$log)" = "$$groups" ]; then \
	      echo "case $$name: grouped as expected ($$groups groups)"; \
	    else echo "case $$name: grouping failed or gave other than $$groups groups (exit $$rc)"; tail -n 3 $$log; fail=1; fi; \
	  elif [ -n "$$expect" ] && [ $$rc -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "case $$name: grouping stopped as expected ($$expect)"; \
	  else echo "case $$name: grouping did not stop with '$$expect' (exit $$rc)"; fail=1; fi; \
	done; exit $$fail

# The same setup report on the 1.0 flow's clock-tree checkpoint at 875 MHz,
# the point the trial's figures are read against
RRE1G_BASELINE_REPORTS := $(RRE1G_TRIAL)/baseline
rre1g-trial-baseline: $(PNR_BUILD)/8_cts.odb scripts/rre1g_paths.tcl scripts/rre1g_groups.tcl
	@mkdir -p $(RRE1G_BASELINE_REPORTS)
	PATHS_DEF=$(PNR_BUILD)/8_cts.def PATHS_CHAINS=$(PNR_BUILD)/6_scan_stitch.chains PATHS_LEFS="$(REPORT_LEFS)" \
	  PATHS_RC=$(PLATFORM_DIR)/setRC.tcl PATHS_THREADS=$(RRE1G_TRIAL_THREADS) PATHS_MODE=func PATHS_CORNER=SS \
	  PATHS_CHECK=setup PATHS_SDC=constraints/rre_func.sdc PATHS_LIBS="$(call corner_libs,SS)" \
	  PATHS_OUT=$(RRE1G_BASELINE_REPORTS)/paths_func_SS \
	  timeout 1800 openroad -no_init -exit scripts/rre1g_paths.tcl > $(RRE1G_BASELINE_REPORTS)/paths_func_SS.log 2>&1 \
	  || { grep '^rre1g_paths' $(RRE1G_BASELINE_REPORTS)/paths_func_SS.log | tail -n 5; exit 1; }
	tclsh scripts/rre1g_groups.tcl $(RRE1G_BASELINE_REPORTS)/paths_func_SS.failing.rpt \
	  $(RRE1G_BASELINE_REPORTS)/paths_func_SS.txt > $(RRE1G_BASELINE_REPORTS)/groups_func_SS.txt
	tclsh scripts/slvt_share.tcl $(PNR_BUILD)/8_cts.v > $(RRE1G_BASELINE_REPORTS)/slvt_share.txt
	@cat $(RRE1G_BASELINE_REPORTS)/paths_func_SS.txt $(RRE1G_BASELINE_REPORTS)/groups_func_SS.txt \
	  $(RRE1G_BASELINE_REPORTS)/slvt_share.txt
