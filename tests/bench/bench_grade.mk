# ------------------------------------------------------------------------------
# bench_grade.mk : the grade's bench runs and phase self-test
# ------------------------------------------------------------------------------

ifndef SIM
include tools/sim.mk
endif

GRADE_BENCH_DESIGN   := designs/gpc_tile.json
GRADE_BENCH_OUT      := $(GRADE_ROOT)/bench
GRADE_BENCH_PERIOD   ?= 0.833
GRADE_BENCH_SECONDS  ?= $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' $(GRADE_BENCH_DESIGN))
GRADE_BENCH_PLUSARGS ?=
GRADE_BENCH_TIMEOUT  ?= 300

# the design's own files and its bench's, from the patched copy, with the
# memory and clock gate models
GRADE_BENCH_FILES := $(shell python3 -c 'import json,sys; bench=json.load(open(sys.argv[1])); \
                       print(" ".join(bench["files"] + bench["bench"]["files"]))' $(GRADE_BENCH_DESIGN))
GRADE_BENCH_FILES := $(addprefix $(GRADE_SRC)/,$(GRADE_BENCH_FILES) model/fakeram_256x64.sv \
                       model/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv)

.PHONY: $(GRADE)-bench $(GRADE)-bench-phases-selftest

$(GRADE_BENCH_OUT)/files.f: $(GRADE_SRC)/.patched $(GRADE_BENCH_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(GRADE_BENCH_FILES) > $@

# ------------------------------------------------------------------------------
# The design's bench runs at the grade's period
# ------------------------------------------------------------------------------
# A run passes on exit status 0 with BENCH PASS. The runs go one after the
# other, so the total is comparable with the design's bench time.
$(GRADE)-bench: $(GRADE_BENCH_OUT)/files.f
	@out=$(GRADE_BENCH_OUT)/$(GRADE_BENCH_PERIOD); rm -rf $$out && mkdir -p $$out; \
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(GRADE_BENCH_DESIGN) > $$out/runs.txt || exit 1; \
	start=$$(date +%s.%N); runs=0; failed=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); log=$$out/run$$runs.log; \
	  nice -n 5 timeout $(GRADE_BENCH_TIMEOUT) $(SIM) gpc_cluster_tb $< $$plusargs +period_ns=$(GRADE_BENCH_PERIOD) \
	    $(GRADE_BENCH_PLUSARGS) < /dev/null > $$log 2>&1; result=$$?; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS$$' $$log; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '$(GRADE)-bench: %-4s %s\n' $$verdict "$$plusargs"; \
	  grep '^PHASES' $$log | sed 's/^/    /'; \
	done < $$out/runs.txt; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	echo "$(GRADE)-bench: $$runs runs at $(GRADE_BENCH_PERIOD) ns, $$failed failed, $$seconds s (limit $(GRADE_BENCH_SECONDS) s), logs in $$out"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ] || exit 1; \
	awk -v seconds=$$seconds -v limit=$(GRADE_BENCH_SECONDS) 'BEGIN { exit !(seconds <= limit) }' \
	  || { echo "$(GRADE)-bench: over the time limit"; exit 1; }

# ------------------------------------------------------------------------------
# Phase report self-test
# ------------------------------------------------------------------------------
# The reset_reg run at 0.833 ns must fail with the release 1.1 step of 12
# cycles, on the phase bar and on nothing else, and pass with its own step.
GRADE_SELFTEST_OUT := $(GRADE_BENCH_OUT)/phases_selftest

$(GRADE)-bench-phases-selftest: $(GRADE_BENCH_OUT)/files.f
	@rm -rf $(GRADE_SELFTEST_OUT) && mkdir -p $(GRADE_SELFTEST_OUT)
	@nice -n 5 timeout $(GRADE_BENCH_TIMEOUT) $(SIM) gpc_cluster_tb $< +test=reset_reg +period_ns=0.833 \
	  +transfer_step=12 < /dev/null > $(GRADE_SELFTEST_OUT)/old_step.log 2>&1; \
	nice -n 5 timeout $(GRADE_BENCH_TIMEOUT) $(SIM) gpc_cluster_tb $< +test=reset_reg +period_ns=0.833 \
	  < /dev/null > $(GRADE_SELFTEST_OUT)/new_step.log 2>&1; \
	old=$(GRADE_SELFTEST_OUT)/old_step.log; new=$(GRADE_SELFTEST_OUT)/new_step.log; \
	sed -n 's/^PHASES/forced step: PHASES/p' $$old; sed -n 's/^PHASES/own step:    PHASES/p' $$new; \
	errors=$$(grep -c 'ERROR' $$old); phase_errors=$$(grep -c 'ERROR transfer_.* register clock phases' $$old); \
	if grep -q '^BENCH FAIL$$' $$old && [ $$phase_errors -gt 0 ] && [ $$errors -eq $$phase_errors ] \
	   && [ $$(grep -c '^PHASES transfer_.*, 12-cycle step$$' $$old) -eq 2 ]; then \
	  echo "selftest phases: the old step of 12 cycles fails on the phase bar alone"; \
	else \
	  echo "selftest phases: the old step of 12 cycles did not fail on the phase bar alone (see $$old)"; exit 1; \
	fi; \
	if grep -q '^BENCH PASS$$' $$new && [ $$(grep -c '^PHASES transfer_.*, 13-cycle step$$' $$new) -eq 2 ]; then \
	  echo "selftest phases: the step of 13 cycles passes"; \
	else \
	  echo "selftest phases: the step of 13 cycles did not pass (see $$new)"; exit 1; \
	fi
