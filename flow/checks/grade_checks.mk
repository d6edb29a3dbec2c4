# ------------------------------------------------------------------------------
# grade_checks.mk : the project checks on the 1200 MHz grade
# ------------------------------------------------------------------------------

GRADE_CHECKS_OUT := $(GRADE_ROOT)/checks

# ------------------------------------------------------------------------------
# Inputs of the grade
# ------------------------------------------------------------------------------
# The checks read the grade's layouts, scan reports and constraints. The
# workload and four-state runs take its patched sources and its period, and
# the netlist runs of the workload take the same period, so that the power
# windows and SRAM marks of the RTL run fall on the same cycles.
GRADE_CHECK_VARS = TILE_FINAL_ODB=$(GRADE_TILE_DIR)/final.odb TILE_FINAL_V=$(GRADE_TILE_DIR)/final.v \
                   TILE_FINAL_SPEF=$(GRADE_TILE_DIR)/final.spef \
                   TILE_SCAN_REPORT=$(GRADE_TILE_DIR)/reports/scan_chains.txt TILE_CHECK_SDC=$(GRADE_TILE_SDC) \
                   CLUSTER_FINAL_ODB=$(GRADE_CLUSTER_DIR)/final.odb CLUSTER_FINAL_V=$(GRADE_CLUSTER_DIR)/final.v \
                   CLUSTER_FINAL_SPEF=$(GRADE_CLUSTER_DIR)/final.spef \
                   CLUSTER_SCAN_REPORT=$(GRADE_CLUSTER_DIR)/reports/scan_chains.txt \
                   CLUSTER_CHECK_SDC=$(GRADE_CLUSTER_SDC) CHECKS_OUT=$(GRADE_CHECKS_OUT) \
                   CLUSTER_JSON=$(GRADE_ROOT)/designs/gpc_cluster.json \
                   SRAM_MODELS="$(addprefix $(GRADE_SRC)/,$(SRAM_MODELS))" \
                   CLOCK_GATE_MODEL=$(GRADE_SRC)/$(CLOCK_GATE_MODEL) \
                   BENCH_FILES="$(addprefix $(GRADE_SRC)/,$(shell cat $(GRADE_SRC)/tb/bench.f))" \
                   BENCH_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) FOUR_STATE_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS)

# every simulation run of the checks that counts core cycles
GRADE_PERIOD_LOGS = $(GRADE_CHECKS_OUT)/bench/workload.log $(GRADE_CHECKS_OUT)/four_state/simulation.log \
                    $(addprefix $(GRADE_CHECKS_OUT)/power/,idle.log busy1.log peak.log sram_pins.log)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The layouts are read as they stand, since the grade's own targets build
# them. The runs' periods are checked after the checks, which write the logs.
.PHONY: $(GRADE)-checks $(GRADE)-checks-selftest

$(GRADE)-checks: $(GRADE)-designs
	@status=0; \
	$(MAKE) --no-print-directory checks $(GRADE_CHECK_VARS) || status=1; \
	python3 $(CHECKS)/run_period.py --period-ns $(GRADE_PERIOD_NS) $(GRADE_PERIOD_LOGS) || status=1; \
	exit $$status

# A workload log of the release's period must fail.
$(GRADE)-checks-selftest:
	@$(call expect_fail,run_period,python3 $(CHECKS)/run_period.py --period-ns $(GRADE_PERIOD_NS) \
	  $(CHECK_CASES)/workload_release_period.log)
