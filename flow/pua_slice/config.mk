# Sikasso-PUA slice flow settings

export DESIGN_NAME = pua_slice
export PLATFORM = ihp-sg13g2

# Sources
# The root Makefile mirrors rtl/, constraints/ and flow/ here, copying a file
# only when its content changed, so a touched file reruns no stage.
SLICE_SOURCE = $(WORK_HOME)/inputs
SLICE_FLOW = $(SLICE_SOURCE)/flow/pua_slice
SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(SLICE_ROOT)/designs/pua_slice.json)
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# Libraries
# The platform's Liberty copies of the bank give A_DOUT a max_capacitance of
# 6.4e-14 pF, which stops repair_design, so the kit's own views are read.
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB)/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export VERILOG_FILES = $(addprefix $(SLICE_SOURCE)/,$(SLICE_RTL))
export SDC_FILE = $(SLICE_SOURCE)/constraints/pua_slice.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# A square of 363 TopMetal1 columns, with a core of 2438 sites by 309 rows.
# The cells with their scan flops and the four banks fill 53.1% of the core at
# the floorplan. One column more or less would give 52.8% or 53.5%.
export DIE_AREA = 0 0 1190.64 1190.64
export CORE_AREA = 10.08 11.34 1180.32 1179.36
export MAKE_TRACKS = $(SLICE_FLOW)/setup.tcl
export FASTROUTE_TCL = $(SLICE_FLOW)/routing.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_replace.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export SLICE_FLOORPLAN_SOURCES = $(SLICE_SOURCE)/flow/common/columns.tcl
BLOCK_STAGE_EXTRA_floorplan = SLICE_FLOORPLAN_SOURCES

# Placement
# Timing-driven global placement stops in its rebuffering of the reset
# synchronizer's output with the banks standing (RSZ-2008), so placement is
# driven by wire length and setup is repaired after it (place.tcl).
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(SLICE_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/detail_place.tcl
# improve_placement ignores the bank fence and moves fenced cells out
export ENABLE_DPO = 0
# Estimates with layer parasitics fitted to the routed extraction
# The platform's layer values put Metal5 at 0.086 fF/um, where the routed
# slice's extraction gives 0.189, so repair left long Metal5 nets from the
# bank channels to the drain on 2-input gates (run slice_layer_rc).
export LAYER_PARASITICS_FILE = $(SLICE_SOURCE)/flow/common/layer_rc_slice.tcl
# Overfix slew and load by a fifth, the scatter of those estimates
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SLICE_PLACE_SOURCES = $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/spares.tcl $(SLICE_SOURCE)/flow/common/spares.tcl
BLOCK_STAGE_EXTRA_place = SLICE_PLACE_SOURCES LAYER_PARASITICS_FILE SLEW_MARGIN CAP_MARGIN

# Clock tree
export SLICE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/clock.tcl
# The tree gets no non-default rule. Global routing drops such rules one net
# at a time when it cannot clear the overflow round the bank stack, and runs
# all its congestion iterations again after each.
# The buffers are sized to their loads. Left to choose, the tree builder took
# sg13g2_buf_16 for every buffer and dummy load, and those 1,091 cells drew
# 28.7 mW of the slice's 73.6 mW at the fast corner, most of it their own
# internal power, which grows with the drive; their rows' rails carried the
# most current to the straps (run slice_clock_buffers). A leaf drives at most
# eight flops within 50 um, which sg13g2_buf_4 serves, and the tree's levels
# stand at most 100 um apart, which sg13g2_buf_8 serves.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 \
  -repair_clock_nets -apply_ndr none
export HOLD_SLACK_MARGIN = 0.03
BLOCK_STAGE_EXTRA_cts = SLICE_SDC LAYER_PARASITICS_FILE SLEW_MARGIN CAP_MARGIN

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_REPORT_METRICS = 1

# Leave the overflow over the banks to detailed routing
# Global routing gives Metal5 over a bank almost no capacity, although only
# the sparse supply stripes lie there, so nets that cross a bank overflow in
# global routing alone. Further congestion iterations do not clear them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
export SLICE_ROUTE_SOURCES = $(SLICE_SOURCE)/flow/common/incremental_route.tcl
BLOCK_STAGE_EXTRA_grt = SLICE_ROUTE_SOURCES LAYER_PARASITICS_FILE SLEW_MARGIN CAP_MARGIN

# Repair on global-route parasitics
# Placement parasitics missed the routed loads of the wires between the
# channels and the south band by up to 4 ns of slew.
export SKIP_INCREMENTAL_REPAIR = 0

# Repair antennas after detailed routing only
# Repair after global routing reroutes each round of diodes incrementally,
# which with overflow left ran for over half an hour without ending.
export SKIP_ANTENNA_REPAIR = 1

# Filler
# Decap cells break the kit's Metal1 spacing rule beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

include $(dir $(lastword $(MAKEFILE_LIST)))../common/stages.mk
