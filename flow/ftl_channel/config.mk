export DESIGN_NAME = ftl_channel
export DESIGN_NICKNAME = ftl_channel
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's settings, so it is overridden.
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come only from the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# inputs
export SDC_FILE = $(dir $(DESIGN_CONFIG))../../constraints/ftl_channel_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# floorplan, from flow/floorplan.py
include $(WORK_HOME)/../floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/../floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/../floorplan/macros.tcl
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl

# placement
export PLACE_DENSITY = 0.72
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.010
# Sign-off's extraction read the scan-enable tree's slew about 20% above the
# flow's estimate, so slew repair aims 20% under the limit at every stage.
export SLEW_MARGIN = 20
# The flow's constraints leave scan_en free (see the functional SDC).
export FTL_SCAN_FREE = 1
export SETUP_SLACK_MARGIN = 0.000

# hooks
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))../scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))rclk_region.tcl
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))global_place.tcl
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))../post_cts.tcl

# clock tree, routing and final
# The tree's own skew stays under 40 ps of the 60 ps budget, leaving the rest
# for routing, and its register pins aim at 65 ps of slew at the slow corner.
export CTS_ARGS = -max_skew 40 -max_slew 65
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))cts.tcl
# Flash clock leaves and forwarded-clock buffers come before the common re-read and repair.
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))cts_post.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -verbose
export POST_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))../route_report.tcl
export POST_DETAIL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))../../tools/route_repair.tcl
