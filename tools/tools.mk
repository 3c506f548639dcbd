# Tool commands and the flow's make targets (see README.rst beside this file)

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SIMULATE ?= $(POPPY) sim
EQUIVALENCE ?= $(EQCHECK) --config
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
ORFS_EXTRA ?=
BUILD_DIR ?= $(PROJECT_ROOT)/build
SIGNOFF_SDC_DIR ?= /opt/signoff

FLOW_LEVELS := ftl_channel ftl_quad
PARTITION := ftl_channel
$(foreach level,$(FLOW_LEVELS),$(eval SYNTH_NETLIST_$(level) = $(BUILD_DIR)/$(level)/synth/$(level).v))
$(foreach level,$(FLOW_LEVELS),$(eval PLACED_DEF_$(level) = $(BUILD_DIR)/$(level)/placed.def))

# kit files
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_MASTERS := fakeram7_256x34 fakeram_256x64
SRAM_LEFS := $(foreach ram,$(SRAM_MASTERS),$(ASAP7_DIR)/lef/$(ram).lef)
SRAM_LIBS := $(foreach ram,$(SRAM_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(ram).lib)
CELL_LIBS := $(wildcard $(foreach vt,L R SL,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
TYPICAL_CELL_LIBS := $(wildcard $(foreach vt,L R SL,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_2*.lib*))

# Partition views for the top: those of the routed partition. The placed
# partition's views carry no clock tree (0 ps of insertion), so a top built
# on them clocks the partitions' pins as if they were registers, while the
# routed partition adds about 400 ps behind each pin.
ABSTRACT_DIR := $(BUILD_DIR)/$(PARTITION)/abstract
VIEWS_DIR := $(BUILD_DIR)/$(PARTITION)/views
PARTITION_VIEW_DIR = $(VIEWS_DIR)
PARTITION_LEF = $(PARTITION_VIEW_DIR)/$(PARTITION).lef
PARTITION_SLOW_LIB = $(PARTITION_VIEW_DIR)/$(PARTITION)_slow.lib
PARTITION_FAST_LIB = $(PARTITION_VIEW_DIR)/$(PARTITION)_fast.lib

# per level
SYNTH_MACRO_LIBS_ftl_channel ?=
SYNTH_MACRO_LIBS_ftl_quad = $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
SYNTH_BLACKBOXES_ftl_channel :=
SYNTH_BLACKBOXES_ftl_quad := $(PARTITION)
FLOW_LEFS_ftl_channel ?=
FLOW_LEFS_ftl_quad = $(SRAM_LEFS) $(PARTITION_LEF)
FLOW_SLOW_LIBS_ftl_channel :=
FLOW_SLOW_LIBS_ftl_quad = $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
FLOW_FAST_LIBS_ftl_channel :=
FLOW_FAST_LIBS_ftl_quad = $(SRAM_LIBS) $(PARTITION_FAST_LIB)
FLOORPLAN_ARGS_ftl_channel :=
FLOORPLAN_ARGS_ftl_quad = --partition-plan $(BUILD_DIR)/$(PARTITION)/floorplan/floorplan.json
PLACE_EXTRA_INPUTS_ftl_channel :=
PLACE_EXTRA_INPUTS_ftl_quad = $(BUILD_DIR)/$(PARTITION)/floorplan/floorplan.json

design_sdc = $(PROJECT_ROOT)/constraints/$(1)_func.sdc
DESIGNS_DIR ?= $(PROJECT_ROOT)/designs
design_json = $(DESIGNS_DIR)/$(1).json
design_files = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(call design_json,$(1)) 2>/dev/null)
design_includes = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get("inc", [])))' $(call design_json,$(1)) 2>/dev/null)
include_files = $(foreach dir,$(call design_includes,$(1)),$(wildcard $(PROJECT_ROOT)/$(dir)/*))

# Content stamps: a stage runs when the hash of its inputs and command differs
# from the one stored beside its results, whatever the files' dates say. The
# checkout's own path is taken out of the file order and the command text, so
# that a build folder moved to another checkout stays up to date.
# $(1) stamp file, $(2) input files, $(3) command text, $(4) target name
stamp_root = @root@
stamp_files = $(foreach file,$(sort $(subst $(PROJECT_ROOT)/,$(stamp_root)/,$(1))),$(subst $(stamp_root)/,$(PROJECT_ROOT)/,$(file)))
content_hash = { cat $(call stamp_files,$(2)) /dev/null | sha256sum; echo '$(subst ','\'',$(subst $(PROJECT_ROOT),$(stamp_root),$(3)))' | sha256sum; } | sha256sum | cut -c1-64
define run_if_changed
	@mkdir -p $(dir $(1))
	@hash=$$($(call content_hash,$(1),$(2),$(3))); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(4): inputs unchanged, up to date"; \
	else \
	  rm -f $(1); \
	  $(3) && echo "$$hash" > $(1); \
	fi
endef

# synthesis
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl

synth_dir = $(BUILD_DIR)/$(1)/synth
synth_inputs = $(addprefix $(PROJECT_ROOT)/,$(call design_files,$(1))) $(call include_files,$(1)) \
  $(call design_json,$(1)) $(call design_sdc,$(1)) $(SIGNOFF_SDC_DIR)/sdc.tcl $(SYNTH_SCRIPT) \
  $(CELL_LIBS) $(SYNTH_MACRO_LIBS_$(1))
synth_command = cd $(PROJECT_ROOT) && SYNTH_THREADS=$(FLOW_THREADS) SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$(1))' \
  $(GATESYN) $(SYNTH_SCRIPT) $(1) $(call design_json,$(1)) $(call synth_dir,$(1)) $(SYNTH_MACRO_LIBS_$(1)) > $(call synth_dir,$(1))/synth.log 2>&1 \
  || { tail -30 $(call synth_dir,$(1))/synth.log; exit 1; }

.PHONY: $(addprefix synth-,$(FLOW_LEVELS))
$(addprefix synth-,$(FLOW_LEVELS)): synth-%:
	@test -f $(call design_json,$*) || { echo "synth-$*: designs/$*.json is missing"; exit 1; }
	@test -f $(call design_sdc,$*) || { echo "synth-$*: constraints/$*_func.sdc is missing"; exit 1; }
	@mkdir -p $(call synth_dir,$*)
	$(call run_if_changed,$(call synth_dir,$*)/.stamp,$(call synth_inputs,$*),$(call synth_command,$*),$@)
	@grep -h "FLOW-040" $(call synth_dir,$*)/synth.log || true

synth-ftl_quad: views-$(PARTITION)

# placement through the layout flow
ORFS_VARIANT := base
orfs_work = $(BUILD_DIR)/$(1)/orfs
orfs_results = $(call orfs_work,$(1))/results/asap7/$(1)/$(ORFS_VARIANT)
orfs_config = $(PROJECT_ROOT)/flow/$(1)/config.mk
floorplan_dir = $(BUILD_DIR)/$(1)/floorplan

# The top's configuration names the placed partition's views; these words
# put the current ones in their place. A value given on make's command line
# also drops what the platform appends to ADDITIONAL_LEFS, the LEFs of the
# thresholds after the first (LVT), so they are named here.
ORFS_VIEWS_ftl_quad = ADDITIONAL_LEFS='$(SRAM_LEFS) $(PARTITION_LEF) $(filter-out %_L_1x_220121a.lef,$(CELL_LEFS))' \
  ADDITIONAL_LIBS='$(SRAM_LIBS) $(PARTITION_SLOW_LIB)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_FAST_LIB)'

# The top's own settings of laypnr, from the floorplan on (top_settings.tcl),
# and its estimates from the extraction rules in every step (top_estimates.tcl).
TOOL_SETTINGS_ftl_quad := $(TOOLS_DIR)/top_settings.tcl $(TOOLS_DIR)/top_estimates.tcl
ORFS_TOOL_ftl_quad = POST_TAPCELL_TCL=$(TOOLS_DIR)/top_settings.tcl PLATFORM_TCL=$(TOOLS_DIR)/top_estimates.tcl

# ORFS redoes every stage unless make is told that its synthesis outputs are current.
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(call orfs_config,$(1)) \
  WORK_HOME=$(call orfs_work,$(1)) FLOW_VARIANT=$(ORFS_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(call synth_dir,$(1))/$(1).v $(ORFS_VIEWS_$(1)) $(ORFS_TOOL_$(1)) $(ORFS_EXTRA) \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

# layout scripts that both levels source; the report and picture scripts in
# flow/ are left out, so that editing them rebuilds nothing
FLOW_COMMON_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,macro_procs.tcl pin_procs.tcl post_cts.tcl \
  route_report.tcl timing_summary.tcl placed_timing.tcl stage_timing.tcl scan_stitch.tcl scan_swap.tcl \
  scan_reorder.tcl test_mode_nets.tcl)

place_inputs = $(call synth_dir,$(1))/.stamp $(call synth_dir,$(1))/$(1).v $(call design_sdc,$(1)) \
  $(SIGNOFF_SDC_DIR)/sdc.tcl $(PROJECT_ROOT)/flow/floorplan.py $(PROJECT_ROOT)/flow/sync_instances.py \
  $(FLOW_COMMON_SCRIPTS) $(wildcard $(PROJECT_ROOT)/flow/$(1)/*) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/write_def.tcl $(TOOL_SETTINGS_$(1)) \
  $(FLOW_LEFS_$(1)) $(FLOW_SLOW_LIBS_$(1)) $(FLOW_FAST_LIBS_$(1)) $(PLACE_EXTRA_INPUTS_$(1))
place_command = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-run-$(1)

.PHONY: $(addprefix place-,$(FLOW_LEVELS)) $(addprefix place-run-,$(FLOW_LEVELS))
$(addprefix place-,$(FLOW_LEVELS)): place-%: synth-%
	$(call run_if_changed,$(BUILD_DIR)/$*/place/.stamp,$(call place_inputs,$*),$(call place_command,$*),$@)

$(addprefix place-run-,$(FLOW_LEVELS)): place-run-%:
	@mkdir -p $(BUILD_DIR)/$*/place $(call orfs_results,$*)
	$(PYTHON) $(PROJECT_ROOT)/flow/floorplan.py $* --netlist $(call synth_dir,$*)/$*.v \
	  --out $(call floorplan_dir,$*) $(addprefix --lef ,$(CELL_LEFS) $(FLOW_LEFS_$*)) $(FLOORPLAN_ARGS_$*)
	cd $(PROJECT_ROOT) && $(PYTHON) flow/sync_instances.py $(call design_json,$*) $(call floorplan_dir,$*)/sync_instances.txt
	rm -f $(call orfs_results,$*)/[123]_* $(BUILD_DIR)/$*/placed.odb $(BUILD_DIR)/$*/placed.def
	cp $(call synth_dir,$*)/$*.v $(call orfs_results,$*)/1_2_yosys.v
	cp $(call design_sdc,$*) $(call orfs_results,$*)/1_2_yosys.sdc
	/usr/bin/time -f "place-$*: %e s, %M kB peak" -o $(BUILD_DIR)/$*/place/time.txt \
	  $(call orfs_make,$*) place > $(BUILD_DIR)/$*/place/orfs.log 2>&1 \
	  || { grep -E "ERROR|Error" $(BUILD_DIR)/$*/place/orfs.log | tail -20; exit 1; }
	cp $(call orfs_results,$*)/3_place.odb $(BUILD_DIR)/$*/placed.odb
	cd $(BUILD_DIR)/$* && $(LAYPNR) -exit -no_init $(TOOLS_DIR)/write_def.tcl > place/write_def.log 2>&1
	@cat $(BUILD_DIR)/$*/place/time.txt
	@$(PYTHON) $(TOOLS_DIR)/stage_times.py $(call orfs_work,$*)/logs/asap7/$*/$(ORFS_VARIANT) | tee $(BUILD_DIR)/$*/place/stage_times.txt

# partition views from the placed database, one corner a session
.PHONY: abstract-$(PARTITION)
abstract-$(PARTITION): place-$(PARTITION)
	$(call run_if_changed,$(ABSTRACT_DIR)/.stamp,$(BUILD_DIR)/$(PARTITION)/place/.stamp $(call orfs_config,$(PARTITION)) $(call design_sdc,$(PARTITION)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) abstract-run,$@)

# The flow's own SDC names the slow library in set_driving_cell, which stops
# the fast view, so the views read the constraints as written, without drivers.
.PHONY: abstract-run
abstract-run:
	@mkdir -p $(ABSTRACT_DIR)
	cp $(call orfs_results,$(PARTITION))/3_place.odb $(call orfs_results,$(PARTITION))/3_9_abstract.odb
	cp $(call design_sdc,$(PARTITION)) $(call orfs_results,$(PARTITION))/3_9_abstract.sdc
	for corner in slow fast typical; do \
	  FTL_ABSTRACT_VIEW=1 $(call orfs_make,$(PARTITION)) ABSTRACT_SOURCE=3_9_abstract CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$(TYPICAL_CELL_LIBS)' \
	    do-generate_abstract > $(ABSTRACT_DIR)/$$corner.log 2>&1 || { tail -5 $(ABSTRACT_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(call orfs_results,$(PARTITION))/$(PARTITION).lef $(call orfs_results,$(PARTITION))/$(PARTITION)_slow.lib \
	  $(call orfs_results,$(PARTITION))/$(PARTITION)_fast.lib $(call orfs_results,$(PARTITION))/$(PARTITION)_typical.lib \
	  $(ABSTRACT_DIR)/

# floorplan check on the placed levels, and on the kept bad case
.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	$(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --build $(BUILD_DIR) $(FLOW_LEVELS)

check-floorplan-bad:
	! $(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --build $(PROJECT_ROOT)/tests/cases/floorplan_bad $(PARTITION)

# placement timing at the slow corner, ideal clocks
TIMING_LIBS_ftl_channel = $(CELL_LIBS)
TIMING_LIBS_ftl_quad = $(CELL_LIBS) $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
.PHONY: $(addprefix timing-,$(FLOW_LEVELS))
$(addprefix timing-,$(FLOW_LEVELS)): timing-%: place-%
	cd $(BUILD_DIR)/$* && LEVEL=$* DATABASE=placed.odb SLOW_LIBS="$(TIMING_LIBS_$*)" \
	  SDC=$(call design_sdc,$*) REPORT_DIR=$(BUILD_DIR)/$*/timing_placed \
	  $(LAYPNR) -exit -no_init $(PROJECT_ROOT)/flow/placed_timing.tcl > $(BUILD_DIR)/$*/timing_placed.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/timing_placed.log; exit 1; }
	@cat $(BUILD_DIR)/$*/timing_placed/summary.txt

# Clock tree, routing and final stages through the layout flow. Each stage
# starts from the results of the one before it in the level's flow folder,
# keeps a stamp of its inputs, and ends with a timing report of its own.
SET_RC_TCL := $(ASAP7_DIR)/setRC.tcl
# The kit has a second, later SIMPLE RVT fast view that the flow does not read.
FAST_CELL_LIBS := $(filter-out %_250407.lib.gz,$(wildcard $(foreach vt,L R SL,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_FF_nldm_2*.lib*)))
TIMING_FAST_LIBS_ftl_channel = $(FAST_CELL_LIBS)
TIMING_FAST_LIBS_ftl_quad = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(PARTITION_FAST_LIB)
flow_scripts = $(FLOW_COMMON_SCRIPTS) $(wildcard $(PROJECT_ROOT)/flow/$(1)/*) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/route_repair.tcl $(call design_sdc,$(1))

# $(1) level, $(2) database, $(3) placement or a SPEF file, $(4) report folder
stage_timing = cd $(BUILD_DIR)/$(1) && for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(TIMING_LIBS_$(1))"; else libs="$(TIMING_FAST_LIBS_$(1))"; fi; \
	  DATABASE=$(2) LIBS="$$libs" SDC=$(call design_sdc,$(1)) REPORT_DIR=$(4) CORNER=$$corner PARASITICS=$(3) \
	    SET_RC_TCL=$(SET_RC_TCL) \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_init $(PROJECT_ROOT)/flow/stage_timing.tcl > $(4)_$$corner.log 2>&1 \
	    || { tail -20 $(4)_$$corner.log; exit 1; }; \
	done; cat $(4)/summary_slow.txt $(4)/summary_fast.txt

# clock tree, with the constraints read again and timing repaired after it
.PHONY: $(addprefix cts-,$(FLOW_LEVELS)) $(addprefix cts-run-,$(FLOW_LEVELS))
$(addprefix cts-,$(FLOW_LEVELS)): cts-%: place-%
	$(call run_if_changed,$(BUILD_DIR)/$*/cts/.stamp,$(BUILD_DIR)/$*/place/.stamp $(call flow_scripts,$*) $(call orfs_config,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cts-run-$*,$@)

$(addprefix cts-run-,$(FLOW_LEVELS)): cts-run-%:
	@mkdir -p $(BUILD_DIR)/$*/cts
	rm -f $(call orfs_results,$*)/[456]_* $(BUILD_DIR)/$*/cts.odb
	/usr/bin/time -f "cts-$*: %e s, %M kB peak" -o $(BUILD_DIR)/$*/cts/time.txt \
	  $(call orfs_make,$*) do-cts > $(BUILD_DIR)/$*/cts/orfs.log 2>&1 \
	  || { grep -E "ERROR|Error" $(BUILD_DIR)/$*/cts/orfs.log | tail -20; exit 1; }
	cp $(call orfs_results,$*)/4_cts.odb $(BUILD_DIR)/$*/cts.odb
	@cat $(BUILD_DIR)/$*/cts/time.txt
	$(call stage_timing,$*,cts.odb,placement,$(BUILD_DIR)/$*/timing_cts)

# Global route, judged before detailed route: overflow at the end of the last
# global route (route_overflow.py) stops the stage.
.PHONY: $(addprefix route-,$(FLOW_LEVELS)) $(addprefix route-run-,$(FLOW_LEVELS))
$(addprefix route-,$(FLOW_LEVELS)): route-%: cts-%
	$(call run_if_changed,$(BUILD_DIR)/$*/route/.stamp,$(BUILD_DIR)/$*/cts/.stamp $(call flow_scripts,$*) $(call orfs_config,$*) $(TOOLS_DIR)/route_overflow.py,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) route-run-$*,$@)

$(addprefix route-run-,$(FLOW_LEVELS)): route-run-%:
	@mkdir -p $(BUILD_DIR)/$*/route
	rm -f $(call orfs_results,$*)/5_* $(call orfs_results,$*)/6_* $(BUILD_DIR)/$*/routed.odb \
	  $(BUILD_DIR)/$*/route/*.txt $(BUILD_DIR)/$*/route/*.rpt
	ROUTE_REPORT_DIR=$(BUILD_DIR)/$*/route /usr/bin/time -f "global route $*: %e s, %M kB peak" -o $(BUILD_DIR)/$*/route/time_global.txt \
	  $(call orfs_make,$*) do-5_1_grt > $(BUILD_DIR)/$*/route/global.log 2>&1 \
	  || { grep -E "ERROR|Error|overflow" $(BUILD_DIR)/$*/route/global.log | tail -20; exit 1; }
	@cat $(BUILD_DIR)/$*/route/time_global.txt $(BUILD_DIR)/$*/route/summary_global.txt
	$(PYTHON) $(TOOLS_DIR)/route_overflow.py $(BUILD_DIR)/$*/route/global.log > $(BUILD_DIR)/$*/route/overflow.txt; \
	  status=$$?; cat $(BUILD_DIR)/$*/route/overflow.txt; exit $$status
	/usr/bin/time -f "detailed route $*: %e s, %M kB peak" -o $(BUILD_DIR)/$*/route/time_detailed.txt \
	  $(call orfs_make,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD_DIR)/$*/route/detailed.log 2>&1 \
	  || { grep -E "ERROR|Error" $(BUILD_DIR)/$*/route/detailed.log | tail -20; exit 1; }
	cp $(call orfs_results,$*)/5_route.odb $(BUILD_DIR)/$*/routed.odb
	@cat $(BUILD_DIR)/$*/route/time_detailed.txt
	@grep "Number of violations" $(call orfs_work,$*)/logs/asap7/$*/$(ORFS_VARIANT)/5_2_route.log | tail -1 \
	  | sed 's/.*= *\([0-9]*\).*/router violations: \1/' | tee $(BUILD_DIR)/$*/route/violations.txt

# final database, GDS and timing with extracted parasitics
final_dir = $(BUILD_DIR)/$(1)/final
.PHONY: $(addprefix final-,$(FLOW_LEVELS)) $(addprefix final-run-,$(FLOW_LEVELS))
$(addprefix final-,$(FLOW_LEVELS)): final-%: route-%
	$(call run_if_changed,$(call final_dir,$*)/.stamp,$(BUILD_DIR)/$*/route/.stamp $(call flow_scripts,$*) $(call orfs_config,$*),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final-run-$*,$@)

final-ftl_quad: final-$(PARTITION)

$(addprefix final-run-,$(FLOW_LEVELS)): final-run-%:
	@mkdir -p $(call final_dir,$*)
	rm -f $(call orfs_results,$*)/6_* $(call final_dir,$*)/$*.*
	/usr/bin/time -f "final-$*: %e s, %M kB peak" -o $(call final_dir,$*)/time.txt \
	  $(call orfs_make,$*) do-finish do-gds > $(call final_dir,$*)/orfs.log 2>&1 \
	  || { grep -E "ERROR|Error" $(call final_dir,$*)/orfs.log | tail -20; exit 1; }
	cp $(call orfs_results,$*)/6_final.odb $(call final_dir,$*)/$*.odb
	cp $(call orfs_results,$*)/6_final.def $(call final_dir,$*)/$*.def
	cp $(call orfs_results,$*)/6_final.v $(call final_dir,$*)/$*.v
	cp $(call orfs_results,$*)/6_final.spef $(call final_dir,$*)/$*.spef
	cp $(call orfs_results,$*)/6_final.gds $(call final_dir,$*)/$*.gds
	@cat $(call final_dir,$*)/time.txt
	$(call stage_timing,$*,final/$*.odb,final/$*.spef,$(BUILD_DIR)/$*/timing_final)

# Partition views from the routed database, one corner a session, from the
# constraints without drivers, as the placed views are written.
.PHONY: views-$(PARTITION) views-run
views-$(PARTITION): final-$(PARTITION)
	$(call run_if_changed,$(VIEWS_DIR)/.stamp,$(call final_dir,$(PARTITION))/.stamp $(call orfs_config,$(PARTITION)) $(call design_sdc,$(PARTITION)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-run,$@)

views-run:
	@mkdir -p $(VIEWS_DIR)
	cp $(call orfs_results,$(PARTITION))/6_final.odb $(call orfs_results,$(PARTITION))/6_9_views.odb
	cp $(call orfs_results,$(PARTITION))/6_final.spef $(call orfs_results,$(PARTITION))/6_9_views.spef
	cp $(call design_sdc,$(PARTITION)) $(call orfs_results,$(PARTITION))/6_9_views.sdc
	for corner in slow fast typical; do \
	  FTL_ABSTRACT_VIEW=1 $(call orfs_make,$(PARTITION)) ABSTRACT_SOURCE=6_9_views CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$(TYPICAL_CELL_LIBS)' \
	    do-generate_abstract > $(VIEWS_DIR)/$$corner.log 2>&1 || { tail -5 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(call orfs_results,$(PARTITION))/$(PARTITION).lef $(call orfs_results,$(PARTITION))/$(PARTITION)_slow.lib \
	  $(call orfs_results,$(PARTITION))/$(PARTITION)_fast.lib $(call orfs_results,$(PARTITION))/$(PARTITION)_typical.lib \
	  $(VIEWS_DIR)/

# The top's own hand-off views from its routed database, one corner a
# session, from the constraints without drivers, as the partition's are.
TOP_VIEWS_DIR := $(BUILD_DIR)/ftl_quad/views
TOP_TYPICAL_LIBS = $(TYPICAL_CELL_LIBS) $(SRAM_LIBS) $(PARTITION_VIEW_DIR)/$(PARTITION)_typical.lib
.PHONY: views-ftl_quad views-run-ftl_quad
views-ftl_quad: final-ftl_quad
	$(call run_if_changed,$(TOP_VIEWS_DIR)/.stamp,$(call final_dir,ftl_quad)/.stamp $(call orfs_config,ftl_quad) $(call design_sdc,ftl_quad),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-run-ftl_quad,$@)

views-run-ftl_quad:
	@mkdir -p $(TOP_VIEWS_DIR)
	cp $(call orfs_results,ftl_quad)/6_final.odb $(call orfs_results,ftl_quad)/6_9_views.odb
	cp $(call orfs_results,ftl_quad)/6_final.spef $(call orfs_results,ftl_quad)/6_9_views.spef
	cp $(call design_sdc,ftl_quad) $(call orfs_results,ftl_quad)/6_9_views.sdc
	for corner in slow fast typical; do \
	  FTL_ABSTRACT_VIEW=1 $(call orfs_make,ftl_quad) ABSTRACT_SOURCE=6_9_views CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' \
	    do-generate_abstract > $(TOP_VIEWS_DIR)/$$corner.log 2>&1 || { tail -5 $(TOP_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(call orfs_results,ftl_quad)/ftl_quad.lef $(call orfs_results,ftl_quad)/ftl_quad_slow.lib \
	  $(call orfs_results,ftl_quad)/ftl_quad_fast.lib $(call orfs_results,ftl_quad)/ftl_quad_typical.lib \
	  $(TOP_VIEWS_DIR)/
