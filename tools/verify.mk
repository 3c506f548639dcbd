# Equivalence, coverage and mutants (see README.rst beside this file)

EQ_THREADS ?= 4
EQ_WALL_S ?= 1800
EQ_JOB_DIR := $(TOOLS_DIR)/eq
EQ_LIBS_ftl_channel = $(CELL_LIBS)
EQ_LIBS_ftl_quad = $(CELL_LIBS) $(SRAM_LIBS)
EQ_BLACKBOXES_ftl_channel :=
EQ_BLACKBOXES_ftl_quad := $(PARTITION)

# $(1) level, $(2) stage (last or a stage name), $(3) work folder, $(4) further words
equivalence = cd $(PROJECT_ROOT) && $(PYTHON) $(TOOLS_DIR)/equivalence.py --root $(PROJECT_ROOT) \
  --level $(1) --stage $(2) --build $(BUILD_DIR) --out $(3) --design designs/$(1).json \
  --job $(EQ_JOB_DIR)/$(1).yaml --findings $(EQ_JOB_DIR)/$(1).findings \
  $(addprefix --lib ,$(EQ_LIBS_$(1))) $(addprefix --blackbox ,$(EQ_BLACKBOXES_$(1))) --remove-port scan_out \
  --threads $(EQ_THREADS) --wall $(EQ_WALL_S) --gatesyn $(GATESYN) --laypnr $(LAYPNR) --eqcheck $(EQCHECK) $(4)

# The last netlist that the flow left at each level, against the RTL. The
# flow's own targets build it; this step only judges what is there.
.PHONY: eq $(addprefix eq-,$(FLOW_LEVELS)) $(addprefix eq-synth-,$(FLOW_LEVELS)) eq-bad
eq: $(addprefix eq-,$(FLOW_LEVELS))
$(addprefix eq-,$(FLOW_LEVELS)): eq-%:
	$(call equivalence,$*,last,$(BUILD_DIR)/$*/eq)

# the synthesized netlist alone, built if needed
$(addprefix eq-synth-,$(FLOW_LEVELS)): eq-synth-%: synth-%
	$(call equivalence,$*,synth,$(BUILD_DIR)/$*/eq_synth)

# bad case: the synthesized partition against RTL with one bit inverted
eq-bad: synth-$(PARTITION)
	$(call equivalence,$(PARTITION),synth,$(BUILD_DIR)/$(PARTITION)/eq_bad,\
	  --rtl-patch $(PROJECT_ROOT)/tests/cases/eq_bad/ch_cpl_erase.patch --expect-difference)

CI_STEPS_EXTRA += eq-ftl_channel eq-ftl_quad eq-bad

# Mutants of the top's sign-off draw that change no output: each patch in
# tests/cases/mutants applied to the RTL must prove equal to the synthesized
# top, which eq-synth-ftl_quad proves equal to the RTL. Run by hand (not in
# CI); MUTANT_EQ_BUILD may name another build that holds the netlist.
MUTANT_EQ_BUILD ?= $(BUILD_DIR)
MUTANT_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/mutants/*.patch))
.PHONY: eq-mutants-ftl_quad
eq-mutants-ftl_quad:
	@status=0; for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  cd $(PROJECT_ROOT) && $(PYTHON) $(TOOLS_DIR)/equivalence.py --root $(PROJECT_ROOT) \
	    --level ftl_quad --stage synth --build $(MUTANT_EQ_BUILD) --out $(BUILD_DIR)/ftl_quad/eq_mutants/$$name \
	    --design designs/ftl_quad.json --job $(EQ_JOB_DIR)/ftl_quad.yaml --findings $(EQ_JOB_DIR)/ftl_quad.findings \
	    $(addprefix --lib ,$(EQ_LIBS_ftl_quad)) $(addprefix --blackbox ,$(EQ_BLACKBOXES_ftl_quad)) --remove-port scan_out \
	    --rtl-patch $$patch --threads $(EQ_THREADS) --wall $(EQ_WALL_S) \
	    --gatesyn $(GATESYN) --laypnr $(LAYPNR) --eqcheck $(EQCHECK) || status=1; \
	done; exit $$status

# Function checks by the sign-off's own checks, each run in a folder of its
# own. The frozen levels' RTL and bench are locked as released, so CI runs
# their lock, design and bench checks, and their mutants and coverage stand
# from release 1.0's whole runs. The ECO levels get all five. The runs build
# the bench apart, so function-checks runs them at once, VERIFY_CORES cores each.
VERIFY_CORES ?= 3
VERIFY_FROZEN := $(FLOW_LEVELS)
VERIFY_ECO := $(addsuffix _eco1,$(FLOW_LEVELS))
.PHONY: function-checks $(addprefix coverage-,$(VERIFY_ECO)) $(addprefix mutants-,$(VERIFY_ECO))
$(addprefix coverage-,$(VERIFY_ECO)): coverage-%:
	@mkdir -p $(BUILD_DIR)/signoff
	/usr/bin/time -f "coverage-$*: %e s" $(SIGNOFF) run signoff/$*.toml --only coverage -j $(VERIFY_CORES) \
	  --out $(BUILD_DIR)/signoff/$*.coverage > $(BUILD_DIR)/signoff/$*.coverage.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/signoff/$*.coverage.log; exit $$status

$(addprefix mutants-,$(VERIFY_ECO)): mutants-%:
	@mkdir -p $(BUILD_DIR)/signoff
	/usr/bin/time -f "mutants-$*: %e s" $(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(VERIFY_CORES) \
	  --out $(BUILD_DIR)/signoff/$*.mutants > $(BUILD_DIR)/signoff/$*.mutants.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/signoff/$*.mutants.log; exit $$status

function-checks: eco1-src
	$(MAKE) --no-print-directory -k -j 6 SIGNOFF_CORES=$(VERIFY_CORES) $(addprefix bench-,$(VERIFY_FROZEN)) \
	  $(addprefix coverage-,$(VERIFY_ECO)) $(addprefix mutants-,$(VERIFY_ECO))

CI_BACKGROUND_STEPS += function-checks
