# The project's own simulation checks on the routed layouts: scan shift through
# every chain, four-state reset of the top and idle over full-load power
# (doc/gate_checks.rst). Included by the Makefile after tools.mk.

SIM_CHECKS_DIR := $(PROJECT_ROOT)/checks/sim
GATE_TB_DIR := $(PROJECT_ROOT)/tb/gate
SIM_THREADS ?= 4
SIM_SEED ?= 1

# A bad case (SIM_CASE) works in a folder of its own.
SIM_CASE ?=
SIM_DIR = $(BUILD_DIR)/sim$(if $(SIM_CASE),/cases/$(SIM_CASE))

# Routed layouts are read from SIM_LAYOUT_DIR; when that is this build's own
# folder, make builds them first.
SIM_LAYOUT_DIR ?= $(BUILD_DIR)
sim_layout_dep = $(if $(filter $(abspath $(SIM_LAYOUT_DIR)),$(abspath $(BUILD_DIR))),final-$(1))
SIM_NETLIST_ftl_channel ?= $(SIM_LAYOUT_DIR)/ftl_channel/final/ftl_channel.v
SIM_NETLIST_ftl_quad ?= $(SIM_LAYOUT_DIR)/ftl_quad/final/ftl_quad.v

# Cell models: the kit's RVT models, copied for the other thresholds.
SIM_CELL_MODELS = $(BUILD_DIR)/sim/models/asap7_cells.v
KIT_CELL_MODELS := $(ASAP7_DIR)/verilog/stdcell
SRAM_MODELS := $(PROJECT_ROOT)/tb/models/fakeram7_256x34.sv $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv
RTL_GATE_MODEL := $(PROJECT_ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(PROJECT_ROOT)/tb/models/AO22x1_ASAP7_75t_R.sv

# RTL of the quad, and of the top alone around routed partitions
SIM_RTL_ROOT ?= $(PROJECT_ROOT)
quad_rtl = $(addprefix $(SIM_RTL_ROOT)/,$(call design_files,ftl_quad))
top_rtl = $(filter-out $(SIM_RTL_ROOT)/rtl/channel/%,$(quad_rtl))
bench_files = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(call design_json,ftl_quad) 2>/dev/null))

# $(1) file list, $(2) top modules; plusargs follow
sim_run = $(SIMULATE) -f $(1) $(foreach top,$(2),--top $(top)) --seed $(SIM_SEED) --threads $(SIM_THREADS)

$(SIM_CELL_MODELS): $(SIM_CHECKS_DIR)/cell_models.py
	$(PYTHON) $(SIM_CHECKS_DIR)/cell_models.py --kit $(KIT_CELL_MODELS) --out $@

.PHONY: sim-models
sim-models: $(SIM_CELL_MODELS)

# ---------------------------------------------------------------------------
# scan shift: chains traced in the netlist, then shifted in the simulator
SCAN_TB_ftl_channel := scan_shift_channel_tb
SCAN_TB_ftl_quad := scan_shift_quad_tb
SCAN_FILES_ftl_channel = $(SIM_NETLIST_ftl_channel)
SCAN_FILES_ftl_quad = $(SIM_NETLIST_ftl_channel) $(SIM_NETLIST_ftl_quad) $(SRAM_MODELS)
SCAN_BLOCKS_ftl_channel :=
SCAN_BLOCKS_ftl_quad = --block $(SIM_DIR)/scan_ftl_quad/ftl_channel.json

.PHONY: $(addprefix scan-shift-,$(FLOW_LEVELS))
scan-shift-ftl_channel: $(call sim_layout_dep,ftl_channel)
scan-shift-ftl_quad: $(call sim_layout_dep,ftl_quad)
$(addprefix scan-shift-,$(FLOW_LEVELS)): scan-shift-%: $(SIM_CELL_MODELS)
	@rm -rf $(SIM_DIR)/scan_$* && mkdir -p $(SIM_DIR)/scan_$*
	$(if $(SCAN_BLOCKS_$*),$(PYTHON) $(SIM_CHECKS_DIR)/scan_chains.py $(SIM_NETLIST_ftl_channel) --models $(SIM_CELL_MODELS) $(SRAM_MODELS) \
	  --out $(SIM_DIR)/scan_$*/ftl_channel.json > $(SIM_DIR)/scan_$*/ftl_channel_chains.txt \
	  || { cat $(SIM_DIR)/scan_$*/ftl_channel_chains.txt; exit 1; })
	$(PYTHON) $(SIM_CHECKS_DIR)/scan_chains.py $(SIM_NETLIST_$*) --models $(SIM_CELL_MODELS) $(SRAM_MODELS) $(SCAN_BLOCKS_$*) \
	  --out $(SIM_DIR)/scan_$*/chains.json > $(SIM_DIR)/scan_$*/chains.txt; \
	  status=$$?; cat $(SIM_DIR)/scan_$*/chains.txt; exit $$status
	printf '%s\n' -nospecify $(SIM_CELL_MODELS) $(SCAN_FILES_$*) $(GATE_TB_DIR)/scan_driver.sv \
	  $(GATE_TB_DIR)/$(SCAN_TB_$*).sv > $(SIM_DIR)/scan_$*/files.f
	chains=$$($(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(sum(p.startswith("scan_in[") for p in d["ports"]))' $(SIM_DIR)/scan_$*/chains.json) && \
	cycles=$$($(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(max(c["length"] for c in d["chains"].values()) + 256)' $(SIM_DIR)/scan_$*/chains.json) && \
	$(call sim_run,$(SIM_DIR)/scan_$*/files.f,$(SCAN_TB_$*)) -G CHAINS=$$chains +cycles=$$cycles \
	  +log=$(SIM_DIR)/scan_$*/shift.log > $(SIM_DIR)/scan_$*/sim.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/scan_$*/sim.log; exit 1; }
	$(PYTHON) $(SIM_CHECKS_DIR)/scan_shift_check.py --chains $(SIM_DIR)/scan_$*/chains.json \
	  --log $(SIM_DIR)/scan_$*/shift.log --report $(SIM_DIR)/scan_$*/report.txt

# ---------------------------------------------------------------------------
# four-state reset of the top: RTL, RTL around the routed partitions, and the
# routed top with its partitions
RESET_X_FILES_rtl = $(quad_rtl) $(RTL_GATE_MODEL) $(SRAM_MODELS)
RESET_X_FILES_partitions = -nospecify $(top_rtl) $(SIM_CELL_MODELS) $(SIM_NETLIST_ftl_channel) $(SRAM_MODELS)
RESET_X_FILES_netlist = -nospecify $(SIM_CELL_MODELS) $(SIM_NETLIST_ftl_channel) $(SIM_NETLIST_ftl_quad) $(SRAM_MODELS)

.PHONY: reset-x-rtl reset-x-partitions reset-x-netlist
reset-x-partitions: $(SIM_CELL_MODELS) $(call sim_layout_dep,ftl_channel)
reset-x-netlist: $(SIM_CELL_MODELS) $(call sim_layout_dep,ftl_quad)
reset-x-rtl reset-x-partitions reset-x-netlist: reset-x-%:
	@rm -rf $(SIM_DIR)/reset_x_$* && mkdir -p $(SIM_DIR)/reset_x_$*
	printf '%s\n' $(RESET_X_FILES_$*) $(GATE_TB_DIR)/reset_x_tb.sv > $(SIM_DIR)/reset_x_$*/files.f
	$(call sim_run,$(SIM_DIR)/reset_x_$*/files.f,reset_x_tb) > $(SIM_DIR)/reset_x_$*/sim.log 2>&1; \
	  status=$$?; grep -E "^(unknown|FIGURE|RESET X)" $(SIM_DIR)/reset_x_$*/sim.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(SIM_DIR)/reset_x_$*/sim.log; exit 1; fi
	@grep -q "^RESET X PASS$$" $(SIM_DIR)/reset_x_$*/sim.log

# ---------------------------------------------------------------------------
# idle over full-load standard-cell power at the typical corner, from the
# bench's workload run with the routed partitions (partitions) or with the
# routed top and partitions (quad)
IDLE_POWER_LIMIT := 0.15
POWER_SIM_FILES_partitions = $(top_rtl) $(SIM_NETLIST_ftl_channel)
POWER_SIM_FILES_quad = $(SIM_NETLIST_ftl_quad) $(SIM_NETLIST_ftl_channel)
POWER_PARTS_partitions := u_chan0 u_chan1 u_chan2 u_chan3
POWER_PARTS_quad := top u_chan0 u_chan1 u_chan2 u_chan3
POWER_WHAT_partitions := the four routed ftl_channel partitions, the top in RTL
POWER_WHAT_quad := the routed ftl_quad top and its four routed partitions
POWER_LIBS_ftl_channel = $(TYPICAL_CELL_LIBS)
POWER_LIBS_ftl_quad = $(TYPICAL_CELL_LIBS) $(SRAM_LIBS) $(SIM_LAYOUT_DIR)/ftl_channel/views/ftl_channel_typical.lib

# The workload run and its value dump, kept apart from the bad cases. The
# run's own verdict and its windows are judged from its transcript.
power_activity_dir = $(BUILD_DIR)/sim/power_$(1)
power_activity_inputs = $(SIM_CELL_MODELS) $(POWER_SIM_FILES_$(1)) $(bench_files) $(GATE_TB_DIR)/activity_dump.sv \
  $(wildcard $(PROJECT_ROOT)/tests/cases/*.hex) $(SIM_CHECKS_DIR)/bench_windows.py
IDLE_WINDOWS_LOG ?=

.PHONY: power-activity-partitions power-activity-quad power-activity-run-partitions power-activity-run-quad
.PHONY: idle-power-partitions idle-power-quad
power-activity-partitions: $(SIM_CELL_MODELS) $(call sim_layout_dep,ftl_channel)
power-activity-quad: $(SIM_CELL_MODELS) $(call sim_layout_dep,ftl_quad)
power-activity-partitions power-activity-quad: power-activity-%:
	$(call run_if_changed,$(call power_activity_dir,$*)/.stamp,$(call power_activity_inputs,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-activity-run-$*,$@)

power-activity-run-partitions power-activity-run-quad: power-activity-run-%:
	@rm -rf $(call power_activity_dir,$*) && mkdir -p $(call power_activity_dir,$*)
	printf '%s\n' -nospecify $(SIM_CELL_MODELS) $(POWER_SIM_FILES_$*) $(bench_files) $(GATE_TB_DIR)/activity_dump.sv \
	  > $(call power_activity_dir,$*)/files.f
	cd $(PROJECT_ROOT) && $(call sim_run,$(call power_activity_dir,$*)/files.f,ftl_quad_tb activity_dump) +test=workload \
	  +activity_vcd=$(call power_activity_dir,$*)/workload.vcd > $(call power_activity_dir,$*)/sim.log 2>&1 || true
	$(PYTHON) $(SIM_CHECKS_DIR)/bench_windows.py $(call power_activity_dir,$*)/sim.log --out $(call power_activity_dir,$*)/windows.sh

idle-power-partitions: power-activity-partitions
idle-power-quad: power-activity-quad
idle-power-partitions idle-power-quad: idle-power-%:
	@rm -rf $(SIM_DIR)/idle_power_$* && mkdir -p $(SIM_DIR)/idle_power_$*
	$(PYTHON) $(SIM_CHECKS_DIR)/bench_windows.py $(or $(IDLE_WINDOWS_LOG),$(call power_activity_dir,$*)/sim.log) \
	  --out $(SIM_DIR)/idle_power_$*/windows.sh
	. $(SIM_DIR)/idle_power_$*/windows.sh && \
	for part in $(POWER_PARTS_$*); do \
	  case $$part in \
	    top) level=ftl_quad; scope=ftl_quad_tb/dut;; \
	    *) level=ftl_channel; scope=ftl_quad_tb/dut/$$part;; \
	  esac; \
	  if [ $$level = ftl_quad ]; then libs="$(POWER_LIBS_ftl_quad)"; else libs="$(POWER_LIBS_ftl_channel)"; fi; \
	  for window in load idle; do \
	    if [ $$window = load ]; then begin=$$LOAD_START_PS; end=$$LOAD_END_PS; else begin=$$IDLE_START_PS; end=$$IDLE_END_PS; fi; \
	    DATABASE=$(SIM_LAYOUT_DIR)/$$level/final/$$level.odb SPEF=$(SIM_LAYOUT_DIR)/$$level/final/$$level.spef \
	      SDC=$(PROJECT_ROOT)/constraints/$${level}_func.sdc LIBS="$$libs" VCD=$(call power_activity_dir,$*)/workload.vcd \
	      SCOPE=$$scope BEGIN_PS=$$begin END_PS=$$end REPORT=$(SIM_DIR)/idle_power_$*/$${part}_$$window.rpt \
	      $(LAYPNR) -threads $(SIM_THREADS) -exit -no_init $(SIM_CHECKS_DIR)/power.tcl \
	      > $(SIM_DIR)/idle_power_$*/$${part}_$$window.log 2>&1 \
	      || { tail -20 $(SIM_DIR)/idle_power_$*/$${part}_$$window.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) $(SIM_CHECKS_DIR)/idle_power.py --limit $(IDLE_POWER_LIMIT) --what "$(POWER_WHAT_$*)" \
	  $(foreach part,$(POWER_PARTS_$*),--part $(part):$(SIM_DIR)/idle_power_$*/$(part)_load.rpt.json:$(SIM_DIR)/idle_power_$*/$(part)_idle.rpt.json) \
	  --report $(SIM_DIR)/idle_power_$*/report.txt

OWN_CHECKS += scan-shift-ftl_channel scan-shift-ftl_quad reset-x-rtl reset-x-partitions reset-x-netlist idle-power-quad

# ---------------------------------------------------------------------------
# each check on its bad inputs in tests/cases/sim_bad: the make call must fail,
# and its report must name the fault
SIM_BAD_DIR := $(PROJECT_ROOT)/tests/cases/sim_bad
sim_case_dir = $(BUILD_DIR)/sim/cases/$(1)

# $(1) case, $(2) make words, $(3) file that must name the fault, $(4) pattern
define expect_failure
	@echo "sim-checks-bad: $(1)"
	@if $(MAKE) --no-print-directory SIM_CASE=$(1) $(2) > $(call sim_case_dir,$(1)).log 2>&1; then \
	  echo "sim-checks-bad: $(1) passed, but it must fail"; exit 1; fi
	@grep -E -q "$(4)" $(3) || { echo "sim-checks-bad: $(1) failed without '$(4)' in $(3)"; tail -20 $(call sim_case_dir,$(1)).log; exit 1; }
	@echo "sim-checks-bad: $(1) fails as it must: $$(grep -E -m1 "$(4)" $(3))"
endef

.PHONY: sim-checks-bad
sim-checks-bad: $(SIM_CELL_MODELS) $(call sim_layout_dep,ftl_channel)
	@rm -rf $(BUILD_DIR)/sim/cases && mkdir -p $(BUILD_DIR)/sim/cases
	$(PYTHON) $(SIM_CHECKS_DIR)/netlist_edit.py $(SIM_NETLIST_ftl_channel) --models $(SIM_CELL_MODELS) $(SRAM_MODELS) \
	  --edit $(SIM_BAD_DIR)/scan_enable_cut.edit --out $(BUILD_DIR)/sim/cases/scan_enable_cut.v
	$(call expect_failure,scan_enable_cut,scan-shift-ftl_channel SIM_NETLIST_ftl_channel=$(BUILD_DIR)/sim/cases/scan_enable_cut.v,$(call sim_case_dir,scan_enable_cut)/scan_ftl_channel/report.txt,error: chain 2: )
	$(PYTHON) $(SIM_CHECKS_DIR)/netlist_edit.py $(SIM_NETLIST_ftl_channel) --models $(SIM_CELL_MODELS) $(SRAM_MODELS) \
	  --edit $(SIM_BAD_DIR)/scan_chain_cut.edit --out $(BUILD_DIR)/sim/cases/scan_chain_cut.v
	$(call expect_failure,scan_chain_cut,scan-shift-ftl_channel SIM_NETLIST_ftl_channel=$(BUILD_DIR)/sim/cases/scan_chain_cut.v,$(call sim_case_dir,scan_chain_cut)/scan_ftl_channel/chains.txt,chain 3: net .* feeds 0 chain elements)
	mkdir -p $(BUILD_DIR)/sim/cases/reset_x_rtl && cp -r $(PROJECT_ROOT)/rtl $(BUILD_DIR)/sim/cases/reset_x_rtl/
	cd $(BUILD_DIR)/sim/cases/reset_x_rtl && patch -s -p1 < $(SIM_BAD_DIR)/reset_x_bready_no_reset.patch
	$(call expect_failure,reset_x_bready_no_reset,reset-x-rtl SIM_RTL_ROOT=$(BUILD_DIR)/sim/cases/reset_x_rtl,$(call sim_case_dir,reset_x_bready_no_reset)/reset_x_rtl/sim.log,^unknown: axi_bready)
	$(call expect_failure,idle_window_missing,idle-power-partitions IDLE_WINDOWS_LOG=$(SIM_BAD_DIR)/idle_window_missing.log,$(call sim_case_dir,idle_window_missing).log,no FIGURE idle_start_ns)
	$(call expect_failure,idle_window_busy,idle-power-partitions IDLE_WINDOWS_LOG=$(SIM_BAD_DIR)/idle_window_busy.log,$(call sim_case_dir,idle_window_busy)/idle_power_partitions/report.txt,error: idle power is)

CI_STEPS_EXTRA += sim-checks-bad

# ---------------------------------------------------------------------------
# Hit latency at the partitions' rd_ pins: the bench's runs with the probe of
# those pins beside it (tb/gate/read_port_probe.sv). A run passes when the
# bench passes and has timed some hits. The bad case adds a cycle before the
# top's read-port registers, and the latency run must fail on the bound.
HIT_LATENCY_RUNS ?= latency workload
HIT_LATENCY_BAD := $(PROJECT_ROOT)/tests/cases/hit_latency_bad

.PHONY: bench-hit-latency bench-hit-latency-bad
bench-hit-latency:
	@rm -rf $(SIM_DIR)/hit_latency && mkdir -p $(SIM_DIR)/hit_latency
	printf '%s\n' +timescale+1ns/1ps $(RTL_GATE_MODEL) $(quad_rtl) $(bench_files) $(GATE_TB_DIR)/read_port_probe.sv \
	  > $(SIM_DIR)/hit_latency/files.f
	@status=0; for run in $(HIT_LATENCY_RUNS); do \
	  log=$(SIM_DIR)/hit_latency/$$run.log; \
	  (cd $(PROJECT_ROOT) && $(call sim_run,$(SIM_DIR)/hit_latency/files.f,ftl_quad_tb read_port_probe) +test=$$run) \
	    > $$log 2>&1; \
	  grep -E "^FIGURE hit_|hit of tag|latency: " $$log | head -5; \
	  if grep -q "^BENCH PASS" $$log && grep -Eq "^FIGURE hit_checks [1-9]" $$log; then \
	    echo "bench-hit-latency: $$run passes"; \
	  else echo "bench-hit-latency: $$run fails"; tail -5 $$log; status=1; fi; \
	done; exit $$status

bench-hit-latency-bad:
	@rm -rf $(BUILD_DIR)/sim/cases/read_port_late $(BUILD_DIR)/sim/cases/read_port_late_rtl
	@mkdir -p $(BUILD_DIR)/sim/cases/read_port_late_rtl
	cp -r $(PROJECT_ROOT)/rtl $(BUILD_DIR)/sim/cases/read_port_late_rtl/
	cd $(BUILD_DIR)/sim/cases/read_port_late_rtl && patch -s -p1 < $(HIT_LATENCY_BAD)/read_port_late.patch
	$(call expect_failure,read_port_late,bench-hit-latency SIM_RTL_ROOT=$(BUILD_DIR)/sim/cases/read_port_late_rtl HIT_LATENCY_RUNS=latency,$(call sim_case_dir,read_port_late)/hit_latency/latency.log,reached the rd_ pins of channel 0 7 cycles)

CI_STEPS_EXTRA += bench-hit-latency bench-hit-latency-bad
