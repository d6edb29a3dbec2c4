# ------------------------------------------------------------------------------
# Makefile : Nisswa-GPC cluster build, checks and sign-off
# ------------------------------------------------------------------------------

.DEFAULT_GOAL := all

# CI routes both levels to GDS, so the final netlists are the last.
TILE_EQUIV_STAGE    ?= final
CLUSTER_EQUIV_STAGE ?= final

include tools/tools.mk
include flow/tile.mk
include flow/cluster.mk
include flow/eco/eco.mk
include flow/grade.mk
include flow/replay.mk
include tests/bench/bench_grade.mk
include flow/checks/grade_checks.mk
include flow/checks/checks.mk
include flow/report/report.mk
include flow/equiv.mk
include flow/report/integration.mk
include tests/formal/formal.mk
-include model/murphi/model.mk

SIGNOFF     ?= signoff
SIGNOFF_OUT := build/signoff

# ------------------------------------------------------------------------------
# Layout of both levels
# ------------------------------------------------------------------------------
.PHONY: all place views
all: place

place: tile-place cluster-place

views: tile-views cluster-views

# ------------------------------------------------------------------------------
# Sign-off groups run by CI
# ------------------------------------------------------------------------------
# bench: the testbench, its coverage and its mutants on the frozen RTL, at
# both levels (the tile is tested where it stands in the cluster); early:
# constraints and taps on each level's placed layout; layout: both routed
# levels, held to the sign-off's constraint, macro, grid, routing and slack
# checks.
CI_BENCH_CHECKS  ?= lock,design,bench,coverage,mutants
CI_LAYOUT_CHECKS ?= lock,sdc,constrained,exceptions,macros,grid,routing,slack
SIGNOFF_JOBS     ?= 8

.PHONY: signoff-bench signoff-early signoff-layout floorplan-checks ci-flow test signoff \
        signoff-bench-tile signoff-bench-cluster signoff-early-tile signoff-early-cluster \
        signoff-layout-tile signoff-layout-cluster

signoff-bench: signoff-bench-tile signoff-bench-cluster
signoff-early: signoff-early-tile signoff-early-cluster
signoff-layout: signoff-layout-tile signoff-layout-cluster
floorplan-checks: tile-check cluster-check
ci-flow: tile-final tile-views cluster-final

signoff-bench-tile:
	$(SIGNOFF) run signoff/gpc_tile.toml --only $(CI_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_tile_bench

signoff-bench-cluster:
	$(SIGNOFF) run signoff/gpc_cluster.toml --only $(CI_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_cluster_bench

signoff-early-tile: tile-place
	$(SIGNOFF) run signoff/gpc_tile.toml --early $(TILE_DIR)/4_place.def --out $(SIGNOFF_OUT)/ci_tile_early

signoff-early-cluster: cluster-place $(CLUSTER_POWER_LIBS)
	$(SIGNOFF) run signoff/gpc_cluster.toml --early $(CLUSTER_DIR)/4_place.def --out $(SIGNOFF_OUT)/ci_cluster_early

signoff-layout-tile: tile-final
	$(SIGNOFF) run signoff/gpc_tile.toml --only $(CI_LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_tile_layout

signoff-layout-cluster: ci-flow
	$(SIGNOFF) run signoff/gpc_cluster.toml --only $(CI_LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_cluster_layout

# the release 1.1 ECO: its bench on the patched sources, and its layouts
CI_ECO_BENCH_CHECKS ?= lock,design,bench

.PHONY: signoff-bench-eco
signoff-bench-eco: eco-src eco-designs
	$(SIGNOFF) run signoff/gpc_tile_held_peak.toml --only $(CI_ECO_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_eco_bench

# ------------------------------------------------------------------------------
# CI, the README's test command
# ------------------------------------------------------------------------------
# Each part is one target above, run by a make of its own with its log in
# build/ci. A part starts once the parts that build its inputs have passed.
# One whose inputs failed is not run, and counts as failed.
CI_OUT          := build/ci
CI_SIGNOFF_JOBS ?= 4

CI_FLOW     := tile-place tile-final tile-views cluster-place cluster-final
CI_TILE     := signoff-layout-tile signoff-early-tile tile-equiv tile-equiv-selftest tile-check
CI_CLUSTER  := signoff-layout-cluster cluster-equiv cluster-equiv-selftest cluster-check signoff-early-cluster
CI_BENCH    := signoff-bench-tile signoff-bench-cluster
CI_SELFTEST := checks-selftest formal-clock-request formal-clock-request-selftest \
               formal-ready-queue formal-ready-queue-selftest formal-clock-request-eco \
               formal-held-peak formal-held-peak-selftest formal-combine-terms \
               formal-combine-terms-selftest formal-rx-request
CI_ECO      := eco-tile-final eco-tile-equiv eco-tile-views signoff-bench-eco
CI_REPLAY   := replay-designs replay-cluster-place replay-cluster-final signoff-layout-cluster-replay \
               signoff-early-cluster-replay replay-cluster-equiv signoff-bench-replay
CI_GRADE    := g1200-designs g1200-tile-place g1200-tile-final g1200-tile-views g1200-cluster-place \
               g1200-cluster-final signoff-layout-tile-1200 signoff-layout-cluster-1200 \
               signoff-early-tile-1200 signoff-early-cluster-1200 signoff-bench-1200 g1200-tile-equiv \
               g1200-cluster-equiv released-layouts g1200-bench-phases-selftest g1200-checks-selftest
CI_PARTS    := $(CI_FLOW) $(CI_TILE) $(CI_CLUSTER) $(CI_BENCH) $(CI_SELFTEST) $(CI_ECO) $(CI_REPLAY) $(CI_GRADE)

# parts that build each part's inputs
ci_needs_tile-final             := tile-place
ci_needs_tile-views             := tile-final
ci_needs_cluster-place          := tile-views
ci_needs_cluster-final          := cluster-place
ci_needs_signoff-early-tile     := tile-place
ci_needs_signoff-layout-tile    := tile-final
ci_needs_tile-equiv             := tile-final
ci_needs_tile-equiv-selftest    := tile-final
ci_needs_tile-check             := tile-final
ci_needs_signoff-layout-cluster := cluster-final
ci_needs_cluster-equiv          := cluster-final
ci_needs_cluster-equiv-selftest := cluster-final
ci_needs_cluster-check          := cluster-final
ci_needs_signoff-early-cluster  := cluster-final
ci_needs_eco-tile-final          := tile-final
ci_needs_eco-tile-equiv          := eco-tile-final
ci_needs_eco-tile-views           := eco-tile-final

# The top with ordered link replays reads the base tile's timing views and the
# ECO tile's layout. Its early check waits for its last stage, as the base
# one does, so that two makes never run one stage.
ci_needs_replay-cluster-place          := replay-designs tile-views eco-tile-views
ci_needs_replay-cluster-final          := replay-cluster-place
ci_needs_signoff-layout-cluster-replay := replay-cluster-final
ci_needs_signoff-early-cluster-replay  := replay-cluster-final
ci_needs_replay-cluster-equiv          := replay-cluster-final
ci_needs_signoff-bench-replay          := replay-designs

# The grade's parts share its patched sources and design descriptions, which
# its first part writes. Its early cluster check waits for the cluster's last
# stage, as the base one does, so that two makes never run one stage.
ci_needs_g1200-tile-place            := g1200-designs
ci_needs_g1200-tile-final            := g1200-tile-place
ci_needs_g1200-tile-views            := g1200-tile-final
ci_needs_g1200-cluster-place         := g1200-tile-views
ci_needs_g1200-cluster-final         := g1200-cluster-place
ci_needs_signoff-layout-tile-1200    := g1200-tile-final
ci_needs_signoff-layout-cluster-1200 := g1200-cluster-final
ci_needs_signoff-early-tile-1200     := g1200-tile-place
ci_needs_signoff-early-cluster-1200  := g1200-cluster-final
ci_needs_signoff-bench-1200          := g1200-designs
ci_needs_g1200-tile-equiv            := g1200-tile-final
ci_needs_g1200-cluster-equiv         := g1200-cluster-final
ci_needs_released-layouts            := tile-final cluster-final eco-tile-final
ci_needs_g1200-bench-phases-selftest := g1200-designs

# Parts use up to 4 threads each. The layout sign-off of a level is the
# longest part after its flow, so it starts at once. The short checks of each
# level run one after the other, as do the bench groups and the self-tests, so
# about 12 threads run, and 16 while both levels are checked.
ci_after_tile-equiv                    := signoff-early-tile
ci_after_tile-equiv-selftest           := tile-equiv
ci_after_tile-check                    := tile-equiv-selftest
ci_after_cluster-equiv-selftest        := cluster-equiv
ci_after_cluster-check                 := cluster-equiv-selftest
ci_after_signoff-early-cluster         := cluster-check
ci_after_signoff-bench-cluster         := signoff-bench-tile
ci_after_signoff-bench-eco             := formal-rx-request
ci_after_signoff-bench-replay          := signoff-bench-eco
ci_after_replay-cluster-equiv          := signoff-early-cluster-replay
ci_after_formal-clock-request          := checks-selftest
ci_after_formal-clock-request-selftest := formal-clock-request
ci_after_formal-ready-queue             := formal-clock-request-selftest
ci_after_formal-ready-queue-selftest    := formal-ready-queue
ci_after_formal-clock-request-eco       := formal-ready-queue-selftest
ci_after_formal-held-peak               := formal-clock-request-eco
ci_after_formal-held-peak-selftest      := formal-held-peak
ci_after_formal-combine-terms           := formal-held-peak-selftest
ci_after_formal-combine-terms-selftest  := formal-combine-terms
ci_after_formal-rx-request              := formal-combine-terms-selftest
ci_after_signoff-bench-1200             := signoff-bench-cluster
ci_after_g1200-bench-phases-selftest    := signoff-bench-1200
ci_after_g1200-checks-selftest          := checks-selftest
ci_after_g1200-tile-equiv               := signoff-early-tile-1200
ci_after_g1200-cluster-equiv            := signoff-early-cluster-1200

$(foreach part,$(CI_PARTS),\
  $(eval ci-part-$(part): $(addprefix ci-part-,$(ci_needs_$(part)) $(ci_after_$(part)))))

.PHONY: ci $(CI_PARTS:%=ci-part-%)

# The part's make runs one job at a time, as it would alone, and may warn that
# it left the jobserver. Its outcome and time go to build/ci/PART.status.
$(CI_PARTS:%=ci-part-%): ci-part-%:
	@failed=; for need in $(ci_needs_$*); do \
	  [ "$$(cut -d' ' -f1 $(CI_OUT)/$$need.status 2>/dev/null)" = passed ] || failed="$$failed $$need"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo not-run > $(CI_OUT)/$*.status; \
	  echo "ci: $* not run, since$$failed did not pass"; exit 0; \
	fi; \
	start=$$(date +%s); \
	$(MAKE) -j1 --no-print-directory $* SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) > $(CI_OUT)/$*.log 2>&1; \
	result=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$result -eq 0 ]; then outcome=passed; else outcome=failed; fi; \
	echo "$$outcome $$seconds" > $(CI_OUT)/$*.status; \
	if [ $$result -eq 0 ]; then \
	  printf 'ci: %-31s passed %6d s\n' $* $$seconds; \
	else \
	  printf 'ci: %-31s FAILED %6d s, end of %s:\n%s\n' $* $$seconds $(CI_OUT)/$*.log \
	    "$$(tail -n 30 $(CI_OUT)/$*.log | sed 's/^/    /')"; \
	fi

# Only a passed status counts, so a part that left none fails CI.
ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	$(MAKE) -k -j $(words $(CI_PARTS)) --no-print-directory $(CI_PARTS:%=ci-part-%); \
	echo "ci: $(words $(CI_PARTS)) parts in $$(( $$(date +%s) - start )) s, logs in $(CI_OUT)"; \
	failed=0; for part in $(CI_PARTS); do \
	  seconds=; read outcome seconds 2>/dev/null < $(CI_OUT)/$$part.status || outcome=missing; \
	  printf 'ci:   %-31s %-7s %6s s\n' $$part $$outcome "$${seconds:--}"; \
	  [ "$$outcome" = passed ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: FAIL, $$failed of $(words $(CI_PARTS)) parts did not pass"; exit 1; fi; \
	echo "ci: PASS, every part passed"

test: ci

# ------------------------------------------------------------------------------
# Full sign-off of both levels, outside CI
# ------------------------------------------------------------------------------
# Every part runs, so one miss does not hide the others; the drop map is drawn
# from the cluster's drop analysis at 1.25 times its peak load. The grade's
# layouts are built beside the released ones, and the project checks of the
# three sets of layouts run beside the sign-off runs at a lower priority. The
# sign-off runs go one at a time, and the logs of the other parts are shown
# once they end.
SIGNOFF_CHECKS_LOG := $(SIGNOFF_OUT)/project_checks
GRADE_LAYOUTS      := $(GRADE)-tile-final $(GRADE)-tile-views $(GRADE)-cluster-final $(GRADE)-cluster-views \
                      $(GRADE)-designs $(GRADE)-sram-views

signoff:
	@status=0; rm -rf $(SIGNOFF_CHECKS_LOG); mkdir -p $(SIGNOFF_CHECKS_LOG); \
	( $(MAKE) --no-print-directory $(GRADE_LAYOUTS) > $(SIGNOFF_CHECKS_LOG)/grade_layouts.log 2>&1; \
	  echo $$? > $(SIGNOFF_CHECKS_LOG)/grade_layouts.status ) & grade=$$!; \
	$(MAKE) --no-print-directory tile-final tile-views cluster-final cluster-views eco-tile-final eco-tile-views \
	  eco-abstract eco-designs replay replay-cluster-views || status=1; \
	( nice -n 10 $(MAKE) --no-print-directory checks > $(SIGNOFF_CHECKS_LOG)/release_1.0.log 2>&1; \
	  echo $$? > $(SIGNOFF_CHECKS_LOG)/release_1.0.status; \
	  nice -n 10 $(MAKE) --no-print-directory replay-checks > $(SIGNOFF_CHECKS_LOG)/link_replay.log 2>&1; \
	  echo $$? > $(SIGNOFF_CHECKS_LOG)/link_replay.status; \
	  while [ ! -f $(SIGNOFF_CHECKS_LOG)/grade_layouts.status ]; do sleep 30; done; \
	  nice -n 10 $(MAKE) --no-print-directory $(GRADE)-checks > $(SIGNOFF_CHECKS_LOG)/release_1.2.log 2>&1; \
	  echo $$? > $(SIGNOFF_CHECKS_LOG)/release_1.2.status ) & checks=$$!; \
	$(SIGNOFF) run signoff/gpc_tile.toml || status=1; \
	$(SIGNOFF) run signoff/gpc_cluster.toml || status=1; \
	python3 flow/checks/drop_map.py $(SIGNOFF_OUT)/gpc_cluster/ir > $(SIGNOFF_OUT)/gpc_cluster_drop_map.txt \
	  && cat $(SIGNOFF_OUT)/gpc_cluster_drop_map.txt || status=1; \
	$(SIGNOFF) run signoff/gpc_tile_held_peak.toml || status=1; \
	$(SIGNOFF) run signoff/gpc_cluster_$(REPLAY).toml || status=1; \
	python3 flow/checks/drop_map.py $(SIGNOFF_OUT)/gpc_cluster_$(REPLAY)/ir > $(SIGNOFF_OUT)/gpc_cluster_$(REPLAY)_drop_map.txt \
	  && cat $(SIGNOFF_OUT)/gpc_cluster_$(REPLAY)_drop_map.txt || status=1; \
	wait $$grade; \
	echo "layouts of the 1200 MHz grade:"; cat $(SIGNOFF_CHECKS_LOG)/grade_layouts.log; \
	test "$$(cat $(SIGNOFF_CHECKS_LOG)/grade_layouts.status 2>/dev/null)" = 0 || status=1; \
	$(SIGNOFF) run signoff/gpc_tile_1200.toml || status=1; \
	$(SIGNOFF) run signoff/gpc_cluster_1200.toml || status=1; \
	python3 flow/checks/drop_map.py $(SIGNOFF_OUT)/gpc_cluster_1200/ir > $(SIGNOFF_OUT)/gpc_cluster_1200_drop_map.txt \
	  && cat $(SIGNOFF_OUT)/gpc_cluster_1200_drop_map.txt || status=1; \
	wait $$checks; \
	for layouts in release_1.0 link_replay release_1.2; do \
	  echo "project checks of $$layouts:"; \
	  cat $(SIGNOFF_CHECKS_LOG)/$$layouts.log; \
	  test "$$(cat $(SIGNOFF_CHECKS_LOG)/$$layouts.status 2>/dev/null)" = 0 || status=1; \
	done; \
	exit $$status
