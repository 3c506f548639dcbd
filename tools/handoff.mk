# Hand-off constraints and the read-back of the hand-off views (doc/integration.rst)

# Each mode's constraints written out as plain SDC on the level's final
# layout, one corner a session, so that the port budgets name the register
# nearest the mean clock arrival of that corner, as sign-off finds it in its
# session of each mode and corner, and the set needs no helper script.
handoff_sdc_dir = $(BUILD_DIR)/$(1)/handoff_sdc
HANDOFF_SDC_LIBS_ftl_channel_slow = $(TIMING_LIBS_ftl_channel)
HANDOFF_SDC_LIBS_ftl_channel_fast = $(TIMING_FAST_LIBS_ftl_channel)
HANDOFF_SDC_LIBS_ftl_channel_typical = $(TYPICAL_CELL_LIBS)
HANDOFF_SDC_LIBS_ftl_quad_slow = $(TIMING_LIBS_ftl_quad)
HANDOFF_SDC_LIBS_ftl_quad_fast = $(TIMING_FAST_LIBS_ftl_quad)
HANDOFF_SDC_LIBS_ftl_quad_typical = $(TOP_TYPICAL_LIBS)

# $(1) level, $(2) final database, $(3) output folder, $(4) prefix of the
# library lists (its names end in _LEVEL_CORNER), $(5) target name
handoff_sdc_command = mkdir -p $(3) && \
	$(foreach corner,slow fast typical,for mode in func shift; do \
	  DATABASE=$(2) LIBS="$($(4)_$(1)_$(corner))" \
	    SDC=$(PROJECT_ROOT)/constraints/$(1)_$$mode.sdc OUT=$(3)/$(1)_$${mode}_$(corner).sdc \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_init $(PROJECT_ROOT)/flow/handoff_sdc.tcl \
	    > $(3)/$${mode}_$(corner).log 2>&1 \
	    || { tail -5 $(3)/$${mode}_$(corner).log; exit 1; }; \
	  test -s $(3)/$(1)_$${mode}_$(corner).sdc || { echo "$(5): no $$mode $(corner) SDC written"; exit 1; }; \
	  echo "$(5): $$mode $(corner), $$(wc -l < $(3)/$(1)_$${mode}_$(corner).sdc) lines"; \
	done;) true

.PHONY: $(addprefix handoff-sdc-,$(FLOW_LEVELS))
$(addprefix handoff-sdc-,$(FLOW_LEVELS)): handoff-sdc-%: final-%
	@$(call handoff_sdc_command,$*,$(call final_dir,$*)/$*.odb,$(call handoff_sdc_dir,$*),HANDOFF_SDC_LIBS,$@)

# The same on the ECO's final databases (release 1.1), the top with the
# partition ECO's views.
ECO1_HANDOFF_SDC_LIBS_ftl_channel_slow = $(ECO1_TIMING_LIBS_ftl_channel)
ECO1_HANDOFF_SDC_LIBS_ftl_channel_fast = $(ECO1_TIMING_FAST_LIBS_ftl_channel)
ECO1_HANDOFF_SDC_LIBS_ftl_channel_typical = $(ECO1_TYPICAL_LIBS_ftl_channel)
ECO1_HANDOFF_SDC_LIBS_ftl_quad_slow = $(ECO1_TIMING_LIBS_ftl_quad)
ECO1_HANDOFF_SDC_LIBS_ftl_quad_fast = $(ECO1_TIMING_FAST_LIBS_ftl_quad)
ECO1_HANDOFF_SDC_LIBS_ftl_quad_typical = $(ECO1_TYPICAL_LIBS_ftl_quad)
.PHONY: eco1-handoff-sdc-ftl_channel eco1-handoff-sdc-ftl_quad
eco1-handoff-sdc-ftl_channel: eco1-final-ftl_channel
eco1-handoff-sdc-ftl_quad: eco1-final-ftl_quad eco1-views-ftl_channel
eco1-handoff-sdc-ftl_channel eco1-handoff-sdc-ftl_quad: eco1-handoff-sdc-%:
	@$(call handoff_sdc_command,$*,$(call eco1_final_dir,$*)/$*.odb,$(call eco1_dir,$*)/handoff_sdc,ECO1_HANDOFF_SDC_LIBS,$@)

# Read-back, every session fresh. Each level's netlist and SPEF, the top
# through the partition's LEF and Liberty of its own set, timed with the
# project's functional constraints as the final stage times them, which must
# give its slack exactly; the same with the hand-off SDC of both modes at the
# slow and fast corners, and the top's functional mode at the typical corner;
# each level's LEF and Liberty read together; each GDS read by KLayout.
HANDOFF_READ_DIR ?= $(BUILD_DIR)/handoff_read
HANDOFF_READ_CORNERS := slow fast
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
handoff_view = $(HANDOFF_DIR)/$(1)/$(2)
HANDOFF_READ_LEFS_ftl_channel = $(TECH_LEF) $(CELL_LEFS)
HANDOFF_READ_LEFS_ftl_quad = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(call handoff_view,ftl_quad,ftl_channel.lef)
handoff_cell_libs = $(if $(filter slow,$(1)),$(CELL_LIBS),$(if $(filter fast,$(1)),$(FAST_CELL_LIBS),$(TYPICAL_CELL_LIBS)))
handoff_read_libs_ftl_channel = $(call handoff_cell_libs,$(1))
handoff_read_libs_ftl_quad = $(call handoff_cell_libs,$(1)) $(SRAM_LIBS) $(call handoff_view,ftl_quad,ftl_channel_$(1).lib)

# $(1) level, $(2) mode, $(3) corner, $(4) constraints (the hand-off SDC of the
# mode by default)
handoff_read_session = LEFS='$(HANDOFF_READ_LEFS_$(1))' LIBS='$(call handoff_read_libs_$(1),$(3))' \
	  NETLIST=$(call handoff_view,$(1),$(1).v) TOP=$(1) SPEF=$(call handoff_view,$(1),$(1).spef) \
	  SDC=$(or $(4),$(call handoff_view,$(1),$(1)_$(2)_$(3).sdc)) CORNER=$(3) MODE=$(2) \
	  SUMMARY=$(HANDOFF_READ_DIR)/timing_$(1)_$(2)_$(3).txt \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_init $(PROJECT_ROOT)/checks/handoff_timing.tcl \
	  > $(HANDOFF_READ_DIR)/timing_$(1)_$(2)_$(3).log 2>&1 \
	  || { echo "handoff-read: $(1) $(2) $(3) session failed"; tail -3 $(HANDOFF_READ_DIR)/timing_$(1)_$(2)_$(3).log; status=1; }

handoff_views_session = TECH_LEF=$(TECH_LEF) LEF=$(call handoff_view,$(2),$(1).lef) TOP=$(1) \
	  LIBS='$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(2),$(1)_$(corner).lib))' \
	  SUMMARY=$(HANDOFF_READ_DIR)/views_$(2)_$(1).txt \
	  $(LAYPNR) -exit -no_init $(PROJECT_ROOT)/checks/handoff_views.tcl > $(HANDOFF_READ_DIR)/views_$(2)_$(1).log 2>&1 \
	  || { echo "handoff-read: views of $(1) in set $(2) failed"; tail -3 $(HANDOFF_READ_DIR)/views_$(2)_$(1).log; \
	       echo "FAIL  views of $(1) in set $(2): session failed" > $(HANDOFF_READ_DIR)/views_$(2)_$(1).txt; status=1; }

handoff_gds_session = $(HANDOFF_KLAYOUT_PYTHON) $(PROJECT_ROOT)/checks/handoff_gds.py --gds $(call handoff_view,$(1),$(1).gds) \
	  --lef $(call handoff_view,$(1),$(1).lef) --top $(1) $(2) --summary $(HANDOFF_READ_DIR)/gds_$(1).txt \
	  > $(HANDOFF_READ_DIR)/gds_$(1).log 2>&1 \
	  || { echo "handoff-read: gds of $(1) failed"; tail -3 $(HANDOFF_READ_DIR)/gds_$(1).log; \
	       test -s $(HANDOFF_READ_DIR)/gds_$(1).txt || echo "FAIL  gds of $(1): session failed" > $(HANDOFF_READ_DIR)/gds_$(1).txt; status=1; }

.PHONY: handoff-read
handoff-read:
	@test -f $(HANDOFF_DIR)/MANIFEST.txt || { echo "handoff-read: no hand-off set in $(HANDOFF_DIR) (make handoff)"; exit 1; }
	@grep -qx "release $(HANDOFF_RELEASE)" $(HANDOFF_DIR)/MANIFEST.txt || \
	  { echo "handoff-read: the set in $(HANDOFF_DIR) is not that of release $(HANDOFF_RELEASE)"; exit 1; }
	@rm -rf $(HANDOFF_READ_DIR) && mkdir -p $(HANDOFF_READ_DIR)
	@status=0; \
	$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(HANDOFF_READ_CORNERS),$(call handoff_read_session,$(level),source,$(corner),$(PROJECT_ROOT)/constraints/$(level)_func.sdc);)) \
	$(foreach level,$(FLOW_LEVELS),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_READ_CORNERS),$(call handoff_read_session,$(level),$(mode),$(corner));))) \
	$(call handoff_read_session,ftl_quad,func,typical); \
	$(foreach level,$(FLOW_LEVELS),$(call handoff_views_session,$(level),$(level));) \
	$(call handoff_views_session,ftl_channel,ftl_quad); \
	$(call handoff_gds_session,ftl_channel,); \
	$(call handoff_gds_session,ftl_quad,--block ftl_channel 4 $(foreach ram,$(SRAM_MASTERS),--abstract $(ram))); \
	$(PYTHON) $(PROJECT_ROOT)/checks/handoff_compare.py --read $(HANDOFF_READ_DIR) --build $(HANDOFF_BUILD) \
	  --levels $(FLOW_LEVELS) --modes func shift --corners $(HANDOFF_READ_CORNERS) --also ftl_quad func typical || status=1; \
	grep -h "^release\|^commit\|^tree" $(HANDOFF_DIR)/MANIFEST.txt >> $(HANDOFF_READ_DIR)/summary.txt; \
	exit $$status
