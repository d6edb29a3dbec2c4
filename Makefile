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
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-bench signoff-early signoff-layout floorplan-checks ci-flow ci test signoff
signoff-bench:
	$(SIGNOFF) run signoff/gpc_tile.toml --only $(CI_BENCH_CHECKS) -j 8 --out $(SIGNOFF_OUT)/ci_tile_bench
	$(SIGNOFF) run signoff/gpc_cluster.toml --only $(CI_BENCH_CHECKS) -j 8 --out $(SIGNOFF_OUT)/ci_cluster_bench

signoff-early: tile-place cluster-place
	$(SIGNOFF) run signoff/gpc_tile.toml --early $(TILE_DIR)/4_place.def --out $(SIGNOFF_OUT)/ci_tile_early
	$(SIGNOFF) run signoff/gpc_cluster.toml --early $(CLUSTER_DIR)/4_place.def --out $(SIGNOFF_OUT)/ci_cluster_early

floorplan-checks: tile-check cluster-check

ci-flow: tile-final tile-views cluster-final

# the routed layouts: constraints, macros, supplies, routing and slack
CI_LAYOUT_CHECKS ?= lock,sdc,constrained,exceptions,macros,grid,routing,slack

signoff-layout: ci-flow
	$(SIGNOFF) run signoff/gpc_tile.toml --only $(CI_LAYOUT_CHECKS) -j 8 --out $(SIGNOFF_OUT)/ci_tile_layout
	$(SIGNOFF) run signoff/gpc_cluster.toml --only $(CI_LAYOUT_CHECKS) -j 8 --out $(SIGNOFF_OUT)/ci_cluster_layout

# the README's test command
ci: checks-selftest formal-clock-request formal-clock-request-selftest signoff-bench ci-flow floorplan-checks \
    signoff-early signoff-layout equiv equiv-selftest

test: ci

# ------------------------------------------------------------------------------
# Full sign-off of both levels, outside CI
# ------------------------------------------------------------------------------
# Every part runs, so one miss does not hide the others; the drop map is drawn
# from the cluster's drop analysis at 1.25 times its peak load.
signoff: tile-final tile-views cluster-final cluster-views
	@status=0; \
	$(SIGNOFF) run signoff/gpc_tile.toml || status=1; \
	$(SIGNOFF) run signoff/gpc_cluster.toml || status=1; \
	python3 flow/checks/drop_map.py $(SIGNOFF_OUT)/gpc_cluster/ir > $(SIGNOFF_OUT)/gpc_cluster_drop_map.txt \
	  && cat $(SIGNOFF_OUT)/gpc_cluster_drop_map.txt || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
