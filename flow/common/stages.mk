# Stage stamps

# Each stage's first result also depends on a stamp of that stage's settings
# and of the files they name. ORFS reads this file before its own defaults, so
# the paths are spelled out here rather than taken from RESULTS_DIR.
STAGE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)
STAGE_STAMPS := $(WORK_HOME)/stamps
STAGE_STAMP_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))stage_stamp.py

$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(STAGE_STAMPS)/synth
$(STAGE_RESULTS)/2_1_floorplan.odb: $(STAGE_STAMPS)/floorplan
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(STAGE_STAMPS)/place
$(STAGE_RESULTS)/4_1_cts.odb: $(STAGE_STAMPS)/cts
$(STAGE_RESULTS)/5_1_grt.odb: $(STAGE_STAMPS)/grt
$(STAGE_RESULTS)/5_2_route.odb: $(STAGE_STAMPS)/route
$(STAGE_RESULTS)/6_1_fill.odb: $(STAGE_STAMPS)/final

# Settings that ORFS gives no stage, and the block's own ones
# (BLOCK_STAGE_EXTRA_<stage>, such as files that a hook sources)
STAGE_EXTRA_synth = LIB_FILES ADDITIONAL_LEFS ADDITIONAL_LIBS
STAGE_EXTRA_floorplan = CORNERS SLOW_LIB_FILES FAST_LIB_FILES FASTROUTE_TCL
STAGE_EXTRA_place = ENABLE_DPO DPO_MAX_DISPLACEMENT
STAGE_EXTRA_grt = FASTROUTE_TCL

$(STAGE_STAMPS)/%: stage_stamp_force
	@$(PYTHON_EXE) $(STAGE_STAMP_SCRIPT) $@ $* $(STAGE_EXTRA_$*) $(BLOCK_STAGE_EXTRA_$*)

.PHONY: stage_stamp_force
stage_stamp_force:
