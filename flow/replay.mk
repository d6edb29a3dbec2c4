# ------------------------------------------------------------------------------
# replay.mk : the cluster with ordered link replays after a core reset
# ------------------------------------------------------------------------------
# Release 1.1's sources with the link replay patches on top. The change lies
# in the top alone, so the tile is release 1.1's ECO tile and the top is laid
# out again from synthesis by the base flow, in a make of its own whose
# command line points it at its own folder, sources and the ECO tile's views.

REPLAY         := link_replay
REPLAY_ROOT    := build/eco/$(REPLAY)
REPLAY_SRC     := $(REPLAY_ROOT)/src
REPLAY_PATCHES := $(sort $(wildcard eco/held_peak/*.patch)) $(sort $(wildcard eco/$(REPLAY)/*.patch))

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
$(eval $(call tile_sum,$(REPLAY_ROOT)/src.sum,$(ECO_FROZEN) $(REPLAY_PATCHES),$(REPLAY_PATCHES)))

.PHONY: replay-src
replay-src: $(REPLAY_SRC)/.patched

$(REPLAY_SRC)/.patched: $(REPLAY_ROOT)/src.sum
	@echo "replay: patched copy of the RTL, model and testbench"
	@rm -rf $(REPLAY_SRC) && mkdir -p $(REPLAY_SRC)
	@cp -r rtl tb model $(REPLAY_SRC)/
	@for patch in $(REPLAY_PATCHES); do \
	  patch -s -p1 -d $(REPLAY_SRC) < $$patch || { echo "replay: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Cluster over the ECO tile
# ------------------------------------------------------------------------------
# Synthesis, placement, the tree and repair read release 1.0's tile timing
# views. The ECO tile has the same abstract and its flops' mean insertion lies
# within 0.2 ps of release 1.0's, but its latest flop, behind the ECO's own
# clock gate, comes 19 ps later. With that view the tree builder placed its
# root 215 um from the clock pin and left the top's flops 127 ps and the tile
# pins 136 ps apart (run C27). The GDS merge and the cluster's views take the
# ECO tile's layout, netlist and typical view, and sign-off and the project
# checks time the ECO tile itself.
REPLAY_CLUSTER_DIR := $(REPLAY_ROOT)/cluster
REPLAY_TILE_VIEWS   = TILE_VIEW_V=$(ECO_TILE_VIEWS)/$(TILE_TOP).v TILE_VIEW_TT=$(ECO_TILE_VIEWS)/$(TILE_TOP)_TT.lib \
                      TILE_VIEW_GDS=$(ECO_TILE_VIEWS)/$(TILE_TOP).gds
REPLAY_CLUSTER_VARS = $(REPLAY_TILE_VIEWS) CLUSTER_DIR=$(REPLAY_CLUSTER_DIR) \
                      CLUSTER_RTL="$(addprefix $(REPLAY_SRC)/,$(CLUSTER_RTL))"
REPLAY_CLUSTER_STAGES := synth floorplan place cts route eco final views check

.PHONY: $(REPLAY_CLUSTER_STAGES:%=replay-cluster-%)
$(REPLAY_CLUSTER_STAGES:%=replay-cluster-%): replay-cluster-%: $(REPLAY_SRC)/.patched tile-views eco-tile-views
	@$(MAKE) --no-print-directory cluster-$* $(REPLAY_CLUSTER_VARS)

# ------------------------------------------------------------------------------
# Design descriptions, for sign-off
# ------------------------------------------------------------------------------
REPLAY_DESIGNS := $(REPLAY_ROOT)/designs/$(TILE_TOP).json $(REPLAY_ROOT)/designs/gpc_cluster.json

.PHONY: replay-designs
replay-designs: $(REPLAY_DESIGNS) $(REPLAY_SRC)/.patched

$(REPLAY_ROOT)/designs/%.json: designs/%.json flow/eco/design.py flow/replay.mk
	@mkdir -p $(@D)
	@python3 flow/eco/design.py --base $< --src $(REPLAY_SRC) --out $@

# ------------------------------------------------------------------------------
# Equivalence of the top's netlist with the patched RTL
# ------------------------------------------------------------------------------
REPLAY_EQUIV_VARS = EQUIV_DIR=$(REPLAY_ROOT)/equiv \
                    CLUSTER_EQUIV_RTL="$(addprefix $(REPLAY_SRC)/,$(CLUSTER_EQUIV_RTL))"

.PHONY: replay-cluster-equiv
replay-cluster-equiv: $(REPLAY_SRC)/.patched
	@$(MAKE) --no-print-directory cluster-equiv $(REPLAY_CLUSTER_VARS) $(REPLAY_EQUIV_VARS)

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
# The tile is the ECO tile; the top, its scan report and the bench are the
# new run's.
REPLAY_CHECK_VARS = TILE_FINAL_ODB=$(ECO_TILE)/final.odb TILE_FINAL_V=$(ECO_TILE)/final.v \
                    TILE_FINAL_SPEF=$(ECO_TILE)/final.spef TILE_SCAN_REPORT=$(ECO_TILE)/reports/scan_chains.txt \
                    CLUSTER_FINAL_ODB=$(REPLAY_CLUSTER_DIR)/final.odb CLUSTER_FINAL_V=$(REPLAY_CLUSTER_DIR)/final.v \
                    CLUSTER_FINAL_SPEF=$(REPLAY_CLUSTER_DIR)/final.spef \
                    CLUSTER_SCAN_REPORT=$(REPLAY_CLUSTER_DIR)/reports/scan_chains.txt \
                    CHECKS_OUT=$(REPLAY_ROOT)/checks CLUSTER_JSON=$(REPLAY_ROOT)/designs/gpc_cluster.json \
                    SRAM_MODELS="$(addprefix $(REPLAY_SRC)/,$(SRAM_MODELS))" \
                    CLOCK_GATE_MODEL=$(REPLAY_SRC)/$(CLOCK_GATE_MODEL) \
                    BENCH_FILES="$(addprefix $(REPLAY_SRC)/,$(shell cat tb/bench.f))"

.PHONY: replay-checks replay
replay-checks: replay-designs
	@$(MAKE) --no-print-directory checks $(REPLAY_CHECK_VARS)

replay: replay-cluster-final replay-cluster-views replay-designs

# ------------------------------------------------------------------------------
# Sign-off groups
# ------------------------------------------------------------------------------
REPLAY_SRAM_VIEWS := $(addprefix $(REPLAY_CLUSTER_DIR)/sram_views/,fakeram_256x64.lib fakeregfile_128x64.lib)

.PHONY: replay-sram-views signoff-layout-cluster-replay signoff-early-cluster-replay signoff-bench-replay
replay-sram-views: $(REPLAY_SRC)/.patched
	@$(MAKE) --no-print-directory $(REPLAY_SRAM_VIEWS) $(REPLAY_CLUSTER_VARS)

signoff-layout-cluster-replay: replay-cluster-final replay-sram-views replay-designs
	$(SIGNOFF) run signoff/gpc_cluster_$(REPLAY).toml --only $(CI_LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/ci_cluster_replay_layout

signoff-early-cluster-replay: replay-cluster-place replay-sram-views replay-designs
	$(SIGNOFF) run signoff/gpc_cluster_$(REPLAY).toml --early $(REPLAY_CLUSTER_DIR)/4_place.def \
	  --out $(SIGNOFF_OUT)/ci_cluster_replay_early

signoff-bench-replay: replay-designs
	$(SIGNOFF) run signoff/gpc_cluster_$(REPLAY).toml --only $(CI_BENCH_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/ci_bench_replay
