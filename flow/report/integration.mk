# ------------------------------------------------------------------------------
# integration.mk : tables of the integration notes
# ------------------------------------------------------------------------------

ifndef PNR
include tools/tools.mk
endif

INTEGRATION_DIR    := build/integration
INTEGRATION_TABLES := doc/integration_tables.txt
INTEGRATION_LIBS_SS = $(CLUSTER_CELL_LIBS) $(CLUSTER_SRAM_LIBS)
INTEGRATION_LIBS_TT = $(subst _SS_,_TT_,$(CLUSTER_CELL_LIBS)) $(CLUSTER_SRAM_LIBS)
INTEGRATION_LIBS_FF = $(subst _SS_,_FF_,$(CLUSTER_CELL_LIBS)) $(CLUSTER_SRAM_LIBS)

# $(call integration_clock,CORNER): clock figures of the views at one corner
define integration_clock
	@INTEGRATION_CORNER=$(1) INTEGRATION_LIBS="$(INTEGRATION_LIBS_$(1))" \
	  INTEGRATION_CLUSTER_VIEWS=$(CLUSTER_VIEWS) INTEGRATION_TILE_VIEWS=$(TILE_VIEWS) \
	  INTEGRATION_OUT=$(INTEGRATION_DIR)/clock_$(1).txt \
	  $(PNR) flow/report/integration.tcl > $(INTEGRATION_DIR)/clock_$(1).log 2>&1 \
	  || { tail -n 20 $(INTEGRATION_DIR)/clock_$(1).log; exit 1; }

endef

.PHONY: integration-tables
integration-tables: tile-views cluster-views
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $(INTEGRATION_DIR)/clock_*.txt
	$(foreach corner,SS TT FF,$(call integration_clock,$(corner)))
	@python3 flow/report/integration.py --views $(CLUSTER_VIEWS) --tile-views $(TILE_VIEWS) \
	  --bumps $(CLUSTER_DIR)/bumps.csv \
	  $(foreach corner,SS TT FF,--clock $(corner)=$(INTEGRATION_DIR)/clock_$(corner).txt) \
	  --scan-tile $(TILE_DIR)/reports/scan_chains.txt \
	  --scan-cluster $(CLUSTER_DIR)/reports/scan_chains.txt --out $(INTEGRATION_TABLES)
	@echo "integration: $(INTEGRATION_TABLES) written"
