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
SLICE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/pua_slice/config.mk WORK_HOME=$(SLICE_WORK)
SLICE_STAGES := synth floorplan place cts route finish

.PHONY: help slice-sources $(addprefix slice-,$(SLICE_STAGES))

help:
	@echo "slice-synth ... slice-finish  run the slice flow up to that stage"
	@echo "ci-slice                      place the slice and check it, as CI does"
	@echo "check-floorplan-slice         hold the placed slice to its floorplan and scan targets"
	@echo "test-check-floorplan          show the floorplan check failing on its bad case"

# Mirror the sources by content
# rsync copies a file only when its checksum differs, so ORFS sees a newer
# input, and reruns from that stage, only when the content changed.
slice-sources:
	@mkdir -p $(SLICE_WORK)/inputs
	@rsync -rc --delete rtl constraints flow $(SLICE_WORK)/inputs/

$(addprefix slice-,$(SLICE_STAGES)): slice-%: slice-sources
	@echo "== pua_slice: $* =="
	$(SLICE_ORFS) $*

# Placed slice checks
SLICE_PLACED := $(SLICE_RESULTS)/3_place.odb
SLICE_FLOORPLAN := $(SLICE_RESULTS)/2_floorplan.odb
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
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
	signoff run signoff/pua_slice.toml --early $(SLICE_PLACED) --out build/signoff-runs/slice-early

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
	@grep -q "is R0, MX expected" $(SLICE_CASES)/turned_bank.log
	@echo "test-check-floorplan: PASS, the turned bank was caught"
