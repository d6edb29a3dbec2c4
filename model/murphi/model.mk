# ==============================================================================
# model.mk : protocol model runs
# ==============================================================================

MODEL_SOURCE  := model/murphi
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Run table: name, model, constants set, deadlock detection, expected result.
# The expected result is pass, or the text of the error that the run must stop
# with. Underscores in constants and results stand for spaces in the result.
MODEL_RUNS := \
  ring_fabric           ring FABRIC_START=true                  off        pass \
  ring_traffic          ring FABRIC_START=false                 off        pass \
  ring_no_bound         ring FABRIC_START=false,BOUND_ON=false  off        no_message_deadlock \
  ring_hold_every_cycle ring FABRIC_START=false,HOLD_ONCE=false off        message_deadlock_flagged_as_congestion \
  ring_release_skew     ring FABRIC_START=true,SKEW_OVER=true   off        credit_returned_to_a_stop_in_reset \
  tile                  tile VICTIM_MISS=true                   stuttering pass \
  tile_victim_hit       tile VICTIM_MISS=false                  stuttering update_hit_a_slot_of_another_key \
  tile_drain_hit        tile SPARE_HITS=false                   stuttering update_hit_a_slot_of_another_key \
  tile_drain_victim     tile SPARE_VICTIM=false                 stuttering eviction_of_an_empty_slot \
  tile_late_owner       tile OWN_AT_DECISION=false              stuttering two_contexts_own_one_vertex \
  tile_early_link       tile LINK_WAITS=false                   stuttering link_read_of_a_vertex_with_a_handler_write_in_flight

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------
# Each constant is rewritten in a copy of the model, and the copy must show
# the new value, so a renamed constant cannot turn a variant into the main run.
define model_run
	@mkdir -p $(MODEL_OUT)
	@cp $(MODEL_SOURCE)/$(2).m $(MODEL_OUT)/$(1).m
	@for setting in $(subst $(comma), ,$(3)); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name: *\)[a-z0-9]*;/\1$$value;/" $(MODEL_OUT)/$(1).m; \
	  grep -q "^  $$name: *$$value;" $(MODEL_OUT)/$(1).m \
	    || { echo "model $(1): constant $$name not found"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(4) \
	  --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $(MODEL_OUT)/$(1).log); \
	expected="$(subst _, ,$(5))"; \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$$expected" = "pass" ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_OUT)/$(1).log; then \
	    echo "model $(1): pass, $$states, $$seconds s"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_OUT)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -A2 "error trace for the error" $(MODEL_OUT)/$(1).log \
	       | grep -q "$$expected"; then \
	  echo "model $(1): fails as expected ($$expected), $$states, $$seconds s"; \
	else \
	  echo "model $(1): FAIL, expected the error '$$expected', see $(MODEL_OUT)/$(1).log"; exit 1; \
	fi
endef

comma := ,

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
MODEL_NAMES := $(foreach index,$(shell seq 1 5 $(words $(MODEL_RUNS))),$(word $(index),$(MODEL_RUNS)))

model_field = $(word $(shell expr $(1) + $(2)),$(MODEL_RUNS))
model_index = $(shell echo $(MODEL_RUNS) | tr ' ' '\n' | grep -n -x $(1) | head -1 | cut -d: -f1)

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

# The runs go one at a time, each on its own threads, and every run is made
# before the target fails.
model:
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  $(MAKE) --no-print-directory model-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL:$$failed"; exit 1; fi; \
	echo "model: all runs as expected"

$(addprefix model-,$(MODEL_NAMES)): model-%:
	$(call model_run,$*,$(call model_field,$(call model_index,$*),1),$(call model_field,$(call model_index,$*),2),$(call model_field,$(call model_index,$*),3),$(call model_field,$(call model_index,$*),4))
