# ------------------------------------------------------------------------------
# tile.mk : tile stages from synthesis to GDS, and the tile's views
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
TILE_GROWTH  ?=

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
                TILE_NETLIST=$(TILE_NETLIST) TILE_VT="$(TILE_VT)" $(if $(TILE_GROWTH),TILE_GROWTH=$(TILE_GROWTH)) \
                TILE_LEFS="$(TILE_LEFS)" TILE_LIBS="$(TILE_LIBS)" \
                TILE_SRAM_LEFS="$(TILE_SRAM_LEFS)" TILE_DONT_USE="$(TILE_DONT_USE)" \
                PLATFORM_DIR=$(PLATFORM_DIR)

# Stages from the tree on load the FF corner beside SS, and the views load each
# corner alone.
TILE_LIBS_TT  := $(subst _SS_,_TT_,$(TILE_LIBS))
TILE_LIBS_FF  := $(subst _SS_,_FF_,$(TILE_LIBS))
TILE_RCX      := $(PLATFORM_DIR)/rcx_patterns.rules
TILE_LATE_ENV  = $(TILE_ENV) TILE_LIBS_SS="$(TILE_LIBS)" TILE_LIBS_TT="$(TILE_LIBS_TT)" \
                 TILE_LIBS_FF="$(TILE_LIBS_FF)" TILE_RCX=$(TILE_RCX)

# ------------------------------------------------------------------------------
# Sums
# ------------------------------------------------------------------------------
# $(call tile_sum,FILE,INPUTS,SETTINGS)
# Each make writes the new sums to a temporary file of its own, so makes that
# run side by side never compare a half-written one.
define tile_sum
$(1): $(2) tile-always
	@mkdir -p $$(@D)
	@sum=$$$$(mktemp $$@.XXXXXX) && { echo '$(3)'; sha256sum $(2); } > $$$$sum || exit 1; \
	if cmp -s $$$$sum $$@; then rm -f $$$$sum; else mv -f $$$$sum $$@; fi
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

# the placed database, and the chains as stitched again after the tree
tile-check: $(TILE_DIR)/4_place.odb $(TILE_DIR)/5_cts.odb
	@CHECK_LEVEL=tile CHECK_DB=$(TILE_DIR)/4_place.odb $(PNR) flow/check_floorplan.tcl
	@CHECK_LEVEL=tile CHECK_STAGE=tree CHECK_DB=$(TILE_DIR)/5_cts.odb $(PNR) flow/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Clock tree to GDS
# ------------------------------------------------------------------------------
TILE_LATE_TCL     := $(TILE_SDC) $(SIGNOFF_SDC) flow/tile/report.tcl
TILE_CTS_INPUTS   := $(TILE_DIR)/4_place.odb flow/tile/cts.tcl flow/scan_restitch.tcl $(TILE_LATE_TCL)
TILE_ROUTE_INPUTS := $(TILE_DIR)/5_cts.odb flow/tile/route.tcl $(TILE_LATE_TCL)
TILE_ECO_INPUTS   := $(TILE_DIR)/6_route.odb $(TILE_DIR)/6_route.spef flow/tile/eco.tcl $(TILE_LATE_TCL)
TILE_FINAL_INPUTS := $(TILE_DIR)/7_eco.odb flow/tile/final.tcl $(TILE_LATE_TCL)

$(eval $(call tile_sum,$(TILE_DIR)/cts.sum,$(TILE_CTS_INPUTS),$(PNR) $(PNR_VERSION) $(TILE_LATE_ENV)))
$(eval $(call tile_sum,$(TILE_DIR)/route.sum,$(TILE_ROUTE_INPUTS),$(PNR) $(PNR_VERSION) $(TILE_LATE_ENV)))
$(eval $(call tile_sum,$(TILE_DIR)/eco.sum,$(TILE_ECO_INPUTS),$(PNR) $(PNR_VERSION) $(TILE_LATE_ENV)))
$(eval $(call tile_sum,$(TILE_DIR)/final.sum,$(TILE_FINAL_INPUTS),$(PNR) $(PNR_VERSION) $(TILE_LATE_ENV)))

.PHONY: tile-cts tile-route tile-eco tile-final tile-views

tile-cts: $(TILE_DIR)/5_cts.odb
tile-route: $(TILE_DIR)/6_route.odb
tile-eco: $(TILE_DIR)/7_eco.odb
tile-final: $(TILE_DIR)/final.gds $(TILE_DIR)/final.png

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/cts.sum
	@echo "tile: clock tree and repair"
	@$(call tile_run,$(TILE_LATE_ENV) $(PNR) flow/tile/cts.tcl,$(TILE_DIR)/logs/5_cts.log)

$(TILE_DIR)/6_route.odb: $(TILE_DIR)/route.sum
	@echo "tile: routing and fill"
	@$(call tile_run,$(TILE_LATE_ENV) $(PNR) flow/tile/route.tcl,$(TILE_DIR)/logs/6_route.log)

$(TILE_DIR)/7_eco.odb: $(TILE_DIR)/eco.sum
	@echo "tile: timing ECO"
	@$(call tile_run,$(TILE_LATE_ENV) $(PNR) flow/tile/eco.tcl,$(TILE_DIR)/logs/7_eco.log)

$(TILE_DIR)/final.odb: $(TILE_DIR)/final.sum
	@echo "tile: final layout, netlist and parasitics"
	@$(call tile_run,$(TILE_LATE_ENV) $(PNR) flow/tile/final.tcl,$(TILE_DIR)/logs/8_final.log)

# A stage writes its DEF and parasitics beside its database, and make keeps
# them, though it knows them only through this rule.
$(TILE_DIR)/%.def $(TILE_DIR)/%.spef: $(TILE_DIR)/%.odb ;
.PRECIOUS: $(TILE_DIR)/%.def $(TILE_DIR)/%.spef $(TILE_DIR)/%.gds

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------
# The cells' own layouts are merged into the DEF, as instances.
TILE_CELL_GDS := $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call tile_tag,$(vt))_220121a.gds)

$(TILE_DIR)/%.gds: $(TILE_DIR)/%.def flow/tile/stream.py
	@echo "tile: GDS of $*"
	@$(call tile_run,klayout -zz -r flow/tile/stream.py -rd layout_def=$< -rd layout_gds=$@ \
	  -rd top=$(TILE_TOP) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TILE_LEFS)" \
	  -rd layouts="$(TILE_CELL_GDS)",$(TILE_DIR)/logs/$*_gds.log)

# The picture comes from the DEF, since OpenROAD cannot read the router's
# database.
$(TILE_DIR)/%.png: $(TILE_DIR)/%.def flow/tile/image.tcl
	@$(call tile_run,TILE_LEFS="$(TILE_LEFS)" TILE_IMAGE_DEF=$< TILE_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/tile/image.tcl,$(TILE_DIR)/logs/$*_image.log)

# ------------------------------------------------------------------------------
# Views for the cluster and for hand-off
# ------------------------------------------------------------------------------
# The views follow the last stage that exists: the final layout once the tile
# is routed, the placed one before. TILE_VIEW_STAGE names another stage, and
# a stage that is out of date is run again first.
TILE_VIEWS      := $(TILE_DIR)/views
TILE_VIEW_STAGE ?= $(if $(wildcard $(TILE_DIR)/final.odb),final,4_place)
TILE_VIEW_ENV    = $(TILE_LATE_ENV) TILE_VIEWS=$(TILE_VIEWS) TILE_VIEW_STAGE=$(TILE_VIEW_STAGE)
TILE_VIEW_INPUTS = $(TILE_DIR)/$(TILE_VIEW_STAGE).odb flow/tile/views.tcl $(TILE_SDC) $(SIGNOFF_SDC)
TILE_VIEW_FILES  = $(addprefix $(TILE_VIEWS)/$(TILE_TOP),.gds .lef .v _SS.lib _TT.lib _FF.lib _clock.txt \
                     _func.sdc _shift.sdc)

$(eval $(call tile_sum,$(TILE_VIEWS)/views.sum,$(TILE_VIEW_INPUTS),$(PNR) $(PNR_VERSION) $(TILE_VIEW_ENV)))

tile-views: $(TILE_VIEWS)/$(TILE_TOP).manifest

# The abstract and the netlist come from one session, each corner's timing view
# and each mode's constraints from a session of their own. The GDS is copied
# only when it differs, since the cluster's GDS follows its date.
$(TILE_VIEWS)/$(TILE_TOP).lef: $(TILE_VIEWS)/views.sum $(TILE_DIR)/$(TILE_VIEW_STAGE).gds
	@echo "tile: views of $(TILE_VIEW_STAGE)"
	@for session in abstract SS TT FF func shift; do \
	  log=$(TILE_DIR)/logs/views_$$session.log; \
	  $(TILE_VIEW_ENV) TILE_VIEW_SESSION=$$session $(PNR) flow/tile/views.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; rm -f $@; exit 1; }; \
	done
	@cmp -s $(TILE_DIR)/$(TILE_VIEW_STAGE).gds $(TILE_VIEWS)/$(TILE_TOP).gds \
	  || cp $(TILE_DIR)/$(TILE_VIEW_STAGE).gds $(TILE_VIEWS)/$(TILE_TOP).gds
	@rm -f $(TILE_VIEWS)/$(TILE_TOP)_*.spef
	@spef=$(TILE_DIR)/$(TILE_VIEW_STAGE).spef; \
	if [ -f $$spef ]; then for corner in SS TT FF; do \
	  { echo "// $(TILE_TOP)_$$corner.spef : parasitics of the $(TILE_VIEW_STAGE) layout for the $$corner corner"; \
	    echo "// The kit has one set of extraction rules, so the SS, TT and FF files hold the same extraction."; \
	    cat $$spef; } > $(TILE_VIEWS)/$(TILE_TOP)_$$corner.spef; \
	done; fi

# The manifest names the run, the commit of the checkout and the layout that the
# views come from, with a checksum of each view. The run is named once, as in
# make tile-views TILE_RUN=T6, and stays with the views of that layout.
TILE_RUN ?=
$(eval $(call tile_sum,$(TILE_VIEWS)/run.sum,flow/views_manifest.py,$(TILE_RUN)))

$(TILE_VIEWS)/$(TILE_TOP).manifest: $(TILE_VIEWS)/$(TILE_TOP).lef $(if $(TILE_RUN),$(TILE_VIEWS)/run.sum)
	@python3 flow/views_manifest.py --level $(TILE_TOP) --run "$(TILE_RUN)" \
	  --layout $(TILE_DIR)/$(TILE_VIEW_STAGE).odb --out $@ \
	  $(TILE_VIEW_FILES) $$(ls $(TILE_VIEWS)/$(TILE_TOP)_*.spef 2>/dev/null)
