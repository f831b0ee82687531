# Sikasso-PUA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Pin the thread count of every tool run
export NUM_CORES := 4
export FLOW_HOME ?= /opt/orfs/flow

BUILD := $(CURDIR)/build
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# Top-level targets
include flow/pua_top/top.mk

# Slice flow
SLICE_WORK := $(BUILD)/pua_slice
SLICE_RESULTS := $(SLICE_WORK)/results/ihp-sg13g2/pua_slice/base
# The slice's final database is the timing ECO's (top.mk sets the variant)
SLICE_FINAL_RESULTS := $(SLICE_WORK)/results/ihp-sg13g2/pua_slice/$(SLICE_FINAL_VARIANT)
# Let repair size cells across footprints
# The platform's settings, read after the block's, keep every resize to the
# same footprint, which left sg13g2_buf_1 trees and 2-input gates driving
# routed wires of 300 fF, so the setting is given on the command line.
SLICE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/pua_slice/config.mk WORK_HOME=$(SLICE_WORK) MATCH_CELL_FOOTPRINT=0
SLICE_STAGES := synth floorplan place cts route finish

.PHONY: help slice-sources $(addprefix slice-,$(SLICE_STAGES))

help:
	@echo "ci                            every CI step, in four lanes on at most 15 cores"
	@echo "slice-synth ... slice-finish  run the slice flow up to that stage"
	@echo "ci-slice                      place the slice and check it, as CI does"
	@echo "check-floorplan-slice         hold the placed slice to its floorplan and scan targets"
	@echo "test-check-floorplan          show the floorplan check failing on its bad case"
	@echo "slice-place-report            timing, global route and picture of the placed slice"
	@echo "pictures                      pictures of the routed slice and top, and of the top's spares"
	@echo "slice-eco                     timing ECO on the routed slice, rerouting only the changed nets"
	@echo "slice-abstract                LEF and Liberty views of the routed slice for the top"
	@echo "handoff                       hand-off views of both levels into build/handoff, after sign-off"
	@echo "handoff-views                 time the top on the slice's hand-off views against flat timing"
	@echo "pin-table                     pin table of the integration notes from the top's hand-off LEF"
	@echo "slice-layer-rc, top-layer-rc  refit the flows' layer parasitics to a routed run"
	@echo "function-top, function-slice  sign-off of the function at each level"
	@echo "early-top                     early sign-off of the synthesized top"
	@echo "fourstate                     four-state reset simulation of the top"
	@echo "test-fourstate-fails          show the four-state run failing on its bad case"
	@echo "test-bench-bist-x-fails       show the bench's BIST checks failing on an unknown status bit"
	@echo "test-bench-bist-fault-fails   show the stuck-bit BIST run failing on a bank without the fault"
	@echo "test-bench-drain-fails        show the bench failing on release 1.1's drain lane and ID, and on a late header"
	@echo "scan-shift-slice              shift through every chain of the placed slice"
	@echo "test-scan-shift-fails         show the scan shift failing on its bad cases"
	@echo "check-lanes, lane-loads       north lane columns and loads of the top (LANES_DB)"
	@echo "check-spares                  spare clusters of the final slice and top"
	@echo "check-floorplan-top           banks and north lanes of the final top over their slices"
	@echo "test-check-spares-fails       show the spare check failing on its bad case"
	@echo "spare-table                   cluster tables of the integration notes from the final databases"
	@echo "strict-antenna                strict antenna deck on the top's GDS (STRICT_ANTENNA_GDS)"
	@echo "test-strict-antenna-fails     show the strict antenna deck failing on a bare gate"
	@echo "test-open-nets-fails          show the top's open-net routing step finding a cut net"

# Mirror the sources by content
# rsync copies a file only when its checksum differs, so ORFS sees a newer
# input, and reruns from that stage, only when the content changed.
slice-sources:
	@mkdir -p $(SLICE_WORK)/inputs
	@rsync -rc --delete rtl constraints flow $(SLICE_WORK)/inputs/

# The clock tree and routing stages run on 8 threads
SLICE_CORES_synth := 4
SLICE_CORES_floorplan := 4
SLICE_CORES_place := 4
SLICE_CORES_cts := 8
SLICE_CORES_route := 8
SLICE_CORES_finish := 8

$(addprefix slice-,$(SLICE_STAGES)): slice-%: slice-sources
	@echo "== pua_slice: $* =="
	$(SLICE_ORFS) NUM_CORES=$(SLICE_CORES_$*) $*

# Timing ECO on the routed slice (flow/pua_slice/eco.tcl)
# The ECO starts from the base flow's 6_final.odb, which is the database that
# sign-off extracted, so its parasitics fit every net name. It reads them one
# corner at a time, repairs slew, setup and hold on them, and routes only the
# nets whose pins changed or moved, with every other cell locked and every
# other wire kept (run slice_eco). The result is FLOW_VARIANT eco, finished
# by the flow's own finish and GDS steps.
# The setup margin covers the scatter between the global-route estimate of a
# rerouted net and its extraction. The hold margin leaves room for the
# coupling of new wires to their neighbours.
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/ihp-sg13g2/pua_slice/eco
SLICE_ECO_START := $(SLICE_RESULTS)/6_final.odb
SLICE_ECO_SIGNOFF := build/signoff-runs/slice-eco-start
SLICE_ECO_START_DRC := $(SLICE_WORK)/reports/ihp-sg13g2/pua_slice/base/5_route_drc.rpt
SLICE_ECO_SPEF := $(SLICE_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(SLICE_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
SLICE_ECO_ENV = ECO_START_DB=$(SLICE_ECO_START) ECO_START_DRC=$(SLICE_ECO_START_DRC) ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_ROUTE_CORES=6 \
  ECO_SPEF="slow $(CURDIR)/$(word 1,$(SLICE_ECO_SPEF)) fast $(CURDIR)/$(word 2,$(SLICE_ECO_SPEF))"
SLICE_ECO_STAMP := $(SLICE_WORK)/stamps/eco
SLICE_ECO_INPUTS := $(SLICE_ECO_START) $(SLICE_ECO_START_DRC) $(SLICE_ECO_SPEF) $(SLICE_ECO_STAMP) \
  $(addprefix $(SLICE_WORK)/inputs/,flow/pua_slice/eco.tcl flow/common/macro_pin_diodes.tcl constraints/pua_slice.sdc flow/common/layer_rc_slice.tcl)
.PHONY: slice-eco

# The stamp holds the ECO's settings and is renewed only when they change
slice-eco: slice-finish
	@mkdir -p $(dir $(SLICE_ECO_STAMP))
	@echo '$(SLICE_ECO_ENV)' | cmp -s - $(SLICE_ECO_STAMP) || echo '$(SLICE_ECO_ENV)' > $(SLICE_ECO_STAMP)
	@$(MAKE) --no-print-directory $(SLICE_ECO_RESULTS)/6_final.gds

# Extract the base slice as sign-off does
$(SLICE_ECO_SPEF) &: $(SLICE_ECO_START)
	@echo "== pua_slice: sign-off parasitics of the base slice =="
	signoff run signoff/pua_slice.toml --only parasitics -j $(NUM_CORES) --out $(SLICE_ECO_SIGNOFF)

$(SLICE_ECO_RESULTS)/5_route.odb: $(SLICE_ECO_INPUTS)
	@echo "== pua_slice: timing ECO on the routed slice =="
	$(SLICE_ECO_ENV) $(SLICE_ORFS) NUM_CORES=4 FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(SLICE_WORK)/inputs/flow/pua_slice/eco.tcl RUN_LOG_NAME_STEM=5_eco run

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/5_route.odb
	@echo "== pua_slice: finish and GDS of the ECO =="
	$(SLICE_ORFS) NUM_CORES=4 FLOW_VARIANT=eco do-finish do-gds

# Build the slice's final database, the ECO's unless SLICE_FINAL_VARIANT=base
.PHONY: slice-final
slice-final: $(if $(filter eco,$(SLICE_FINAL_VARIANT)),slice-eco,slice-finish)

# Placed slice checks
SLICE_PLACED := $(SLICE_RESULTS)/3_place.odb
SLICE_FLOORPLAN := $(SLICE_RESULTS)/2_floorplan.odb
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
TOP_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
SLICE_CHECK_ENV := CHECK_DB=$(SLICE_PLACED) CHECK_FLOORPLAN_DB=$(SLICE_FLOORPLAN) \
  CHECK_SDC=$(CURDIR)/constraints/pua_slice.sdc \
  CHECK_SLOW_LIBS="$(CELL_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib" \
  CHECK_FAST_LIBS="$(CELL_LIB)_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  CHECK_MIN_LAYER=$$($(SLICE_ORFS) print-MIN_ROUTING_LAYER | sed 's/.*: //') \
  CHECK_MAX_LAYER=$$($(SLICE_ORFS) print-MAX_ROUTING_LAYER | sed 's/.*: //')

.PHONY: ci-slice check-placement-slice check-floorplan-slice early-slice test-check-floorplan

check-placement-slice:
	@echo "== pua_slice: placement checks =="
	@$(SLICE_CHECK_ENV) $(OPENROAD) scripts/check_placement.tcl

check-floorplan-slice:
	@echo "== pua_slice: floorplan and scan checks =="
	@$(SLICE_CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

early-slice:
	@echo "== pua_slice: early sign-off =="
	signoff run signoff/pua_slice.toml --early $(SLICE_PLACED) -j $(NUM_CORES) --out build/signoff-runs/slice-early

# Run every check even after a failure, then fail if any did
ci-slice: slice-place
	@status=0; \
	$(MAKE) --no-print-directory check-placement-slice || status=1; \
	$(MAKE) --no-print-directory check-floorplan-slice || status=1; \
	$(MAKE) --no-print-directory early-slice || status=1; \
	exit $$status

# The floorplan check must fail on a bank turned away from its channel
SLICE_CASES := $(SLICE_WORK)/cases
test-check-floorplan:
	@echo "== check_floorplan on tests/cases/turned_bank.tcl, expected to fail =="
	@mkdir -p $(SLICE_CASES)
	CHECK_DB=$(SLICE_PLACED) CASE_DB=$(SLICE_CASES)/turned_bank.odb $(OPENROAD) tests/cases/turned_bank.tcl
	@if $(SLICE_CHECK_ENV) CHECK_DB=$(SLICE_CASES)/turned_bank.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(SLICE_CASES)/turned_bank.log 2>&1; then \
	  echo "test-check-floorplan: FAIL, the check passed a turned bank"; exit 1; fi
	@grep "FAIL bank" $(SLICE_CASES)/turned_bank.log
	@grep -q "is R90, R270 expected" $(SLICE_CASES)/turned_bank.log
	@echo "test-check-floorplan: PASS, the turned bank was caught"

# Placed slice timing, global route and picture
SLICE_REPORTS := $(SLICE_WORK)/place_report
SLICE_REPORT_ENV := REPORT_DB=$(SLICE_PLACED) REPORT_SDC=$(CURDIR)/constraints/pua_slice.sdc \
  REPORT_LIBS="$(CELL_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib" \
  REPORT_DEF=$(SLICE_REPORTS)/3_place.def REPORT_CONGESTION=$(SLICE_REPORTS)/congestion.rpt \
  REPORT_ROUTING=$(CURDIR)/flow/pua_slice/routing.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: slice-place-report

slice-place-report: slice-place
	@echo "== pua_slice: placement timing and global route =="
	@mkdir -p $(SLICE_REPORTS)
	@$(SLICE_REPORT_ENV) $(OPENROAD) flow/pua_slice/place_report.tcl 2>&1 | tee $(SLICE_REPORTS)/report.log
	@echo "== pua_slice: layout picture =="
	@mkdir -p runs/pictures
	$(PYTHON_EXE) scripts/layout_picture.py $(SLICE_REPORTS)/3_place.def runs/pictures/slice_place.png \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --mark 'spare_*'

# Routed layout pictures of both levels, and the top's spares
.PHONY: pictures
pictures:
	@mkdir -p runs/pictures
	$(PYTHON_EXE) scripts/gds_picture.py $(SLICE_FINAL_RESULTS)/6_final.gds runs/pictures/slice_route.png
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP_RESULTS)/6_final.gds runs/pictures/top_route.png --top-layer TopMetal1
	$(PYTHON_EXE) scripts/floorplan_picture.py $(TOP_RESULTS)/6_final.def $(SLICE_FINAL_RESULTS)/6_final.def \
	  runs/pictures/top_floorplan.png --lef $(SLICE_FINAL_RESULTS)/pua_slice.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_RESULTS)/6_final.def runs/pictures/top_spares.png \
	  --lef $(SLICE_FINAL_RESULTS)/pua_slice.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	  --mark 'spare_*' --cluster-frame 40 --width 1200

# Slice views for the top and the hand-off
# The LEF and one Liberty view a corner are written from the slice's final
# database, and the top's flow, the top's sign-off and the hand-off all read
# these same files. Each Liberty view reads sign-off's own extraction of its
# corner (signoff run --only parasitics) and carries the slice's derates in
# its check arcs, each corner in an OpenROAD session of its own. Each pin of
# the LEF gets the gate and diffusion area that its net reaches inside the
# slice, which the abstract writer leaves out. SLICE_ABSTRACT_STAGE=cts
# writes views from the slice's clock tree database instead, with estimated
# wires, so that the top can start before the slice is routed.
SLICE_ABSTRACT_STAGE ?= final
SLICE_ABSTRACT_DB_final := $(SLICE_FINAL_RESULTS)/6_final.odb
SLICE_ABSTRACT_DB_cts := $(SLICE_RESULTS)/4_cts.odb
SLICE_ABSTRACT_DB_place := $(SLICE_PLACED)
SLICE_CORNER_LIBS_slow := $(CELL_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
SLICE_CORNER_LIBS_typ := $(CELL_LIB)_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
SLICE_CORNER_LIBS_fast := $(CELL_LIB)_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
SLICE_ABSTRACT_ENV := ABSTRACT_DB=$(SLICE_ABSTRACT_DB_$(SLICE_ABSTRACT_STAGE)) \
  ABSTRACT_SDC=$(CURDIR)/constraints/pua_slice.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

SLICE_CORNERS := slow typ fast
EXTRACTIONS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
EXTRACTION_slow := slow_1p08V_125C
EXTRACTION_typ := typ_1p20V_25C
EXTRACTION_fast := fast_1p32V_m40C
SLICE_VIEWS_SIGNOFF := build/signoff-runs/slice-views
SLICE_VIEWS_SPEF := $(foreach view,$(EXTRACTIONS),$(SLICE_VIEWS_SIGNOFF)/parasitics/$(view).spef)
SLICE_ABSTRACT_PARASITICS_final = ABSTRACT_OCV=1 ABSTRACT_SPEF=$(CURDIR)/$(SLICE_VIEWS_SIGNOFF)/parasitics/$(EXTRACTION_$*).spef

.PHONY: slice-abstract slice-abstract-db slice-abstract-parasitics slice-abstract-lef \
  $(addprefix slice-abstract-,$(SLICE_CORNERS))

slice-abstract: slice-abstract-lef $(addprefix slice-abstract-,$(SLICE_CORNERS))

# Each view is written beside its place and replaces it only when its content
# differs, so that a view written again the same keeps its date and the top's
# stages, which ORFS redoes on newer inputs, stand
# $(call keep_view,NEW,VIEW)
define keep_view
if cmp -s $(1) $(2); then rm -f $(1); echo "abstract: $(notdir $(2)) unchanged, kept"; \
else mv -f $(1) $(2); echo "abstract: $(notdir $(2)) written"; fi
endef

slice-abstract-db:
	@if [ "$(SLICE_ABSTRACT_STAGE)" = final ]; then $(MAKE) --no-print-directory slice-final; \
	elif [ "$(SLICE_ABSTRACT_STAGE)" = cts ]; then $(MAKE) --no-print-directory slice-cts; \
	else $(MAKE) --no-print-directory slice-place; fi

slice-abstract-parasitics: slice-abstract-db
	@if [ "$(SLICE_ABSTRACT_STAGE)" = final ]; then $(MAKE) --no-print-directory $(SLICE_VIEWS_SPEF); fi

# Extract the final slice as sign-off does
$(SLICE_VIEWS_SPEF) &: $(SLICE_ABSTRACT_DB_final)
	@echo "== pua_slice: sign-off parasitics of the final slice =="
	signoff run $(SLICE_SIGNOFF_CONFIG) --only parasitics -j $(NUM_CORES) --out $(SLICE_VIEWS_SIGNOFF)

slice-abstract-lef: slice-abstract-db
	@echo "== pua_slice: abstract LEF from $(SLICE_ABSTRACT_STAGE) =="
	@$(SLICE_ABSTRACT_ENV) ABSTRACT_LEF=$(TOP_SLICE_VIEWS)/pua_slice.new.lef $(OPENROAD) flow/pua_slice/abstract_lef.tcl
	@$(SLICE_ABSTRACT_ENV) ABSTRACT_LEF=$(TOP_SLICE_VIEWS)/pua_slice.new.lef openroad -python -no_init -exit \
	  -threads $(NUM_CORES) flow/common/abstract_antenna.py
	@$(call keep_view,$(TOP_SLICE_VIEWS)/pua_slice.new.lef,$(TOP_SLICE_VIEWS)/pua_slice.lef)

$(addprefix slice-abstract-,$(SLICE_CORNERS)): slice-abstract-%: slice-abstract-parasitics
	@echo "== pua_slice: abstract timing from $(SLICE_ABSTRACT_STAGE), $* corner =="
	@$(SLICE_ABSTRACT_ENV) $(SLICE_ABSTRACT_PARASITICS_$(SLICE_ABSTRACT_STAGE)) ABSTRACT_CORNER=$* \
	  ABSTRACT_LIBS="$(SLICE_CORNER_LIBS_$*)" ABSTRACT_LIB=$(TOP_SLICE_VIEWS)/pua_slice_$*.new.lib \
	  $(OPENROAD) flow/common/abstract_timing.tcl
	@$(call keep_view,$(TOP_SLICE_VIEWS)/pua_slice_$*.new.lib,$(TOP_SLICE_VIEWS)/pua_slice_$*.lib)

# Layer parasitics for the flows' estimates
# ORFS's write_net_rc tables each routed net's extracted resistance and
# capacitance with its detailed-routed length per layer; scripts/correlate_rc.py
# fits per-layer values to them and scales each corner's capacitance as the
# sign-off run's parasitics do. The files it writes are committed, so these
# targets run only to refit them after a routed run.
.PHONY: slice-layer-rc top-layer-rc
LAYER_RC_SOURCE ?= the routed run in build/
# $(call layer_rc,ORFS,RESULTS,SIGNOFF_OUT,OUT,TARGET,EXTRA)
define layer_rc
	$(1) NUM_CORES=4 CORRELATE_DRT_WIRELENGTH=1 write_net_rc
	python3 scripts/correlate_rc.py $(2)/6_net_rc.csv $(4) \
	  --spef slow=$(3)/parasitics/slow_1p08V_125C.spef --spef fast=$(3)/parasitics/fast_1p32V_m40C.spef \
	  --source "$(LAYER_RC_SOURCE)" --target $(5) $(6)
endef

slice-layer-rc:
	@echo "== pua_slice: layer parasitics fitted to the routed extraction =="
	$(call layer_rc,$(SLICE_ORFS),$(SLICE_RESULTS),$(SIGNOFF_SLICE_OUT),flow/common/layer_rc_slice.tcl,slice-layer-rc,)

# The top's lanes run on TopMetal1
TOP_LAYER_RC_LAYERS := --metals Metal2,Metal3,Metal4,Metal5,TopMetal1 --cuts Via1,Via2,Via3,Via4,TopVia1
top-layer-rc:
	@echo "== pua_top: layer parasitics fitted to the routed extraction =="
	$(call layer_rc,$(TOP_ORFS),$(TOP_RESULTS),$(SIGNOFF_TOP_OUT),flow/common/layer_rc_top.tcl,top-layer-rc,$(TOP_LAYER_RC_LAYERS))

# Project scripts
.PHONY: fourstate test-fourstate-fails test-bench-bist-x-fails test-bench-bist-fault-fails test-bench-drain-fails \
  scan-shift-slice test-scan-shift-fails

fourstate:
	@echo "== pua_top: four-state reset simulation =="
	scripts/fourstate.sh

# The four-state run must fail on a drain lane whose last flag has no reset
FOURSTATE_CASE_LOG := $(BUILD)/scripts/fourstate_unreset_last.log
test-fourstate-fails:
	@echo "== fourstate on tests/cases/fourstate_unreset_last.patch, expected to fail =="
	@mkdir -p $(BUILD)/scripts
	@if scripts/fourstate.sh tests/cases/fourstate_unreset_last.patch > $(FOURSTATE_CASE_LOG) 2>&1; then \
	  echo "test-fourstate-fails: FAIL, the run passed an unreset dr_last"; exit 1; fi
	@grep -m 4 "unknown dr[0-3]_last" $(FOURSTATE_CASE_LOG)
	@echo "test-fourstate-fails: PASS, the unreset dr_last was caught"

# The bench's BIST run must fail on a status bit that reads unknown
# Verilator has two states and never shows the unknown bit, so the case runs
# on Icarus, with tests/cases/bench_bist_x.v as a second root beside the bench.
BENCH_CASES := $(BUILD)/bench/cases
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT_MODELS := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_X_LOG := $(BENCH_CASES)/bench_bist_x.log
test-bench-bist-x-fails:
	@echo "== bench +test=bist on tests/cases/bench_bist_x.v, expected to fail =="
	@mkdir -p $(BENCH_CASES)
	@echo "test-bench-bist-x-fails: compiling with iverilog -g2012"
	@rtl=$$(sed -n 's/^ *"\(rtl\/[^"]*\.v\)",\{0,1\}$$/\1/p' designs/pua_top.json); \
	if ! iverilog -g2012 -DFUNCTIONAL -s pua_tb -s bench_bist_x -o $(BENCH_CASES)/bench_bist_x.vvp \
	  $$rtl $(BENCH_KIT_MODELS) model/pua_model.v model/pua_ring_model.v tb/pua_tb.v tests/cases/bench_bist_x.v \
	  > $(BENCH_CASES)/bench_bist_x_compile.log 2>&1; then \
	  grep -v "sorry: ifnone with an edge-sensitive path" $(BENCH_CASES)/bench_bist_x_compile.log | head -n 20; \
	  echo "test-bench-bist-x-fails: FAIL, the case did not compile"; exit 1; fi
	@echo "test-bench-bist-x-fails: running vvp, at most 600 s"
	@status=0; timeout 600 vvp -n $(BENCH_CASES)/bench_bist_x.vvp +test=bist +period_ns=8.333 > $(BENCH_X_LOG) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "test-bench-bist-x-fails: FAIL, vvp stopped with status $$status, see $(BENCH_X_LOG)"; exit 1; fi
	@grep -q "^bench_bist_x: BIST_STATUS bit 1 forced unknown" $(BENCH_X_LOG) || \
	  { echo "test-bench-bist-x-fails: FAIL, no status bit was forced, see $(BENCH_X_LOG)"; exit 1; }
	@if grep -q "^BENCH PASS" $(BENCH_X_LOG) || ! grep -q "^BENCH FAIL" $(BENCH_X_LOG); then \
	  echo "test-bench-bist-x-fails: FAIL, the bench passed an unknown BIST_STATUS bit"; exit 1; fi
	@grep -q "BIST_STATUS [01xz]* while timing BIST, with unknown bits" $(BENCH_X_LOG) || \
	  { echo "test-bench-bist-x-fails: FAIL, the run failed, but not on the unknown status bit"; exit 1; }
	@grep -m 3 "^ERROR bench" $(BENCH_X_LOG)
	@echo "test-bench-bist-x-fails: PASS, the unknown status bit was caught"

# The stuck-bit run must fail when the bank has no fault
# The case runs the bench on Icarus with the kit's own SRAM model, which
# ignores +stuck_bit, so every slice passes BIST where slice 0 must fail.
BENCH_FAULT_LOG := $(BENCH_CASES)/bist_fault_clean.log
test-bench-bist-fault-fails:
	@echo "== bench +test=bist_fault on the kit's SRAM model, expected to fail =="
	@mkdir -p $(BENCH_CASES)
	@echo "test-bench-bist-fault-fails: compiling with iverilog -g2012"
	@rtl=$$(sed -n 's/^ *"\(rtl\/[^"]*\.v\)",\{0,1\}$$/\1/p' designs/pua_top.json); \
	if ! iverilog -g2012 -DFUNCTIONAL -s pua_tb -o $(BENCH_CASES)/bist_fault_clean.vvp \
	  $$rtl $(BENCH_KIT_MODELS) model/pua_model.v model/pua_ring_model.v tb/pua_tb.v \
	  > $(BENCH_CASES)/bist_fault_clean_compile.log 2>&1; then \
	  grep -v "sorry: ifnone with an edge-sensitive path" $(BENCH_CASES)/bist_fault_clean_compile.log | head -n 20; \
	  echo "test-bench-bist-fault-fails: FAIL, the case did not compile"; exit 1; fi
	@echo "test-bench-bist-fault-fails: running vvp, at most 300 s"
	@status=0; timeout 300 vvp -n $(BENCH_CASES)/bist_fault_clean.vvp +test=bist_fault +stuck_bit=0.2.37.1 +period_ns=8.333 \
	  > $(BENCH_FAULT_LOG) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "test-bench-bist-fault-fails: FAIL, vvp stopped with status $$status, see $(BENCH_FAULT_LOG)"; exit 1; fi
	@if grep -q "A_DOUT\[[0-9]*\] stuck" $(BENCH_FAULT_LOG); then \
	  echo "test-bench-bist-fault-fails: FAIL, a bit was stuck in the kit's model, see $(BENCH_FAULT_LOG)"; exit 1; fi
	@if grep -q "^BENCH PASS" $(BENCH_FAULT_LOG) || ! grep -q "^BENCH FAIL" $(BENCH_FAULT_LOG); then \
	  echo "test-bench-bist-fault-fails: FAIL, the bench passed a clean BIST as the stuck bank"; exit 1; fi
	@grep -q "BIST_STATUS 0492 with slice 0 bank 2 stuck, expected 0493" $(BENCH_FAULT_LOG) || \
	  { echo "test-bench-bist-fault-fails: FAIL, the run failed, but not on the slice 0 status"; exit 1; }
	@grep -m 3 "^ERROR bench" $(BENCH_FAULT_LOG)
	@echo "test-bench-bist-fault-fails: PASS, the clean bank was caught"

# The bench must fail on release 1.1's drain lane and ID, and on a late header
# tests/cases/drain_release_1_1.patch takes a copy of the RTL back to release
# 1.1, which reads ID 0x5A01 (run ring) and offers the next header in the
# cycle after a taken last beat (run close). tests/cases/drain_late_header.patch
# keeps a waiting header back for a second idle cycle, which the held-last-beat
# case of run close must catch.
DRAIN_CASES := $(BENCH_CASES)/drain
DRAIN_RTL = $(shell sed -n 's/^ *"\(rtl\/[^"]*\.v\)",\{0,1\}$$/\1/p' designs/pua_top.json)
DRAIN_ERROR_drain_release_1_1_ring := ID reads 5a01, expected 5a02
DRAIN_ERROR_drain_release_1_1_close := dr[0-3]_valid is 1 in the cycle after a taken last beat
DRAIN_ERROR_drain_late_header_close := dr[0-3]_valid is 0 two cycles after a taken last beat, with the next header waiting

# Patch a copy of the RTL with a case and compile the bench on it
# $(1) case
define drain_case_compile
	@echo "test-bench-drain-fails: $(1), patching a copy of the RTL"
	@mkdir -p $(DRAIN_CASES)/$(1)
	@cp -r rtl $(DRAIN_CASES)/$(1)/
	@patch -p1 -s -d $(DRAIN_CASES)/$(1) < tests/cases/$(1).patch || \
	  { echo "test-bench-drain-fails: FAIL, tests/cases/$(1).patch does not apply"; exit 1; }
	@echo "test-bench-drain-fails: $(1), compiling with iverilog -g2012"
	@if ! iverilog -g2012 -DFUNCTIONAL -s pua_tb -o $(DRAIN_CASES)/$(1).vvp $(addprefix $(DRAIN_CASES)/$(1)/,$(DRAIN_RTL)) \
	  $(BENCH_KIT_MODELS) model/pua_model.v model/pua_ring_model.v tb/pua_tb.v > $(DRAIN_CASES)/$(1)_compile.log 2>&1; then \
	  grep -v "sorry: ifnone with an edge-sensitive path" $(DRAIN_CASES)/$(1)_compile.log | head -n 20; \
	  echo "test-bench-drain-fails: FAIL, case $(1) did not compile"; exit 1; fi
endef

# Run one test of a compiled case, which must fail on its own error
# $(1) case, $(2) test, $(3) what the test must catch
define drain_case_run
	@echo "test-bench-drain-fails: $(1), running +test=$(2), at most 300 s"
	@status=0; timeout 300 vvp -n $(DRAIN_CASES)/$(1).vvp +test=$(2) +period_ns=8.333 > $(DRAIN_CASES)/$(1)_$(2).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "test-bench-drain-fails: FAIL, vvp stopped with status $$status, see $(DRAIN_CASES)/$(1)_$(2).log"; exit 1; fi
	@if grep -q "^BENCH PASS" $(DRAIN_CASES)/$(1)_$(2).log || ! grep -q "^BENCH FAIL" $(DRAIN_CASES)/$(1)_$(2).log; then \
	  echo "test-bench-drain-fails: FAIL, run $(2) passed $(3), see $(DRAIN_CASES)/$(1)_$(2).log"; exit 1; fi
	@grep -m 4 "$(DRAIN_ERROR_$(1)_$(2))" $(DRAIN_CASES)/$(1)_$(2).log || \
	  { echo "test-bench-drain-fails: FAIL, run $(2) failed, but not on $(3)"; exit 1; }
	@echo "test-bench-drain-fails: $(1), run $(2) caught $(3)"
endef

test-bench-drain-fails:
	@echo "== bench on tests/cases/drain_release_1_1.patch and drain_late_header.patch, expected to fail =="
	@rm -rf $(DRAIN_CASES)
	$(call drain_case_compile,drain_release_1_1)
	$(call drain_case_run,drain_release_1_1,ring,ID 0x5A01)
	$(call drain_case_run,drain_release_1_1,close,the missing idle cycle)
	$(call drain_case_compile,drain_late_header)
	$(call drain_case_run,drain_late_header,close,the late header)
	@echo "test-bench-drain-fails: PASS, ID 0x5A01, the missing idle cycle and the late header were caught"

scan-shift-slice:
	@echo "== pua_slice: scan shift simulation =="
	scripts/scan_shift.tcl $(SLICE_PLACED) pua_slice

# The scan shift must fail on two swapped flops and on a scan enable tied low
SCAN_CASES := $(BUILD)/scripts/cases
test-scan-shift-fails:
	@mkdir -p $(SCAN_CASES)
	@echo "== scan_shift on tests/cases/scan_swapped_flops.tcl, expected to fail =="
	CHECK_DB=$(SLICE_PLACED) CASE_NETLIST=$(SCAN_CASES)/scan_swapped_flops.v $(OPENROAD) tests/cases/scan_swapped_flops.tcl
	@if scripts/scan_shift.tcl $(SCAN_CASES)/scan_swapped_flops.v pua_slice > $(SCAN_CASES)/scan_swapped_flops.log 2>&1; then \
	  echo "test-scan-shift-fails: FAIL, the swapped flops passed"; exit 1; fi
	@grep "are on no chain" $(SCAN_CASES)/scan_swapped_flops.log
	@echo "== scan_shift on tests/cases/scan_enable_tied.tcl, expected to fail =="
	CHECK_DB=$(SLICE_PLACED) CASE_NETLIST=$(SCAN_CASES)/scan_enable_tied.v $(OPENROAD) tests/cases/scan_enable_tied.tcl
	@if scripts/scan_shift.tcl $(SCAN_CASES)/scan_enable_tied.v pua_slice > $(SCAN_CASES)/scan_enable_tied.log 2>&1; then \
	  echo "test-scan-shift-fails: FAIL, the tied scan enable passed"; exit 1; fi
	@grep "chain 2: .*, FAIL" $(SCAN_CASES)/scan_enable_tied.log
	@echo "test-scan-shift-fails: PASS, both bad netlists were caught"

# Sign-off without layout
.PHONY: function-top function-slice early-top

function-top:
	@echo "== pua_top: function sign-off =="
	signoff run signoff/pua_top.toml --only lock,design,bench,mutants,coverage -j 5 --out build/signoff-runs/function-top

function-slice:
	@echo "== pua_slice: function sign-off =="
	signoff run signoff/pua_slice.toml --only lock,design,bench,mutants,coverage -j 5 --out build/signoff-runs/function-slice

early-top: top-yosys
	@echo "== pua_top: early sign-off of the synthesized netlist =="
	signoff run signoff/pua_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 1 --out build/signoff-runs/early-top

# Hand-off views
# Each level hands on its GDS, abstract LEF, one Liberty view a corner,
# netlist, SPEF a corner and the SDC of each mode, in build/handoff/NAME.
# The netlist and the SPEF come from the level's sign-off run, which exports
# the final database and extracts it at every corner. Its netlist keeps the
# antenna diodes that the flow's netlist leaves out, so the two match. The
# slice's LEF and Liberty are the views that the top was built and signed
# off on (make slice-abstract), written from the same extraction.
HANDOFF := $(BUILD)/handoff

TOP_HANDOFF_ENV := ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SDC=$(CURDIR)/constraints/pua_top.sdc \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
TOP_CORNER_LIBS_slow := $(CELL_LIB)_slow_1p08V_125C.lib $(TOP_SRAM_LIB)_slow_1p08V_125C.lib
TOP_CORNER_LIBS_typ := $(CELL_LIB)_typ_1p20V_25C.lib $(TOP_SRAM_LIB)_typ_1p20V_25C.lib
TOP_CORNER_LIBS_fast := $(CELL_LIB)_fast_1p32V_m40C.lib $(TOP_SRAM_LIB)_fast_1p32V_m55C.lib

HANDOFF_TOP_LIBS := $(addprefix handoff-top-lib-,$(SLICE_CORNERS))

.PHONY: handoff handoff-sources handoff-slice handoff-top $(HANDOFF_TOP_LIBS) \
  handoff-views test-handoff-views-fails test-handoff-sources-fails pin-table

handoff: handoff-slice handoff-top

# Check that sign-off read the databases and the extraction handed on
# The hand-off reads the final databases as they stand and never starts a
# flow, so build and sign off both levels first. The top's GDS merges the
# slice's GDS from its views folder, which must be the slice's final layout,
# and the slice's views must come from the extraction that sign-off made.
handoff-sources: $(SLICE_FINAL_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@echo "== hand-off sources =="
	python3 scripts/handoff_sources.py \
	  --run $(SIGNOFF_SLICE_OUT)=$(SLICE_FINAL_RESULTS)/6_final.odb --run $(SIGNOFF_TOP_OUT)=$(TOP_RESULTS)/6_final.odb \
	  --same $(TOP_SLICE_VIEWS)/6_final.gds $(SLICE_FINAL_RESULTS)/6_final.gds \
	  $(foreach view,$(EXTRACTIONS),--same $(SLICE_VIEWS_SIGNOFF)/parasitics/$(view).spef $(SIGNOFF_SLICE_OUT)/parasitics/$(view).spef)

handoff-slice: handoff-sources
	@echo "== pua_slice: hand-off views from $(SLICE_FINAL_RESULTS) =="
	@mkdir -p $(HANDOFF)/pua_slice
	cp $(TOP_SLICE_VIEWS)/pua_slice.lef $(foreach corner,$(SLICE_CORNERS),$(TOP_SLICE_VIEWS)/pua_slice_$(corner).lib) \
	  $(HANDOFF)/pua_slice/
	cp $(SLICE_FINAL_RESULTS)/6_final.gds $(HANDOFF)/pua_slice/pua_slice.gds
	cp $(SIGNOFF_SLICE_OUT)/layout/final.v $(HANDOFF)/pua_slice/pua_slice.v
	@for view in $(EXTRACTIONS); do \
	  echo "handoff: pua_slice_$${view%%_*}.spef from $(SIGNOFF_SLICE_OUT)/parasitics/$$view.spef"; \
	  awk -f scripts/spef_divider.awk $(SIGNOFF_SLICE_OUT)/parasitics/$$view.spef > $(HANDOFF)/pua_slice/pua_slice_$${view%%_*}.spef; \
	done
	cp constraints/pua_slice.sdc constraints/pua_slice_func.sdc constraints/pua_slice_shift.sdc $(HANDOFF)/pua_slice/
	@ls -l $(HANDOFF)/pua_slice

# The top's views take the slice's hand-off Liberty of the same corner
$(HANDOFF_TOP_LIBS): handoff-top-lib-%: handoff-slice
	@echo "== pua_top: hand-off Liberty, $* corner =="
	@mkdir -p $(HANDOFF)/pua_top
	@$(TOP_HANDOFF_ENV) ABSTRACT_CORNER=$* ABSTRACT_LIBS="$(TOP_CORNER_LIBS_$*) $(HANDOFF)/pua_slice/pua_slice_$*.lib" ABSTRACT_OCV=1 \
	  ABSTRACT_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(EXTRACTION_$*).spef \
	  ABSTRACT_LIB=$(HANDOFF)/pua_top/pua_top_$*.lib $(OPENROAD) flow/common/abstract_timing.tcl

handoff-top: handoff-sources $(HANDOFF_TOP_LIBS)
	@echo "== pua_top: hand-off views from $(TOP_RESULTS) =="
	@mkdir -p $(HANDOFF)/pua_top
	@echo 'read_db $(TOP_RESULTS)/6_final.odb; write_abstract_lef -bloat_occupied_layers $(HANDOFF)/pua_top/pua_top.lef' \
	  | $(OPENROAD)
	@$(TOP_HANDOFF_ENV) ABSTRACT_LEF=$(HANDOFF)/pua_top/pua_top.lef openroad -python -no_init -exit \
	  -threads $(NUM_CORES) flow/common/abstract_antenna.py
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/pua_top/pua_top.gds
	cp $(SIGNOFF_TOP_OUT)/layout/final.v $(HANDOFF)/pua_top/pua_top.v
	@for view in $(EXTRACTIONS); do \
	  echo "handoff: pua_top_$${view%%_*}.spef from $(SIGNOFF_TOP_OUT)/parasitics/$$view.spef"; \
	  awk -f scripts/spef_divider.awk $(SIGNOFF_TOP_OUT)/parasitics/$$view.spef > $(HANDOFF)/pua_top/pua_top_$${view%%_*}.spef; \
	done
	cp constraints/pua_top.sdc constraints/pua_top_func.sdc constraints/pua_top_shift.sdc $(HANDOFF)/pua_top/
	@ls -l $(HANDOFF)/pua_top

# The source check must fail on the top's database given for the slice's run,
# on two different layouts and on two extractions that differ past their
# header's date (the slice's slow and fast corners)
test-handoff-sources-fails:
	@echo "== handoff_sources on swapped databases, expected to fail =="
	@mkdir -p $(BUILD)/handoff_views
	@if python3 scripts/handoff_sources.py --run $(SIGNOFF_SLICE_OUT)=$(TOP_RESULTS)/6_final.odb \
	  --same $(TOP_RESULTS)/6_final.gds $(SLICE_FINAL_RESULTS)/6_final.gds \
	  --same $(SIGNOFF_SLICE_OUT)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_SLICE_OUT)/parasitics/fast_1p32V_m40C.spef \
	  > $(BUILD)/handoff_views/sources_swapped.log 2>&1; then \
	  echo "test-handoff-sources-fails: FAIL, the check passed swapped databases"; exit 1; fi
	@grep "handoff_sources: FAIL" $(BUILD)/handoff_views/sources_swapped.log
	@test $$(grep -c "handoff_sources: FAIL" $(BUILD)/handoff_views/sources_swapped.log) -eq 3
	@echo "test-handoff-sources-fails: PASS, all three mismatches were caught"

# Time the top on the slice's views and compare with flat timing
# The top's netlist, SPEF and SDC and the slice's LEF and Liberty are read
# from build/handoff, and the slice netlist not at all.
handoff-views:
	@echo "== pua_top on the slice's hand-off views =="
	scripts/handoff_views.sh

# The views check must fail on a slice view of the wrong corner and on one
# with a pin missing
VIEWS_CASES := $(BUILD)/handoff_views/cases
test-handoff-views-fails:
	@mkdir -p $(VIEWS_CASES)
	@echo "== handoff_views with the fast slice view at the slow corner, expected to fail =="
	@if VIEWS_CORNERS=slow VIEWS_MODES=func VIEWS_SLICE_LIB=$(HANDOFF)/pua_slice/pua_slice_fast.lib VIEWS_WORK=$(VIEWS_CASES) \
	  scripts/handoff_views.sh > $(VIEWS_CASES)/wrong_corner.log 2>&1; then \
	  echo "test-handoff-views-fails: FAIL, the check passed the fast view at the slow corner"; exit 1; fi
	@grep "handoff_views: FAIL pua_slice_fast.lib is for 1.32 V" $(VIEWS_CASES)/slow_func.log
	@echo "== handoff_views on tests/cases/liberty_missing_pin.py, expected to fail =="
	python3 tests/cases/liberty_missing_pin.py $(HANDOFF)/pua_slice/pua_slice_slow.lib $(VIEWS_CASES)/pua_slice_missing_pin.lib
	@if VIEWS_CORNERS=slow VIEWS_MODES=func VIEWS_SLICE_LIB=$(VIEWS_CASES)/pua_slice_missing_pin.lib VIEWS_WORK=$(VIEWS_CASES) \
	  scripts/handoff_views.sh > $(VIEWS_CASES)/missing_pin.log 2>&1; then \
	  echo "test-handoff-views-fails: FAIL, the check passed a view with a pin missing"; exit 1; fi
	@grep "handoff_views: pin in_valid is in the LEF and not in the Liberty view" $(VIEWS_CASES)/slow_func.log
	@echo "test-handoff-views-fails: PASS, both bad views were caught"

# Pin table of the integration notes, from the top's hand-off LEF
pin-table:
	@echo "== pua_top: pin table from $(HANDOFF)/pua_top/pua_top.lef =="
	python3 scripts/pin_table.py $(HANDOFF)/pua_top/pua_top.lef doc/pins.rst

# Sign-off
# The slice is signed off first, since the top's levels check reads its run
# and its row in runs/signoff.csv.
# Each level's run lands in build/signoff/NAME. The project's own scripts
# then read those runs' netlists, parasitics and current files.
SIGNOFF_JOBS := 8
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SLICE_SIGNOFF_CONFIG := signoff/pua_slice$(if $(filter eco,$(SLICE_FINAL_VARIANT)),_eco).toml
SIGNOFF_SLICE_OUT := build/signoff/$(basename $(notdir $(SLICE_SIGNOFF_CONFIG)))
SIGNOFF_TOP_OUT := build/signoff/pua_top

.PHONY: signoff signoff-slice signoff-top signoff-scripts flat-timing test-flat-timing-fails check-trunks test-check-trunks-fails \
  check-spares test-check-spares-fails check-lanes test-check-lanes-fails check-floorplan-top lane-loads \
  scan-shift-final bist-gate-slice bist-gate-top test-bist-gate-fails current-density ir-sum test-power-scripts-fail \
  test-open-nets-fails

signoff-slice: slice-abstract
	@echo "== pua_slice: sign-off of $(SLICE_SIGNOFF_CONFIG) =="
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

signoff-top: top-finish
	@echo "== pua_top: sign-off =="
	signoff run signoff/pua_top.toml -j $(SIGNOFF_JOBS) --record

# Time both levels flat, from the sign-off runs' netlists and parasitics
flat-timing:
	@echo "== flat timing of the whole design =="
	TOP_NETLIST=$(SIGNOFF_TOP_OUT)/layout/final.v SLICE_NETLIST=$(SIGNOFF_SLICE_OUT)/layout/final.v \
	  TOP_SPEF_slow=$(SIGNOFF_TOP_OUT)/parasitics/slow_1p08V_125C.spef TOP_SPEF_fast=$(SIGNOFF_TOP_OUT)/parasitics/fast_1p32V_m40C.spef \
	  SLICE_SPEF_slow=$(SIGNOFF_SLICE_OUT)/parasitics/slow_1p08V_125C.spef SLICE_SPEF_fast=$(SIGNOFF_SLICE_OUT)/parasitics/fast_1p32V_m40C.spef \
	  scripts/flat_timing.sh

# Flat timing must fail with the setup uncertainty raised to a whole period
FLAT_CASES := $(BUILD)/flat_timing/cases
test-flat-timing-fails:
	@mkdir -p $(FLAT_CASES)
	@echo "== flat_timing on tests/cases/flat_timing_tight_clock.sdc, expected to fail =="
	@if TOP_NETLIST=$(SIGNOFF_TOP_OUT)/layout/final.v SLICE_NETLIST=$(SIGNOFF_SLICE_OUT)/layout/final.v \
	  TOP_SPEF_slow=$(SIGNOFF_TOP_OUT)/parasitics/slow_1p08V_125C.spef SLICE_SPEF_slow=$(SIGNOFF_SLICE_OUT)/parasitics/slow_1p08V_125C.spef \
	  FLAT_TIMING_CORNERS=slow FLAT_TIMING_MODES=func FLAT_TIMING_SDC=tests/cases/flat_timing_tight_clock.sdc \
	  FLAT_TIMING_WORK=$(FLAT_CASES) scripts/flat_timing.sh > $(FLAT_CASES)/tight_clock.log 2>&1; then \
	  echo "test-flat-timing-fails: FAIL, a whole period of uncertainty passed"; exit 1; fi
	@grep "negative setup slack" $(FLAT_CASES)/*.log | head -1
	@echo "test-flat-timing-fails: PASS, the tight clock was caught"

# Hold the top's clock trunks to double width and spacing
check-trunks:
	@echo "== pua_top: clock trunks =="
	CHECK_DB=$(TOP_RESULTS)/6_final.odb $(OPENROAD) scripts/check_trunks.tcl

# The trunk check must fail on a narrowed and on a crowded trunk
TRUNK_CASES := $(BUILD)/scripts/trunks
test-check-trunks-fails:
	@mkdir -p $(TRUNK_CASES)
	@for case in trunk_narrow trunk_crowded; do \
	  echo "== check_trunks on tests/cases/$$case.tcl, expected to fail =="; \
	  CHECK_DB=$(TOP_RESULTS)/6_final.odb CASE_DB=$(TRUNK_CASES)/$$case.odb $(OPENROAD) tests/cases/$$case.tcl; \
	  if CHECK_DB=$(TRUNK_CASES)/$$case.odb $(OPENROAD) scripts/check_trunks.tcl > $(TRUNK_CASES)/$$case.log 2>&1; then \
	    echo "test-check-trunks-fails: FAIL, the check passed $$case"; exit 1; fi; \
	  grep "check_trunks: FAIL" $(TRUNK_CASES)/$$case.log; \
	done
	@echo "test-check-trunks-fails: PASS, both bad trunks were caught"

# Spare clusters of each level
SLICE_SPARE_CLUSTERS := 63
TOP_SPARE_CLUSTERS := 102

# Hold both levels' spares to their clusters, ties, clock tree and reach
# TOP_SPARES_USED names the top's spares that a metal-only fix took.
TOP_SPARES_USED ?=
check-spares:
	@status=0; \
	echo "== pua_slice: spare cells =="; \
	CHECK_DB=$(SLICE_FINAL_RESULTS)/6_final.odb CHECK_SPARE_CLUSTERS=$(SLICE_SPARE_CLUSTERS) \
	  $(OPENROAD) scripts/check_spares.tcl || status=1; \
	echo "== pua_top: spare cells =="; \
	CHECK_DB=$(TOP_RESULTS)/6_final.odb CHECK_SPARE_CLUSTERS=$(TOP_SPARE_CLUSTERS) CHECK_SPARES_USED="$(TOP_SPARES_USED)" \
	  $(OPENROAD) scripts/check_spares.tcl || status=1; \
	exit $$status

# Cluster tables of the integration notes, from the final databases
.PHONY: spare-table
spare-table:
	CHECK_DB=$(SLICE_FINAL_RESULTS)/6_final.odb CHECK_SPARE_CLUSTERS=$(SLICE_SPARE_CLUSTERS) \
	  CHECK_SPARES_TABLE=doc/spares_slice.rst $(OPENROAD) scripts/check_spares.tcl
	CHECK_DB=$(TOP_RESULTS)/6_final.odb CHECK_SPARE_CLUSTERS=$(TOP_SPARE_CLUSTERS) \
	  CHECK_SPARES_TABLE=doc/spares_top.rst $(OPENROAD) scripts/check_spares.tcl

# The spare check must fail on a slice with a cluster removed and a spare resized
SPARE_CASES := $(BUILD)/scripts/spares
SPARE_CASE_CLUSTER := 5
SPARE_CASE_RESIZED := spare_12_nand0
test-check-spares-fails:
	@mkdir -p $(SPARE_CASES)
	@echo "== check_spares on tests/cases/spares_broken.tcl, expected to fail =="
	CHECK_DB=$(SLICE_FINAL_RESULTS)/6_final.odb CASE_DB=$(SPARE_CASES)/spares_broken.odb \
	  CASE_CLUSTER=$(SPARE_CASE_CLUSTER) CASE_RESIZED=$(SPARE_CASE_RESIZED) $(OPENROAD) tests/cases/spares_broken.tcl
	@if CHECK_DB=$(SPARE_CASES)/spares_broken.odb CHECK_SPARE_CLUSTERS=$(SLICE_SPARE_CLUSTERS) \
	  $(OPENROAD) scripts/check_spares.tcl > $(SPARE_CASES)/spares_broken.log 2>&1; then \
	  echo "test-check-spares-fails: FAIL, the check passed a missing cluster and a resized spare"; exit 1; fi
	@grep "check_spares: FAIL" $(SPARE_CASES)/spares_broken.log
	@grep "FAIL cluster $(SPARE_CASE_CLUSTER) is missing" $(SPARE_CASES)/spares_broken.log
	@grep "FAIL $(SPARE_CASE_RESIZED) is " $(SPARE_CASES)/spares_broken.log
	@echo "test-check-spares-fails: PASS, the missing cluster and the resized spare were caught"

# Hold the north lanes to their TopMetal1 columns
# LANES_DB may name the global-routed database, where the lanes are held as
# special nets.
LANES_DB ?= $(TOP_RESULTS)/6_final.odb
check-lanes:
	@echo "== pua_top: north lane columns =="
	CHECK_DB=$(LANES_DB) $(OPENROAD) scripts/check_lanes.tcl

# The lane check must fail on a lane moved one column over
LANE_CASES := $(BUILD)/scripts/lanes
test-check-lanes-fails:
	@mkdir -p $(LANE_CASES)
	@echo "== check_lanes on tests/cases/lane_off_column.tcl, expected to fail =="
	CHECK_DB=$(LANES_DB) CASE_DB=$(LANE_CASES)/lane_off_column.odb $(OPENROAD) tests/cases/lane_off_column.tcl
	@if CHECK_DB=$(LANE_CASES)/lane_off_column.odb $(OPENROAD) scripts/check_lanes.tcl \
	  > $(LANE_CASES)/lane_off_column.log 2>&1; then \
	  echo "test-check-lanes-fails: FAIL, the check passed a lane off its column"; exit 1; fi
	@grep "check_lanes: FAIL" $(LANE_CASES)/lane_off_column.log
	@echo "test-check-lanes-fails: PASS, the moved lane was caught"

# The top's floorplan check: every bank and every north lane over its slice
# (scripts/floorplan_picture.py fails without them), drawn outside runs/
check-floorplan-top:
	@mkdir -p $(BUILD)/scripts
	$(PYTHON_EXE) scripts/floorplan_picture.py $(TOP_RESULTS)/6_final.def $(SLICE_FINAL_RESULTS)/6_final.def \
	  $(BUILD)/scripts/top_floorplan.png --lef $(SLICE_FINAL_RESULTS)/pua_slice.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# Report the loads of the north lanes and their stubs at the slow corner
lane-loads:
	@echo "== pua_top: north lane loads =="
	LOADS_DB=$(LANES_DB) LOADS_SLICE_VIEWS=$(TOP_SLICE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(OPENROAD) scripts/lane_loads.tcl

# Shift through every chain of the final netlists
scan-shift-final:
	@echo "== pua_slice: scan shift on the final netlist =="
	scripts/scan_shift.tcl $(SLICE_FINAL_RESULTS)/6_final.v pua_slice
	@echo "== pua_top: scan shift on the final netlists =="
	scripts/scan_shift.tcl $(TOP_RESULTS)/6_final.v pua_top $(SLICE_FINAL_RESULTS)/6_final.v

# Run BIST on the final netlists at both levels
bist-gate-slice:
	scripts/bist_gate.sh slice $(SLICE_FINAL_RESULTS)/6_final.v

bist-gate-top:
	scripts/bist_gate.sh top $(SLICE_FINAL_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

# BIST must fail on a slice netlist with one read-data bit of a bank stuck
BIST_CASES := $(BUILD)/bist_gate/cases
test-bist-gate-fails:
	@mkdir -p $(BIST_CASES)
	@echo "== bist_gate on tests/cases/bist_stuck_bit.tcl, expected to fail =="
	tclsh tests/cases/bist_stuck_bit.tcl $(SLICE_RESULTS)/1_2_yosys.v $(BIST_CASES)/bist_stuck_bit.v
	@if scripts/bist_gate.sh slice $(BIST_CASES)/bist_stuck_bit.v > $(BIST_CASES)/bist_stuck_bit.log 2>&1; then \
	  echo "test-bist-gate-fails: FAIL, BIST passed a stuck bank bit"; exit 1; fi
	@grep "bist_gate slice: FAIL" $(BIST_CASES)/bist_stuck_bit.log
	@grep -q "slice 0 failed" $(BIST_CASES)/bist_stuck_bit.log
	@echo "test-bist-gate-fails: PASS, the stuck bit was caught"

# Current density of every supply segment, per level and on the merged grid
# The ECO'd slice's sign-off also reads its base database for the frozen
# check, so each level's database is named.
current-density:
	@echo "== current density of both levels and the merged grid =="
	python3 scripts/current_density.py --level pua_slice=$(SIGNOFF_SLICE_OUT) --level pua_top=$(SIGNOFF_TOP_OUT) \
	  --odb pua_slice=$(SLICE_FINAL_RESULTS)/6_final.odb --odb pua_top=$(TOP_RESULTS)/6_final.odb

# The two levels' static drops summed against 1.6%
ir-sum:
	@echo "== IR drop of both levels summed =="
	python3 scripts/ir_sum.py --slice $(SIGNOFF_SLICE_OUT) --top $(SIGNOFF_TOP_OUT)

# Both must fail on a hot supply segment, runs at different corners and a raised drop
POWER_CASES := $(BUILD)/scripts/power
test-power-scripts-fail:
	@mkdir -p $(POWER_CASES)
	@echo "== current_density on tests/cases/current_density_hot.py, expected to fail =="
	python3 tests/cases/current_density_hot.py $(SIGNOFF_TOP_OUT) $(POWER_CASES)/current_density_hot
	@if python3 scripts/current_density.py --level pua_top=$(POWER_CASES)/current_density_hot --levels-only \
	  > $(POWER_CASES)/current_density_hot.log 2>&1; then \
	  echo "test-power-scripts-fail: FAIL, a hot segment passed"; exit 1; fi
	@grep "current_density: FAIL" $(POWER_CASES)/current_density_hot.log
	@echo "== current_density on a top run at the typical corner, expected to fail =="
	python3 tests/cases/current_density_hot.py $(SIGNOFF_TOP_OUT) $(POWER_CASES)/current_density_typical --what corner
	@if python3 scripts/current_density.py --level pua_slice=$(SIGNOFF_SLICE_OUT) --level pua_top=$(POWER_CASES)/current_density_typical \
	  --odb pua_slice=$(SLICE_FINAL_RESULTS)/6_final.odb --odb pua_top=$(TOP_RESULTS)/6_final.odb --levels-only \
	  > $(POWER_CASES)/current_density_typical.log 2>&1; then \
	  echo "test-power-scripts-fail: FAIL, a run at the typical corner passed"; exit 1; fi
	@grep "current_density: FAIL (the levels' sign-off runs took their power at different corners" $(POWER_CASES)/current_density_typical.log
	@echo "== ir_sum on tests/cases/ir_sum_raised.py, expected to fail =="
	python3 tests/cases/ir_sum_raised.py $(SIGNOFF_TOP_OUT) $(POWER_CASES)/ir_sum_raised
	@if python3 scripts/ir_sum.py --slice $(SIGNOFF_SLICE_OUT) --top $(POWER_CASES)/ir_sum_raised \
	  > $(POWER_CASES)/ir_sum_raised.log 2>&1; then \
	  echo "test-power-scripts-fail: FAIL, a raised drop passed"; exit 1; fi
	@grep "ir_sum: FAIL" $(POWER_CASES)/ir_sum_raised.log
	@echo "test-power-scripts-fail: PASS, the hot segment, the raised drop and the typical corner were caught"

# The top's routing must find a net that extraction leaves open
test-open-nets-fails:
	@echo "== open nets on tests/cases/open_net.spef, one net expected open =="
	tclsh tests/cases/open_net_case.tcl

# Run every own script, then fail if any did
SIGNOFF_SCRIPTS := fourstate test-fourstate-fails test-bench-drain-fails scan-shift-final test-scan-shift-fails \
  flat-timing test-flat-timing-fails handoff-views test-handoff-views-fails test-handoff-sources-fails \
  check-trunks test-check-trunks-fails check-spares test-check-spares-fails check-lanes test-check-lanes-fails \
  check-floorplan-top bist-gate-slice bist-gate-top test-bist-gate-fails current-density ir-sum test-power-scripts-fail strict-antenna test-strict-antenna-fails test-open-nets-fails
signoff-scripts:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff-scripts: $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then echo "PASS $$step"; \
	  else echo "FAIL $$step (log $(SIGNOFF_LOGS)/$$step.log)"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: all passed"

# Release run: rebuild both levels from a clean checkout to GDS, sign them
# off with the release bars, write the hand-off views and run the own scripts.
# A failed step stops only the steps that need its result (make -k); each
# step writes its log in build/signoff-logs. The steps share the 15 cores:
#   1. the slice to its final database and the top's slice views (8 threads);
#   2. the top's flow (8) beside the slice's release sign-off (6);
#   3. the top's release sign-off (10) beside the own scripts that read only
#      the layouts and netlists (4);
#   4. the hand-off views and the own scripts that read the sign-off runs.
# The release bars fail any open item, and their record check holds each
# level's figures to its row in runs/signoff.csv, which make signoff-slice
# and make signoff-top (--record) write.
SIGNOFF_SCRIPTS_LAYOUT := fourstate test-fourstate-fails test-bench-drain-fails scan-shift-final test-scan-shift-fails \
  check-trunks test-check-trunks-fails check-spares test-check-spares-fails check-lanes test-check-lanes-fails \
  check-floorplan-top bist-gate-slice bist-gate-top test-bist-gate-fails strict-antenna test-strict-antenna-fails \
  test-open-nets-fails
SIGNOFF_SCRIPTS_RUNS := flat-timing test-flat-timing-fails handoff-views test-handoff-views-fails test-handoff-sources-fails \
  current-density ir-sum test-power-scripts-fail
RELEASE_SLICE_JOBS := 6
RELEASE_TOP_JOBS := 10
SIGNOFF_STEPS := slice top-flow slice-release top-release scripts-layout handoff scripts-runs
.PHONY: release-slice release-top signoff-scripts-layout signoff-scripts-runs $(addprefix signoff-step-,$(SIGNOFF_STEPS))

release-slice:
	@echo "== pua_slice: release sign-off of $(SLICE_SIGNOFF_CONFIG) =="
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(RELEASE_SLICE_JOBS) --release --out $(SIGNOFF_SLICE_OUT)

release-top:
	@echo "== pua_top: release sign-off =="
	signoff run signoff/pua_top.toml -j $(RELEASE_TOP_JOBS) --release --out $(SIGNOFF_TOP_OUT)

signoff-scripts-layout:
	@$(MAKE) --no-print-directory signoff-scripts SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS_LAYOUT)"

signoff-scripts-runs:
	@$(MAKE) --no-print-directory signoff-scripts SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS_RUNS)"

# Each step runs its target serially, outside the job server, so that the
# ORFS make below it stays serial
signoff-step-slice: SIGNOFF_STEP_TARGET := slice-abstract
signoff-step-top-flow: SIGNOFF_STEP_TARGET := top-finish
signoff-step-slice-release: SIGNOFF_STEP_TARGET := release-slice
signoff-step-top-release: SIGNOFF_STEP_TARGET := release-top
signoff-step-scripts-layout: SIGNOFF_STEP_TARGET := signoff-scripts-layout
signoff-step-handoff: SIGNOFF_STEP_TARGET := handoff
signoff-step-scripts-runs: SIGNOFF_STEP_TARGET := signoff-scripts-runs
signoff-step-top-flow signoff-step-slice-release: signoff-step-slice
signoff-step-top-release: signoff-step-top-flow signoff-step-slice-release
signoff-step-scripts-layout: signoff-step-top-flow
signoff-step-handoff: signoff-step-top-release
signoff-step-scripts-runs: signoff-step-handoff signoff-step-scripts-layout

$(addprefix signoff-step-,$(SIGNOFF_STEPS)): signoff-step-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $* started $$(date -u +%H:%M:%S)"
	@if $(MAKE) --no-print-directory -j1 $(SIGNOFF_STEP_TARGET) > $(SIGNOFF_LOGS)/$*.log 2>&1; then \
	  echo "signoff: $* passed $$(date -u +%H:%M:%S)"; \
	else echo "signoff: $* FAILED $$(date -u +%H:%M:%S) (log $(SIGNOFF_LOGS)/$*.log)"; tail -3 $(SIGNOFF_LOGS)/$*.log; exit 1; fi

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 signoff-step-slice-release signoff-step-top-release signoff-step-scripts-runs || status=1; \
	for step in $(SIGNOFF_STEPS); do grep -h "SIGNOFF \|signoff-scripts: \|^PASS \|^FAIL " $(SIGNOFF_LOGS)/$$step.log 2>/dev/null || true; done; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed"; else echo "signoff: every step passed"; fi; \
	exit $$status

# Continuous integration
# Four lanes run side by side: each function sign-off at 5 threads, the slice
# flow and its checks at 4, and the single-threaded top synthesis and
# simulations in the last, so CI takes at most 15 cores.
CI_LOGS := $(BUILD)/ci
CI_STEPS := function-top function-slice ci-slice test-check-floorplan early-top fourstate test-fourstate-fails \
  test-bench-bist-x-fails test-bench-bist-fault-fails test-bench-drain-fails
CI_STEP_TARGETS := $(addprefix ci-step-,$(CI_STEPS))

.PHONY: ci $(CI_STEP_TARGETS)

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps in four lanes, logs in $(CI_LOGS)"
	@$(MAKE) --no-print-directory -j 4 $(CI_STEP_TARGETS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_LOGS)/$$step.result 2>/dev/null || echo FAIL); \
	  echo "$$result $$step"; \
	  if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Steps that need another step's result
ci-step-test-check-floorplan: ci-step-ci-slice
ci-step-fourstate: ci-step-early-top
ci-step-test-fourstate-fails: ci-step-fourstate
ci-step-test-bench-bist-x-fails: ci-step-function-top
ci-step-test-bench-bist-fault-fails: ci-step-function-slice
ci-step-test-bench-drain-fails: ci-step-test-bench-bist-x-fails

# Run one step into its log and record its result
# A step never stops the others. It runs with -j1, outside the lanes' job
# server, so the ORFS make below it stays serial.
$(CI_STEP_TARGETS): ci-step-%:
	@echo "ci: $* started"
	@start=$$SECONDS; \
	if $(MAKE) --no-print-directory -j1 $* > $(CI_LOGS)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo $$result > $(CI_LOGS)/$*.result; \
	echo "ci: $* $$result after $$((SECONDS - start)) s"; \
	if [ $$result = FAIL ]; then tail -n 40 $(CI_LOGS)/$*.log | sed "s/^/  $*: /"; fi
