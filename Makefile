include tools/tools.mk

# The project's own sign-off checks and the verification steps add their
# targets to these lists from their own make includes in the tool layer.
CI_STEPS_EXTRA :=
OWN_CHECKS :=
-include tools/own_checks.mk tools/sim_checks.mk tools/verify.mk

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
	diff -r -x '*.md' -x '*_bad' tests/cases $(BUILD_DIR)/cases > /dev/null || \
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

# everything CI runs; sign-off's lock, design and bench checks of each level
# run inside function-checks (tools/verify.mk), beside its mutants and coverage
ci:
	@rm -f $(BUILD_DIR)/ci-results.txt
	@for step in cases-check final-ftl_channel final-ftl_quad \
	  early-ftl_channel early-ftl_quad check-floorplan check-floorplan-bad check-routed check-routed-bad \
	  $(CI_STEPS_EXTRA); do \
	  if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> $(BUILD_DIR)/ci-results.txt; \
	  else echo "fail $$step" >> $(BUILD_DIR)/ci-results.txt; fi; \
	done
	@$(MAKE) --no-print-directory ci-summary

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

# whole sign-off, partition first, then the project's own checks
signoff: signoff-ftl_channel signoff-ftl_quad
	$(MAKE) --no-print-directory own-checks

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
# the slow, fast and typical corners, netlist, DEF, SPEF, and the SDC of both
# modes.
HANDOFF_DIR := $(BUILD_DIR)/handoff
.PHONY: handoff
handoff: views-ftl_channel views-ftl_quad
	@for level in $(LEVELS); do \
	  out=$(HANDOFF_DIR)/$$level; rm -rf $$out; mkdir -p $$out; \
	  for ext in gds v def spef; do cp $(BUILD_DIR)/$$level/final/$$level.$$ext $$out/ || exit 1; done; \
	  for file in $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib; do \
	    cp $(BUILD_DIR)/$$level/views/$$file $$out/ || exit 1; done; \
	  for mode in func shift; do cp constraints/$${level}_$$mode.sdc $$out/ || exit 1; done; \
	  echo "handoff: $$out: $$(ls $$out | tr '\n' ' ')"; \
	done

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

clean:
	rm -rf $(BUILD_DIR)/*
