export DESIGN_NAME = ftl_quad
export DESIGN_NICKNAME = ftl_quad
export PLATFORM = asap7

# inputs
export SDC_FILE = $(dir $(DESIGN_CONFIG))../../constraints/ftl_quad_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries, with the SRAMs and the partition's own views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(WORK_HOME)/../../ftl_channel/abstract/ftl_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(WORK_HOME)/../../ftl_channel/abstract/ftl_channel_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(WORK_HOME)/../../ftl_channel/abstract/ftl_channel_fast.lib

# The platform sets this list after the design's settings, so it is overridden.
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come only from the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# floorplan, from flow/floorplan.py
include $(WORK_HOME)/../floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/../floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/../floorplan/macros.tcl
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export PRE_TAPCELL_TCL = $(dir $(DESIGN_CONFIG))partition_halo.tcl

# placement
export PLACE_DENSITY = 0.75
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Every port that switches gets a fixed buffer of its own beside its pin
# (port_buffers.tcl), so the flow's own port buffering stays off.
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.010
# The flow's constraints leave scan_en free (see the functional SDC), so that
# repair sees the scan-enable tree's slew.
export FTL_SCAN_FREE = 1
export SETUP_SLACK_MARGIN = 0.000

# hooks
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))../scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))place_regions.tcl
export POST_RESIZE_TCL = $(dir $(DESIGN_CONFIG))place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))scan.tcl
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))../post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))layer_rc.tcl

# clock tree, routing and final
# The tree's own skew stays under 40 ps, leaving the rest for routing, and its
# register pins aim at 65 ps of slew at the slow corner.
export CTS_ARGS = -max_skew 40 -max_slew 65
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))cts.tcl
# SRAM clock pins go back on the register tree before the common re-read and repair.
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))cts_post.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -verbose
export POST_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))../route_report.tcl
# The constraints are read again on the routed tree before the routed repair.
export POST_DETAIL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))route_post.tcl
export ADDITIONAL_GDS = $(WORK_HOME)/../../ftl_channel/final/ftl_channel.gds
