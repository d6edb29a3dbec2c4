# ------------------------------------------------------------------------------
# tile.mk : tile stages from synthesis to placement
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs or settings changes. Each
# stage has a sum file that holds the hashes of its inputs; the file is
# rewritten only when they differ, so its date moves only then.

ifndef SYNTH
include tools/tools.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC  ?= /opt/signoff/sdc.tcl

TILE_TOP     := gpc_tile
TILE_DIR     := build/tile
TILE_SDC     := constraints/gpc_tile.sdc
TILE_VT      := LVT RVT SLVT

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The file list comes from the design description when there is one, else it
# is every RTL file but those of the cluster top, the package first.
TILE_JSON    := designs/$(TILE_TOP).json
TILE_CLUSTER := gpc_cluster gpc_ring_stop gpc_link gpc_reg_block gpc_reset_ctrl \
                gpc_vs_ram gpc_mq_ram
ifneq ($(wildcard $(TILE_JSON)),)
TILE_RTL     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))
else
TILE_RTL     := rtl/gpc_pkg.sv $(filter-out rtl/gpc_pkg.sv $(TILE_CLUSTER:%=rtl/%.sv),$(sort $(wildcard rtl/*.sv)))
endif

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
tile_tag      = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
TILE_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call tile_tag,$(vt))_1x_220121a.lef)
TILE_LIBS    := $(foreach vt,$(TILE_VT),\
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
TILE_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Cells that layout may not add: small cells with crowded pins, flops
# without a scan twin, and flops of the other thresholds.
TILE_DONT_USE := *x1p*_ASAP7_* *xp*_ASAP7_* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* \
                 $(foreach vt,$(wordlist 2,9,$(TILE_VT)),DFF*_ASAP7_75t_$(call tile_tag,$(vt)) \
                   SDF*_ASAP7_75t_$(call tile_tag,$(vt)))

TILE_NETLIST := $(TILE_DIR)/synth/$(TILE_TOP).v
TILE_ENV      = TILE_TOP=$(TILE_TOP) TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) \
                TILE_NETLIST=$(TILE_NETLIST) TILE_VT="$(TILE_VT)" \
                TILE_LEFS="$(TILE_LEFS)" TILE_LIBS="$(TILE_LIBS)" \
                TILE_SRAM_LEFS="$(TILE_SRAM_LEFS)" TILE_DONT_USE="$(TILE_DONT_USE)" \
                PLATFORM_DIR=$(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Sums
# ------------------------------------------------------------------------------
# $(call tile_sum,FILE,INPUTS,SETTINGS)
define tile_sum
$(1): $(2) tile-always
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SDC) $(SIGNOFF_SDC) tools/synth.tcl
TILE_FP_INPUTS    := $(TILE_NETLIST) flow/tile/floorplan.tcl flow/tile/pdn.tcl \
                     flow/tile/scan_swap.tcl $(TILE_SRAM_LEFS)
TILE_PLACE_INPUTS := $(TILE_DIR)/3_scan.odb $(TILE_SDC) $(SIGNOFF_SDC) \
                     flow/tile/place.tcl flow/tile/scan_stitch.tcl

$(eval $(call tile_sum,$(TILE_DIR)/synth.sum,$(TILE_SYNTH_INPUTS),$(SYNTH) $(SYNTH_VERSION) $(TILE_VT)))
$(eval $(call tile_sum,$(TILE_DIR)/floorplan.sum,$(TILE_FP_INPUTS),$(PNR) $(PNR_VERSION) $(TILE_ENV)))
$(eval $(call tile_sum,$(TILE_DIR)/place.sum,$(TILE_PLACE_INPUTS),$(PNR) $(PNR_VERSION) $(TILE_ENV)))

.PHONY: tile-always tile-synth tile-floorplan tile-place tile-check

# $(call tile_run,COMMAND,LOG): a failed step shows the end of its log
tile_run = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_DIR)/3_scan.odb
tile-place: $(TILE_DIR)/4_place.odb

$(TILE_NETLIST): $(TILE_DIR)/synth.sum
	@mkdir -p $(TILE_DIR)/logs
	@echo "tile: synthesis"
	@$(call tile_run,$(SYNTH) TOP=$(TILE_TOP) FILES="$(TILE_RTL)" SDC=$(TILE_SDC) \
	  OUT=$(TILE_DIR)/synth VT="$(TILE_VT)",$(TILE_DIR)/logs/synth.log)

$(TILE_DIR)/3_scan.odb: $(TILE_DIR)/floorplan.sum
	@mkdir -p $(TILE_DIR)/logs
	@echo "tile: floorplan, power grid and scan flops"
	@$(call tile_run,$(TILE_ENV) $(PNR) flow/tile/floorplan.tcl,$(TILE_DIR)/logs/1_floorplan.log)
	@$(call tile_run,$(TILE_ENV) $(PNR) flow/tile/pdn.tcl,$(TILE_DIR)/logs/2_pdn.log)
	@$(call tile_run,$(TILE_ENV) $(PNR) flow/tile/scan_swap.tcl,$(TILE_DIR)/logs/3_scan.log)

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/place.sum
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	@echo "tile: placement"
	@$(call tile_run,$(TILE_ENV) $(PNR) flow/tile/place.tcl,$(TILE_DIR)/logs/4_place.log)

tile-check: $(TILE_DIR)/4_place.odb
	@CHECK_LEVEL=tile CHECK_DB=$(TILE_DIR)/4_place.odb $(PNR) flow/check_floorplan.tcl
