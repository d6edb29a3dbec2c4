# ------------------------------------------------------------------------------
# eco.mk : release 1.1 held-message peak ECO on the release 1.0 layouts
# ------------------------------------------------------------------------------
# The RTL, model and testbench of release 1.0 stay frozen; the change is a set
# of patches applied to a copy. The tile's routed database of release 1.0 is
# the start of the layout ECO, and the cluster takes the ECO tile's views.

ECO_NAME    := held_peak
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_ROOT    := build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_ROOT)/src
ECO_TILE    := $(ECO_ROOT)/tile
ECO_NETLIST := $(ECO_ROOT)/synth/$(TILE_TOP).v
ECO_CONES   := $(ECO_ROOT)/cones.tcl

# the patched copy of the tile's files, in the order of the base
ECO_TILE_RTL := $(addprefix $(ECO_SRC)/,$(TILE_RTL))
ECO_FROZEN   := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/cells/*.sv model/*.sv))

# ------------------------------------------------------------------------------
# Sums
# ------------------------------------------------------------------------------
$(eval $(call tile_sum,$(ECO_ROOT)/src.sum,$(ECO_FROZEN) $(ECO_PATCHES),$(ECO_PATCHES)))
$(eval $(call tile_sum,$(ECO_ROOT)/synth.sum,$(ECO_TILE_RTL) $(TILE_SDC) $(SIGNOFF_SDC) tools/synth.tcl,$(SYNTH) $(SYNTH_VERSION) $(TILE_VT)))
$(eval $(call tile_sum,$(ECO_ROOT)/cones.sum,$(TILE_NETLIST) $(TILE_DIR)/final.v $(ECO_NETLIST) flow/eco/cones.py,$(TILE_LIBS)))

ECO_TILE_ENV = $(TILE_LATE_ENV) ECO_DIR=$(ECO_TILE) ECO_CONES=$(ECO_CONES) \
               ECO_START_DB=$(TILE_DIR)/final.odb FLOW_TILE=flow/tile
ECO_EDIT_INPUTS   := $(TILE_DIR)/final.odb $(ECO_CONES) flow/eco/tile_edit.tcl $(TILE_LATE_TCL)
ECO_REPAIR_INPUTS := $(ECO_TILE)/1_edit.odb $(ECO_TILE)/1_edit.spef flow/eco/tile_repair.tcl $(TILE_LATE_TCL)
ECO_FINAL_INPUTS  := $(ECO_TILE)/7_eco.odb flow/tile/final.tcl $(TILE_LATE_TCL)

$(eval $(call tile_sum,$(ECO_TILE)/edit.sum,$(ECO_EDIT_INPUTS),$(PNR) $(PNR_VERSION) $(ECO_TILE_ENV)))
$(eval $(call tile_sum,$(ECO_TILE)/repair.sum,$(ECO_REPAIR_INPUTS),$(PNR) $(PNR_VERSION) $(ECO_TILE_ENV)))
$(eval $(call tile_sum,$(ECO_TILE)/final.sum,$(ECO_FINAL_INPUTS),$(PNR) $(PNR_VERSION) $(ECO_TILE_ENV)))

.PHONY: eco-src eco-synth eco-cones eco-tile-edit eco-tile-repair eco-tile-final

eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_NETLIST)
eco-cones: $(ECO_CONES)
eco-tile-edit: $(ECO_TILE)/1_edit.odb
eco-tile-repair: $(ECO_TILE)/7_eco.odb
eco-tile-final: $(ECO_TILE)/final.gds $(ECO_TILE)/final.png

# ------------------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------------------
$(ECO_SRC)/.patched: $(ECO_ROOT)/src.sum
	@echo "eco: patched copy of the RTL, model and testbench"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesis reads the patched RTL alone, so a change of the bench's patch
# leaves it as it is.
$(ECO_TILE_RTL): $(ECO_SRC)/.patched ;

$(ECO_NETLIST): $(ECO_ROOT)/synth.sum
	@mkdir -p $(ECO_ROOT)/logs
	@echo "eco: synthesis of the patched tile"
	@$(call tile_run,$(SYNTH) TOP=$(TILE_TOP) FILES="$(ECO_TILE_RTL)" SDC=$(TILE_SDC) \
	  OUT=$(ECO_ROOT)/synth VT="$(TILE_VT)",$(ECO_ROOT)/logs/synth.log)

# The kit's Liberty gives each cell's function.
$(ECO_CONES): $(ECO_ROOT)/cones.sum
	@echo "eco: changed register cones"
	@$(call tile_run,python3 flow/eco/cones.py --base $(TILE_NETLIST) --patched $(ECO_NETLIST) \
	  --layout $(TILE_DIR)/final.v --lib $(TILE_LIBS) --prefix eco_$(ECO_NAME) --jobs $(THREADS) --tcl $@ \
	  --report $(ECO_ROOT)/cones.rpt,$(ECO_ROOT)/logs/cones.log)
	@grep -E '^(new_registers|changed|copied_cells|patch_cells) ' $(ECO_ROOT)/cones.rpt

# ------------------------------------------------------------------------------
# Tile layout
# ------------------------------------------------------------------------------
$(ECO_TILE)/1_edit.odb: $(ECO_TILE)/edit.sum
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	@echo "eco: cones into the routed tile, chains and routing"
	@$(call tile_run,$(ECO_TILE_ENV) $(PNR) flow/eco/tile_edit.tcl,$(ECO_TILE)/logs/1_edit.log)

$(ECO_TILE)/7_eco.odb: $(ECO_TILE)/repair.sum
	@echo "eco: timing repair of the new paths"
	@$(call tile_run,$(ECO_TILE_ENV) $(PNR) flow/eco/tile_repair.tcl,$(ECO_TILE)/logs/7_eco.log)

$(ECO_TILE)/final.odb: $(ECO_TILE)/final.sum
	@echo "eco: final layout, netlist and parasitics"
	@$(call tile_run,$(ECO_TILE_ENV) TILE_DIR=$(ECO_TILE) $(PNR) flow/tile/final.tcl,$(ECO_TILE)/logs/8_final.log)

$(ECO_TILE)/%.def $(ECO_TILE)/%.spef: $(ECO_TILE)/%.odb ;
.PRECIOUS: $(ECO_TILE)/%.def $(ECO_TILE)/%.spef $(ECO_TILE)/%.gds

$(ECO_TILE)/%.gds: $(ECO_TILE)/%.def flow/tile/stream.py
	@echo "eco: GDS of $*"
	@$(call tile_run,klayout -zz -r flow/tile/stream.py -rd layout_def=$< -rd layout_gds=$@ \
	  -rd top=$(TILE_TOP) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TILE_LEFS)" \
	  -rd layouts="$(TILE_CELL_GDS)",$(ECO_TILE)/logs/$*_gds.log)

$(ECO_TILE)/%.png: $(ECO_TILE)/%.def flow/tile/image.tcl
	@$(call tile_run,TILE_LEFS="$(TILE_LEFS)" TILE_IMAGE_DEF=$< TILE_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/tile/image.tcl,$(ECO_TILE)/logs/$*_image.log)

# ------------------------------------------------------------------------------
# Design descriptions of the patched copy, for sign-off
# ------------------------------------------------------------------------------
ECO_DESIGNS := $(ECO_ROOT)/designs/$(TILE_TOP).json $(ECO_ROOT)/designs/gpc_cluster.json

.PHONY: eco-designs
eco-designs: $(ECO_DESIGNS)

$(ECO_ROOT)/designs/%.json: designs/%.json flow/eco/design.py flow/eco/eco.mk
	@mkdir -p $(@D)
	@python3 flow/eco/design.py --base $< --src $(ECO_SRC) --out $@

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------
# The ECO tile's views come from the same sessions as the base tile's. Its
# abstract must equal release 1.0's, since the cluster keeps its layout.
ECO_TILE_VIEWS := $(ECO_TILE)/views
ECO_TILE_VIEW_ENV = $(TILE_LATE_ENV) TILE_DIR=$(ECO_TILE) TILE_VIEWS=$(ECO_TILE_VIEWS) TILE_VIEW_STAGE=final
ECO_TILE_VIEW_FILES = $(addprefix $(ECO_TILE_VIEWS)/$(TILE_TOP),.gds .lef .v _SS.lib _TT.lib _FF.lib _clock.txt \
                        _func.sdc _shift.sdc _SS.spef _TT.spef _FF.spef)

$(eval $(call tile_sum,$(ECO_TILE_VIEWS)/views.sum,$(ECO_TILE)/final.odb flow/tile/views.tcl $(TILE_SDC) $(SIGNOFF_SDC),$(PNR) $(PNR_VERSION) $(ECO_TILE_VIEW_ENV)))

.PHONY: eco-tile-views eco-abstract
eco-tile-views: $(ECO_TILE_VIEWS)/$(TILE_TOP).manifest

$(ECO_TILE_VIEWS)/$(TILE_TOP).lef: $(ECO_TILE_VIEWS)/views.sum $(ECO_TILE)/final.gds
	@echo "eco: tile views"
	@for session in abstract SS TT FF func shift; do \
	  log=$(ECO_TILE)/logs/views_$$session.log; \
	  $(ECO_TILE_VIEW_ENV) TILE_VIEW_SESSION=$$session $(PNR) flow/tile/views.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; rm -f $@; exit 1; }; \
	done
	@cmp -s $(ECO_TILE)/final.gds $(ECO_TILE_VIEWS)/$(TILE_TOP).gds \
	  || cp $(ECO_TILE)/final.gds $(ECO_TILE_VIEWS)/$(TILE_TOP).gds
	@for corner in SS TT FF; do \
	  { echo "// $(TILE_TOP)_$$corner.spef : parasitics of the ECO layout for the $$corner corner"; \
	    echo "// The kit has one set of extraction rules, so the SS, TT and FF files hold the same extraction."; \
	    cat $(ECO_TILE)/final.spef; } > $(ECO_TILE_VIEWS)/$(TILE_TOP)_$$corner.spef; \
	done

ECO_RUN ?=
$(ECO_TILE_VIEWS)/$(TILE_TOP).manifest: $(ECO_TILE_VIEWS)/$(TILE_TOP).lef
	@python3 flow/views_manifest.py --level $(TILE_TOP) --run "$(ECO_RUN)" \
	  --layout $(ECO_TILE)/final.odb --out $@ $(ECO_TILE_VIEW_FILES)

# outline, pins and blockages as release 1.0 has them
eco-abstract: $(ECO_TILE_VIEWS)/$(TILE_TOP).lef $(TILE_VIEWS)/$(TILE_TOP).lef
	@cmp $(TILE_VIEWS)/$(TILE_TOP).lef $(ECO_TILE_VIEWS)/$(TILE_TOP).lef \
	  && echo "eco: the ECO tile's abstract equals release 1.0's"

# ------------------------------------------------------------------------------
# Cluster with the ECO tile
# ------------------------------------------------------------------------------
# The top's layout, netlist and parasitics are release 1.0's. Only the tile's
# GDS merged into it and the views that read the tile's timing are new.
ECO_CLUSTER := $(ECO_ROOT)/cluster
ECO_CLUSTER_FILES := $(addprefix $(ECO_CLUSTER)/final,.odb .def .v .spef)
ECO_TILE_VIEW_SWAP = $(subst $(TILE_VIEWS)/,$(ECO_TILE_VIEWS)/,$(1))
ECO_CLUSTER_LEFS = $(CLUSTER_LEFS) $(CLUSTER_SRAM_LEFS) $(ECO_TILE_VIEWS)/$(TILE_TOP).lef

.PHONY: eco-cluster eco-cluster-views
eco-cluster: $(ECO_CLUSTER)/final.gds

# The layout is written again over the ECO tile's abstract; the netlist and
# parasitics of the top are release 1.0's.
$(ECO_CLUSTER)/final.def: $(CLUSTER_DIR)/final.def flow/eco/cluster_merge.tcl | eco-abstract
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "eco: cluster layout over the ECO tile's abstract"
	@$(call tile_run,ECO_CLUSTER_LEFS="$(ECO_CLUSTER_LEFS)" ECO_START_DEF=$< ECO_CLUSTER_DIR=$(ECO_CLUSTER) \
	  $(PNR) flow/eco/cluster_merge.tcl,$(ECO_CLUSTER)/logs/merge.log)

$(ECO_CLUSTER)/final.odb: $(ECO_CLUSTER)/final.def ;

$(ECO_CLUSTER)/final.v $(ECO_CLUSTER)/final.spef: $(ECO_CLUSTER)/final.%: $(CLUSTER_DIR)/final.% | eco-abstract
	@mkdir -p $(@D)/logs $(@D)/reports
	@cmp -s $< $@ || cp $< $@

$(ECO_CLUSTER)/final.gds: $(ECO_CLUSTER)/final.def flow/tile/stream.py $(ECO_TILE_VIEWS)/$(TILE_TOP).lef
	@echo "eco: cluster GDS with the ECO tile"
	@klayout -zz -r flow/tile/stream.py -rd layout_def=$< -rd layout_gds=$@ \
	  -rd top=$(CLUSTER_TOP) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(CLUSTER_LEFS) $(CLUSTER_MACRO_LEFS))" \
	  -rd layouts="$(abspath $(CLUSTER_CELL_GDS) $(ECO_TILE_VIEWS)/$(TILE_TOP).gds)" -rd allow_empty="fake*" \
	  > $(ECO_CLUSTER)/logs/final_gds.log 2>&1 && test -s $@ || { tail -n 20 $(ECO_CLUSTER)/logs/final_gds.log; exit 1; }

ECO_CLUSTER_VIEWS := $(ECO_CLUSTER)/views
ECO_CLUSTER_VIEW_ENV = $(call ECO_TILE_VIEW_SWAP,$(CLUSTER_VIEW_ENV)) CLUSTER_DIR=$(ECO_CLUSTER) \
                       CLUSTER_VIEWS=$(ECO_CLUSTER_VIEWS)
ECO_CLUSTER_VIEW_FILES = $(addprefix $(ECO_CLUSTER_VIEWS)/$(CLUSTER_TOP),.gds .lef .v _SS.lib _TT.lib _FF.lib \
                           _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc)

eco-cluster-views: $(ECO_CLUSTER_VIEWS)/$(CLUSTER_TOP).manifest

$(ECO_CLUSTER_VIEWS)/$(CLUSTER_TOP).lef: $(ECO_CLUSTER_FILES) $(ECO_CLUSTER)/final.gds $(ECO_TILE_VIEWS)/$(TILE_TOP).manifest \
                                         flow/cluster/views.tcl
	@echo "eco: cluster views"
	@for session in abstract SS TT FF func shift; do \
	  log=$(ECO_CLUSTER)/logs/views_$$session.log; \
	  $(ECO_CLUSTER_VIEW_ENV) CLUSTER_VIEW_SESSION=$$session $(PNR) flow/cluster/views.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; rm -f $@; exit 1; }; \
	done
	@cp $(ECO_CLUSTER)/final.gds $(ECO_CLUSTER_VIEWS)/$(CLUSTER_TOP).gds
	@for corner in SS TT FF; do \
	  { echo "// $(CLUSTER_TOP)_$$corner.spef : parasitics of the final layout for the $$corner corner"; \
	    echo "// The kit has one set of extraction rules, so the SS, TT and FF files hold the same extraction."; \
	    cat $(ECO_CLUSTER)/final.spef; } > $(ECO_CLUSTER_VIEWS)/$(CLUSTER_TOP)_$$corner.spef; \
	done

# The cluster's views are named apart from the tile's, as the cluster layout
# is release 1.0's (ECO_CLUSTER_RUN="C24 with tile E3").
ECO_CLUSTER_RUN ?= $(ECO_RUN)
$(ECO_CLUSTER_VIEWS)/$(CLUSTER_TOP).manifest: $(ECO_CLUSTER_VIEWS)/$(CLUSTER_TOP).lef
	@python3 flow/views_manifest.py --level $(CLUSTER_TOP) --run "$(ECO_CLUSTER_RUN)" \
	  --layout $(ECO_CLUSTER)/final.odb --out $@ $(ECO_CLUSTER_VIEW_FILES)

# ------------------------------------------------------------------------------
# Project checks on the ECO layouts
# ------------------------------------------------------------------------------
ECO_CHECK_VARS = TILE_FINAL_ODB=$(ECO_TILE)/final.odb TILE_FINAL_V=$(ECO_TILE)/final.v \
                 TILE_FINAL_SPEF=$(ECO_TILE)/final.spef TILE_SCAN_REPORT=$(ECO_TILE)/reports/scan_chains.txt \
                 CLUSTER_FINAL_ODB=$(ECO_CLUSTER)/final.odb CLUSTER_FINAL_V=$(ECO_CLUSTER)/final.v \
                 CLUSTER_FINAL_SPEF=$(ECO_CLUSTER)/final.spef CHECKS_OUT=$(ECO_ROOT)/checks \
                 CLUSTER_JSON=$(ECO_ROOT)/designs/gpc_cluster.json \
                 BENCH_FILES="$(addprefix $(ECO_SRC)/,$(shell cat tb/bench.f))"

.PHONY: eco-checks eco-views eco
eco-checks: eco-cluster $(ECO_DESIGNS)
	@$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

eco-views: eco-tile-views eco-cluster-views
eco: eco-tile-final eco-tile-views eco-abstract eco-cluster eco-designs

# ------------------------------------------------------------------------------
# Equivalence of the ECO tile with the patched RTL
# ------------------------------------------------------------------------------
.PHONY: eco-tile-equiv
eco-tile-equiv: $(ECO_TILE)/final.odb
	@echo "eco: equivalence of $(ECO_TILE)/final.v with the patched RTL"
	@$(EQUIV) TOP=$(TILE_TOP) FILES="$(ECO_TILE_RTL)" LIBS="$(EQUIV_LIBS)" CLOCKS=clk HOLD=scan_en=0 \
	  DROP_OUTPUTS=scan_out HINTS=$(ECO_ROOT)/synth/stages NETLIST=$(ECO_TILE)/final.v \
	  WORK=$(EQUIV_DIR)/gpc_tile_$(ECO_NAME)

# ------------------------------------------------------------------------------
# Integration tables of release 1.1
# ------------------------------------------------------------------------------
ECO_INTEGRATION_DIR    := $(ECO_ROOT)/integration
ECO_INTEGRATION_TABLES := doc/integration_tables_1.1.txt

.PHONY: eco-integration-tables
eco-integration-tables: eco-tile-views eco-cluster-views
	@mkdir -p $(ECO_INTEGRATION_DIR)
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(INTEGRATION_LIBS_SS)";; TT) libs="$(INTEGRATION_LIBS_TT)";; FF) libs="$(INTEGRATION_LIBS_FF)";; esac; \
	  INTEGRATION_CORNER=$$corner INTEGRATION_LIBS="$$libs" \
	    INTEGRATION_CLUSTER_VIEWS=$(ECO_CLUSTER_VIEWS) INTEGRATION_TILE_VIEWS=$(ECO_TILE_VIEWS) \
	    INTEGRATION_OUT=$(ECO_INTEGRATION_DIR)/clock_$$corner.txt \
	    $(PNR) flow/report/integration.tcl > $(ECO_INTEGRATION_DIR)/clock_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_INTEGRATION_DIR)/clock_$$corner.log; exit 1; }; \
	done
	@python3 flow/report/integration.py --views $(ECO_CLUSTER_VIEWS) --tile-views $(ECO_TILE_VIEWS) \
	  --bumps $(CLUSTER_DIR)/bumps.csv \
	  $(foreach corner,SS TT FF,--clock $(corner)=$(ECO_INTEGRATION_DIR)/clock_$(corner).txt) \
	  --scan-tile $(ECO_TILE)/reports/scan_chains.txt \
	  --scan-cluster $(CLUSTER_DIR)/reports/scan_chains.txt --target eco-integration-tables --out $(ECO_INTEGRATION_TABLES)
	@echo "eco: $(ECO_INTEGRATION_TABLES) written"
