# ------------------------------------------------------------------------------
# formal.mk : tile proofs of clock requests, queue, terms and peak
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

# ------------------------------------------------------------------------------
# Ready queue
# ------------------------------------------------------------------------------
.PHONY: formal-ready-queue formal-ready-queue-selftest

# $(call ready_queue_model,TASK,ONE REQUEST,LIMIT): the tile with its register
# port partner, which requests in any cycle when ONE REQUEST is 0
define ready_queue_model
mkdir -p $(FORMAL_DIR); \
FORMAL_RTL="$(FORMAL_RTL)" FORMAL_DESIGN=$(FORMAL_DIR)/ready_queue_$(1)_design.json \
  ONE_REQUEST=$(2) QUEUE_LIMIT=$(3) \
  yosys -q -l $(FORMAL_DIR)/ready_queue_$(1)_design.log -c $(FORMAL_TESTS)/ready_queue_prep.tcl \
  || { echo "formal: elaboration failed, see $(FORMAL_DIR)/ready_queue_$(1)_design.log"; exit 1; }; \
python3 $(FORMAL_TESTS)/ready_queue_model.py $(FORMAL_DIR)/ready_queue_$(1)_design.json \
  $(FORMAL_DIR)/ready_queue_$(1).json > $(FORMAL_DIR)/ready_queue_$(1)_model.txt \
  || { cat $(FORMAL_DIR)/ready_queue_$(1)_model.txt; exit 1; }; \
tail -n 1 $(FORMAL_DIR)/ready_queue_$(1)_model.txt
endef

# $(call ready_queue_run,TASK): as formal_run, for the queue's tasks
define ready_queue_run
FORMAL_OUT=$(CURDIR)/$(FORMAL_DIR) timeout 1000 sby -f --prefix $(FORMAL_DIR)/ready_queue \
  $(FORMAL_TESTS)/ready_queue.sby $(1) > $(FORMAL_DIR)/ready_queue_$(1).log 2>&1; \
grep -E 'summary: (Elapsed clock|engine_|counterexample|  failed|successful)|DONE' \
  $(FORMAL_DIR)/ready_queue_$(1).log | sed 's/^SBY *[0-9:]* //'; \
status=$$(cut -d' ' -f1 $(FORMAL_DIR)/ready_queue_$(1)/status 2>/dev/null)
endef

# $(call ready_queue_trace,TASK): a trace from reset on the queue check
define ready_queue_trace
[ "$$status" = FAIL ] && [ -s $(FORMAL_DIR)/ready_queue_$(1)/engine_0/trace.vcd ] \
  && grep -q 'failed assertion ready_queue_env.queue_below_limit ' $(FORMAL_DIR)/ready_queue_$(1).log
endef

# Only a proof passes. The self-test needs a full queue once the partner may
# request in every cycle, and eight queued contexts with the limit lowered to
# eight under the protocol, which shows that the protocol leaves the queue
# busy.
formal-ready-queue:
	@$(call ready_queue_model,prove,1,10)
	@$(call ready_queue_run,prove); \
	if [ "$$status" = PASS ]; then \
	  echo "formal-ready-queue: PASS, the ready queue never holds ten contexts"; \
	else \
	  echo "formal-ready-queue: FAIL, solver status '$$status'"; exit 1; \
	fi

formal-ready-queue-selftest:
	@$(call ready_queue_model,unlimited,0,10)
	@$(call ready_queue_run,unlimited); \
	if $(call ready_queue_trace,unlimited); then \
	  echo "selftest formal-ready-queue: a request in every cycle fills the queue"; \
	else \
	  echo "selftest formal-ready-queue: no full queue with a request in every cycle (status '$$status')"; \
	  exit 1; \
	fi
	@$(call ready_queue_model,lowered,1,8)
	@$(call ready_queue_run,lowered); \
	if $(call ready_queue_trace,lowered); then \
	  echo "selftest formal-ready-queue: eight contexts queue under the protocol"; \
	else \
	  echo "selftest formal-ready-queue: no eight queued contexts under the protocol (status '$$status')"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# Held-message peak
# ------------------------------------------------------------------------------
.PHONY: formal-held-peak formal-held-peak-selftest

# the patched register block of release 1.1, made by eco-src
HELD_PEAK_RTL := $(filter %/gpc_pkg.sv %/gpc_clock_gate.sv %/gpc_tile_regs.sv,$(ECO_TILE_RTL))

# $(call held_peak_model,TASK,LATE COUNT,MODEL OPTIONS): the register block
# under the rule, with the held count late by a cycle when LATE COUNT is 1
define held_peak_model
mkdir -p $(FORMAL_DIR); \
HELD_PEAK_RTL="$(HELD_PEAK_RTL)" FORMAL_DESIGN=$(FORMAL_DIR)/held_peak_$(1)_design.json LATE_COUNT=$(2) \
  yosys -q -l $(FORMAL_DIR)/held_peak_$(1)_design.log -c $(FORMAL_TESTS)/held_peak_prep.tcl \
  || { echo "formal: elaboration failed, see $(FORMAL_DIR)/held_peak_$(1)_design.log"; exit 1; }; \
python3 $(FORMAL_TESTS)/held_peak_model.py $(3) $(FORMAL_DIR)/held_peak_$(1)_design.json \
  $(FORMAL_DIR)/held_peak_$(1).json > $(FORMAL_DIR)/held_peak_$(1)_model.txt \
  || { cat $(FORMAL_DIR)/held_peak_$(1)_model.txt; exit 1; }; \
cat $(FORMAL_DIR)/held_peak_$(1)_model.txt
endef

# $(call held_peak_run,TASK): as formal_run, for the peak's tasks
define held_peak_run
FORMAL_OUT=$(CURDIR)/$(FORMAL_DIR) timeout 1000 sby -f --prefix $(FORMAL_DIR)/held_peak \
  $(FORMAL_TESTS)/held_peak.sby $(1) > $(FORMAL_DIR)/held_peak_$(1).log 2>&1; \
grep -E 'summary: (Elapsed clock|engine_|counterexample|  failed|  reached|successful)|DONE' \
  $(FORMAL_DIR)/held_peak_$(1).log | sed 's/^SBY *[0-9:]* //'; \
status=$$(cut -d' ' -f1 $(FORMAL_DIR)/held_peak_$(1)/status 2>/dev/null)
endef

# $(call held_peak_trace,TASK): a trace from reset to a wrong read of HELD_PEAK
define held_peak_trace
[ "$$status" = FAIL ] && [ -s $(FORMAL_DIR)/held_peak_$(1)/engine_0/trace.vcd ] \
  && grep -q 'failed assertion held_peak_env.read_value ' $(FORMAL_DIR)/held_peak_$(1).log
endef

# Only a proof passes. The self-test needs a wrong read on each of two wrong
# versions, one whose SNAPSHOT write leaves the live peak as it is and one
# that sees the held count a cycle late, and each of the five cases reached
# on the right one.
formal-held-peak: $(HELD_PEAK_RTL)
	@$(call held_peak_model,prove,0,)
	@$(call held_peak_run,prove); \
	if [ "$$status" = PASS ]; then \
	  echo "formal-held-peak: PASS, HELD_PEAK and the live peak follow the rule in every cycle"; \
	else \
	  echo "formal-held-peak: FAIL, solver status '$$status'"; exit 1; \
	fi

formal-held-peak-selftest: $(HELD_PEAK_RTL)
	@$(call held_peak_model,restart,0,--no-restart)
	@$(call held_peak_run,restart); \
	if $(call held_peak_trace,restart); then \
	  echo "selftest formal-held-peak: a SNAPSHOT write that keeps the live peak reads wrong"; \
	else \
	  echo "selftest formal-held-peak: no wrong read with the live peak kept (status '$$status')"; \
	  exit 1; \
	fi
	@$(call held_peak_model,late,1,)
	@$(call held_peak_run,late); \
	if $(call held_peak_trace,late); then \
	  echo "selftest formal-held-peak: a held count a cycle late reads wrong"; \
	else \
	  echo "selftest formal-held-peak: no wrong read with the count a cycle late (status '$$status')"; \
	  exit 1; \
	fi
	@$(call held_peak_model,reach,0,)
	@$(call held_peak_run,reach); \
	reached=$$(grep -c 'reached cover statement' $(FORMAL_DIR)/held_peak_reach.log); \
	if [ "$$status" = PASS ] && [ "$$reached" -eq 5 ]; then \
	  echo "selftest formal-held-peak: all five cases reached"; \
	else \
	  echo "selftest formal-held-peak: $$reached of five cases reached (status '$$status')"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# Clock request proof on the patched tile
# ------------------------------------------------------------------------------
# The held-peak proof gives the register block the root clock, which the
# clock request proof allows only if it holds on the patched tile as well.
.PHONY: formal-clock-request-eco

formal-clock-request-eco: $(ECO_TILE_RTL)
	@$(MAKE) --no-print-directory formal-clock-request FORMAL_RTL="$(ECO_TILE_RTL)" FORMAL_DIR=$(FORMAL_DIR)/eco

# ------------------------------------------------------------------------------
# Redundant terms
# ------------------------------------------------------------------------------
# Each proof holds one term of an assignment constant in a copy of its file,
# made by rtl_variant.py, and shows that no output of the unit changes.
.PHONY: formal-combine-terms formal-combine-terms-selftest formal-rx-request

FORMAL_COMBINE := $(filter %/gpc_combine.sv,$(FORMAL_RTL))

# $(call combine_model,TASK,SIGNAL,TERM,VALUE): the combining buffer beside a
# copy in which TERM of SIGNAL's assignment is held at VALUE
define combine_model
mkdir -p $(FORMAL_DIR); \
python3 $(FORMAL_TESTS)/rtl_variant.py $(FORMAL_COMBINE) $(2) $(3) $(4) $(FORMAL_DIR)/combine_$(1)_variant.sv \
  --module gpc_combine_variant > $(FORMAL_DIR)/combine_$(1)_model.txt \
  || { cat $(FORMAL_DIR)/combine_$(1)_model.txt; exit 1; }; \
FORMAL_RTL="$(FORMAL_RTL)" FORMAL_VARIANT=$(FORMAL_DIR)/combine_$(1)_variant.sv \
  FORMAL_DESIGN=$(FORMAL_DIR)/combine_$(1)_design.json \
  yosys -q -l $(FORMAL_DIR)/combine_$(1)_design.log -c $(FORMAL_TESTS)/combine_prep.tcl \
  || { echo "formal: elaboration failed, see $(FORMAL_DIR)/combine_$(1)_design.log"; exit 1; }; \
python3 $(FORMAL_TESTS)/ready_queue_model.py --top combine_env $(FORMAL_DIR)/combine_$(1)_design.json \
  $(FORMAL_DIR)/combine_$(1).json >> $(FORMAL_DIR)/combine_$(1)_model.txt \
  || { cat $(FORMAL_DIR)/combine_$(1)_model.txt; exit 1; }; \
cat $(FORMAL_DIR)/combine_$(1)_model.txt
endef

# $(call combine_run,TASK): as formal_run, for the buffer's tasks
define combine_run
FORMAL_OUT=$(CURDIR)/$(FORMAL_DIR) timeout 1000 sby -f --prefix $(FORMAL_DIR)/combine \
  $(FORMAL_TESTS)/combine_terms.sby $(1) > $(FORMAL_DIR)/combine_$(1).log 2>&1; \
grep -E 'summary: (Elapsed clock|engine_|counterexample|  failed|successful)|DONE' \
  $(FORMAL_DIR)/combine_$(1).log | sed 's/^SBY *[0-9:]* //'; \
status=$$(cut -d' ' -f1 $(FORMAL_DIR)/combine_$(1)/status 2>/dev/null)
endef

# Only a proof passes. The proof holds match_combinable at 1 in update_hit.
# Its check plain_valid on the original copy also makes plain_write equal to
# update_plain in every state that a run reaches, so update_valid may be held
# at 1 there as well. The self-test holds a term at 1 on which the outputs
# depend, and passes only on a trace.
formal-combine-terms:
	@$(call combine_model,prove,update_hit,match_combinable,1)
	@$(call combine_run,prove); \
	if [ "$$status" = PASS ]; then \
	  echo "formal-combine-terms: PASS, match_combinable in update_hit and update_valid in plain_write change no output"; \
	else \
	  echo "formal-combine-terms: FAIL, solver status '$$status'"; exit 1; \
	fi

formal-combine-terms-selftest:
	@$(call combine_model,needed,plain_write,update_plain,1)
	@$(call combine_run,needed); \
	if [ "$$status" = FAIL ] && [ -s $(FORMAL_DIR)/combine_needed/engine_0/trace.vcd ]; then \
	  echo "selftest formal-combine-terms: update_plain held at 1 in plain_write gives a counterexample"; \
	else \
	  echo "selftest formal-combine-terms: no counterexample with update_plain held at 1 (status '$$status')"; \
	  exit 1; \
	fi

# The clock request proof on the ECO's patched tile, with the receive port's
# ~rx_ready request term held at 0 in both copies: the gated copy must still
# match the open one, whose root gate ignores every request.
FORMAL_RX_PORT := $(FORMAL_DIR)/rx_request/gpc_rx_port.sv

formal-rx-request: FORMAL_RTL = $(patsubst %/gpc_rx_port.sv,$(FORMAL_RX_PORT),$(ECO_TILE_RTL))
formal-rx-request: $(ECO_SRC)/.patched
	@mkdir -p $(dir $(FORMAL_RX_PORT))
	@python3 $(FORMAL_TESTS)/rtl_variant.py $(ECO_SRC)/rtl/gpc_rx_port.sv clock_request '~rx_ready' 0 $(FORMAL_RX_PORT)
	@$(call formal_miter,rx_request,)
	@$(call formal_run,rx_request); \
	if [ "$$status" = PASS ]; then \
	  echo "formal-rx-request: PASS, ~rx_ready held at 0 in the receive port's request changes no flop or output"; \
	else \
	  echo "formal-rx-request: FAIL, solver status '$$status'"; exit 1; \
	fi
