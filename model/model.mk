# Model checking of the ordering rules (outside CI)

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16

# Each design model must pass; each variant without a fix must fail with its message
MODEL_PASS := rre_protocol:0 rre_pipeline:0
MODEL_FAIL := \
  rre_protocol:1:completion.queue.overflow \
  rre_protocol:2:read.left.open.with.no.completion.to.come \
  rre_protocol:3:payload.of.two.reads.under.one.completion \
  rre_protocol:4:read.left.open.with.no.completion.to.come \
  rre_protocol:5:completion.PSN.is.not.its \
  rre_protocol:6:aborted.completion.with.no.read.open \
  rre_protocol:7:errored.completion.for.a.read.with.no.drop \
  rre_protocol:8:beat.with.a.bad.PSN.accepted \
  rre_pipeline:1:link.entry.read.on.the.edge.it.is.written \
  rre_pipeline:2:link.word.read.and.written.on.one.edge \
  rre_pipeline:3:head.written.back.from.a.link.entry.never.written

.PHONY: model

# Build and run one model variant: $(call model_run,NAME,VARIANT)
define model_run
	mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $(2);/' $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(1)_v$(2).m
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) \
	  --output $(MODEL_BUILD)/$(1)_v$(2).c $(MODEL_BUILD)/$(1)_v$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1)_v$(2) $(MODEL_BUILD)/$(1)_v$(2).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_v$(2) > $(MODEL_BUILD)/$(1)_v$(2).log 2>&1; \
	  echo $$? > $(MODEL_BUILD)/$(1)_v$(2).rc
endef

model:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed"; exit 1; }
	@set -e; for spec in $(MODEL_PASS); do \
	  name=$${spec%%:*}; variant=$${spec#*:}; \
	  echo "model $$name variant $$variant (must pass)"; \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/model.mk model-one NAME=$$name VARIANT=$$variant; \
	  rc=$$(cat $(MODEL_BUILD)/$${name}_v$$variant.rc); \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$${name}_v$$variant.log | tail -1; \
	  if [ "$$rc" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$${name}_v$$variant.log; then \
	    grep -E 'Assertion failed|Invariant|deadlock|liveness|undefined|error' $(MODEL_BUILD)/$${name}_v$$variant.log | head -3; \
	    echo "FAIL model $$name variant $$variant (exit $$rc)"; exit 1; \
	  fi; \
	  echo "PASS model $$name variant $$variant"; \
	done
	@echo "model rre_pipeline safety at 4 beats, no liveness (must pass)"
	@mkdir -p $(MODEL_BUILD)
	@sed -e 's/^  BEATS: 3;/  BEATS: 4;/' -e '/^liveness/,/end;$$/d' $(MODEL_DIR)/rre_pipeline.m > $(MODEL_BUILD)/rre_pipeline_safety.m
	@grep -q '^  BEATS: 4;' $(MODEL_BUILD)/rre_pipeline_safety.m || { echo "FAIL model: beat budget not found"; exit 1; }
	@rumur --deadlock-detection stuck --threads $(MODEL_THREADS) \
	  --output $(MODEL_BUILD)/rre_pipeline_safety.c $(MODEL_BUILD)/rre_pipeline_safety.m
	@$(MODEL_CC) -o $(MODEL_BUILD)/rre_pipeline_safety $(MODEL_BUILD)/rre_pipeline_safety.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/rre_pipeline_safety > $(MODEL_BUILD)/rre_pipeline_safety.log 2>&1 \
	  && grep -q 'No error found' $(MODEL_BUILD)/rre_pipeline_safety.log \
	  || { grep -E 'Assertion failed|Invariant|undefined' $(MODEL_BUILD)/rre_pipeline_safety.log | head -3; \
	       echo "FAIL model rre_pipeline safety"; exit 1; }
	@grep -E 'states, .* rules fired' $(MODEL_BUILD)/rre_pipeline_safety.log | tail -1
	@echo "PASS model rre_pipeline safety"
	@set -e; for spec in $(MODEL_FAIL); do \
	  name=$${spec%%:*}; rest=$${spec#*:}; variant=$${rest%%:*}; message=$$(echo $${rest#*:} | tr . ' '); \
	  echo "model $$name variant $$variant (must fail: $$message)"; \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/model.mk model-one NAME=$$name VARIANT=$$variant; \
	  rc=$$(cat $(MODEL_BUILD)/$${name}_v$$variant.rc); \
	  if [ "$$rc" = 124 ] || ! grep -q "$$message" $(MODEL_BUILD)/$${name}_v$$variant.log; then \
	    echo "FAIL model $$name variant $$variant found no counterexample (exit $$rc)"; exit 1; \
	  fi; \
	  grep -E 'Assertion failed|read of undefined' $(MODEL_BUILD)/$${name}_v$$variant.log | head -1; \
	  echo "PASS model $$name variant $$variant fails as expected"; \
	done

.PHONY: model-one
model-one:
	$(call model_run,$(NAME),$(VARIANT))
