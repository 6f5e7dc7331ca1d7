# ============================================================================
#  model.mk    Murphi models of the slot ordering protocol
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODEL_MEMORY  ?= 16000000
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_NAMES   := slot_messages slot_pipeline

# Each fault switch must make its model report an error.
MODEL_FAULTS  := slot_messages:GRANT_COMPARE:true:false \
                 slot_messages:BASE_OFFSET:HALF:0 \
                 slot_messages:STAMP_CHECK:true:false \
                 slot_messages:FLIGHT_WAIT:true:false \
                 slot_pipeline:PREVIOUS_COMPARE:true:false \
                 slot_pipeline:SEARCH_SEES_GRANT:true:false \
                 slot_pipeline:READY_SEES_GRANT:true:false \
                 slot_pipeline:START_SEES_GRANT:true:false \
                 slot_pipeline:HOLD_AFTER_START:true:false \
                 slot_pipeline:EXPIRY_SEES_GRANT:true:false \
                 slot_pipeline:STAGE_TAGS:true:false \
                 slot_pipeline:SNAPSHOT_WAIT:true:false

.PHONY: model model-check model-faults

model: model-check model-faults

# ----------------------------------------------------------------------------
#  Verifier build
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
#  Clean models
# ----------------------------------------------------------------------------

model-check: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  (ulimit -v $(MODEL_MEMORY); timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name) > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'error|states, ' $(MODEL_BUILD)/$$name.log | sed "s/^\s*/$$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: FAIL (exit $$status)"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
#  Fault switches
# ----------------------------------------------------------------------------

model-faults:
	@mkdir -p $(MODEL_BUILD)
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; \
	  switch=$${rest%%:*}; rest=$${rest#*:}; \
	  good=$${rest%%:*}; bad=$${rest#*:}; \
	  variant=$(MODEL_BUILD)/$${name}_$$switch; \
	  sed -E "s/^( *$$switch *: *)$$good;/\1$$bad;/" $(MODEL_DIR)/$$name.m > $$variant.m; \
	  if cmp -s $(MODEL_DIR)/$$name.m $$variant.m; then \
	    echo "$$name $$switch: switch not found"; exit 1; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) --output $$variant.c $$variant.m > /dev/null || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  (ulimit -v $(MODEL_MEMORY); timeout $(MODEL_LIMIT) $$variant) > $$variant.log 2>&1; \
	  if grep -q 'error(s) found' $$variant.log; then \
	    echo "$$name $$switch=$$bad: fault found"; \
	  else \
	    echo "$$name $$switch=$$bad: FAULT MISSED"; exit 1; \
	  fi; \
	done
