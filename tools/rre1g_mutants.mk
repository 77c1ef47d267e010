# Mutants of the 1.0 GHz grade

RRE1G_PROOF_DIR := $(BUILD)/rre1g/proofs
# Mutants that no port shows, each with its relation, and the bench-killed control
RRE1G_PROOFS := rre1g_mutant_fwd_hit_reset:proved rre1g_mutant_wb_valid_reset:proved \
  rre1g_mutant_queue_total_select:refuted
# Cases that the bench must kill: every case but those proved unobservable
RRE1G_PROVED_CASES := $(foreach item,$(filter %:proved,$(RRE1G_PROOFS)),tests/cases/$(firstword $(subst :, ,$(item))).sed)
RRE1G_KILL_CASES := $(filter-out $(RRE1G_PROVED_CASES),$(sort $(wildcard tests/cases/rre1g_mutant_*.sed)))

.PHONY: rre1g-mutants rre1g-proofs

# Run the grade's hand mutants that the bench must kill, with the 1.2 fix-mutant
# driver on a copy of rre1g/. The mutants proved unobservable at the ports are
# left to rre1g-proofs, since no run can kill them
rre1g-mutants:
	@for c in $(RRE1G_PROVED_CASES); do test -f $$c || { echo "rre1g-mutants: proved case $$c is missing"; exit 1; }; \
	  echo "case $$(basename $$c .sed): not run here, proved unobservable at the ports by make rre1g-proofs"; done
	$(MAKE) --no-print-directory fix12-mutants ECO12_SRC=rre1g FIX12_SOURCES= FIX12_CASES="$(RRE1G_KILL_CASES)" \
	  FIX12_DIR=$(BUILD)/rre1g/mutants

# Prove each surviving mutant against the original by induction; the control must fail
rre1g-proofs:
	@mkdir -p $(RRE1G_PROOF_DIR); fail=0; \
	for item in $(RRE1G_PROOFS); do \
	  name=$${item%%:*}; expect=$${item##*:}; \
	  start=$$(date +%s); \
	  timeout 3600 tests/proofs/prove.sh $(RRE1G_PROOF_DIR) $$name $$expect > $(RRE1G_PROOF_DIR)/$$name.log 2>&1 || fail=1; \
	  echo "$$(tail -n 1 $(RRE1G_PROOF_DIR)/$$name.log) ($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$fail
