# Sikasso-PUA top flow settings

export DESIGN_NAME = pua_top
export PLATFORM = ihp-sg13g2

# Sources
# The make fragment mirrors rtl/, constraints/ and flow/ here, copying a file
# only when its content changed, so a touched file reruns no stage.
TOP_SOURCE = $(WORK_HOME)/inputs
TOP_FLOW = $(TOP_SOURCE)/flow/pua_top
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(TOP_ROOT)/designs/pua_top.json)

# Slice abstract and header SRAM views
# The slice views come from the slice's final database, after its timing
# ECO, one corner per session.
TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/pua_slice/results/ihp-sg13g2/pua_slice/eco
TOP_SLICE_LEF = $(TOP_SLICE_VIEWS)/pua_slice.lef
TOP_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM_LEF = $(TOP_SRAM_VIEWS)/lef/$(TOP_SRAM).lef

# Libraries
# The platform lacks the 512x32 header SRAM, which comes from the PDK.
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TOP_SRAM_LEF) $(TOP_SLICE_LEF)
export ADDITIONAL_GDS = $(TOP_SRAM_VIEWS)/gds/$(TOP_SRAM).gds $(TOP_SLICE_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
  $(TOP_SLICE_VIEWS)/pua_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib \
  $(TOP_SLICE_VIEWS)/pua_slice_fast.lib

# Synthesis
# The slices are black boxes, so synthesis reads no slice view. The frontend
# still checks the slice RTL, which needs the slot-map bank's cell.
export VERILOG_FILES = $(addprefix $(TOP_SOURCE)/,$(TOP_RTL))
export SDC_FILE = $(TOP_SOURCE)/constraints/pua_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = pua_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth.tcl
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export TOP_CHANNEL = 40
export TOP_MARGIN = 10
export TOP_STRIP_LOGIC = 240
ifneq ($(wildcard $(TOP_SLICE_LEF)),)
export DIE_AREA := $(shell tclsh $(TOP_ROOT)/scripts/top_outline.tcl die $(TOP_SLICE_LEF) $(TOP_SRAM_LEF))
export CORE_AREA := $(shell tclsh $(TOP_ROOT)/scripts/top_outline.tcl core $(TOP_SLICE_LEF) $(TOP_SRAM_LEF))
endif
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/setup.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_channel.tcl
BLOCK_STAGE_EXTRA_floorplan = TOP_CHANNEL TOP_MARGIN TOP_STRIP_LOGIC TOP_SLICE_LEF

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export TOP_PLACE_SOURCES = $(TOP_FLOW)/lanes.tcl $(TOP_FLOW)/lane_wires.tcl $(TOP_FLOW)/shared.tcl $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/spares.tcl \
  $(TOP_SOURCE)/flow/common/spares.tcl
# Estimates with layer parasitics fitted to the routed extraction
# The platform gives TopMetal1, which carries the north slices' lanes, no
# value at all, and puts Metal5 at 0.086 fF/um where extraction gives 0.17
# (run top_layer_rc).
export LAYER_PARASITICS_FILE = $(TOP_SOURCE)/flow/common/layer_rc_top.tcl
# Overfix slew and load by a fifth, the scatter of those estimates
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
BLOCK_STAGE_EXTRA_place = TOP_PLACE_SOURCES LAYER_PARASITICS_FILE SLEW_MARGIN CAP_MARGIN

# Clock tree
# The constraints are read again after the tree, so that port budgets count
# from the registers' mean clock arrival.
export TOP_SDC = $(SDC_FILE)

# Build the top's own tree below the trunk
# clock_sinks.tcl places the trunk cells (trunk_cells.tcl), moves the top's
# sinks from the port net to the tap beside the root and adds -clk_nets,
# so that the tree builder buffers only the tap's net, the nets behind the
# clock gates and the ring clock, and never the trunk. CTS_ARGS replaces
# the flow's cluster and distance settings, so they are given here. The
# kit's fanout limit of 8 binds the clock buffers too.
# The tree is built without insertion delay, since otherwise the tree
# builder delays the whole register tree by a chain of about a hundred
# buffers to match the macro sinks, for about 19 ns of latency. clock.tcl
# adds no delay behind the tap either and keeps the tree early, because hold
# out of the slices has the least boundary margin.
# No clock net gets a non-default rule, since global routing drops such
# rules one net at a time when it cannot clear overflow, and runs all its
# iterations again after each. The trunk is drawn at double width instead.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 250 \
  -repair_clock_nets -no_insertion_delay -apply_ndr none
export PRE_CTS_TCL = $(TOP_FLOW)/clock_sinks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
# Repair hold to 0.08 ns on the estimates
# With 0.03 ns, sign-off's extraction took one scan-data path in a drain lane
# to -0.012 ns at the fast corner, 0.042 ns below what the flow had left
# (run top_views), so the margin covers that scatter with about 0.01 ns more.
export HOLD_SLACK_MARGIN = 0.08
# Repair setup to 0.15 ns on the estimates
# Global-route estimates put input dr1_ready to g_drain[1].u_lane.dr_data[83]
# at +0.078 ns, and sign-off's extraction at -0.012 ns (run top_clock_rows):
# an a21oi_1 drives that register's D across 386 um, where the estimates'
# capacitance and slew run low. The drain ready paths stood at +0.031,
# +0.118 and -0.012 ns in three builds, so the flow leaves every setup path
# 0.15 ns, the 0.09 ns scatter with 0.06 ns more.
export SETUP_SLACK_MARGIN = 0.15
BLOCK_STAGE_EXTRA_cts = TOP_SDC TOP_TRUNK_SOURCES TOP_LANE_SOURCES LAYER_PARASITICS_FILE SLEW_MARGIN CAP_MARGIN \
  SKIP_BUFFER_REMOVAL

# Routing
# The overflow left after the default iterations, a few dozen global cells
# at the trial floorplan, goes to detailed routing.
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/post_route.tcl
export TOP_LANE_SOURCES = $(TOP_FLOW)/lane_wires.tcl $(TOP_FLOW)/shared.tcl
export TOP_TRUNK_SOURCES = $(addprefix $(TOP_FLOW)/,trunks.tcl clock_sinks.tcl trunk_cells.tcl trunk_wires.tcl \
  trunk_release.tcl)
export TOP_ROUTE_SOURCES = $(TOP_SOURCE)/flow/common/incremental_route.tcl
export TOP_DIODE_SOURCES = $(TOP_FLOW)/diodes.tcl
BLOCK_STAGE_EXTRA_grt = TOP_TRUNK_SOURCES TOP_ROUTE_SOURCES TOP_LANE_SOURCES TOP_DIODE_SOURCES LAYER_PARASITICS_FILE SLEW_MARGIN CAP_MARGIN \
  SKIP_BUFFER_REMOVAL
export TOP_OPEN_NET_SOURCES = $(TOP_SOURCE)/flow/common/open_nets.tcl
BLOCK_STAGE_EXTRA_route = TOP_TRUNK_SOURCES TOP_LANE_SOURCES TOP_OPEN_NET_SOURCES
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
# Repair design and timing again on global-route parasitics
# Global routing leaves no overflow since the lane buffers (run
# top_lane_buffers), so the incremental rounds after repair are short.
export SKIP_INCREMENTAL_REPAIR = 0

# Remove no buffers in that repair
# Buffer removal crashed the flow there (signal 11 in
# grt::GlobalRouter::getPinGridPositions, from UnbufferMove), on a path
# through a held net, which global routing leaves unrouted.
export SKIP_BUFFER_REMOVAL = 1

# Repair antennas after global routing
# The slice pins get their diodes before global routing (diodes.tcl), and the
# lanes stay dont_touch through repair, so repair works on the top's own nets.
# With the lanes opened to it, repair put 312 of its 478 diodes on them, and
# detailed routing then stalled at over 500 shorts between lanes on TopMetal1
# (run top_layer_rc).
export SKIP_ANTENNA_REPAIR = 0

# Repair antennas again after detailed routing
# Detailed routes run longer than their guides on some strip nets, so 66 of
# the top's own nets broke the rule after repair on the global routes. One
# round put 77 diodes in, detailed routing was clean again in 6 passes, and
# 2 nets were left (run top_antenna). Before the slice pin diodes and the
# repair after global routing, a first round put 867 diodes in, and the next
# detailed route still had 2,376 violations after nine iterations.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Filler
# Decap cells break the kit's Metal1 spacing rule beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

include $(dir $(lastword $(MAKEFILE_LIST)))../common/stages.mk
