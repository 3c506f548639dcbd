# Functional ECO 1 (eco/eco1/, doc/flow.rst, section Functional ECO 1).
#
# The released rtl/ and tb/ stay as they are. eco1-src copies them under
# the build folder and applies each patch of eco/eco1/ in name order, with
# no fuzz, so that a patch that no longer fits stops the build. The ECO
# design files (designs/*_eco1.json) name the patched copy.

ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/eco1/*.patch))

.PHONY: eco1-src
eco1-src:
	@mkdir -p $(ECO1_DIR) && tmp=$$(mktemp -d $(ECO1_DIR)/src.XXXXXX) && \
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $$tmp/ && \
	for p in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $$tmp < $$p \
	    || { echo "eco1-src: $$p does not apply"; rm -rf $$tmp; exit 1; }; \
	  echo "eco1-src: applied $$(basename $$p)"; \
	done; \
	if [ -d $(ECO1_SRC) ] && diff -r -q $(ECO1_SRC) $$tmp > /dev/null; then \
	  rm -rf $$tmp; echo "eco1-src: unchanged"; \
	else rm -rf $(ECO1_SRC) && mv $$tmp $(ECO1_SRC); fi

# ---------------------------------------------------------------------------
# Logical patch (doc/flow.rst, section Functional ECO 1: the logical patch)
#
# eco1-synth-LEVEL synthesizes the patched RTL with the frozen synthesis
# script. eco1-plan-LEVEL compares the routed 1.0 database with that netlist
# point by point and writes the edit (build/eco1/LEVEL/edit.tcl) with its
# lists. eco1-eq-LEVEL applies the edit to the routed database in laypnr and
# proves the result equal to the patched RTL and to the new netlist.

ECO1_THREADS ?= 4
ECO1_LEVELS := ftl_channel ftl_quad
eco1_dir = $(ECO1_DIR)/$(1)
eco1_synth_dir = $(ECO1_DIR)/$(1)/synth
eco1_json = $(DESIGNS_DIR)/$(1)_eco1.json

# The top is synthesized against the partition ECO's views (eco1-views-ftl_channel
# below), as its layout ECO reads them.
ECO1_VIEWS_DIR = $(ECO1_DIR)/$(PARTITION)/views
ECO1_MACRO_LIBS_ftl_channel :=
ECO1_MACRO_LIBS_ftl_quad = $(SRAM_LIBS) $(ECO1_VIEWS_DIR)/$(PARTITION)_slow.lib
ECO1_BLACKBOXES_ftl_channel :=
ECO1_BLACKBOXES_ftl_quad := $(PARTITION)

eco1_synth_inputs = $(addprefix $(PROJECT_ROOT)/,$(call design_files,$(1)_eco1)) $(call eco1_json,$(1)) \
  $(call design_sdc,$(1)) $(SIGNOFF_SDC_DIR)/sdc.tcl $(SYNTH_SCRIPT) $(CELL_LIBS) $(ECO1_MACRO_LIBS_$(1))
eco1_synth_command = cd $(PROJECT_ROOT) && SYNTH_THREADS=$(ECO1_THREADS) SYNTH_BLACKBOXES='$(ECO1_BLACKBOXES_$(1))' \
  $(GATESYN) $(SYNTH_SCRIPT) $(1) $(call eco1_json,$(1)) $(call eco1_synth_dir,$(1)) $(ECO1_MACRO_LIBS_$(1)) \
  > $(call eco1_synth_dir,$(1))/synth.log 2>&1 || { tail -30 $(call eco1_synth_dir,$(1))/synth.log; exit 1; }

.PHONY: $(addprefix eco1-synth-,$(ECO1_LEVELS))
$(addprefix eco1-synth-,$(ECO1_LEVELS)): eco1-synth-%: eco1-src
	@mkdir -p $(call eco1_synth_dir,$*)
	$(call run_if_changed,$(call eco1_synth_dir,$*)/.stamp,$(call eco1_synth_inputs,$*),$(call eco1_synth_command,$*),$@)

eco1-synth-ftl_quad: views-$(PARTITION) eco1-views-$(PARTITION)

# The plan: the routed database dumped by laypnr, compared with the new
# netlist by tools/eco_plan.py (yosys-abc proves the points that stay).
ECO1_ABC ?= yosys-abc
ECO1_PLAN_ARGS ?=
eco1_plan_dir = $(ECO1_DIR)/$(1)/plan
eco1_routed_db = $(BUILD_DIR)/$(1)/final/$(1).odb
eco1_plan_inputs = $(BUILD_DIR)/$(1)/final/.stamp $(call eco1_synth_dir,$(1))/.stamp $(call eco1_json,$(1)) \
  $(TOOLS_DIR)/eco_plan.py $(TOOLS_DIR)/eco_logic.py $(PROJECT_ROOT)/flow/eco/dump_netlist.tcl \
  $(PROJECT_ROOT)/flow/sync_instances.py $(CELL_LIBS)

# $(1) level, $(2) output folder, $(3) further words for eco_plan.py
eco1_plan_command = mkdir -p $(2) $(call eco1_plan_dir,$(1)) && \
  cd $(PROJECT_ROOT) && $(PYTHON) flow/sync_instances.py $(call eco1_json,$(1)) $(call eco1_plan_dir,$(1))/sync_instances.txt && \
  cd $(call eco1_plan_dir,$(1)) && printf 'read_db %s\nsource %s\ndump_netlist %s\n' $(call eco1_routed_db,$(1)) \
    $(PROJECT_ROOT)/flow/eco/dump_netlist.tcl $(call eco1_plan_dir,$(1))/routed.tsv > dump.tcl && \
  $(LAYPNR) -exit -no_init -threads 1 dump.tcl > dump.log 2>&1 && \
  PYTHONHASHSEED=0 $(PYTHON) $(TOOLS_DIR)/eco_plan.py --level $(1) --routed $(call eco1_plan_dir,$(1))/routed.tsv \
    --new $(call eco1_synth_dir,$(1))/$(1).v $(addprefix --lib ,$(CELL_LIBS)) \
    --sync $(call eco1_plan_dir,$(1))/sync_instances.txt --abc $(ECO1_ABC) --out $(2) $(3) > $(2)/plan.log 2>&1; \
  status=$$?; cat $(2)/plan.log; test $$status = 0

.PHONY: $(addprefix eco1-plan-,$(ECO1_LEVELS))
$(addprefix eco1-plan-,$(ECO1_LEVELS)): eco1-plan-%: eco1-synth-% final-%
	$(call run_if_changed,$(call eco1_plan_dir,$*)/.stamp,$(call eco1_plan_inputs,$*),$(call eco1_plan_command,$*,$(call eco1_dir,$*),$(ECO1_PLAN_ARGS)),$@)
	@grep -E "^(points_changed|registers_|cells_|nets_)" $(call eco1_dir,$*)/plan.txt

# The proof: the routed database with the edit applied in laypnr, written as
# Verilog, register by register against the new netlist, the new netlist
# against the patched RTL, and the patched netlist against the patched RTL
# directly. Only eqcheck's exit 0 passes, but for the direct proof, which
# may end with no answer (exit 2) where the first two pass: equal next-state
# functions of every register under the same names (mode strict) and the new
# netlist's proof against the RTL then prove it, since mode strict is the
# stronger claim. A difference (exit 1) or any other end fails.
eco1_findings = $(firstword $(wildcard $(EQ_JOB_DIR)/$(1)_eco1.findings) $(EQ_JOB_DIR)/$(1).findings)
# $(1) level, $(2) job, $(3) work folder, $(4) netlist, $(5) further words
eco1_equivalence = cd $(PROJECT_ROOT) && $(PYTHON) $(TOOLS_DIR)/equivalence.py --root $(PROJECT_ROOT) \
  --level $(1) --build $(ECO1_DIR) --netlist $(4) --out $(3) --design designs/$(1)_eco1.json \
  --job $(2) --findings $(call eco1_findings,$(1)) \
  $(addprefix --lib ,$(EQ_LIBS_$(1))) $(addprefix --blackbox ,$(EQ_BLACKBOXES_$(1))) --remove-port scan_out \
  --threads $(ECO1_THREADS) --wall $(EQ_WALL_S) --gatesyn $(GATESYN) --laypnr $(LAYPNR) --eqcheck $(EQCHECK) $(5)

# $(1) level, $(2) folder of the edit
eco1_apply = cd $(2) && ECO_DATABASE=$(call eco1_routed_db,$(1)) ECO_EDIT=$(2)/edit.tcl ECO_NETLIST=$(2)/edited.v \
  $(LAYPNR) -exit -no_init -threads 1 $(PROJECT_ROOT)/flow/eco/apply_edit.tcl > $(2)/apply.log 2>&1 \
  || { tail -5 $(2)/apply.log; exit 1; }

.PHONY: $(addprefix eco1-eq-,$(ECO1_LEVELS)) eco1-eq-bad
# Scan chains of the patched netlist, traced from each scan_in to its
# scan_out; at the top the partition's chains come from its 1.0 netlist,
# since the ECO keeps the partition's pins.
ECO1_CHAIN_BLOCK_ftl_channel :=
ECO1_CHAIN_BLOCK_ftl_quad = --block $(call eco1_dir,ftl_quad)/chains_partition.json
eco1_chains = $(if $(ECO1_CHAIN_BLOCK_$(1)),$(PYTHON) $(SIM_CHECKS_DIR)/scan_chains.py $(BUILD_DIR)/$(PARTITION)/final/$(PARTITION).v \
    --models $(SIM_CELL_MODELS) $(SRAM_MODELS) --out $(call eco1_dir,$(1))/chains_partition.json > /dev/null &&) \
  $(PYTHON) $(SIM_CHECKS_DIR)/scan_chains.py $(2)/edited.v --models $(SIM_CELL_MODELS) $(SRAM_MODELS) \
    $(ECO1_CHAIN_BLOCK_$(1)) --out $(2)/chains.json > $(2)/chains.txt; status=$$?; cat $(2)/chains.txt; exit $$status

$(addprefix eco1-eq-,$(ECO1_LEVELS)): eco1-eq-%: eco1-plan-% $(SIM_CELL_MODELS)
	$(call eco1_apply,$*,$(call eco1_dir,$*))
	$(call eco1_chains,$*,$(call eco1_dir,$*))
	@status=0; \
	$(call eco1_equivalence,$*,$(EQ_JOB_DIR)/$*_netlist.yaml,$(call eco1_dir,$*)/eq_synth,$(call eco1_dir,$*)/edited.v,\
	  --golden-netlist $(call eco1_synth_dir,$*)/$*.v) || status=1; \
	$(call eco1_equivalence,$*,$(EQ_JOB_DIR)/$*.yaml,$(call eco1_dir,$*)/eq_new_rtl,$(call eco1_synth_dir,$*)/$*.v) || status=1; \
	$(call eco1_equivalence,$*,$(EQ_JOB_DIR)/$*.yaml,$(call eco1_dir,$*)/eq_rtl,$(call eco1_dir,$*)/edited.v); \
	direct=$$(sed -n 's/^exit //p' $(call eco1_dir,$*)/eq_rtl/summary.txt); \
	if [ "$$direct" = 2 ] && [ $$status = 0 ]; then \
	  echo "eco1-eq-$*: the direct proof against the RTL ended with no answer; the patched netlist equals the new one register by register, which equals the RTL"; \
	elif [ "$$direct" != 0 ]; then status=1; fi; \
	echo "eco1-eq-$*: $$( [ $$status = 0 ] && echo pass || echo fail)"; exit $$status

# The ECO's final netlist, after its repair and routing, against the new
# netlist register by register, the new netlist against the patched RTL, and
# the final netlist against the patched RTL directly, with the same reading of
# a direct proof that ends with no answer as above.
.PHONY: $(addprefix eco1-eq-final-,$(ECO1_LEVELS))
$(addprefix eco1-eq-final-,$(ECO1_LEVELS)): eco1-eq-final-%: eco1-final-%
	@status=0; \
	$(call eco1_equivalence,$*,$(EQ_JOB_DIR)/$*_netlist.yaml,$(call eco1_dir,$*)/eq_final_synth,$(call eco1_final_dir,$*)/$*.v,\
	  --golden-netlist $(call eco1_synth_dir,$*)/$*.v) || status=1; \
	$(call eco1_equivalence,$*,$(EQ_JOB_DIR)/$*.yaml,$(call eco1_dir,$*)/eq_new_rtl,$(call eco1_synth_dir,$*)/$*.v) || status=1; \
	$(call eco1_equivalence,$*,$(EQ_JOB_DIR)/$*.yaml,$(call eco1_dir,$*)/eq_final_rtl,$(call eco1_final_dir,$*)/$*.v); \
	direct=$$(sed -n 's/^exit //p' $(call eco1_dir,$*)/eq_final_rtl/summary.txt); \
	if [ "$$direct" = 2 ] && [ $$status = 0 ]; then \
	  echo "eco1-eq-final-$*: the direct proof against the RTL ended with no answer; the final netlist equals the new one register by register, which equals the RTL"; \
	elif [ "$$direct" != 0 ]; then status=1; fi; \
	echo "eco1-eq-final-$*: $$( [ $$status = 0 ] && echo pass || echo fail)"; exit $$status

# Bad case: the partition's plan without its first changed point must be
# found different from the new netlist. Against the patched RTL, in mode
# replace with free registers, the same edit ended with no answer after
# 806 s, which eco1-eq-LEVEL also fails on, so the register-by-register
# proof is the one that shows the fault.
eco1-eq-bad: eco1-plan-$(PARTITION)
	$(call eco1_plan_command,$(PARTITION),$(call eco1_dir,$(PARTITION))/bad,--skip-point first)
	$(call eco1_apply,$(PARTITION),$(call eco1_dir,$(PARTITION))/bad)
	$(call eco1_equivalence,$(PARTITION),$(EQ_JOB_DIR)/$(PARTITION)_netlist.yaml,$(call eco1_dir,$(PARTITION))/bad/eq_synth,\
	  $(call eco1_dir,$(PARTITION))/bad/edited.v,--golden-netlist $(call eco1_synth_dir,$(PARTITION))/$(PARTITION).v --expect-difference)

# the planned change of both levels, the bound of the ECO configurations' goals
.PHONY: eco1-plan eco1-eq
eco1-plan: $(addprefix eco1-plan-,$(ECO1_LEVELS))
	@for level in $(ECO1_LEVELS); do \
	  printf '%s: ' $$level; \
	  grep -E "^(cells_added|cells_removed|registers_added|registers_removed|points_changed) " \
	    $(ECO1_DIR)/$$level/plan.txt | tr '\n' ' '; echo; \
	done
eco1-eq: $(addprefix eco1-eq-,$(ECO1_LEVELS))

# ---------------------------------------------------------------------------
# ECO 1 physical flow on the routed databases of release 1.0 (doc/flow.rst,
# section Functional ECO 1: the physical flow). Each level starts from its
# final database as make rebuilt it, takes the logical patch's edit script,
# and goes through its stages in the layout flow's setting, each stage in a
# session of its own with a content stamp. The partition comes first; the
# top reads the partition ECO's views and GDS.

ECO1_LEVELS := ftl_channel ftl_quad
# The edit of each level, from the logical patch (eco1-plan-LEVEL) unless a
# folder with edit.tcl and new_cells.txt is named on make's command line.
ECO1_EDIT_DIR_ftl_channel ?= $(ECO1_DIR)/ftl_channel
ECO1_EDIT_DIR_ftl_quad ?= $(ECO1_DIR)/ftl_quad
eco1_edit_dep = $(if $(filter file,$(origin ECO1_EDIT_DIR_$(1))),eco1-plan-$(1))
eco1_edit_inputs = $(ECO1_EDIT_DIR_$(1))/edit.tcl $(ECO1_EDIT_DIR_$(1))/new_cells.txt

eco1_dir = $(ECO1_DIR)/$(1)
eco1_orfs_work = $(ECO1_DIR)/$(1)/orfs
eco1_results = $(call eco1_orfs_work,$(1))/results/asap7/$(1)/$(ORFS_VARIANT)
ECO1_VIEWS_DIR := $(ECO1_DIR)/$(PARTITION)/views
ECO1_PARTITION_LEF = $(ECO1_VIEWS_DIR)/$(PARTITION).lef
ECO1_PARTITION_SLOW_LIB = $(ECO1_VIEWS_DIR)/$(PARTITION)_slow.lib
ECO1_PARTITION_FAST_LIB = $(ECO1_VIEWS_DIR)/$(PARTITION)_fast.lib
ECO1_PARTITION_TYPICAL_LIB = $(ECO1_VIEWS_DIR)/$(PARTITION)_typical.lib

# The top's sessions read the partition ECO's views. Its GDS comes from the
# top's configuration, relative to the flow's work folder, so it is the
# partition ECO's own there.
ECO1_ORFS_VIEWS_ftl_quad = ADDITIONAL_LEFS='$(SRAM_LEFS) $(ECO1_PARTITION_LEF) $(filter-out %_L_1x_220121a.lef,$(CELL_LEFS))' \
  ADDITIONAL_LIBS='$(SRAM_LIBS) $(ECO1_PARTITION_SLOW_LIB)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ECO1_PARTITION_FAST_LIB)'
ECO1_TIMING_LIBS_ftl_channel = $(CELL_LIBS)
ECO1_TIMING_LIBS_ftl_quad = $(CELL_LIBS) $(SRAM_LIBS) $(ECO1_PARTITION_SLOW_LIB)
ECO1_TIMING_FAST_LIBS_ftl_channel = $(FAST_CELL_LIBS)
ECO1_TIMING_FAST_LIBS_ftl_quad = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(ECO1_PARTITION_FAST_LIB)
ECO1_TYPICAL_LIBS_ftl_channel = $(TYPICAL_CELL_LIBS)
ECO1_TYPICAL_LIBS_ftl_quad = $(TYPICAL_CELL_LIBS) $(SRAM_LIBS) $(ECO1_PARTITION_TYPICAL_LIB)
ECO1_VIEW_INPUTS_ftl_channel :=
ECO1_VIEW_INPUTS_ftl_quad = $(ECO1_VIEWS_DIR)/.stamp

eco1_orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(call orfs_config,$(1)) \
  WORK_HOME=$(call eco1_orfs_work,$(1)) FLOW_VARIANT=$(ORFS_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(call synth_dir,$(1))/$(1).v $(ECO1_ORFS_VIEWS_$(1)) $(ORFS_TOOL_$(1)) $(ORFS_EXTRA) \
  -o $(call eco1_results,$(1))/1_2_yosys.v -o $(call eco1_results,$(1))/1_2_yosys.sdc

# $(1) level, $(2) script in flow/eco, $(3) log name, $(4) environment
eco1_session = $(4) /usr/bin/time -f "$(3) $(1): %e s, %M kB peak" -o $(call eco1_dir,$(1))/$(3).time \
  $(call eco1_orfs_make,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/$(2) \
  RUN_LOG_NAME_STEM=$(3) > $(call eco1_dir,$(1))/$(3).log 2>&1 \
  || { grep -E "ERROR|Error" $(call eco1_dir,$(1))/$(3).log | tail -20; exit 1; }; \
  cat $(call eco1_dir,$(1))/$(3).time

ECO1_COMMON_SCRIPTS := $(PROJECT_ROOT)/flow/eco/eco_load.tcl
eco1_level_inputs = $(call orfs_config,$(1)) $(call design_sdc,$(1)) $(ECO1_COMMON_SCRIPTS) $(ECO1_VIEW_INPUTS_$(1))

# The work folder of the ECO holds the level's floorplan settings, which the
# flow's configuration reads, and no copy of the synthesis results.
.PHONY: $(addprefix eco1-setup-,$(ECO1_LEVELS))
$(addprefix eco1-setup-,$(ECO1_LEVELS)): eco1-setup-%: final-%
	@mkdir -p $(call eco1_results,$*)
	@rm -rf $(call eco1_dir,$*)/floorplan && cp -r $(call floorplan_dir,$*) $(call eco1_dir,$*)/floorplan

eco1-setup-ftl_quad: eco1-views-$(PARTITION)

# edit and placement, from the level's final database. At the top the
# start's logic in the lookup's strip between the partitions and the SRAM row
# is placed again with the edit (flow/eco/eco_place.tcl, runs record 24), and
# the repair before routing spends more area for slack (eco_repair.tcl).
ECO1_STRIP_ftl_channel :=
ECO1_STRIP_ftl_quad := 190:222
ECO1_STRIP_DENSITY := 0.8
ECO1_REPAIR_TCL_ftl_channel :=
ECO1_REPAIR_TCL_ftl_quad := $(TOOLS_DIR)/eco_repair_effort.tcl
eco1_stage_env = ECO_STRIP=$(ECO1_STRIP_$(1)) ECO_STRIP_DENSITY=$(ECO1_STRIP_DENSITY) \
  ECO_REPAIR_TCL=$(ECO1_REPAIR_TCL_$(1))
.PHONY: $(addprefix eco1-place-,$(ECO1_LEVELS)) $(addprefix eco1-place-run-,$(ECO1_LEVELS))
$(foreach level,$(ECO1_LEVELS),$(eval eco1-place-$(level): eco1-setup-$(level) $(call eco1_edit_dep,$(level))))
$(addprefix eco1-place-,$(ECO1_LEVELS)): eco1-place-%:
	$(call run_if_changed,$(call eco1_dir,$*)/place/.stamp,$(call final_dir,$*)/.stamp $(call final_dir,$*)/$*.odb \
	  $(call eco1_edit_inputs,$*) $(PROJECT_ROOT)/flow/eco/eco_place.tcl $(call eco1_level_inputs,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-place-run-$* $(call eco1_stage_env,$*),$@)

$(addprefix eco1-place-run-,$(ECO1_LEVELS)): eco1-place-run-%:
	rm -rf $(call eco1_dir,$*)/place $(call eco1_dir,$*)/[1234]_*.odb && mkdir -p $(call eco1_dir,$*)/place
	$(call eco1_session,$*,eco_place.tcl,eco1_place,ECO_START=$(call final_dir,$*)/$*.odb \
	  ECO_EDIT=$(ECO1_EDIT_DIR_$*)/edit.tcl ECO_NEW_CELLS=$(ECO1_EDIT_DIR_$*)/new_cells.txt \
	  $(call eco1_stage_env,$*) ECO_OUT=$(call eco1_dir,$*)/1_place.odb ECO_REPORT_DIR=$(call eco1_dir,$*)/place)
	@grep -h "FLW-11\(0[148]\|19\)" $(call eco1_dir,$*)/eco1_place.log
	@cat $(call eco1_dir,$*)/place/clock_leaves.txt

# Leaf buffers for the new flops that lie far from every leaf with room
# (flow/eco/eco_clock_leaves.tcl), at the top only: its functional fixes put
# 64 new flops together, away from their root's registers (runs record 25).
# The partition's new flops met the clock limits on the leaves they took.
ECO1_LEAF_REACH_ftl_channel :=
ECO1_LEAF_REACH_ftl_quad := 20
ECO1_LEAF_LOADS := 16
ECO1_LEAF_MIN := 4
ECO1_CLOCK_LEVELS := $(foreach level,$(ECO1_LEVELS),$(if $(ECO1_LEAF_REACH_$(level)),$(level)))
eco1_clock_env = ECO_LEAF_REACH=$(ECO1_LEAF_REACH_$(1)) ECO_LEAF_LOADS=$(ECO1_LEAF_LOADS) ECO_LEAF_MIN=$(ECO1_LEAF_MIN)
# the placed database that the repair starts from, with its stamp, and the
# list of the new flops' leaves
eco1_placed = $(call eco1_dir,$(1))/$(if $(ECO1_LEAF_REACH_$(1)),1_clock.odb,1_place.odb)
eco1_placed_stamp = $(call eco1_dir,$(1))/$(if $(ECO1_LEAF_REACH_$(1)),clock,place)/.stamp
eco1_leaves_file = $(call eco1_dir,$(1))/$(if $(ECO1_LEAF_REACH_$(1)),clock,place)/clock_leaves.txt

.PHONY: $(addprefix eco1-clock-,$(ECO1_CLOCK_LEVELS)) $(addprefix eco1-clock-run-,$(ECO1_CLOCK_LEVELS))
$(addprefix eco1-clock-,$(ECO1_CLOCK_LEVELS)): eco1-clock-%: eco1-place-%
	$(call run_if_changed,$(call eco1_dir,$*)/clock/.stamp,$(call eco1_dir,$*)/place/.stamp \
	  $(PROJECT_ROOT)/flow/eco/eco_clock_leaves.tcl $(call eco1_level_inputs,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-clock-run-$* $(call eco1_clock_env,$*),$@)

$(addprefix eco1-clock-run-,$(ECO1_CLOCK_LEVELS)): eco1-clock-run-%:
	rm -rf $(call eco1_dir,$*)/clock $(call eco1_dir,$*)/1_clock.odb $(call eco1_dir,$*)/[234]_*.odb && mkdir -p $(call eco1_dir,$*)/clock
	$(call eco1_session,$*,eco_clock_leaves.tcl,eco1_clock,ECO_START=$(call eco1_dir,$*)/1_place.odb \
	  ECO_LEAVES=$(call eco1_dir,$*)/place/clock_leaves.txt $(call eco1_clock_env,$*) \
	  ECO_OUT=$(call eco1_dir,$*)/1_clock.odb ECO_REPORT_DIR=$(call eco1_dir,$*)/clock)
	@grep -h "FLW-113[0-3]" $(call eco1_dir,$*)/eco1_clock.log

# Repair of the new logic on global-route estimates, every cell of the start
# held, as the flow's global-route stage repairs.
.PHONY: $(addprefix eco1-repair-,$(ECO1_LEVELS)) $(addprefix eco1-repair-run-,$(ECO1_LEVELS))
$(foreach level,$(ECO1_CLOCK_LEVELS),$(eval eco1-repair-$(level): eco1-clock-$(level)))
$(addprefix eco1-repair-,$(ECO1_LEVELS)): eco1-repair-%: eco1-place-%
	$(call run_if_changed,$(call eco1_dir,$*)/repair/.stamp,$(call eco1_placed_stamp,$*) \
	  $(PROJECT_ROOT)/flow/eco/eco_repair.tcl $(ECO1_REPAIR_TCL_$*) $(call eco1_level_inputs,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-repair-run-$* $(call eco1_stage_env,$*),$@)

$(addprefix eco1-repair-run-,$(ECO1_LEVELS)): eco1-repair-run-%:
	rm -rf $(call eco1_dir,$*)/repair $(call eco1_dir,$*)/[234]_*.odb && mkdir -p $(call eco1_dir,$*)/repair
	$(call eco1_session,$*,eco_repair.tcl,eco1_repair,ECO_START=$(call eco1_placed,$*) \
	  ECO_NEW_CELLS=$(call eco1_dir,$*)/place/new_cells.txt ECO_CHANGED_NETS=$(call eco1_dir,$*)/place/changed_nets.txt \
	  $(call eco1_stage_env,$*) ECO_OUT=$(call eco1_dir,$*)/2_repair.odb ECO_REPORT_DIR=$(call eco1_dir,$*)/repair)
	@grep -h "FLW-1115" $(call eco1_dir,$*)/eco1_repair.log

# The top's hook after detailed routing sizes clock leaf drivers on their
# routed slew; the partition's ECO borrows that step (flow/eco/eco_route.tcl).
ECO1_CLOCK_SLEW_ftl_channel := $(PROJECT_ROOT)/flow/ftl_quad/clock_slew.tcl
ECO1_CLOCK_SLEW_ftl_quad :=

# The top holds its clock tree cells in place through the routed repair, and
# takes a last setup round aimed a little above zero (tools/eco_route_close.tcl).
ECO1_ROUTE_VARS_ftl_channel :=
ECO1_ROUTE_VARS_ftl_quad = ECO_HOLD_CLOCK_CELLS=1 ECO_CLOSE_TCL=$(TOOLS_DIR)/eco_route_close.tcl

# Detailed route of the nets that the edit left without wires, then the
# level's own step after detailed routing (its repair on extracted
# parasitics), as in the flow.
.PHONY: $(addprefix eco1-route-,$(ECO1_LEVELS)) $(addprefix eco1-route-run-,$(ECO1_LEVELS))
$(addprefix eco1-route-,$(ECO1_LEVELS)): eco1-route-%: eco1-repair-%
	$(call run_if_changed,$(call eco1_dir,$*)/route/.stamp,$(call eco1_dir,$*)/repair/.stamp \
	  $(PROJECT_ROOT)/flow/eco/eco_route.tcl $(ECO1_CLOCK_SLEW_$*) $(TOOLS_DIR)/eco_route_close.tcl $(call flow_scripts,$*) $(call eco1_level_inputs,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-route-run-$*,$@)

$(addprefix eco1-route-run-,$(ECO1_LEVELS)): eco1-route-run-%:
	rm -rf $(call eco1_dir,$*)/route $(call eco1_dir,$*)/[34]_*.odb && mkdir -p $(call eco1_dir,$*)/route
	$(call eco1_session,$*,eco_route.tcl,eco1_route,ECO_CLOCK_SLEW=$(ECO1_CLOCK_SLEW_$*) $(ECO1_ROUTE_VARS_$*) ECO_START=$(call eco1_dir,$*)/2_repair.odb \
	  ECO_OUT=$(call eco1_dir,$*)/3_route.odb ECO_SDC=$(call eco1_dir,$*)/route/3_route.sdc \
	  ECO_REPORT_DIR=$(call eco1_dir,$*)/route)
	@grep -h "FLW-111[123]\|RCX-0910" $(call eco1_dir,$*)/eco1_route.log
	@cat $(call eco1_dir,$*)/route/violations.txt
	@grep -qx "router violations: 0" $(call eco1_dir,$*)/route/violations.txt

# Fill, then the flow's own final stage and GDS merge from the filled
# database, and timing with the extracted parasitics.
eco1_final_dir = $(call eco1_dir,$(1))/final
eco1_stage_timing = for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(ECO1_TIMING_LIBS_$(1))"; else libs="$(ECO1_TIMING_FAST_LIBS_$(1))"; fi; \
	  DATABASE=$(2) LIBS="$$libs" SDC=$(call design_sdc,$(1)) REPORT_DIR=$(4) CORNER=$$corner PARASITICS=$(3) \
	    SET_RC_TCL=$(SET_RC_TCL) \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_init $(PROJECT_ROOT)/flow/stage_timing.tcl > $(4)_$$corner.log 2>&1 \
	    || { tail -20 $(4)_$$corner.log; exit 1; }; \
	done; cat $(4)/summary_slow.txt $(4)/summary_fast.txt

.PHONY: $(addprefix eco1-final-,$(ECO1_LEVELS)) $(addprefix eco1-final-run-,$(ECO1_LEVELS))
$(addprefix eco1-final-,$(ECO1_LEVELS)): eco1-final-%: eco1-route-%
	$(call run_if_changed,$(call eco1_final_dir,$*)/.stamp,$(call eco1_dir,$*)/route/.stamp \
	  $(PROJECT_ROOT)/flow/eco/eco_fill.tcl $(PROJECT_ROOT)/flow/stage_timing.tcl $(PROJECT_ROOT)/flow/timing_summary.tcl \
	  $(call flow_scripts,$*) $(call eco1_level_inputs,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-final-run-$*,$@)

$(addprefix eco1-final-run-,$(ECO1_LEVELS)): eco1-final-run-%:
	rm -rf $(call eco1_final_dir,$*) $(call eco1_dir,$*)/fill $(call eco1_dir,$*)/timing_final* $(call eco1_dir,$*)/4_*.odb \
	  $(call eco1_results,$*)/5_* $(call eco1_results,$*)/6_*
	mkdir -p $(call eco1_final_dir,$*) $(call eco1_dir,$*)/fill
	$(call eco1_session,$*,eco_fill.tcl,eco1_fill,ECO_START=$(call eco1_dir,$*)/3_route.odb \
	  ECO_FILL=$(call eco1_dir,$*)/place/fill.txt ECO_CELLS=$(call eco1_dir,$*)/place/start_cells.txt \
	  ECO_OUT=$(call eco1_dir,$*)/4_fill.odb ECO_REPORT_DIR=$(call eco1_dir,$*)/fill)
	cp $(call eco1_dir,$*)/4_fill.odb $(call eco1_results,$*)/5_route.odb
	cp $(call eco1_dir,$*)/route/3_route.sdc $(call eco1_results,$*)/5_route.sdc
	/usr/bin/time -f "eco1-final-$*: %e s, %M kB peak" -o $(call eco1_final_dir,$*)/time.txt \
	  $(call eco1_orfs_make,$*) do-finish do-gds > $(call eco1_final_dir,$*)/orfs.log 2>&1 \
	  || { grep -E "ERROR|Error" $(call eco1_final_dir,$*)/orfs.log | tail -20; exit 1; }
	for kind in odb def v spef gds; do cp $(call eco1_results,$*)/6_final.$$kind $(call eco1_final_dir,$*)/$*.$$kind || exit 1; done
	@cat $(call eco1_final_dir,$*)/time.txt $(call eco1_dir,$*)/fill/fill_summary.txt
	$(call eco1_stage_timing,$*,$(call eco1_final_dir,$*)/$*.odb,$(call eco1_final_dir,$*)/$*.spef,$(call eco1_dir,$*)/timing_final)

# The partition ECO's LEF and timing views, one corner a session, from the
# constraints without drivers, as views-run writes those of release 1.0.
.PHONY: eco1-views-$(PARTITION) eco1-views-run
eco1-views-$(PARTITION): eco1-final-$(PARTITION)
	$(call run_if_changed,$(ECO1_VIEWS_DIR)/.stamp,$(call eco1_final_dir,$(PARTITION))/.stamp $(call orfs_config,$(PARTITION)) $(call design_sdc,$(PARTITION)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-views-run,$@)

eco1-views-run:
	rm -rf $(ECO1_VIEWS_DIR) && mkdir -p $(ECO1_VIEWS_DIR)
	cp $(call eco1_results,$(PARTITION))/6_final.odb $(call eco1_results,$(PARTITION))/6_9_views.odb
	cp $(call eco1_results,$(PARTITION))/6_final.spef $(call eco1_results,$(PARTITION))/6_9_views.spef
	cp $(call design_sdc,$(PARTITION)) $(call eco1_results,$(PARTITION))/6_9_views.sdc
	for corner in slow fast typical; do \
	  FTL_ABSTRACT_VIEW=1 $(call eco1_orfs_make,$(PARTITION)) ABSTRACT_SOURCE=6_9_views CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$(TYPICAL_CELL_LIBS)' \
	    do-generate_abstract > $(ECO1_VIEWS_DIR)/$$corner.log 2>&1 || { tail -5 $(ECO1_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(call eco1_results,$(PARTITION))/$(PARTITION).lef $(call eco1_results,$(PARTITION))/$(PARTITION)_slow.lib \
	  $(call eco1_results,$(PARTITION))/$(PARTITION)_fast.lib $(call eco1_results,$(PARTITION))/$(PARTITION)_typical.lib \
	  $(ECO1_VIEWS_DIR)/
	@if cmp -s $(VIEWS_DIR)/$(PARTITION).lef $(ECO1_VIEWS_DIR)/$(PARTITION).lef; then \
	  echo "eco1-views: the partition's LEF is that of release 1.0"; \
	else echo "eco1-views: the partition's LEF differs from release 1.0"; fi

# The top ECO's own hand-off views from its final database, one corner a
# session, with the partition ECO's views beside it, as views-run-ftl_quad
# writes those of release 1.0.
ECO1_TOP_VIEWS_DIR := $(ECO1_DIR)/ftl_quad/views
.PHONY: eco1-views-ftl_quad eco1-views-run-ftl_quad
eco1-views-ftl_quad: eco1-final-ftl_quad
	$(call run_if_changed,$(ECO1_TOP_VIEWS_DIR)/.stamp,$(call eco1_final_dir,ftl_quad)/.stamp $(ECO1_VIEWS_DIR)/.stamp $(call orfs_config,ftl_quad) $(call design_sdc,ftl_quad),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-views-run-ftl_quad,$@)

eco1-views-run-ftl_quad:
	rm -rf $(ECO1_TOP_VIEWS_DIR) && mkdir -p $(ECO1_TOP_VIEWS_DIR)
	cp $(call eco1_results,ftl_quad)/6_final.odb $(call eco1_results,ftl_quad)/6_9_views.odb
	cp $(call eco1_results,ftl_quad)/6_final.spef $(call eco1_results,ftl_quad)/6_9_views.spef
	cp $(call design_sdc,ftl_quad) $(call eco1_results,ftl_quad)/6_9_views.sdc
	for corner in slow fast typical; do \
	  FTL_ABSTRACT_VIEW=1 $(call eco1_orfs_make,ftl_quad) ABSTRACT_SOURCE=6_9_views CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$(ECO1_TYPICAL_LIBS_ftl_quad)' \
	    do-generate_abstract > $(ECO1_TOP_VIEWS_DIR)/$$corner.log 2>&1 || { tail -5 $(ECO1_TOP_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(call eco1_results,ftl_quad)/ftl_quad.lef $(call eco1_results,ftl_quad)/ftl_quad_slow.lib \
	  $(call eco1_results,ftl_quad)/ftl_quad_fast.lib $(call eco1_results,ftl_quad)/ftl_quad_typical.lib \
	  $(ECO1_TOP_VIEWS_DIR)/
	@if cmp -s $(TOP_VIEWS_DIR)/ftl_quad.lef $(ECO1_TOP_VIEWS_DIR)/ftl_quad.lef; then \
	  echo "eco1-views-ftl_quad: the top's LEF is that of release 1.0"; \
	else echo "eco1-views-ftl_quad: the top's LEF differs from release 1.0"; fi

# Figures against release 1.0: cells added, removed, resized and moved, nets
# rerouted, timing before and after at both corners, and the clock arrivals
# on the leaves that took new flops, before and after.
# $(1) level, $(2) database, $(3) SPEF, $(4) corner (a shell word), $(5) output,
# $(6) slow libraries, $(7) fast libraries
eco1_leaf_timing = DATABASE=$(2) PARASITICS=$(3) CORNER=$(4) OUT=$(5) SDC=$(call design_sdc,$(1)) SET_RC_TCL=$(SET_RC_TCL) \
  LIBS="$$(if [ $(4) = slow ]; then echo '$(6)'; else echo '$(7)'; fi)" LEAVES=$(call eco1_leaves_file,$(1)) \
  $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_init $(PROJECT_ROOT)/flow/eco/eco_leaf_timing.tcl > $(5:.txt=.log) 2>&1 \
  || { tail -20 $(5:.txt=.log); exit 1; }

.PHONY: $(addprefix eco1-,$(ECO1_LEVELS)) $(addprefix eco1-figures-,$(ECO1_LEVELS))
$(addprefix eco1-figures-,$(ECO1_LEVELS)): eco1-figures-%: eco1-final-%
	@rm -rf $(call eco1_dir,$*)/leaves && mkdir -p $(call eco1_dir,$*)/leaves
	@for corner in slow fast; do \
	  $(call eco1_leaf_timing,$*,$(call final_dir,$*)/$*.odb,$(call final_dir,$*)/$*.spef,$$corner,$(call eco1_dir,$*)/leaves/before_$$corner.txt,$(TIMING_LIBS_$*),$(TIMING_FAST_LIBS_$*)); \
	  $(call eco1_leaf_timing,$*,$(call eco1_final_dir,$*)/$*.odb,$(call eco1_final_dir,$*)/$*.spef,$$corner,$(call eco1_dir,$*)/leaves/after_$$corner.txt,$(ECO1_TIMING_LIBS_$*),$(ECO1_TIMING_FAST_LIBS_$*)); \
	done
	$(PYTHON) $(PROJECT_ROOT)/flow/eco/eco_figures.py --level $* \
	  --run "make eco1-$* at $$(git -C $(PROJECT_ROOT) rev-parse --short HEAD), edit $(ECO1_EDIT_DIR_$*)" \
	  --start $(call final_dir,$*)/$*.def --eco $(call eco1_final_dir,$*)/$*.def \
	  --place $(call eco1_dir,$*)/place --fill $(call eco1_dir,$*)/fill \
	  --before $(BUILD_DIR)/$*/timing_final --after $(call eco1_dir,$*)/timing_final \
	  --leaves $(foreach when,before after,$(foreach corner,slow fast,$(call eco1_dir,$*)/leaves/$(when)_$(corner).txt)) \
	  --out $(call eco1_dir,$*)/figures.txt

eco1-ftl_channel: eco1-figures-ftl_channel eco1-views-ftl_channel
eco1-ftl_quad: eco1-figures-ftl_quad

# picture of the new cells among their neighbours, from the final DEF
ECO1_PICTURE_LEFS_ftl_channel = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
ECO1_PICTURE_LEFS_ftl_quad = $(ECO1_PICTURE_LEFS_ftl_channel) $(SRAM_LEFS) $(ECO1_PARTITION_LEF)
.PHONY: $(addprefix eco1-picture-,$(ECO1_LEVELS))
$(addprefix eco1-picture-,$(ECO1_LEVELS)): eco1-picture-%: eco1-final-%
	QT_QPA_PLATFORM=offscreen LEFS="$(ECO1_PICTURE_LEFS_$*)" DEF=$(call eco1_final_dir,$*)/$*.def \
	  CELLS=$(call eco1_dir,$*)/place/new_cells.txt MARGIN=4 IMAGE=$(call eco1_dir,$*)/eco_cells.png WIDTH=800 \
	  openroad -no_init -gui $(PROJECT_ROOT)/flow/eco/eco_picture.tcl > $(call eco1_dir,$*)/picture.log 2>&1 \
	  || { tail -5 $(call eco1_dir,$*)/picture.log; exit 1; }

# The placement stage must refuse a new scan flop that joins no chain.
ECO1_BAD_CASE := $(PROJECT_ROOT)/tests/cases/eco1_edit_bad
.PHONY: eco1-place-bad
eco1-place-bad: final-$(PARTITION)
	@rm -rf $(BUILD_DIR)/eco1_bad
	@if $(MAKE) --no-print-directory eco1-setup-$(PARTITION) eco1-place-run-$(PARTITION) ECO1_DIR=$(BUILD_DIR)/eco1_bad \
	  ECO1_EDIT_DIR_$(PARTITION)=$(ECO1_BAD_CASE)/$(PARTITION) > $(BUILD_DIR)/eco1_bad.log 2>&1; then \
	  echo "eco1-place-bad: the placement stage took a new flop outside every scan chain"; exit 1; \
	elif grep -q "FLW-1102" $(BUILD_DIR)/eco1_bad/$(PARTITION)/eco1_place.log; then \
	  echo "eco1-place-bad: failed as expected (FLW-1102)"; \
	else echo "eco1-place-bad: failed, but not on the scan chain"; tail -5 $(BUILD_DIR)/eco1_bad.log; exit 1; fi

# The project's own checks on the ECO layouts: the scan shift through every
# chain of each level's ECO netlist, and the layout checks of
# tools/own_checks.mk with the ECO's final folder as their input.
ECO1_SIM_DIR = $(ECO1_DIR)/sim
ECO1_CHECKS_OUT = $(ECO1_DIR)/checks
ECO1_LAYOUT_CHECKS := own-flat-timing $(foreach level,$(FLOW_LEVELS),own-rx-window-$(level) own-tx-skew-$(level) own-clock-tree-$(level)) \
  own-floorplan-final own-slvt own-ir-drop

.PHONY: $(addprefix eco1-scan-shift-,$(ECO1_LEVELS)) eco1-layout-checks eco1-own-checks
eco1-scan-shift-ftl_channel: eco1-final-ftl_channel
eco1-scan-shift-ftl_quad: eco1-final-ftl_channel eco1-final-ftl_quad
$(addprefix eco1-scan-shift-,$(ECO1_LEVELS)): eco1-scan-shift-%:
	$(MAKE) --no-print-directory scan-shift-$* SIM_LAYOUT_DIR=$(ECO1_DIR) SIM_DIR=$(ECO1_SIM_DIR)

eco1-layout-checks: eco1-final-ftl_channel eco1-final-ftl_quad
	@mkdir -p $(ECO1_CHECKS_OUT) && rm -f $(ECO1_DIR)/layout-checks.txt
	@for step in $(ECO1_LAYOUT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step CHECKS_INPUT=$(ECO1_DIR) CHECKS_OUT=$(ECO1_CHECKS_OUT); then \
	    echo "pass $$step" >> $(ECO1_DIR)/layout-checks.txt; \
	  else echo "fail $$step" >> $(ECO1_DIR)/layout-checks.txt; fi; \
	done
	@cat $(ECO1_DIR)/layout-checks.txt
	@! grep -q '^fail' $(ECO1_DIR)/layout-checks.txt

# The whole list of own checks (OWN_CHECKS) on the ECO: layout checks on the
# ECO layouts, scan shift through their chains, four-state reset of the
# patched RTL and of the ECO netlists, and idle power from the patched bench's
# activity. The design files for these checks name the RTL relative to the
# patched copy, as the released ones do relative to the checkout.
ECO1_DESIGNS_DIR = $(ECO1_DIR)/designs
ECO1_CHECK_VARS = CHECKS_INPUT=$(ECO1_DIR) CHECKS_OUT=$(ECO1_CHECKS_OUT) SIM_LAYOUT_DIR=$(ECO1_DIR) \
  SIM_DIR=$(ECO1_SIM_DIR) SIM_RTL_ROOT=$(ECO1_SRC) DESIGNS_DIR=$(ECO1_DESIGNS_DIR)

.PHONY: eco1-designs
eco1-designs: eco1-src
	@mkdir -p $(ECO1_DESIGNS_DIR)
	@for level in $(ECO1_LEVELS); do \
	  $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); prefix="build/eco1/src/"; \
	    d["files"]=[f[len(prefix):] if f.startswith(prefix) else f for f in d["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    $(DESIGNS_DIR)/$${level}_eco1.json $(ECO1_DESIGNS_DIR)/$$level.json || exit 1; \
	done

eco1-own-checks: eco1-designs eco1-final-ftl_channel eco1-final-ftl_quad
	@test -n "$(strip $(OWN_CHECKS))" || { echo "eco1-own-checks: no checks are defined"; exit 1; }
	@mkdir -p $(ECO1_CHECKS_OUT) && rm -f $(ECO1_DIR)/own-checks.txt
	@for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step $(ECO1_CHECK_VARS); then echo "pass $$step" >> $(ECO1_DIR)/own-checks.txt; \
	  else echo "fail $$step" >> $(ECO1_DIR)/own-checks.txt; fi; \
	done
	@cat $(ECO1_DIR)/own-checks.txt
	@! grep -q '^fail' $(ECO1_DIR)/own-checks.txt

# ---------------------------------------------------------------------------
# The bench steps of the functional fixes on the top RTL patch before them
# (eco/eco1-before-fixes/10-top-rtl.patch, the top patch of ECO 1 up to
# 82fd0a2, outside the build): the ECO's bench must fail there, in the three
# runs that hold the steps (cache_order, reset_apb, reset_core) alone, each
# log with its faults' messages. The ECO's own RTL passes the same bench in
# sign-off's bench check.
ECO1_BEFORE_DIR := $(BUILD_DIR)/eco1-before-fixes
ECO1_BEFORE_RTL := $(PROJECT_ROOT)/eco/eco1-before-fixes/10-top-rtl.patch
ECO1_BEFORE_JOBS ?= 6

ECO1_BEFORE_MESSAGES := \
  "run_test_cache_order.log|update behind a held erase: cmd_ready is 1" \
  "run_test_cache_order.log|erase behind a miss: load of LPN" \
  "run_test_cache_order.log|erase behind a parked miss: load of LPN" \
  "run_test_cache_order.log|erase behind steady loads: the program" \
  "run_test_cache_order.log|miss behind steady hits: load of uncached LPN" \
  "run_test_reset_apb.log|presetn with no access in flight changed CPL_COUNT" \
  "run_test_reset_apb.log|presetn with no access in flight cleared STATUS" \
  "run_test_reset_core.log|core reset: axi_arvalid still 1 after the first core_clk edge" \
  "run_test_reset_core.log|core reset: dec_valid still 1 after the first core_clk edge" \
  "run_test_reset_core.log|core reset: axi_rready still 1 after the first core_clk edge"

.PHONY: eco1-bench-before-fixes
eco1-bench-before-fixes:
	@rm -rf $(ECO1_BEFORE_DIR)/src && mkdir -p $(ECO1_BEFORE_DIR)/src && cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO1_BEFORE_DIR)/src/ && \
	for p in $(ECO1_BEFORE_RTL) $(filter-out %/10-top-rtl.patch,$(ECO1_PATCHES)); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO1_BEFORE_DIR)/src < $$p \
	    || { echo "$@: $$p does not apply"; exit 1; }; \
	done
	@if checks/sim/bench_runs.sh $(ECO1_BEFORE_DIR)/src $(ECO1_BEFORE_DIR)/bench $(ECO1_BEFORE_JOBS); then \
	  echo "$@: every run passed on the RTL before the fixes"; exit 1; fi
	@for entry in $(ECO1_BEFORE_MESSAGES); do \
	  log=$${entry%%|*}; text=$${entry#*|}; \
	  grep -qF "$$text" $(ECO1_BEFORE_DIR)/bench/$$log \
	    || { echo "$@: $$log lacks '$$text'"; exit 1; }; \
	done
	@grep '^fail' $(ECO1_BEFORE_DIR)/bench/summary.txt | cut -d' ' -f2 | sort | tr '\n' ' ' | grep -qx 'test_cache_order test_reset_apb test_reset_core ' \
	  || { echo "$@: other runs failed too:"; cat $(ECO1_BEFORE_DIR)/bench/summary.txt; exit 1; }
	@echo "$@: fails as it must, in cache_order, reset_apb and reset_core, with each fault's message"
