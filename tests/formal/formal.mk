# ------------------------------------------------------------------------------
# formal.mk : proof of the tile's clock requests
# ------------------------------------------------------------------------------

FORMAL_DIR   := build/formal
FORMAL_TESTS := tests/formal
FORMAL_RTL   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/gpc_tile.json)

# request term held low in the gated copy of the self-test: msgpath_request,
# pipeline_request, inject_request, regs_request or scheduler_request
FORMAL_DROP_REQUEST ?= msgpath_request

.PHONY: formal-clock-request formal-clock-request-selftest

# ------------------------------------------------------------------------------
# Make functions
# ------------------------------------------------------------------------------
# $(call formal_miter,NAME,DROPPED TERM): both copies elaborated, then joined
define formal_miter
mkdir -p $(FORMAL_DIR); \
FORMAL_RTL="$(FORMAL_RTL)" FORMAL_DESIGN=$(FORMAL_DIR)/$(1)_copies.json DROP_REQUEST=$(2) \
  yosys -q -l $(FORMAL_DIR)/$(1)_copies.log -c $(FORMAL_TESTS)/clock_request_prep.tcl \
  || { echo "formal: elaboration failed, see $(FORMAL_DIR)/$(1)_copies.log"; exit 1; }; \
python3 $(FORMAL_TESTS)/clock_request_miter.py $(FORMAL_DIR)/$(1)_copies.json \
  $(FORMAL_DIR)/clock_request_$(1).json > $(FORMAL_DIR)/$(1)_miter.txt \
  || { cat $(FORMAL_DIR)/$(1)_miter.txt; exit 1; }; \
tail -n 1 $(FORMAL_DIR)/$(1)_miter.txt
endef

# $(call formal_run,TASK): the solver's summary is shown and its status kept.
# Each task stops itself after 900 s; the outer limit catches a hung tool.
define formal_run
FORMAL_OUT=$(CURDIR)/$(FORMAL_DIR) timeout 1000 sby -f --prefix $(FORMAL_DIR)/clock_request \
  $(FORMAL_TESTS)/clock_request.sby $(1) > $(FORMAL_DIR)/$(1).log 2>&1; \
grep -E 'summary: (Elapsed clock|engine_|counterexample|  failed|successful)|DONE' $(FORMAL_DIR)/$(1).log \
  | sed 's/^SBY *[0-9:]* //'; \
status=$$(cut -d' ' -f1 $(FORMAL_DIR)/clock_request_$(1)/status 2>/dev/null)
endef

# ------------------------------------------------------------------------------
# Proof and self-test
# ------------------------------------------------------------------------------
# Only a proof passes. A counterexample, an undecided induction, a time-out or
# a tool error fails the proof, and the self-test passes only on a trace.
formal-clock-request:
	@$(call formal_miter,proof,)
	@$(call formal_run,prove); \
	if [ "$$status" = PASS ]; then \
	  echo "formal-clock-request: PASS, every flop and output alike in both copies"; \
	else \
	  echo "formal-clock-request: FAIL, solver status '$$status'"; exit 1; \
	fi

formal-clock-request-selftest:
	@$(call formal_miter,dropped,$(FORMAL_DROP_REQUEST))
	@$(call formal_run,dropped); \
	if [ "$$status" = FAIL ] && [ -s $(FORMAL_DIR)/clock_request_dropped/engine_0/trace.vcd ]; then \
	  echo "selftest formal-clock-request: $(FORMAL_DROP_REQUEST) held low gives a counterexample"; \
	else \
	  echo "selftest formal-clock-request: no counterexample with $(FORMAL_DROP_REQUEST) held low (status '$$status')"; \
	  exit 1; \
	fi
