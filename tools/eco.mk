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

# The top reads the ECO partition's views once they exist, else those of 1.0.
ECO1_VIEWS_DIR = $(if $(wildcard $(ECO1_DIR)/$(PARTITION)/views/.stamp),$(ECO1_DIR)/$(PARTITION)/views,$(VIEWS_DIR))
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

eco1-synth-ftl_quad: views-$(PARTITION)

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
  status=$$?; cat $(2)/plan.log; exit $$status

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
