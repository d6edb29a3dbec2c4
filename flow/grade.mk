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
GRADE_TILE_VARS  = TILE_DIR=$(GRADE_TILE_DIR) TILE_SDC=$(GRADE_TILE_SDC) \
                   TILE_RTL="$(addprefix $(GRADE_SRC)/,$(TILE_RTL))"
GRADE_TILE_STAGES := synth floorplan place cts route eco final views check

.PHONY: $(GRADE_TILE_STAGES:%=$(GRADE)-tile-%)
$(GRADE_TILE_STAGES:%=$(GRADE)-tile-%): $(GRADE)-tile-%: $(GRADE_SRC)/.patched
	@$(MAKE) --no-print-directory tile-$* $(GRADE_TILE_VARS)
