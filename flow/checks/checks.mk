# ------------------------------------------------------------------------------
# checks.mk : the project's own checks on both levels
# ------------------------------------------------------------------------------
# Result lines read "CHECK figure value limit verdict".

ifndef PNR
include tools/tools.mk
endif
ifndef SIM
include tools/sim.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# no bytecode folders beside the scripts
export PYTHONDONTWRITEBYTECODE := 1

CHECKS       := flow/checks
CHECKS_OUT   := build/checks
CHECK_CASES  := tests/cases/checks

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
TILE_FINAL_ODB      ?= build/tile/final.odb
TILE_FINAL_V        ?= build/tile/final.v
TILE_FINAL_SPEF     ?= build/tile/final.spef
TILE_SCAN_REPORT    ?= build/tile/reports/scan_chains.txt
TILE_CHECK_SDC      ?= constraints/gpc_tile.sdc

CLUSTER_FINAL_ODB   ?= build/cluster/final.odb
CLUSTER_FINAL_V     ?= build/cluster/final.v
CLUSTER_FINAL_SPEF  ?= build/cluster/final.spef
CLUSTER_SCAN_REPORT ?= build/cluster/reports/scan_chains.txt
CLUSTER_CHECK_SDC   ?= constraints/gpc_cluster.sdc

CHECK_CORNERS       ?= SS TT FF
CHECK_MODES         ?= func shift
CHECK_VT            ?= LVT RVT SLVT
CHECK_MACRO_LIBS    ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                       $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
POWER_CORNER        ?= TT
KIT_MODELS          ?= $(PLATFORM_DIR)/verilog/stdcell
KIT_LEFS            := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                       $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the workload run of the testbench, on the RTL and on the final netlists
CLUSTER_JSON        := designs/gpc_cluster.json
CHECK_CLUSTER_RTL   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_JSON))
SRAM_MODELS         := model/fakeram_256x64.sv model/fakeregfile_128x64.sv
CLOCK_GATE_MODEL    ?= tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH_FILES         := $(shell cat tb/bench.f)
BENCH_LOG           ?= $(CHECKS_OUT)/bench/workload.log

# plusargs of every workload run and of the four-state run, such as the core
# clock period of a grade (+period_ns=N)
BENCH_PLUSARGS      ?=
FOUR_STATE_PLUSARGS ?=

# ------------------------------------------------------------------------------
# Make functions
# ------------------------------------------------------------------------------
# $(call check_pnr,SCRIPT,LOG NAME,ENVIRONMENT): the place-and-route tool runs
# a check script; its result lines are shown and its log kept.
define check_pnr
{ mkdir -p $(CHECKS_OUT)/logs; \
  $(3) CHECK_VT="$(CHECK_VT)" CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
    $(PNR) $(1) > $(CHECKS_OUT)/logs/$(2).log 2>&1; result=$$?; \
  grep -E '^(CHECK|note|Error|\[ERROR)' $(CHECKS_OUT)/logs/$(2).log; \
  test $$result -eq 0; }
endef

# flat timing of the cluster with each tile's own netlist and parasitics
CLUSTER_FLAT = CHECK_NETLISTS="$(CLUSTER_FINAL_V) $(TILE_FINAL_V)" CHECK_TOP=gpc_cluster \
               CHECK_SPEF=$(CLUSTER_FINAL_SPEF) CHECK_BLOCK=gpc_tile CHECK_BLOCK_SPEF=$(TILE_FINAL_SPEF) \
               CHECK_SDC=$(CLUSTER_CHECK_SDC)
TILE_ALONE   = CHECK_NETLISTS=$(TILE_FINAL_V) CHECK_TOP=gpc_tile CHECK_SPEF=$(TILE_FINAL_SPEF) \
               CHECK_SDC=$(TILE_CHECK_SDC)

# $(call expect_fail,NAME,COMMAND): a self-test passes when the command exits
# non-zero with a failed result line, not when it cannot read its input.
define expect_fail
{ output=$$($(2) 2>&1); result=$$?; \
  echo "$$output" | grep -E '^(CHECK|note)'; \
  if [ $$result -ne 0 ] && echo "$$output" | grep -q '^CHECK .* FAIL$$'; then \
    echo "selftest $(1): fails on its bad input"; \
  else \
    echo "selftest $(1): did not fail on its bad input"; exit 1; \
  fi; }
endef

CHECK_TARGETS := check-flat-timing check-slvt-share check-hold-buffer-area check-gated-flops check-clock-tree \
                 check-utilization-channels check-power-ratio check-sram-enables check-clock-slew \
                 check-four-state check-scan-shift

.PHONY: checks checks-selftest $(CHECK_TARGETS) $(CHECK_TARGETS:check-%=selftest-%)

# Every check runs, so one miss does not hide the others.
checks:
	@status=0; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

checks-selftest:
	@status=0; for target in $(CHECK_TARGETS:check-%=selftest-%); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Netlist checks
# ------------------------------------------------------------------------------
check-slvt-share:
	@status=0; \
	python3 $(CHECKS)/slvt_share.py --level tile $(TILE_FINAL_V) || status=1; \
	python3 $(CHECKS)/slvt_share.py --level cluster $(CLUSTER_FINAL_V) $(TILE_FINAL_V) || status=1; \
	exit $$status

check-gated-flops:
	@status=0; \
	python3 $(CHECKS)/gated_flops.py --level tile $(TILE_FINAL_V) || status=1; \
	python3 $(CHECKS)/gated_flops.py --level cluster $(CLUSTER_FINAL_V) $(TILE_FINAL_V) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------
check-hold-buffer-area:
	@status=0; \
	$(call check_pnr,$(CHECKS)/hold_buffer_area.tcl,hold_buffer_area_tile,CHECK_LEVEL=tile CHECK_LAYOUT=$(TILE_FINAL_ODB)) || status=1; \
	$(call check_pnr,$(CHECKS)/hold_buffer_area.tcl,hold_buffer_area_cluster,CHECK_LEVEL=cluster CHECK_LAYOUT=$(CLUSTER_FINAL_ODB)) || status=1; \
	exit $$status

check-utilization-channels:
	@status=0; \
	$(call check_pnr,$(CHECKS)/utilization_channels.tcl,utilization,CHECK_LEVEL=tile CHECK_LAYOUT=$(TILE_FINAL_ODB)) || status=1; \
	$(call check_pnr,$(CHECKS)/utilization_channels.tcl,channels,CHECK_LEVEL=cluster CHECK_LAYOUT=$(CLUSTER_FINAL_ODB)) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Timing checks
# ------------------------------------------------------------------------------
check-flat-timing:
	@status=0; for mode in $(CHECK_MODES); do for corner in SS FF; do \
	  $(call check_pnr,$(CHECKS)/flat_timing.tcl,flat_timing_$${mode}_$$corner,$(CLUSTER_FLAT) CHECK_MODE=$$mode CHECK_CORNER=$$corner) || status=1; \
	done; done; exit $$status

check-clock-tree:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(call check_pnr,$(CHECKS)/clock_tree.tcl,clock_tree_tile_$$corner,$(TILE_ALONE) CHECK_CORNER=$$corner) || status=1; \
	  $(call check_pnr,$(CHECKS)/clock_tree.tcl,clock_tree_cluster_$$corner,$(CLUSTER_FLAT) CHECK_CORNER=$$corner) || status=1; \
	done; exit $$status

check-clock-slew:
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(call check_pnr,$(CHECKS)/clock_slew.tcl,clock_slew_tile_$${mode}_$$corner,$(TILE_ALONE) CHECK_LEVEL=tile CHECK_MODE=$$mode CHECK_CORNER=$$corner) || status=1; \
	  $(call check_pnr,$(CHECKS)/clock_slew.tcl,clock_slew_cluster_$${mode}_$$corner,$(CLUSTER_FLAT) CHECK_LEVEL=cluster CHECK_MODE=$$mode CHECK_CORNER=$$corner) || status=1; \
	done; done; exit $$status

# ------------------------------------------------------------------------------
# Simulation checks
# ------------------------------------------------------------------------------
$(CHECKS_OUT)/four_state/files.f: $(CLUSTER_JSON)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CLUSTER_RTL) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(CHECKS)/four_state_tb.sv > $@

check-four-state: $(CHECKS_OUT)/four_state/files.f
	@$(SIM) four_state_tb $< $(FOUR_STATE_PLUSARGS) > $(CHECKS_OUT)/four_state/simulation.log 2>&1; result=$$?; \
	grep -E '^(CHECK|note|[0-9.]+ ns:)' $(CHECKS_OUT)/four_state/simulation.log; \
	grep -q '^CHECK four_state_unknown .* PASS$$' $(CHECKS_OUT)/four_state/simulation.log && test $$result -eq 0

# Tile t holds cluster chains 4t to 4t+3, and the top's own start at 32.
TILE_REPORTS := $(foreach first,0 4 8 12 16 20 24 28,--report $(first):$(TILE_SCAN_REPORT))

# The tiles' reports number their chains from 0 and the cluster's from 32.
check-scan-shift:
	@status=0; \
	python3 $(CHECKS)/scan_shift.py --out $(CHECKS_OUT)/scan_tile --simulator "$(SIM)" --models $(KIT_MODELS) \
	  --report 0:$(TILE_SCAN_REPORT) $(TILE_FINAL_V) || status=1; \
	python3 $(CHECKS)/scan_shift.py --out $(CHECKS_OUT)/scan_cluster --simulator "$(SIM)" --models $(KIT_MODELS) \
	  $(addprefix --macro-model ,$(SRAM_MODELS)) \
	  --clock clk --clock reg_clk $(TILE_REPORTS) --report 0:$(CLUSTER_SCAN_REPORT) \
	  $(CLUSTER_FINAL_V) $(TILE_FINAL_V) || status=1; \
	exit $$status

# The workload run on the RTL gives the SRAM counts.
$(BENCH_LOG): $(CHECK_CLUSTER_RTL) $(SRAM_MODELS) $(BENCH_FILES) tb/bench.f
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CLUSTER_RTL) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(BENCH_FILES) > $(@D)/files.f
	@$(SIM) gpc_cluster_tb $(@D)/files.f +test=workload $(BENCH_PLUSARGS) > $@ 2>&1 || true

# The workload run on the final netlists gives the activity for power, one run
# a window, each ending with its window: idle, one tile busy (busy1) and peak,
# at the times that the RTL run reported. The kit's cell models exist for RVT
# only, so the netlists are copied with those names.
POWER_WINDOWS := idle busy1 peak
POWER_DIR     := $(CHECKS_OUT)/power
POWER_VCDS    := $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window).vcd)

# $(call sram_marks,LOG): a bench log's SRAM marks as plusargs of the counters,
# and the time to end the run at
define sram_marks
$$(awk '$$1 == "SRAM_MARK" { printf "+sram_mark_%s_ns=%s ", $$2, $$3; if ($$2 == "end") printf "+power_run_end_ns=%.1f ", $$3 + 1 }' $(1))
endef

$(POWER_DIR)/sim: $(CLUSTER_FINAL_V) $(TILE_FINAL_V) $(SRAM_MODELS) $(BENCH_FILES) $(CHECKS)/power_dump.sv \
                  $(CHECKS)/sram_pin_count.sv $(SIM_NETLIST)
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CLUSTER_FINAL_V) > $(@D)/cluster_netlist.v
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(TILE_FINAL_V) > $(@D)/tile_netlist.v
	@printf '%s\n' $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v $(SRAM_MODELS) \
	  $(@D)/cluster_netlist.v $(@D)/tile_netlist.v $(BENCH_FILES) $(CHECKS)/power_dump.sv \
	  $(CHECKS)/sram_pin_count.sv > $(@D)/files.f
	@$(SIM_NETLIST) build $(@D) $(@D)/files.f > $(@D)/build.log 2>&1 || { tail -5 $(@D)/build.log; exit 1; }

$(POWER_DIR)/%.vcd: $(POWER_DIR)/sim $(BENCH_LOG)
	@windows=$$(awk '$$1 == "FIGURE" && $$2 ~ /_(start|end)_ns$$/ { printf "+%s=%s ", $$2, $$3 }' $(BENCH_LOG)); \
	$(SIM_NETLIST) run $(POWER_DIR) +test=workload $(BENCH_PLUSARGS) +power_dump=$@ +power_window=$* $$windows \
	  > $(POWER_DIR)/$*.log 2>&1; \
	grep -q "^power_dump: window $* dumped" $(POWER_DIR)/$*.log || \
	  { rm -f $@; tail -5 $(POWER_DIR)/$*.log; exit 1; }

check-power-ratio: $(POWER_VCDS)
	@$(call check_pnr,$(CHECKS)/power_ratio.tcl,power_ratio,$(CLUSTER_FLAT) CHECK_CORNER=$(POWER_CORNER) \
	  CHECK_BENCH_LOG=$(BENCH_LOG) CHECK_VCD=$(POWER_DIR)/%s.vcd CHECK_VCD_SCOPE=gpc_cluster_tb/dut)

# The same netlist run, without a dump, counts the SRAM enables at the macros'
# pins up to the RTL run's last SRAM mark. Without marks it stops at once, and
# the check says why.
SRAM_PIN_LOG := $(POWER_DIR)/sram_pins.log

$(SRAM_PIN_LOG): $(POWER_DIR)/sim $(BENCH_LOG)
	@$(SIM_NETLIST) run $(POWER_DIR) +test=workload $(BENCH_PLUSARGS) $(call sram_marks,$(BENCH_LOG)) > $@ 2>&1 || true

# the tiles' access counters, then the macros' pins
check-sram-enables: $(BENCH_LOG) $(SRAM_PIN_LOG)
	@status=0; \
	python3 $(CHECKS)/sram_enables.py $(BENCH_LOG) || status=1; \
	python3 $(CHECKS)/sram_enables.py --pins $(SRAM_PIN_LOG) $(BENCH_LOG) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Self-tests on bad inputs
# ------------------------------------------------------------------------------
CASE_TIMING = CHECK_NETLISTS=$(CHECK_CASES)/clock_chain.v CHECK_TOP=clock_chain \
              CHECK_SPEF=$(CHECK_CASES)/clock_chain.spef CHECK_SDC=$(CHECK_CASES)/clock_chain.sdc \
              CHECK_VT="$(CHECK_VT)" CHECK_MACRO_LIBS=none PLATFORM_DIR=$(PLATFORM_DIR)

selftest-slvt-share:
	@$(call expect_fail,slvt_share,python3 $(CHECKS)/slvt_share.py $(CHECK_CASES)/slvt_heavy.v)

selftest-gated-flops:
	@$(call expect_fail,gated_flops,python3 $(CHECKS)/gated_flops.py $(CHECK_CASES)/ungated_flops.v)

selftest-hold-buffer-area:
	@$(call expect_fail,hold_buffer_area,env CHECK_LEFS="$(KIT_LEFS)" \
	  CHECK_LAYOUT=$(CHECK_CASES)/small_layout.def $(PNR) $(CHECKS)/hold_buffer_area.tcl)

selftest-utilization-channels:
	@$(call expect_fail,utilization,env CHECK_LEFS="$(KIT_LEFS)" CHECK_LEVEL=tile \
	  CHECK_LAYOUT=$(CHECK_CASES)/small_layout.def $(PNR) $(CHECKS)/utilization_channels.tcl)
	@$(call expect_fail,channels,env CHECK_LEFS="$(KIT_LEFS) $(CHECK_CASES)/box_tile.lef" CHECK_LEVEL=cluster \
	  CHECK_TILE_MASTER=box_tile CHECK_LAYOUT=$(CHECK_CASES)/wide_channel.def $(PNR) $(CHECKS)/utilization_channels.tcl)

selftest-flat-timing:
	@$(call expect_fail,flat_timing,env $(CASE_TIMING) CHECK_CORNER=SS $(PNR) $(CHECKS)/flat_timing.tcl)

selftest-clock-tree:
	@$(call expect_fail,clock_tree,env $(CASE_TIMING) CHECK_CORNER=SS $(PNR) $(CHECKS)/clock_tree.tcl)

selftest-clock-slew:
	@$(call expect_fail,clock_slew,env $(CASE_TIMING) CHECK_CORNER=SS $(PNR) $(CHECKS)/clock_slew.tcl)

selftest-power-ratio:
	@$(call expect_fail,power_ratio,env $(CASE_TIMING) CHECK_CORNER=TT \
	  CHECK_BENCH_LOG=$(CHECK_CASES)/busy_idle.log CHECK_VCD=$(CHECK_CASES)/busy_idle.vcd \
	  CHECK_VCD_SCOPE=tb/dut $(PNR) $(CHECKS)/power_ratio.tcl)

# The pin counts' case holds one regfile's read enable on. Its first run writes
# the bench log, with marks and accesses, and its second counts the pins.
SRAM_CASE_DIR := $(CHECKS_OUT)/selftest/sram_pins

selftest-sram-enables:
	@$(call expect_fail,sram_enables,python3 $(CHECKS)/sram_enables.py $(CHECK_CASES)/sram_extra.log)
	@mkdir -p $(SRAM_CASE_DIR)
	@printf '%s\n' $(SRAM_MODELS) $(CHECK_CASES)/sram_held_on.sv $(CHECKS)/sram_pin_count.sv > $(SRAM_CASE_DIR)/files.f
	@$(SIM_NETLIST) build $(SRAM_CASE_DIR) $(SRAM_CASE_DIR)/files.f > $(SRAM_CASE_DIR)/build.log 2>&1 || \
	  { tail -5 $(SRAM_CASE_DIR)/build.log; exit 1; }
	@$(SIM_NETLIST) run $(SRAM_CASE_DIR) > $(SRAM_CASE_DIR)/bench.log 2>&1
	@$(SIM_NETLIST) run $(SRAM_CASE_DIR) $(call sram_marks,$(SRAM_CASE_DIR)/bench.log) > $(SRAM_CASE_DIR)/pins.log 2>&1
	@$(call expect_fail,sram_pins,python3 $(CHECKS)/sram_enables.py --pins $(SRAM_CASE_DIR)/pins.log \
	  $(SRAM_CASE_DIR)/bench.log)

selftest-four-state:
	@mkdir -p $(CHECKS_OUT)/selftest
	@printf '%s\n' $(CHECK_CASES)/four_state_cluster.sv $(CHECKS)/four_state_tb.sv > $(CHECKS_OUT)/selftest/four_state.f
	@$(call expect_fail,four_state,$(SIM) four_state_tb $(CHECKS_OUT)/selftest/four_state.f)

selftest-scan-shift:
	@$(call expect_fail,scan_shift,python3 $(CHECKS)/scan_shift.py --out $(CHECKS_OUT)/selftest/scan \
	  --simulator "$(SIM)" --models $(KIT_MODELS) $(CHECK_CASES)/scan_stuck.v)
