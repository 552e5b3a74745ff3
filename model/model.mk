# Protocol models, checked with rumur; included by the top Makefile

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)
MODEL_OUT := build/model
MODELS := messages pipeline
MODEL_LIMIT := 300
RUMUR_FLAGS := --threads 2 --value-type int32_t
MODEL_CFLAGS := -O2 -mcx16

# The core clock rule is always enabled, so stuttering detection would flag the idle
# block; the pipeline's liveness property checks progress instead.
RUMUR_FLAGS_messages :=
RUMUR_FLAGS_pipeline := --deadlock-detection off

MODEL_FAULTS := 1 2 3 4

.PHONY: model model-faults

$(MODEL_OUT)/%.c: model/%.m
	mkdir -p $(MODEL_OUT)
	rumur $(RUMUR_FLAGS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MODELS:%=$(MODEL_OUT)/%.verifier)
	for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$name.verifier > $(MODEL_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A4 '^State Space Explored' $(MODEL_OUT)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    grep -v '^	 thread\|liveness constraints proved' $(MODEL_OUT)/$$name.log | tail -n 60; \
	    echo "model $$name failed (exit $$status)"; exit 1; \
	  fi; \
	done

# Each fault variant must be caught. FAULT is a constant in the model, set here only.
model-faults:
	mkdir -p $(MODEL_OUT)
	for name in $(MODELS); do \
	  for fault in $(MODEL_FAULTS); do \
	    variant=$(MODEL_OUT)/$${name}_fault$$fault; \
	    sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/$$name.m > $$variant.m || exit 1; \
	    grep -q "^  FAULT: $$fault;" $$variant.m || exit 1; \
	    if [ $$name = pipeline ]; then flags="$(RUMUR_FLAGS_pipeline)"; else flags="$(RUMUR_FLAGS_messages)"; fi; \
	    rumur $(RUMUR_FLAGS) $$flags --output $$variant.c $$variant.m || exit 1; \
	    gcc $(MODEL_CFLAGS) -o $$variant.verifier $$variant.c -lpthread || exit 1; \
	    timeout $(MODEL_LIMIT) $$variant.verifier > $$variant.log 2>&1; \
	    if grep -q 'error trace for the error' $$variant.log; then \
	      echo "$$name fault $$fault caught: $$(grep -m1 -A2 'error trace for the error' $$variant.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	    else \
	      echo "$$name fault $$fault not caught"; exit 1; \
	    fi; \
	  done; \
	done

# Included near the top, so we hand the default goal back to the including Makefile.
.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
