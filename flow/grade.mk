# ------------------------------------------------------------------------------
# grade.mk : the 1200 MHz grade of the tile and the cluster
# ------------------------------------------------------------------------------
# The grade is the base flow run again with its own constraints, sources and
# build folder. Each of its levels is made by a make of its own, whose command
# line overrides the base flow's settings, so the base settings stay as they
# are.

GRADE         := g1200
GRADE_ROOT    := build/$(GRADE)
GRADE_SRC     := $(GRADE_ROOT)/src
GRADE_PATCHES := $(sort $(wildcard eco/held_peak/*.patch)) $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_FROZEN  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/cells/*.sv model/*.sv))

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Release 1.1's RTL, bench and model, then the grade's own patches.
$(eval $(call tile_sum,$(GRADE_ROOT)/src.sum,$(GRADE_FROZEN) $(GRADE_PATCHES),$(GRADE_PATCHES)))

.PHONY: $(GRADE)-src
$(GRADE)-src: $(GRADE_SRC)/.patched

$(GRADE_SRC)/.patched: $(GRADE_ROOT)/src.sum
	@echo "$(GRADE): patched copy of the RTL, model and testbench"
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r rtl tb model $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -s -p1 -d $(GRADE_SRC) < $$patch || { echo "$(GRADE): $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
GRADE_TILE_DIR  := $(GRADE_ROOT)/tile
GRADE_TILE_SDC  := constraints/gpc_tile_1200.sdc

# Routed cells and taps over the scan netlist's area were 1.137 in run GT3
# (6,604.9 um2 for 5,808.9 um2 on release 1.0's core, 68.5%), and 1.129 on
# the next pair of rows up (67.3%). The factor is the largest that keeps
# release 1.0's 147 pairs of rows, and the width makes up the rest.
GRADE_TILE_GROWTH := 1.134
GRADE_TILE_VARS  = TILE_DIR=$(GRADE_TILE_DIR) TILE_SDC=$(GRADE_TILE_SDC) TILE_GROWTH=$(GRADE_TILE_GROWTH) \
                   TILE_RTL="$(addprefix $(GRADE_SRC)/,$(TILE_RTL))"
GRADE_TILE_STAGES := synth floorplan place cts route eco final views check

.PHONY: $(GRADE_TILE_STAGES:%=$(GRADE)-tile-%)
$(GRADE_TILE_STAGES:%=$(GRADE)-tile-%): $(GRADE)-tile-%: $(GRADE_SRC)/.patched
	@$(MAKE) --no-print-directory tile-$* $(GRADE_TILE_VARS)

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
# The top reads the grade tile's views, which the tile's settings locate.
GRADE_CLUSTER_DIR  := $(GRADE_ROOT)/cluster
GRADE_CLUSTER_SDC  := constraints/gpc_cluster_1200.sdc
GRADE_CLUSTER_VARS  = $(GRADE_TILE_VARS) CLUSTER_DIR=$(GRADE_CLUSTER_DIR) CLUSTER_SDC=$(GRADE_CLUSTER_SDC) \
                      CLUSTER_BUMPS_COPY=signoff/gpc_cluster_1200.bumps.toml \
                      CLUSTER_RTL="$(addprefix $(GRADE_SRC)/,$(CLUSTER_RTL))"
GRADE_CLUSTER_STAGES := synth floorplan place cts route eco final views check

.PHONY: $(GRADE_CLUSTER_STAGES:%=$(GRADE)-cluster-%)
$(GRADE_CLUSTER_STAGES:%=$(GRADE)-cluster-%): $(GRADE)-cluster-%: $(GRADE_SRC)/.patched
	@$(MAKE) --no-print-directory cluster-$* $(GRADE_CLUSTER_VARS)

# ------------------------------------------------------------------------------
# Design descriptions and planted faults, for sign-off
# ------------------------------------------------------------------------------
# The bench runs at the grade's period. Release 1.1's held-peak faults are
# planted in the grade's copy of the sources, so their paths are moved there.
GRADE_PERIOD_NS := 0.833
GRADE_DESIGNS   := $(GRADE_ROOT)/designs/$(TILE_TOP).json $(GRADE_ROOT)/designs/gpc_cluster.json
GRADE_FAULTS    := $(patsubst eco/held_peak/faults/%,$(GRADE_ROOT)/faults/%,$(wildcard eco/held_peak/faults/*.patch))

.PHONY: $(GRADE)-designs
$(GRADE)-designs: $(GRADE_DESIGNS) $(GRADE_FAULTS) $(GRADE_SRC)/.patched

$(GRADE_ROOT)/designs/%.json: designs/%.json flow/eco/design.py flow/grade.mk
	@mkdir -p $(@D)
	@python3 flow/eco/design.py --base $< --src $(GRADE_SRC) --period-ns $(GRADE_PERIOD_NS) \
	  --sdc constraints/$*_1200.sdc --out $@

$(GRADE_ROOT)/faults/%.patch: eco/held_peak/faults/%.patch flow/grade.mk
	@mkdir -p $(@D)
	@sed 's|build/eco/held_peak/src/|$(GRADE_SRC)/|g' $< > $@

# ------------------------------------------------------------------------------
# Released layouts
# ------------------------------------------------------------------------------
# The grade leaves the base flow's results as released: with the base settings
# the flow gives release 1.0's tile and cluster and release 1.1's ECO tile
# byte for byte. The sums were written by 'make released-sums' from a clean
# build of release 1.1 (commit d511a1a).
RELEASED_SUMS   := flow/released_layouts.sha256
RELEASED_LAYOUT := $(addprefix $(TILE_DIR)/final,.def .v .spef) \
                   $(addprefix $(CLUSTER_DIR)/final,.def .v .spef) \
                   $(addprefix $(ECO_TILE)/final,.def .v .spef)

.PHONY: released-layouts released-sums
released-layouts: $(TILE_DIR)/final.odb $(CLUSTER_DIR)/final.odb $(ECO_TILE)/final.odb
	@grep -v '^#' $(RELEASED_SUMS) | sha256sum --check --strict \
	  && echo "released layouts: $(words $(RELEASED_LAYOUT)) files equal to the released ones"

released-sums:
	@{ echo "# Layouts of release 1.0 (T10, C24) and release 1.1's ECO tile (E4): DEF, netlist"; \
	   echo "# and parasitics. Written by 'make released-sums' from a clean build of release 1.1."; \
	   sha256sum $(RELEASED_LAYOUT); } > $(RELEASED_SUMS)

# ------------------------------------------------------------------------------
# Equivalence of the grade's netlists with its RTL
# ------------------------------------------------------------------------------
GRADE_EQUIV_VARS = EQUIV_DIR=$(GRADE_ROOT)/equiv \
                   TILE_EQUIV_RTL="$(addprefix $(GRADE_SRC)/,$(TILE_EQUIV_RTL))" \
                   CLUSTER_EQUIV_RTL="$(addprefix $(GRADE_SRC)/,$(CLUSTER_EQUIV_RTL))"

.PHONY: $(GRADE)-tile-equiv $(GRADE)-cluster-equiv
$(GRADE)-tile-equiv: $(GRADE_SRC)/.patched
	@$(MAKE) --no-print-directory tile-equiv $(GRADE_TILE_VARS) $(GRADE_EQUIV_VARS)

$(GRADE)-cluster-equiv: $(GRADE_SRC)/.patched
	@$(MAKE) --no-print-directory cluster-equiv $(GRADE_CLUSTER_VARS) $(GRADE_EQUIV_VARS)

# ------------------------------------------------------------------------------
# Sign-off groups of the grade
# ------------------------------------------------------------------------------
# CI runs the grade's layout, early and bench groups; coverage and mutants of
# its bench run in the full sign-off.
GRADE_BENCH_CHECKS ?= lock,design,bench
GRADE_SRAM_VIEWS   := $(addprefix $(GRADE_CLUSTER_DIR)/sram_views/,fakeram_256x64.lib fakeregfile_128x64.lib)

.PHONY: signoff-layout-tile-1200 signoff-layout-cluster-1200 signoff-early-tile-1200 \
        signoff-early-cluster-1200 signoff-bench-1200 $(GRADE)-sram-views

$(GRADE)-sram-views: $(GRADE_SRC)/.patched
	@$(MAKE) --no-print-directory $(GRADE_SRAM_VIEWS) $(GRADE_CLUSTER_VARS)

signoff-layout-tile-1200: $(GRADE)-tile-final $(GRADE)-designs
	$(SIGNOFF) run signoff/gpc_tile_1200.toml --only $(CI_LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/ci_tile_1200_layout

signoff-layout-cluster-1200: $(GRADE)-cluster-final $(GRADE)-sram-views $(GRADE)-designs
	$(SIGNOFF) run signoff/gpc_cluster_1200.toml --only $(CI_LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/ci_cluster_1200_layout

signoff-early-tile-1200: $(GRADE)-tile-place $(GRADE)-designs
	$(SIGNOFF) run signoff/gpc_tile_1200.toml --early $(GRADE_TILE_DIR)/4_place.def \
	  --out $(SIGNOFF_OUT)/ci_tile_1200_early

signoff-early-cluster-1200: $(GRADE)-cluster-place $(GRADE)-sram-views $(GRADE)-designs
	$(SIGNOFF) run signoff/gpc_cluster_1200.toml --early $(GRADE_CLUSTER_DIR)/4_place.def \
	  --out $(SIGNOFF_OUT)/ci_cluster_1200_early

signoff-bench-1200: $(GRADE)-designs
	$(SIGNOFF) run signoff/gpc_tile_1200.toml --only $(GRADE_BENCH_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/ci_bench_1200

# ------------------------------------------------------------------------------
# Threshold mix of both designs
# ------------------------------------------------------------------------------
# Cells and leakage at TT by threshold, of release 1.1's layouts and the
# grade's, each level alone and the cluster with its eight tiles.
MIX_LIBS := $(subst _SS_,_TT_,$(TILE_LIBS))
MIX_OUT  := $(GRADE_ROOT)/reports/threshold_mix.txt

.PHONY: threshold-mix
threshold-mix:
	@mkdir -p $(dir $(MIX_OUT))
	@{ python3 flow/report/threshold_mix.py --lib $(MIX_LIBS) --title "release 1.1 tile" \
	     --netlist $(ECO_TILE)/final.v && \
	   python3 flow/report/threshold_mix.py --lib $(MIX_LIBS) --title "release 1.1 cluster" \
	     --netlist $(CLUSTER_DIR)/final.v --netlist $(ECO_TILE)/final.v:8 && \
	   python3 flow/report/threshold_mix.py --lib $(MIX_LIBS) --title "grade tile" \
	     --netlist $(GRADE_TILE_DIR)/final.v && \
	   python3 flow/report/threshold_mix.py --lib $(MIX_LIBS) --title "grade cluster" \
	     --netlist $(GRADE_CLUSTER_DIR)/final.v --netlist $(GRADE_TILE_DIR)/final.v:8; } > $(MIX_OUT) \
	  && cat $(MIX_OUT)
