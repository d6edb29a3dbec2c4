# ------------------------------------------------------------------------------
# equiv.mk : last netlist of each level against its RTL
# ------------------------------------------------------------------------------

ifndef EQUIV
include tools/equiv.mk
endif
ifndef TILE_DIR
include flow/tile.mk
endif
ifndef CLUSTER_DIR
include flow/cluster.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

EQUIV_DIR    := build/equiv
EQUIV_CASES  := tests/cases/equiv

.PHONY: equiv tile-equiv cluster-equiv equiv-selftest tile-equiv-selftest cluster-equiv-selftest

equiv: tile-equiv cluster-equiv

# ------------------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------------------
equiv_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

TILE_EQUIV_RTL    := $(call equiv_files,gpc_tile)
CLUSTER_EQUIV_RTL := $(call equiv_files,gpc_cluster)

EQUIV_VT      ?= LVT RVT SLVT
EQUIV_LIBS    := $(foreach vt,$(EQUIV_VT),\
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
EQUIV_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The final netlist once a level is routed, else one written from its placed
# layout. A stage that is out of date is run again first.
TILE_EQUIV_STAGE    ?= $(if $(wildcard $(TILE_DIR)/final.v),final,4_place)
CLUSTER_EQUIV_STAGE ?= $(if $(wildcard $(CLUSTER_DIR)/final.v),final,4_place)

TILE_EQUIV_NETLIST    := $(if $(filter final,$(TILE_EQUIV_STAGE)),$(TILE_DIR)/final.v,$(EQUIV_DIR)/netlists/gpc_tile_$(TILE_EQUIV_STAGE).v)
CLUSTER_EQUIV_NETLIST := $(if $(filter final,$(CLUSTER_EQUIV_STAGE)),$(CLUSTER_DIR)/final.v,$(EQUIV_DIR)/netlists/gpc_cluster_$(CLUSTER_EQUIV_STAGE).v)

$(EQUIV_DIR)/netlists/gpc_tile_%.v: $(TILE_DIR)/%.odb tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_DIR)/logs
	@EQUIV_DB=$< EQUIV_OUT=$@ $(EQUIV_NETLIST) > $(EQUIV_DIR)/logs/gpc_tile_$*_netlist.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/logs/gpc_tile_$*_netlist.log; exit 1; }

$(EQUIV_DIR)/netlists/gpc_cluster_%.v: $(CLUSTER_DIR)/%.odb tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_DIR)/logs
	@EQUIV_DB=$< EQUIV_OUT=$@ $(EQUIV_NETLIST) > $(EQUIV_DIR)/logs/gpc_cluster_$*_netlist.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/logs/gpc_cluster_$*_netlist.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Scan is held off and the scan outputs are not compared, since scan is added
# after synthesis and the shift simulation covers it. At the cluster every tile
# and SRAM is compared at its pins. The cluster's clocks are asynchronous, so
# glitches are not judged there.
#
# The synthesis stages serve as hints. They help only when they come from the
# synthesis that the layout was built from, which the flow's sums ensure.
# Without them the routed tile after its slew ECO was undecided after 1,045 s,
# and with them proved equal in 13 s. Stages of a later synthesis once left
# the tile undecided after 16 minutes.
TILE_EQUIV_HINTS    ?= $(wildcard $(TILE_DIR)/synth/stages)
CLUSTER_EQUIV_HINTS ?=

TILE_EQUIV_SETTINGS     = TOP=gpc_tile FILES="$(TILE_EQUIV_RTL)" LIBS="$(EQUIV_LIBS)" \
                          CLOCKS=clk HOLD=scan_en=0 DROP_OUTPUTS=scan_out HINTS=$(TILE_EQUIV_HINTS)
CLUSTER_EQUIV_SETTINGS  = TOP=gpc_cluster FILES="$(CLUSTER_EQUIV_RTL)" LIBS="$(EQUIV_LIBS) $(EQUIV_SRAM_LIBS)" \
                          BLACKBOX=gpc_tile CLOCKS="clk reg_clk" HOLD=scan_en=0 DROP_OUTPUTS=scan_out \
                          HINTS=$(CLUSTER_EQUIV_HINTS)

tile-equiv: $(TILE_DIR)/$(TILE_EQUIV_STAGE).odb $(TILE_EQUIV_NETLIST)
	@echo "tile: equivalence of $(TILE_EQUIV_NETLIST)"
	@$(EQUIV) $(TILE_EQUIV_SETTINGS) NETLIST=$(TILE_EQUIV_NETLIST) WORK=$(EQUIV_DIR)/gpc_tile

cluster-equiv: $(CLUSTER_DIR)/$(CLUSTER_EQUIV_STAGE).odb $(CLUSTER_EQUIV_NETLIST)
	@echo "cluster: equivalence of $(CLUSTER_EQUIV_NETLIST)"
	@$(EQUIV) $(CLUSTER_EQUIV_SETTINGS) NETLIST=$(CLUSTER_EQUIV_NETLIST) WORK=$(EQUIV_DIR)/gpc_cluster

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------
# A copy of each netlist with one gate swapped must be found unequal (exit 1).
# No answer or a refused input fails this target too. At the cluster the gate
# is taken behind the register read data, since faults behind the ring outputs
# found no trace within the budget.
equiv-selftest: tile-equiv-selftest cluster-equiv-selftest

# $(call equiv_expect_unequal,COMMAND)
equiv_expect_unequal = status=0; $(1) || status=$$?; \
  if [ $$status -ne 1 ]; then echo "equiv-selftest: swapped gate not found unequal (exit $$status)"; exit 1; fi; \
  echo "equiv-selftest: swapped gate found unequal"

tile-equiv-selftest: $(TILE_DIR)/$(TILE_EQUIV_STAGE).odb $(TILE_EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)/swapped
	@python3 $(EQUIV_CASES)/swap_gate.py $(TILE_EQUIV_NETLIST) $(EQUIV_DIR)/swapped/gpc_tile.v
	@$(call equiv_expect_unequal,$(EQUIV) $(TILE_EQUIV_SETTINGS) \
	  NETLIST=$(EQUIV_DIR)/swapped/gpc_tile.v WORK=$(EQUIV_DIR)/gpc_tile_swapped)

cluster-equiv-selftest: $(CLUSTER_DIR)/$(CLUSTER_EQUIV_STAGE).odb $(CLUSTER_EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)/swapped
	@python3 $(EQUIV_CASES)/swap_gate.py $(CLUSTER_EQUIV_NETLIST) $(EQUIV_DIR)/swapped/gpc_cluster.v reg_rdata
	@$(call equiv_expect_unequal,$(EQUIV) $(CLUSTER_EQUIV_SETTINGS) \
	  NETLIST=$(EQUIV_DIR)/swapped/gpc_cluster.v WORK=$(EQUIV_DIR)/gpc_cluster_swapped)
