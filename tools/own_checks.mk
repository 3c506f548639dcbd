# The project's own checks on the final layouts (checks/, doc/own_checks.rst).
# CHECKS_INPUT is the build folder whose LEVEL/final/ layouts are read, and
# CHECKS_OUT the folder for their reports.

CHECKS_DIR := $(PROJECT_ROOT)/checks
CHECKS_INPUT ?= $(BUILD_DIR)
CHECKS_OUT ?= $(BUILD_DIR)/checks
CHECKS_SDC_DIR ?= $(PROJECT_ROOT)/constraints
CHECKS_THREADS ?= 4
CHECKS_CORNERS := slow fast
CHECKS_MODES := func shift
CHECKS_BAD := $(PROJECT_ROOT)/tests/cases/checks_bad

# limits of the specification, in ps and percent
RX_SPREAD_LIMIT := 80
TX_SKEW_LIMIT_ftl_channel := 90
TX_SKEW_LIMIT_ftl_quad := 100
CLOCK_LIMITS_ftl_channel := core_clk 650 60 txclk 380 60 rclk 380 60
CLOCK_LIMITS_ftl_quad := core_clk 650 120 fl*_txclk 380 60 fl*_rclk 380 60
BLOCK_SKEW_LIMIT := 60
SLVT_LIMIT := 25
IR_SHARE_ftl_channel := 1.0
IR_SHARE_ftl_quad := 2.0
IR_TOTAL := 3.0
IR_ACTIVITY := 0.2
IR_SUPPLY := 0.7
SRAM_POWER_W := 0.002
BUMP_PITCH := 40

# what each level is made of
TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
CHANNEL_INSTANCES := u_chan0 u_chan1 u_chan2 u_chan3
checks_final = $(CHECKS_INPUT)/$(1)/final/$(1)
CHECKS_LEFS_ftl_channel = $(TECH_LEF) $(CELL_LEFS)
CHECKS_LEFS_ftl_quad = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
CHECKS_NETLISTS_ftl_channel = $(call checks_final,ftl_channel).v
CHECKS_NETLISTS_ftl_quad = $(call checks_final,ftl_channel).v $(call checks_final,ftl_quad).v
CHECKS_BLOCK_SPEFS_ftl_channel :=
CHECKS_BLOCK_SPEFS_ftl_quad = $(foreach instance,$(CHANNEL_INSTANCES),$(instance) $(call checks_final,ftl_channel).spef)
CHECKS_EXTRA_SDC_ftl_channel :=
CHECKS_EXTRA_SDC_ftl_quad ?= $(CHECKS_DIR)/ftl_quad_crossings.sdc
CHECKS_CHANNELS_ftl_channel :=
CHECKS_CHANNELS_ftl_quad := fl0_ fl1_ fl2_ fl3_
CHECKS_SLOW_LIBS_ftl_channel = $(CELL_LIBS)
CHECKS_SLOW_LIBS_ftl_quad = $(CELL_LIBS) $(SRAM_LIBS)
CHECKS_FAST_LIBS_ftl_channel = $(FAST_CELL_LIBS)
CHECKS_FAST_LIBS_ftl_quad = $(FAST_CELL_LIBS) $(SRAM_LIBS)

# One session of a timing check: $(1) level, $(2) corner (a shell word), $(3)
# mode, $(4) script, $(5) further environment. The log keeps the whole session.
checks_session = LEFS='$(CHECKS_LEFS_$(1))' \
	  LIBS="$$(if [ $(2) = slow ]; then echo '$(CHECKS_SLOW_LIBS_$(1))'; else echo '$(CHECKS_FAST_LIBS_$(1))'; fi)" \
	  NETLISTS='$(CHECKS_NETLISTS_$(1))' TOP=$(1) SPEF=$(call checks_final,$(1)).spef \
	  BLOCK_SPEFS='$(CHECKS_BLOCK_SPEFS_$(1))' SDC=$(CHECKS_SDC_DIR)/$(1)_$(3).sdc \
	  EXTRA_SDC='$(CHECKS_EXTRA_SDC_$(1))' CORNER=$(2) MODE=$(3) REPORT_DIR=$(CHECKS_OUT)/$(1) $(5) \
	  $(LAYPNR) -threads $(CHECKS_THREADS) -exit -no_init $(CHECKS_DIR)/$(4) \
	  > $(CHECKS_OUT)/$(1)/$(basename $(4))_$(3)_$(2).log 2>&1

# $(1) level, $(2) script, $(3) modes, $(4) further environment
define checks_sessions
	@mkdir -p $(CHECKS_OUT)/$(1)
	@status=0; for mode in $(3); do for corner in $(CHECKS_CORNERS); do \
	  if $(call checks_session,$(1),$${corner},$${mode},$(2),$(4)); then :; else status=1; \
	    grep -E "^(Error|\[ERROR)" $(CHECKS_OUT)/$(1)/$(basename $(2))_$${mode}_$$corner.log | tail -3; fi; \
	  grep -E "^(pass|FAIL)  " $(CHECKS_OUT)/$(1)/$(basename $(2))_$${mode}_$$corner.log \
	    || { echo "$(1) $$mode $$corner: no verdict in the session's log"; status=1; }; \
	done; done; exit $$status
endef

.PHONY: own-flat-timing $(foreach level,$(FLOW_LEVELS),own-rx-window-$(level) own-tx-skew-$(level) own-clock-tree-$(level)) \
  own-floorplan-final own-slvt own-ir-drop own-ir-drop-ftl_channel own-ir-drop-ftl_quad checks-bad

# setup and hold over the hierarchy, every mode and corner
own-flat-timing:
	$(call checks_sessions,ftl_quad,flat_timing.tcl,$(CHECKS_MODES))

$(addprefix own-rx-window-,$(FLOW_LEVELS)): own-rx-window-%:
	$(call checks_sessions,$*,rx_window.tcl,func,RX_BITS=17 RX_SPREAD_LIMIT=$(RX_SPREAD_LIMIT) CHANNELS='$(CHECKS_CHANNELS_$*)')

$(addprefix own-tx-skew-,$(FLOW_LEVELS)): own-tx-skew-%:
	$(call checks_sessions,$*,tx_skew.tcl,func,TX_OUTPUTS=20 TX_SKEW_LIMIT=$(TX_SKEW_LIMIT_$*) CHANNELS='$(CHECKS_CHANNELS_$*)')

$(addprefix own-clock-tree-,$(FLOW_LEVELS)): own-clock-tree-%:
	$(call checks_sessions,$*,clock_tree.tcl,func,CLOCK_LIMITS='$(CLOCK_LIMITS_$*)' \
	  BLOCK_INSTANCES='$(if $(CHECKS_BLOCK_SPEFS_$*),$(CHANNEL_INSTANCES))' BLOCK_SKEW_LIMIT=$(BLOCK_SKEW_LIMIT))

# utilization and channels by the floorplan check's rules, on the final DEF
own-floorplan-final:
	$(PYTHON) $(CHECKS_DIR)/final_floorplan.py --build $(CHECKS_INPUT) --out $(CHECKS_OUT)/floorplan $(FLOW_LEVELS)

own-slvt:
	$(PYTHON) $(CHECKS_DIR)/vt_share.py --limit $(SLVT_LIMIT) $(foreach level,$(FLOW_LEVELS),$(call checks_final,$(level)).def)

# Static IR drop at the typical corner, partition first, since each copy at the
# top draws the partition's own power; the split is judged afterwards.
ir_session = @LIBS='$(TYPICAL_CELL_LIBS) $(2)' SUPPLY=$(IR_SUPPLY) DATABASE=$(call checks_final,$(1)).odb \
	  SDC=$(CHECKS_SDC_DIR)/$(1)_func.sdc SPEF=$(call checks_final,$(1)).spef SET_RC_TCL=$(SET_RC_TCL) \
	  ACTIVITY=$(IR_ACTIVITY) REPORT_DIR=$(CHECKS_OUT)/$(1)/ir $(3) \
	  $(LAYPNR) -threads $(CHECKS_THREADS) -exit -no_init $(CHECKS_DIR)/ir_drop.tcl > $(CHECKS_OUT)/$(1)/ir_drop.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(CHECKS_OUT)/$(1)/ir_drop.log | tail -3; exit 1; }

own-ir-drop-ftl_channel:
	@mkdir -p $(CHECKS_OUT)/ftl_channel
	$(call ir_session,ftl_channel,,SOURCES=straps)
	@cat $(CHECKS_OUT)/ftl_channel/ir/ir_drop.txt

own-ir-drop-ftl_quad: own-ir-drop-ftl_channel
	@mkdir -p $(CHECKS_OUT)/ftl_quad
	$(call ir_session,ftl_quad,$(SRAM_LIBS),SOURCES=bumps BUMP_PITCH=$(BUMP_PITCH) LAYER_RC_TCL=$(PROJECT_ROOT)/flow/ftl_quad/layer_rc.tcl \
	  MACRO_POWER='$(foreach ram,$(SRAM_MASTERS),$(ram) $(SRAM_POWER_W))' \
	  BLOCK_REPORTS='ftl_channel $(CHECKS_OUT)/ftl_channel/ir/ir_drop.txt')
	@cat $(CHECKS_OUT)/ftl_quad/ir/ir_drop.txt

own-ir-drop: own-ir-drop-ftl_quad
	$(PYTHON) $(CHECKS_DIR)/ir_split.py --total $(IR_TOTAL) \
	  $(foreach level,$(FLOW_LEVELS),--level $(level):$(IR_SHARE_$(level)):$(CHECKS_OUT)/$(level)/ir/ir_drop.txt)

OWN_CHECKS += own-flat-timing $(foreach level,$(FLOW_LEVELS),own-rx-window-$(level) own-tx-skew-$(level) own-clock-tree-$(level)) \
  own-floorplan-final own-slvt own-ir-drop

# Every check on the kept bad layouts and reports must fail, each on the limit
# that the case breaks (README.rst of the case).
checks_bad_make = $(MAKE) --no-print-directory CHECKS_INPUT=$(CHECKS_BAD) CHECKS_OUT=$(BUILD_DIR)/checks_bad \
  CHECKS_SDC_DIR=$(CHECKS_BAD)/constraints
checks-bad:
	@rm -rf $(BUILD_DIR)/checks_bad
	@status=0; for step in own-flat-timing own-rx-window-ftl_channel own-rx-window-ftl_quad own-tx-skew-ftl_channel \
	  own-tx-skew-ftl_quad own-clock-tree-ftl_channel own-clock-tree-ftl_quad own-floorplan-final own-slvt; do \
	  if $(checks_bad_make) $$step > $(BUILD_DIR)/checks_bad.$$step.log 2>&1; then \
	    echo "checks-bad: $$step passed on the bad case"; status=1; \
	  elif grep -Eq -f $(CHECKS_BAD)/expected/$$step $(BUILD_DIR)/checks_bad.$$step.log; then \
	    echo "checks-bad: $$step failed as expected"; \
	  else echo "checks-bad: $$step failed, but not on the limit the case breaks"; tail -5 $(BUILD_DIR)/checks_bad.$$step.log; status=1; fi; \
	done; \
	if $(PYTHON) $(CHECKS_DIR)/ir_split.py --total $(IR_TOTAL) $(foreach level,$(FLOW_LEVELS),--level \
	  $(level):$(IR_SHARE_$(level)):$(CHECKS_BAD)/ir/$(level).txt) > $(BUILD_DIR)/checks_bad.ir.log 2>&1; then \
	  echo "checks-bad: ir split passed on the bad case"; status=1; \
	elif grep -Eq -f $(CHECKS_BAD)/expected/own-ir-drop $(BUILD_DIR)/checks_bad.ir.log; then \
	  echo "checks-bad: ir split failed as expected"; \
	else echo "checks-bad: ir split failed, but not on the limit the case breaks"; status=1; fi; \
	exit $$status

CI_STEPS_EXTRA += checks-bad
