# ------------------------------------------------------------------------------
# cluster.mk : cluster stages from synthesis to placement
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs or settings changes: each
# stage has a sum file of their hashes, rewritten only when they differ.

ifndef SYNTH
include tools/tools.mk
endif

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC     ?= /opt/signoff/sdc.tcl

CLUSTER_TOP     := gpc_cluster
CLUSTER_DIR     := build/cluster
CLUSTER_SDC     := constraints/gpc_cluster.sdc
CLUSTER_VT      := LVT RVT SLVT
CLUSTER_BUMPS_COPY ?=

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------
# The tile is a hardened block here. The cluster reads these views of the
# placed and routed tile from TILE_VIEWS:
#   gpc_tile.lef      abstract with every layer from M1 to M6 blocked over the
#                     tile (write_abstract_lef -bloat_occupied_layers), supply
#                     pins on M6 and all signal pins on the south edge; the
#                     pins of the vs and mq groups on M5 only, since the SRAM
#                     row abuts that edge and blocks M1 to M4 below it
#   gpc_tile_SS.lib   timing views at SS, TT and FF, each written in a session
#   gpc_tile_TT.lib   of its own with one corner loaded, from the tile SDC with
#   gpc_tile_FF.lib   SDC_DRIVERS=0, after the tile's clock tree
#   gpc_tile.v        netlist, for flat timing and sign-off of the hierarchy
#   gpc_tile.gds      layout, for the merge
# Synthesis, floorplan and placement read the LEF and the SS view.
TILE_VIEWS      ?= build/tile/views
TILE_VIEW_LEF   ?= $(TILE_VIEWS)/gpc_tile.lef
TILE_VIEW_SS    ?= $(TILE_VIEWS)/gpc_tile_SS.lib
TILE_VIEW_TT    ?= $(TILE_VIEWS)/gpc_tile_TT.lib
TILE_VIEW_FF    ?= $(TILE_VIEWS)/gpc_tile_FF.lib
TILE_VIEW_V     ?= $(TILE_VIEWS)/gpc_tile.v
TILE_VIEW_GDS   ?= $(TILE_VIEWS)/gpc_tile.gds

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The top's own modules, with the tile as a black box behind its Liberty view.
CLUSTER_JSON    := designs/$(CLUSTER_TOP).json
CLUSTER_OWN     := gpc_pkg gpc_clock_gate gpc_sync gpc_tile gpc_vs_ram gpc_mq_ram \
                   gpc_reset_ctrl gpc_ring_stop gpc_link gpc_reg_block gpc_cluster
ifneq ($(wildcard $(CLUSTER_JSON)),)
CLUSTER_ALL     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_JSON))
else
CLUSTER_ALL     := $(CLUSTER_OWN:%=rtl/%.sv)
endif
CLUSTER_RTL     := $(filter $(CLUSTER_OWN:%=rtl/%.sv),$(CLUSTER_ALL))

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
cluster_tag      = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
CLUSTER_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(CLUSTER_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call cluster_tag,$(vt))_1x_220121a.lef)
CLUSTER_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CLUSTER_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
CLUSTER_MACRO_LEFS = $(CLUSTER_SRAM_LEFS) $(TILE_VIEW_LEF)
CLUSTER_CELL_LIBS := $(foreach vt,$(CLUSTER_VT),\
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CLUSTER_MACRO_LIBS = $(CLUSTER_SRAM_LIBS) $(TILE_VIEW_SS)
CLUSTER_LIBS       = $(CLUSTER_CELL_LIBS) $(CLUSTER_MACRO_LIBS)

# Stages from the tree on load the FF corner beside SS. The SRAMs have a
# typical view only, which serves both.
CLUSTER_LIBS_SS    = $(CLUSTER_CELL_LIBS) $(CLUSTER_SRAM_LIBS) $(TILE_VIEW_SS)
CLUSTER_LIBS_FF    = $(subst _SS_,_FF_,$(CLUSTER_CELL_LIBS)) $(CLUSTER_SRAM_LIBS) $(TILE_VIEW_FF)
CLUSTER_RCX       := $(PLATFORM_DIR)/rcx_patterns.rules
TILE_VIEW_CLOCK   ?= $(TILE_VIEWS)/gpc_tile_clock.txt

# Cells that layout may not add: small cells with crowded pins, scan flops
# and clock gates, which only synthesis and the scan steps place.
CLUSTER_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

CLUSTER_NETLIST := $(CLUSTER_DIR)/synth/$(CLUSTER_TOP).v
CLUSTER_ENV      = CLUSTER_DIR=$(CLUSTER_DIR) CLUSTER_SDC=$(CLUSTER_SDC) $(if $(CLUSTER_BUMPS_COPY),CLUSTER_BUMPS_COPY=$(CLUSTER_BUMPS_COPY)) \
                   CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_VT="$(CLUSTER_VT)" \
                   CLUSTER_LEFS="$(CLUSTER_LEFS)" CLUSTER_MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" \
                   CLUSTER_LIBS="$(CLUSTER_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR)
CLUSTER_LATE_ENV = $(CLUSTER_ENV) CLUSTER_LIBS_SS="$(CLUSTER_LIBS_SS)" CLUSTER_LIBS_FF="$(CLUSTER_LIBS_FF)" \
                   CLUSTER_DONT_USE="$(CLUSTER_DONT_USE)" CLUSTER_RCX=$(CLUSTER_RCX) \
                   TILE_VIEW_CLOCK=$(TILE_VIEW_CLOCK)

# ------------------------------------------------------------------------------
# Sums
# ------------------------------------------------------------------------------
# $(call cluster_sum,FILE,INPUTS,SETTINGS)
# Each make writes the new sums to a temporary file of its own, so makes that
# run side by side never compare a half-written one.
define cluster_sum
$(1): $(2) cluster-always
	@mkdir -p $$(@D)
	@sum=$$$$(mktemp $$@.XXXXXX) && { echo '$(3)'; sha256sum $(2); } > $$$$sum || exit 1; \
	if cmp -s $$$$sum $$@; then rm -f $$$$sum; else mv -f $$$$sum $$@; fi
endef

CLUSTER_SYNTH_INPUTS = $(CLUSTER_RTL) $(CLUSTER_SDC) $(SIGNOFF_SDC) tools/synth.tcl $(CLUSTER_MACRO_LIBS)
CLUSTER_FP_INPUTS    = $(CLUSTER_NETLIST) flow/cluster/floorplan.tcl flow/cluster/pins.tcl $(CLUSTER_MACRO_LEFS)
CLUSTER_PDN_INPUTS   = $(CLUSTER_DIR)/1_floorplan.odb flow/cluster/pdn.tcl flow/cluster/pins.tcl
CLUSTER_SCAN_INPUTS  = $(CLUSTER_DIR)/2_pdn.odb flow/cluster/scan_swap.tcl
CLUSTER_PLACE_INPUTS = $(CLUSTER_DIR)/3_scan.odb flow/cluster/place.tcl flow/cluster/scan_stitch.tcl $(CLUSTER_SDC) $(SIGNOFF_SDC) $(CLUSTER_MACRO_LIBS)

$(eval $(call cluster_sum,$(CLUSTER_DIR)/synth.sum,$(CLUSTER_SYNTH_INPUTS),$(SYNTH) $(SYNTH_VERSION) $(CLUSTER_VT)))
$(eval $(call cluster_sum,$(CLUSTER_DIR)/floorplan.sum,$(CLUSTER_FP_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_ENV)))
$(eval $(call cluster_sum,$(CLUSTER_DIR)/pdn.sum,$(CLUSTER_PDN_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_ENV)))
$(eval $(call cluster_sum,$(CLUSTER_DIR)/scan.sum,$(CLUSTER_SCAN_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_ENV)))
$(eval $(call cluster_sum,$(CLUSTER_DIR)/place.sum,$(CLUSTER_PLACE_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_ENV)))

.PHONY: cluster-always cluster-synth cluster-floorplan cluster-pdn cluster-place cluster-image

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
cluster-synth: $(CLUSTER_NETLIST)
cluster-floorplan: $(CLUSTER_DIR)/1_floorplan.odb
cluster-pdn: $(CLUSTER_DIR)/2_pdn.odb
cluster-place: $(CLUSTER_DIR)/4_place.odb
cluster-image: $(CLUSTER_DIR)/4_place.png

$(CLUSTER_NETLIST): $(CLUSTER_DIR)/synth.sum
	@mkdir -p $(CLUSTER_DIR)/logs
	@echo "cluster: synthesis"
	@$(SYNTH) TOP=$(CLUSTER_TOP) FILES="$(CLUSTER_RTL)" SDC=$(CLUSTER_SDC) \
	  OUT=$(CLUSTER_DIR)/synth VT="$(CLUSTER_VT)" MACRO_LIBS="$(CLUSTER_MACRO_LIBS)" \
	  BLACKBOX=gpc_tile > $(CLUSTER_DIR)/logs/synth.log 2>&1

$(CLUSTER_DIR)/1_floorplan.odb: $(CLUSTER_DIR)/floorplan.sum
	@mkdir -p $(CLUSTER_DIR)/logs
	@echo "cluster: floorplan"
	@$(CLUSTER_ENV) $(PNR) flow/cluster/floorplan.tcl > $(CLUSTER_DIR)/logs/1_floorplan.log 2>&1

$(CLUSTER_DIR)/2_pdn.odb: $(CLUSTER_DIR)/pdn.sum
	@echo "cluster: power grid and bump sites"
	@$(CLUSTER_ENV) $(PNR) flow/cluster/pdn.tcl > $(CLUSTER_DIR)/logs/2_pdn.log 2>&1

$(CLUSTER_DIR)/3_scan.odb: $(CLUSTER_DIR)/scan.sum
	@echo "cluster: scan flops"
	@$(CLUSTER_ENV) $(PNR) flow/cluster/scan_swap.tcl > $(CLUSTER_DIR)/logs/3_scan.log 2>&1

$(CLUSTER_DIR)/4_place.odb: $(CLUSTER_DIR)/place.sum
	@echo "cluster: placement"
	@$(CLUSTER_ENV) $(PNR) flow/cluster/place.tcl > $(CLUSTER_DIR)/logs/4_place.log 2>&1

# OpenROAD cannot read the router's database, so the picture comes from the DEF.
$(CLUSTER_DIR)/4_place.png: $(CLUSTER_DIR)/4_place.odb flow/cluster/image.tcl
	@$(CLUSTER_ENV) CLUSTER_IMAGE_DEF=$(CLUSTER_DIR)/4_place.def CLUSTER_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/cluster/image.tcl \
	  > $(CLUSTER_DIR)/logs/image.log 2>&1

# ------------------------------------------------------------------------------
# Floorplan and scan targets of the placed cluster
# ------------------------------------------------------------------------------
.PHONY: cluster-check
# the placed database, and the chains as stitched again after the tree
cluster-check: $(CLUSTER_DIR)/4_place.odb $(CLUSTER_DIR)/5_cts.odb
	@CHECK_LEVEL=cluster CHECK_DB=$(CLUSTER_DIR)/4_place.odb $(PNR) flow/check_floorplan.tcl
	@CHECK_LEVEL=cluster CHECK_STAGE=tree CHECK_DB=$(CLUSTER_DIR)/5_cts.odb $(PNR) flow/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Clock tree to GDS
# ------------------------------------------------------------------------------
CLUSTER_LATE_TCL     = $(CLUSTER_SDC) $(SIGNOFF_SDC) flow/cluster/report.tcl $(CLUSTER_MACRO_LIBS) $(TILE_VIEW_FF)
CLUSTER_CTS_INPUTS   = $(CLUSTER_DIR)/4_place.odb flow/cluster/cts.tcl flow/scan_restitch.tcl $(TILE_VIEW_CLOCK) $(CLUSTER_LATE_TCL)
CLUSTER_ROUTE_INPUTS = $(CLUSTER_DIR)/5_cts.odb flow/cluster/route.tcl $(CLUSTER_LATE_TCL)
CLUSTER_ECO_INPUTS   = $(CLUSTER_DIR)/6_route.odb $(CLUSTER_DIR)/6_route.spef flow/cluster/eco.tcl flow/cluster/flat_lead.tcl \
                       $(TILE_VIEW_CLOCK) $(CLUSTER_LATE_TCL)
CLUSTER_FINAL_INPUTS = $(CLUSTER_DIR)/7_eco.odb flow/cluster/final.tcl $(CLUSTER_LATE_TCL)

$(eval $(call cluster_sum,$(CLUSTER_DIR)/cts.sum,$(CLUSTER_CTS_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_LATE_ENV)))
$(eval $(call cluster_sum,$(CLUSTER_DIR)/route.sum,$(CLUSTER_ROUTE_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_LATE_ENV)))
$(eval $(call cluster_sum,$(CLUSTER_DIR)/eco.sum,$(CLUSTER_ECO_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_LATE_ENV)))
$(eval $(call cluster_sum,$(CLUSTER_DIR)/final.sum,$(CLUSTER_FINAL_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_LATE_ENV)))

# Sign-off counts each SRAM at the specification's 3 mW, on a copy of its
# Liberty without the kit's own power. The copies are named before the
# cluster-final rule, which reads the list as it is parsed.
CLUSTER_POWER_LIBS := $(CLUSTER_DIR)/sram_views/fakeram_256x64.lib $(CLUSTER_DIR)/sram_views/fakeregfile_128x64.lib

.PHONY: cluster-cts cluster-route cluster-eco cluster-final

cluster-cts: $(CLUSTER_DIR)/5_cts.odb
cluster-route: $(CLUSTER_DIR)/6_route.odb
cluster-eco: $(CLUSTER_DIR)/7_eco.odb
cluster-final: $(CLUSTER_DIR)/final.gds $(CLUSTER_DIR)/final.png $(CLUSTER_POWER_LIBS)

$(CLUSTER_DIR)/5_cts.odb: $(CLUSTER_DIR)/cts.sum
	@echo "cluster: clock tree, SRAM clock taps and repair"
	@$(CLUSTER_LATE_ENV) $(PNR) flow/cluster/cts.tcl > $(CLUSTER_DIR)/logs/5_cts.log 2>&1

$(CLUSTER_DIR)/6_route.odb: $(CLUSTER_DIR)/route.sum
	@echo "cluster: routing and fill"
	@$(CLUSTER_LATE_ENV) $(PNR) flow/cluster/route.tcl > $(CLUSTER_DIR)/logs/6_route.log 2>&1

$(CLUSTER_DIR)/7_eco.odb: $(CLUSTER_DIR)/eco.sum
	@echo "cluster: timing ECO"
	@for corner in SS FF; do \
	  $(CLUSTER_LATE_ENV) ECO_IN=6_route LEAD_CORNER=$$corner \
	    $(PNR) flow/cluster/flat_lead.tcl > $(CLUSTER_DIR)/logs/7_flat_lead_$$corner.log 2>&1 || exit 1; \
	done
	@$(CLUSTER_LATE_ENV) ECO_MODE=func ECO_IN=6_route ECO_OUT=7_eco_func \
	  $(PNR) flow/cluster/eco.tcl > $(CLUSTER_DIR)/logs/7_eco_func.log 2>&1
	@$(CLUSTER_LATE_ENV) ECO_MODE=shift ECO_IN=7_eco_func ECO_OUT=7_eco \
	  $(PNR) flow/cluster/eco.tcl > $(CLUSTER_DIR)/logs/7_eco.log 2>&1

$(CLUSTER_DIR)/final.odb: $(CLUSTER_DIR)/final.sum
	@echo "cluster: final layout, netlist and parasitics"
	@$(CLUSTER_LATE_ENV) $(PNR) flow/cluster/final.tcl > $(CLUSTER_DIR)/logs/8_final.log 2>&1

$(CLUSTER_DIR)/sram_views/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/cluster/sram_liberty.py
	@mkdir -p $(@D)
	@python3 flow/cluster/sram_liberty.py $< $@

$(CLUSTER_DIR)/%.def $(CLUSTER_DIR)/%.spef: $(CLUSTER_DIR)/%.odb ;
.PRECIOUS: $(CLUSTER_DIR)/%.def $(CLUSTER_DIR)/%.spef $(CLUSTER_DIR)/%.gds

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------
# The cells' layouts and the tile's are merged into the DEF as instances. The
# kit's fakeram and fakeregfile have no drawn layout, so those stay as empty
# cells, named by pattern.
CLUSTER_CELL_GDS := $(foreach vt,$(CLUSTER_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call cluster_tag,$(vt))_220121a.gds)

$(CLUSTER_DIR)/final.gds: $(CLUSTER_DIR)/final.def flow/tile/stream.py $(TILE_VIEW_GDS)
	@echo "cluster: GDS of final"
	@klayout -zz -r flow/tile/stream.py -rd layout_def=$< -rd layout_gds=$@ \
	  -rd top=$(CLUSTER_TOP) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(CLUSTER_LEFS) $(CLUSTER_MACRO_LEFS))" \
	  -rd layouts="$(abspath $(CLUSTER_CELL_GDS) $(TILE_VIEW_GDS))" -rd allow_empty="fake*" \
	  > $(CLUSTER_DIR)/logs/final_gds.log 2>&1 && test -s $@ || { tail -n 20 $(CLUSTER_DIR)/logs/final_gds.log; exit 1; }

$(CLUSTER_DIR)/final.png: $(CLUSTER_DIR)/final.odb flow/cluster/image.tcl
	@$(CLUSTER_ENV) CLUSTER_IMAGE_DEF=$(CLUSTER_DIR)/final.def CLUSTER_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/cluster/image.tcl \
	  > $(CLUSTER_DIR)/logs/final_image.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, abstract, netlist, parasitics, a Liberty view at each corner and the
# constraints of each mode, each corner and mode written in a session of its own.
CLUSTER_VIEWS   := $(CLUSTER_DIR)/views
CLUSTER_LIBS_TT  = $(subst _SS_,_TT_,$(CLUSTER_CELL_LIBS)) $(CLUSTER_SRAM_LIBS) $(TILE_VIEW_TT)
CLUSTER_VIEW_ENV = $(CLUSTER_LATE_ENV) CLUSTER_LIBS_TT="$(CLUSTER_LIBS_TT)" CLUSTER_VIEWS=$(CLUSTER_VIEWS)
CLUSTER_VIEW_INPUTS = $(CLUSTER_DIR)/final.odb $(CLUSTER_DIR)/final.spef flow/cluster/views.tcl $(CLUSTER_SDC) $(SIGNOFF_SDC) $(TILE_VIEW_TT)
CLUSTER_VIEW_FILES  = $(addprefix $(CLUSTER_VIEWS)/$(CLUSTER_TOP),.gds .lef .v _SS.lib _TT.lib _FF.lib \
                        _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc)

$(eval $(call cluster_sum,$(CLUSTER_VIEWS)/views.sum,$(CLUSTER_VIEW_INPUTS),$(PNR) $(PNR_VERSION) $(CLUSTER_VIEW_ENV)))

.PHONY: cluster-views
cluster-views: $(CLUSTER_VIEWS)/$(CLUSTER_TOP).manifest

$(CLUSTER_VIEWS)/$(CLUSTER_TOP).lef: $(CLUSTER_VIEWS)/views.sum $(CLUSTER_DIR)/final.gds
	@echo "cluster: views of final"
	@for session in abstract SS TT FF func shift; do \
	  log=$(CLUSTER_DIR)/logs/views_$$session.log; \
	  $(CLUSTER_VIEW_ENV) CLUSTER_VIEW_SESSION=$$session $(PNR) flow/cluster/views.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; rm -f $@; exit 1; }; \
	done
	@cp $(CLUSTER_DIR)/final.gds $(CLUSTER_VIEWS)/$(CLUSTER_TOP).gds
	@for corner in SS TT FF; do \
	  { echo "// $(CLUSTER_TOP)_$$corner.spef : parasitics of the final layout for the $$corner corner"; \
	    echo "// The kit has one set of extraction rules, so the SS, TT and FF files hold the same extraction."; \
	    cat $(CLUSTER_DIR)/final.spef; } > $(CLUSTER_VIEWS)/$(CLUSTER_TOP)_$$corner.spef; \
	done

# The manifest names the run, the commit of the checkout and the layout that the
# views come from, with a checksum of each view. The run is named once, as in
# make cluster-views CLUSTER_RUN=C15, and stays with the views of that layout.
CLUSTER_RUN ?=
$(eval $(call cluster_sum,$(CLUSTER_VIEWS)/run.sum,flow/views_manifest.py,$(CLUSTER_RUN)))

$(CLUSTER_VIEWS)/$(CLUSTER_TOP).manifest: $(CLUSTER_VIEWS)/$(CLUSTER_TOP).lef $(if $(CLUSTER_RUN),$(CLUSTER_VIEWS)/run.sum)
	@python3 flow/views_manifest.py --level $(CLUSTER_TOP) --run "$(CLUSTER_RUN)" \
	  --layout $(CLUSTER_DIR)/final.odb --out $@ $(CLUSTER_VIEW_FILES)
