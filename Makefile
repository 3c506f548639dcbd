include tools/tools.mk

# The project's own sign-off checks and the verification steps add their
# targets to these lists from their own make includes in the tool layer.
CI_STEPS_EXTRA :=
CI_BACKGROUND_STEPS :=
OWN_CHECKS :=
-include tools/own_checks.mk tools/sim_checks.mk tools/verify.mk tools/handoff.mk tools/eco.mk

LEVELS := ftl_channel ftl_quad
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
RTL_COMMON := rtl/common/ftl_pkg.sv $(filter-out rtl/common/ftl_pkg.sv,$(wildcard rtl/common/*.sv))

.PHONY: all lint cases cases-check model bench bench-% synth place early early-% handoff \
  ci ci-summary signoff signoff-% picture clean

all: place

# RTL lint, whole quad
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM $(RTL_COMMON) tb/models/*.sv \
	  rtl/channel/*.sv rtl/top/*.sv --top-module ftl_quad

# bench inputs from the reference model
cases:
	$(PYTHON) model/ftl_ref.py --write-cases tests/cases

cases-check:
	$(PYTHON) model/ftl_ref.py --self-test
	rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	$(PYTHON) model/ftl_ref.py --write-cases $(BUILD_DIR)/cases > /dev/null
	diff -r -x '*.md' -x '*_bad' -x mutants -x eco1_edit -x eco1_test tests/cases $(BUILD_DIR)/cases > /dev/null || \
	  { echo "cases-check: tests/cases differs from the reference model's output"; exit 1; }

# map-cache models, outside CI
model:
	$(MAKE) -C model

# bench and design checks of each level
bench: $(addprefix bench-,$(LEVELS))
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/$*.bench

# layout through placement
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# constraints and taps on the placed levels
# The top is judged against the placed partition's views.
early: $(addprefix early-,$(LEVELS))
early-ftl_channel: place-ftl_channel
	$(SIGNOFF) run signoff/ftl_channel.toml --early $(BUILD_DIR)/ftl_channel/placed.def -j $(SIGNOFF_CORES)
early-ftl_quad: place-ftl_quad abstract-ftl_channel
	$(SIGNOFF) run signoff/ftl_quad.toml --early $(BUILD_DIR)/ftl_quad/placed.def \
	  -D views=build/ftl_channel/abstract -j $(SIGNOFF_CORES)

# The ECO layouts: sign-off's early checks on their DEFs (the top against the
# partition ECO's views, as its configuration names them), and the floorplan
# check on their final DEFs, read as the placed ones are.
.PHONY: eco1-early eco1-early-ftl_channel eco1-early-ftl_quad eco1-check-floorplan
eco1-early: eco1-early-ftl_channel eco1-early-ftl_quad
eco1-early-ftl_channel: eco1-ftl_channel
	$(SIGNOFF) run signoff/ftl_channel_eco1.toml --early $(BUILD_DIR)/eco1/ftl_channel/final/ftl_channel.def \
	  -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ftl_channel_eco1.early
eco1-early-ftl_quad: eco1-ftl_quad
	$(SIGNOFF) run signoff/ftl_quad_eco1.toml --early $(BUILD_DIR)/eco1/ftl_quad/final/ftl_quad.def \
	  -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ftl_quad_eco1.early

eco1-check-floorplan: eco1-ftl_channel eco1-ftl_quad
	@for level in $(LEVELS); do \
	  mkdir -p $(BUILD_DIR)/eco1/floorplan_check/$$level && \
	  ln -sfn $(BUILD_DIR)/eco1/$$level/final/$$level.def $(BUILD_DIR)/eco1/floorplan_check/$$level/placed.def && \
	  ln -sfn $(BUILD_DIR)/eco1/$$level/floorplan $(BUILD_DIR)/eco1/floorplan_check/$$level/floorplan || exit 1; \
	done
	$(PYTHON) flow/check_floorplan.py --build $(BUILD_DIR)/eco1/floorplan_check $(LEVELS)

# The map-cache unit bench and the hit-latency runs on the patched RTL
.PHONY: eco1-unit-lookup eco1-bench-hit-latency
eco1-unit-lookup: eco1-src
	RTL_ROOT=$(BUILD_DIR)/eco1/src BUILD_DIR=$(BUILD_DIR)/eco1 tests/unit/lookup/run.sh

eco1-bench-hit-latency: eco1-designs
	$(MAKE) --no-print-directory bench-hit-latency $(ECO1_CHECK_VARS)

CI_STEPS_EXTRA += eco1-ftl_channel eco1-ftl_quad eco1-early-ftl_channel eco1-early-ftl_quad eco1-check-floorplan \
  eco1-eq-final-ftl_channel eco1-eq-final-ftl_quad eco1-eq-bad eco1-place-bad eco1-unit-lookup eco1-bench-hit-latency
CI_STEPS_EXTRA += eco1-src
CI_AFTER_eco1-src :=
CI_AFTER_eco1-ftl_channel := views-ftl_channel eco1-src
CI_AFTER_eco1-ftl_quad := final-ftl_quad eco1-ftl_channel
CI_AFTER_eco1-early-ftl_channel := eco1-ftl_channel
CI_AFTER_eco1-eq-final-ftl_channel := eco1-ftl_channel
CI_AFTER_eco1-early-ftl_quad := eco1-ftl_quad
CI_AFTER_eco1-check-floorplan := eco1-ftl_quad
CI_AFTER_eco1-eq-final-ftl_quad := eco1-ftl_quad
CI_AFTER_eco1-eq-bad := eco1-ftl_channel
CI_AFTER_eco1-place-bad := eco1-ftl_channel
CI_AFTER_eco1-unit-lookup := eco1-src
CI_AFTER_eco1-bench-hit-latency := eco1-src

# Everything CI runs. The steps go side by side, as far as their inputs
# allow: CI_AFTER_STEP names the steps whose results a step reads, and a step
# without an entry waits for the frozen flow of both levels. Each step writes
# its log to build/ci/STEP.log and its result and time to ci-results.txt;
# the logs of failed steps are printed at the end. sign-off's function checks
# (tools/verify.mk) need only the sources and start at once.
CI_JOBS ?= 6
CI_STEPS := cases-check final-ftl_channel views-ftl_channel final-ftl_quad early-ftl_channel early-ftl_quad \
  check-floorplan check-floorplan-bad check-routed check-routed-bad
CI_ALL_STEPS = $(CI_STEPS) $(CI_STEPS_EXTRA) $(CI_BACKGROUND_STEPS)
CI_AFTER_DEFAULT := final-ftl_quad
CI_AFTER_cases-check :=
CI_AFTER_final-ftl_channel :=
CI_AFTER_views-ftl_channel := final-ftl_channel
CI_AFTER_final-ftl_quad := views-ftl_channel
CI_AFTER_early-ftl_channel := final-ftl_channel
CI_AFTER_check-floorplan-bad :=
CI_AFTER_check-routed-bad :=
ci_after = $(if $(filter undefined,$(origin CI_AFTER_$(1))),$(CI_AFTER_DEFAULT),$(CI_AFTER_$(1)))

ci:
	@rm -rf $(BUILD_DIR)/ci && mkdir -p $(BUILD_DIR)/ci && rm -f $(BUILD_DIR)/ci-results.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_ALL_STEPS)); \
	echo "ci: all steps ended after $$(( $$(date +%s) - start )) s"
	@for step in $$(grep '^fail' $(BUILD_DIR)/ci-results.txt | cut -d' ' -f2); do \
	  echo "== $$step (failed)"; tail -60 $(BUILD_DIR)/ci/$$step.log; done
	@$(MAKE) --no-print-directory ci-summary

define ci_step
.PHONY: ci-step-$(1)
ci-step-$(1): $(addprefix ci-step-,$(call ci_after,$(1)))
	@echo "ci: $(1) starts"; start=$$$$(date +%s); \
	if $$(MAKE) --no-print-directory -j1 $(1) > $$(BUILD_DIR)/ci/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	echo "$$$$result $(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $$(BUILD_DIR)/ci-results.txt
endef

ci-summary:
	@cat $(BUILD_DIR)/ci-results.txt
	@echo "ci: $$(grep -c '^pass' $(BUILD_DIR)/ci-results.txt) passed, $$(grep -c '^fail' $(BUILD_DIR)/ci-results.txt) failed"
	@! grep -q '^fail' $(BUILD_DIR)/ci-results.txt

# Routed levels: no router violation and no negative slack at the final
# stage, unless signoff/pending lists it; and the kept bad case.
.PHONY: check-routed check-routed-bad
check-routed:
	$(PYTHON) flow/check_routed.py --build $(BUILD_DIR) --pending signoff/pending $(LEVELS)

check-routed-bad:
	! $(PYTHON) flow/check_routed.py --build tests/cases/routed_bad --pending /dev/null ftl_channel

# Whole sign-off on one build: what release 1.1 ships. Both frozen levels are
# built to their views first, then the ECO of the partition and of the top on
# their routed databases. The ECO partition is judged and the ECO top after
# it, since the top's levels check reads the partition's run on the same GDS.
# The own checks follow, on the ECO layouts. make signoff-ftl_channel and
# make signoff-ftl_quad judge the frozen levels alone.
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := ftl_channel_eco1 ftl_quad_eco1
.PHONY: signoff-build
signoff-build: views-ftl_channel views-ftl_quad eco1-ftl_channel eco1-ftl_quad

signoff: signoff-build
	@rm -f $(BUILD_DIR)/signoff-results.txt
	@for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(BUILD_DIR)/signoff-$$level.log 2>&1; \
	  status=$$?; tail -40 $(BUILD_DIR)/signoff-$$level.log; \
	  echo "$$level: exit $$status, $$(grep '^SIGNOFF ' $(BUILD_DIR)/signoff-$$level.log | tail -1)" >> $(BUILD_DIR)/signoff-results.txt; \
	done
	@$(MAKE) --no-print-directory eco1-own-checks; echo "own-checks on the ECO layouts: exit $$?" >> $(BUILD_DIR)/signoff-results.txt
	@cat $(BUILD_DIR)/signoff-results.txt
	@test $$(grep -c 'SIGNOFF PASS' $(BUILD_DIR)/signoff-results.txt) -eq 2 && grep -q 'own-checks on the ECO layouts: exit 0' $(BUILD_DIR)/signoff-results.txt

# Port audit of the synthesized netlists: every output of the listed
# interfaces from a flop, every input into flops through at most
# PORT_AUDIT_LEVELS logic levels (the flow adds the port buffer); and the kept
# bad case, whose two faults it must flag.
.PHONY: port-audit port-audit-ftl_channel port-audit-ftl_quad port-audit-bad
PORT_AUDIT_DIR := $(BUILD_DIR)/port_audit
PORT_AUDIT_LEVELS := 2
PORT_AUDIT_LIBS_ftl_channel = $(CELL_LIBS)
PORT_AUDIT_LIBS_ftl_quad = $(CELL_LIBS) $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
PORT_AUDIT_ARGS_ftl_quad := --ports 'req_*' --ports 'cmd_*' --ports 'pd_*' --ports 'dec_*' \
  --ports 'axi_*' --ports 'apb_*' --ports 'scan_*' --ports test_mode \
  --constant 'axi_arlen' --constant 'axi_arsize' --constant 'axi_arburst' --constant 'axi_awlen' \
  --constant 'axi_awsize' --constant 'axi_awburst' --constant 'axi_wlast' \
  --unread 'req_addr[[][0-9][]]' --unread 'req_addr[[]1[01][]]' --unread 'cmd_data[[][0-9][]]' \
  --unread 'axi_rlast' --unread 'axi_bid[[]3[]]' --stitched 'scan_in[[]1[678][]]' --stitched 'scan_out' \
  --static test_mode
PORT_AUDIT_ARGS_ftl_channel := --ports 'rd_*' --ports 'pe_*' --ports 'pd_*' --ports 'cw_*' --ports 'cpl_*' \
  --ports 'crd_*' --ports 'cfg_*' --ports 'scan_*' --ports test_mode \
  --stitched 'scan_in' --stitched 'scan_out' --stitched 'scan_en' --static test_mode

port-audit: port-audit-ftl_channel port-audit-ftl_quad
port-audit-ftl_channel port-audit-ftl_quad: port-audit-%: synth-%
	@mkdir -p $(PORT_AUDIT_DIR)
	$(PYTHON) checks/port_audit.py --netlist $(BUILD_DIR)/$*/synth/$*.v --top $* \
	  $(addprefix --lib ,$(PORT_AUDIT_LIBS_$*)) $(PORT_AUDIT_ARGS_$*) --max-levels $(PORT_AUDIT_LEVELS) \
	  --report $(PORT_AUDIT_DIR)/$*.txt --summary $(PORT_AUDIT_DIR)/$*_ports.txt

port-audit-bad:
	@mkdir -p $(PORT_AUDIT_DIR)
	! $(PYTHON) checks/port_audit.py --netlist tests/cases/port_audit_bad/ftl_quad.v --top ftl_quad \
	  $(addprefix --lib ,$(CELL_LIBS)) --ports 'req_*' --ports 'dec_*' --ports 'axi_*' --constant 'axi_arlen' \
	  --max-levels $(PORT_AUDIT_LEVELS) --report $(PORT_AUDIT_DIR)/bad.txt
	@while IFS= read -r line; do grep -qF "$$line" $(PORT_AUDIT_DIR)/bad.txt \
	  || { echo "port-audit-bad: no line '$$line'"; exit 1; }; done < tests/cases/port_audit_bad/expected.txt
	@echo "port-audit-bad: fails as it must, on req_ready and req_valid"

CI_STEPS_EXTRA += port-audit port-audit-bad
# The bench's arbiter checks on their bad inputs: each patch of
# tests/cases/bench_bad on a copy of rtl/ must make its run fail.
BENCH_BAD_JOBS ?= 2
.PHONY: bench-bad bench-arbiter
bench-bad:
	checks/sim/bench_bad.sh $(CURDIR) $(BUILD_DIR)/bench_bad $(BENCH_BAD_JOBS)

# The flash run with the partition-pin probe bound, which sign-off's bench
# cannot have: the arbiter's order checks run only here.
bench-arbiter:
	checks/sim/bench_build.sh $(CURDIR) $(CURDIR) $(BUILD_DIR)/bench_arbiter $(BENCH_BAD_JOBS)
	$(BUILD_DIR)/bench_arbiter/obj/bench +test=flash +period_ns=0.909 > $(BUILD_DIR)/bench_arbiter/flash.log 2>&1; \
	  grep "^arbiter order" $(BUILD_DIR)/bench_arbiter/flash.log; tail -1 $(BUILD_DIR)/bench_arbiter/flash.log | grep -q . ; \
	  grep -q "^BENCH PASS" $(BUILD_DIR)/bench_arbiter/flash.log

.PHONY: own-checks
own-checks:
	@test -n "$(strip $(OWN_CHECKS))" || { echo "own-checks: no checks are defined"; exit 1; }
	@rm -f $(BUILD_DIR)/own-checks.txt
	@for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> $(BUILD_DIR)/own-checks.txt; \
	  else echo "fail $$step" >> $(BUILD_DIR)/own-checks.txt; fi; \
	done
	@cat $(BUILD_DIR)/own-checks.txt
	@! grep -q '^fail' $(BUILD_DIR)/own-checks.txt
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES)

# Hand-off views of both levels in build/handoff/NAME: GDS, LEF, Liberty at
# the slow, fast and typical corners, netlist, DEF, SPEF and the SDC of both
# modes at each of those corners, with a manifest. The top's set also holds
# the partition's LEF and Liberty that it was built with. Each view is a
# variable, so that a test can point one at a bad file.
#
# Release 1.1's set comes from the ECO's databases (build/eco1), whose
# folders hold each level's views as the frozen flow's do. make handoff-1.0
# writes release 1.0's set from the frozen databases to build/handoff-1.0.
HANDOFF_RELEASE ?= 1.1
HANDOFF_BUILD_1.0 = $(BUILD_DIR)
HANDOFF_BUILD_1.1 = $(ECO1_DIR)
HANDOFF_BUILD = $(HANDOFF_BUILD_$(HANDOFF_RELEASE))
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
define handoff_level_views
HANDOFF_GDS_$(1) ?= $$(HANDOFF_BUILD)/$(1)/final/$(1).gds
HANDOFF_NETLIST_$(1) ?= $$(HANDOFF_BUILD)/$(1)/final/$(1).v
HANDOFF_DEF_$(1) ?= $$(HANDOFF_BUILD)/$(1)/final/$(1).def
HANDOFF_SPEF_$(1) ?= $$(HANDOFF_BUILD)/$(1)/final/$(1).spef
HANDOFF_LEF_$(1) ?= $$(HANDOFF_BUILD)/$(1)/views/$(1).lef
$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIB_$(corner)_$(1) ?= $$(HANDOFF_BUILD)/$(1)/views/$(1)_$(corner).lib
)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SDC_$(mode)_$(corner)_$(1) ?= $$(HANDOFF_BUILD)/$(1)/handoff_sdc/$(1)_$(mode)_$(corner).sdc
))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_views,$(level))))

# $(1) set, $(2) level: the packer's words for that level's abstract views
handoff_abstract = --view $(1) $(2) lef - $(HANDOFF_LEF_$(2)) \
  $(foreach corner,$(HANDOFF_CORNERS),--view $(1) $(2) liberty $(corner) $(HANDOFF_LIB_$(corner)_$(2)))
handoff_set = --view $(1) $(1) gds - $(HANDOFF_GDS_$(1)) --view $(1) $(1) netlist - $(HANDOFF_NETLIST_$(1)) \
  --view $(1) $(1) def - $(HANDOFF_DEF_$(1)) --view $(1) $(1) spef - $(HANDOFF_SPEF_$(1)) \
  $(call handoff_abstract,$(1),$(1)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--view $(1) $(1) sdc $(mode)/$(corner) $(HANDOFF_SDC_$(mode)_$(corner)_$(1))))
HANDOFF_STAMPS = $(foreach level,$(LEVELS),--stamp $(level)/final $(HANDOFF_BUILD)/$(level)/final/.stamp \
  --stamp $(level)/views $(HANDOFF_BUILD)/$(level)/views/.stamp)

.PHONY: handoff handoff-pack handoff-bad handoff-read-bad handoff-1.0 handoff-read-1.0
handoff: $(addprefix eco1-views-,$(LEVELS)) $(addprefix eco1-handoff-sdc-,$(LEVELS))
	$(MAKE) --no-print-directory handoff-pack HANDOFF_RELEASE=1.1

handoff-1.0: $(addprefix views-,$(LEVELS)) $(addprefix handoff-sdc-,$(LEVELS))
	$(MAKE) --no-print-directory handoff-pack HANDOFF_RELEASE=1.0 HANDOFF_DIR=$(BUILD_DIR)/handoff-1.0

handoff-read-1.0:
	$(MAKE) --no-print-directory handoff-read HANDOFF_RELEASE=1.0 HANDOFF_DIR=$(BUILD_DIR)/handoff-1.0 \
	  HANDOFF_READ_DIR=$(BUILD_DIR)/handoff_read-1.0

handoff-pack:
	@$(PYTHON) flow/handoff.py --out $(HANDOFF_DIR) --root $(CURDIR) --build $(HANDOFF_BUILD) \
	  --release $(HANDOFF_RELEASE) $(HANDOFF_STAMPS) \
	  $(foreach level,$(LEVELS),$(call handoff_set,$(level))) $(call handoff_abstract,ftl_quad,ftl_channel)
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# An empty fast Liberty of the partition must stop the packer, and leave no set.
HANDOFF_BAD := tests/cases/handoff_bad
handoff-bad:
	@rm -rf $(BUILD_DIR)/handoff_bad
	@if $(MAKE) --no-print-directory handoff-pack HANDOFF_DIR=$(BUILD_DIR)/handoff_bad \
	  HANDOFF_LIB_fast_ftl_channel=$(HANDOFF_BAD)/empty.lib > $(BUILD_DIR)/handoff_bad.log 2>&1; then \
	  echo "handoff-bad: the packer took an empty view"; exit 1; fi
	@grep -Eq -f $(HANDOFF_BAD)/expected $(BUILD_DIR)/handoff_bad.log || \
	  { echo "handoff-bad: the packer failed, but not on the empty view"; tail -5 $(BUILD_DIR)/handoff_bad.log; exit 1; }
	@test ! -e $(BUILD_DIR)/handoff_bad || { echo "handoff-bad: a set was written"; exit 1; }
	@echo "handoff-bad: the empty view stopped the packer, as expected"

# The read-back's judgement on the summaries of the first hand-off SDC, written
# at the slow corner alone, whose FF core_clk hold read 3.3 ps over the final stage.
HANDOFF_READ_BAD := tests/cases/handoff_read_bad
handoff-read-bad:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) checks/handoff_compare.py --read $(HANDOFF_READ_BAD)/read --build $(HANDOFF_READ_BAD)/build \
	  --levels ftl_channel ftl_quad --modes func shift --corners slow fast --also ftl_quad func typical \
	  --summary $(BUILD_DIR)/handoff_read_bad.txt > $(BUILD_DIR)/handoff_read_bad.log 2>&1; then \
	  echo "handoff-read-bad: the read-back passed the bad case"; exit 1; fi
	@grep -Eq -f $(HANDOFF_READ_BAD)/expected $(BUILD_DIR)/handoff_read_bad.log || \
	  { echo "handoff-read-bad: the read-back failed, but not on the kept difference"; tail -5 $(BUILD_DIR)/handoff_read_bad.log; exit 1; }
	@echo "handoff-read-bad: the 3.3 ps difference failed the read-back, as expected"

CI_STEPS_EXTRA += handoff-bad handoff-read-bad

# layout picture of the placed top, for the README
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram7_256x34.lef $(KIT_LEF)/fakeram_256x64.lef $(BUILD_DIR)/ftl_channel/abstract/ftl_channel.lef
picture: place-ftl_quad
	QT_QPA_PLATFORM=offscreen LEFS="$(PICTURE_LEFS)" DEF=$(BUILD_DIR)/ftl_quad/placed.def \
	  IMAGE=$(CURDIR)/doc/images/ftl_quad_placed.png WIDTH=900 openroad -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# layout picture of the routed top, drawn from its final DEF
ROUTED_PICTURE_LEFS := $(filter-out %/ftl_channel.lef,$(PICTURE_LEFS)) $(BUILD_DIR)/ftl_channel/views/ftl_channel.lef
.PHONY: picture-routed
picture-routed: views-ftl_channel final-ftl_quad
	QT_QPA_PLATFORM=offscreen LEFS="$(ROUTED_PICTURE_LEFS)" DEF=$(BUILD_DIR)/ftl_quad/final/ftl_quad.def \
	  IMAGE=$(CURDIR)/doc/images/ftl_quad_routed.png WIDTH=900 openroad -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture_routed.log 2>&1

# layout picture of the routed top of release 1.1 (the ECO, with the
# functional fixes), drawn from its final DEF
ECO1_PICTURE_LEFS := $(filter-out %/ftl_channel.lef,$(PICTURE_LEFS)) $(BUILD_DIR)/eco1/ftl_channel/views/ftl_channel.lef
.PHONY: eco1-picture-routed
eco1-picture-routed: eco1-final-ftl_quad
	QT_QPA_PLATFORM=offscreen LEFS="$(ECO1_PICTURE_LEFS)" DEF=$(BUILD_DIR)/eco1/ftl_quad/final/ftl_quad.def \
	  IMAGE=$(CURDIR)/doc/images/ftl_quad_eco1_routed.png WIDTH=900 openroad -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture_eco1_routed.log 2>&1

clean:
	rm -rf $(BUILD_DIR)/*

# CI steps that need only the sources or kept cases
CI_AFTER_function-checks := eco1-src
CI_AFTER_bench-hit-latency :=
CI_AFTER_bench-hit-latency-bad :=
CI_AFTER_port-audit-bad :=
CI_AFTER_handoff-read-bad :=
CI_AFTER_eq-bad := final-ftl_channel
CI_AFTER_eq-ftl_channel := final-ftl_channel

# CI steps, once every include has added its own
$(foreach step,$(sort $(CI_ALL_STEPS)),$(eval $(call ci_step,$(step))))
