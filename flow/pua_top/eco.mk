# Release 1.2: the metal-only fix of the top

# Patched sources
# eco/ holds the fix as patches of every file that carries either of its rules
# (the RTL, the top's bench, the ring model, the gate-level BIST bench and the
# four-state bench). They are applied to a copy of those folders, and the
# copy is mirrored into build/eco/src by content, so that a stage reruns only
# when a patched file changes. The release 1.1 files stay as they are.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIRS := rtl tb model tests constraints

.PHONY: eco-sources top-eco-yosys

# Each run patches a staging folder of its own, so that steps that run side
# by side do not share one.
eco-sources:
	@mkdir -p $(BUILD)/eco $(ECO_SRC)
	@stage=$$(mktemp -d $(BUILD)/eco/stage.XXXXXX); \
	cp -r $(ECO_DIRS) $$stage/; \
	for p in $(ECO_PATCHES); do patch -p1 -s -N -d $$stage < $$p || { echo "eco-sources: $$p does not apply"; rm -rf $$stage; exit 1; }; done; \
	rsync -rc --delete $$stage/ $(ECO_SRC)/; \
	rm -rf $$stage
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Synthesize the patched RTL with the base top's settings
# The netlist is the fix's files.synth, against which sign-off proves the
# patched layout's netlist.
TOP_ECO_SYNTH_WORK := $(BUILD)/pua_top_eco
TOP_ECO_SYNTH := $(TOP_ECO_SYNTH_WORK)/results/ihp-sg13g2/pua_top/base/1_2_yosys.v
TOP_ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/pua_top/config.mk WORK_HOME=$(TOP_ECO_SYNTH_WORK) MATCH_CELL_FOOTPRINT=0

top-eco-yosys: eco-sources
	@mkdir -p $(TOP_ECO_SYNTH_WORK)/inputs
	@rsync -rc --delete $(ECO_SRC)/rtl $(ECO_SRC)/constraints flow $(TOP_ECO_SYNTH_WORK)/inputs/
	@echo "== pua_top, release 1.2: yosys on the patched RTL =="
	$(TOP_ECO_ORFS) NUM_CORES=4 $(TOP_ECO_SYNTH)

# Function sign-off of the fix
.PHONY: function-top-eco test-eco-bench-fails fourstate-eco bist-gate-top-eco

function-top-eco: eco-sources
	@echo "== pua_top, release 1.2: function sign-off of the patched RTL and bench =="
	signoff run signoff/pua_top_eco.toml --only lock,design,bench,mutants,coverage -j 5 --out build/signoff-runs/function-top-eco

# The patched bench must fail on both rules of the fix
# The release 1.1 RTL reads ID 0x5A01 (run ring) and offers the next header
# in the cycle after a taken last beat (run close). A copy of the patched RTL
# with tests/cases/drain_late_header.patch keeps a waiting header back for a
# second idle cycle, which the held-last-beat case of run close must catch.
ECO_BENCH_CASES := $(BUILD)/eco-bench/cases
ECO_BENCH_FILES := $(ECO_SRC)/model/pua_model.v $(ECO_SRC)/model/pua_ring_model.v $(ECO_SRC)/tb/pua_tb.v
ECO_BASE_RTL = $(shell sed -n 's/^ *"\(rtl\/[^"]*\.v\)",\{0,1\}$$/\1/p' designs/pua_top.json)
ECO_LATE_RTL = $(addprefix $(ECO_BENCH_CASES)/late/rtl/,$(notdir $(ECO_BASE_RTL)))

# Compile the patched bench on an RTL list and run one test that must fail
# $(1) case, $(2) RTL files, $(3) test
define eco_bench_case
	@echo "test-eco-bench-fails: $(1), compiling with iverilog -g2012"
	@if ! iverilog -g2012 -DFUNCTIONAL -s pua_tb -o $(ECO_BENCH_CASES)/$(1).vvp $(2) $(BENCH_KIT_MODELS) $(ECO_BENCH_FILES) \
	  > $(ECO_BENCH_CASES)/$(1)_compile.log 2>&1; then \
	  grep -v "sorry: ifnone with an edge-sensitive path" $(ECO_BENCH_CASES)/$(1)_compile.log | head -n 20; \
	  echo "test-eco-bench-fails: FAIL, case $(1) did not compile"; exit 1; fi
	@echo "test-eco-bench-fails: $(1), running +test=$(3), at most 300 s"
	@status=0; timeout 300 vvp -n $(ECO_BENCH_CASES)/$(1).vvp +test=$(3) +period_ns=8.333 > $(ECO_BENCH_CASES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "test-eco-bench-fails: FAIL, vvp stopped with status $$status, see $(ECO_BENCH_CASES)/$(1).log"; exit 1; fi
	@if grep -q "^BENCH PASS" $(ECO_BENCH_CASES)/$(1).log || ! grep -q "^BENCH FAIL" $(ECO_BENCH_CASES)/$(1).log; then \
	  echo "test-eco-bench-fails: FAIL, case $(1) passed, see $(ECO_BENCH_CASES)/$(1).log"; exit 1; fi
endef

test-eco-bench-fails: eco-sources
	@echo "== patched bench on the release 1.1 RTL and on a late header, expected to fail =="
	@rm -rf $(ECO_BENCH_CASES)
	@mkdir -p $(ECO_BENCH_CASES)/late
	$(call eco_bench_case,base_ring,$(ECO_BASE_RTL),ring)
	@grep -m 2 "ID reads 5a01, expected 5a02" $(ECO_BENCH_CASES)/base_ring.log || \
	  { echo "test-eco-bench-fails: FAIL, run ring failed, but not on ID"; exit 1; }
	$(call eco_bench_case,base_close,$(ECO_BASE_RTL),close)
	@grep -m 4 "dr[0-3]_valid is 1 in the cycle after a taken last beat" $(ECO_BENCH_CASES)/base_close.log || \
	  { echo "test-eco-bench-fails: FAIL, run close failed, but not on the idle cycle"; exit 1; }
	@cp -r $(ECO_SRC)/rtl $(ECO_BENCH_CASES)/late/
	@patch -p1 -s -d $(ECO_BENCH_CASES)/late < tests/cases/drain_late_header.patch
	$(call eco_bench_case,late_close,$(ECO_LATE_RTL),close)
	@grep -m 4 "dr[0-3]_valid is 0 two cycles after a taken last beat, with the next header waiting" $(ECO_BENCH_CASES)/late_close.log || \
	  { echo "test-eco-bench-fails: FAIL, run close failed, but not on the late header"; exit 1; }
	@echo "test-eco-bench-fails: PASS, ID, the idle cycle and the late header were caught"

# Four-state reset simulation of the patched RTL with the patched bench
fourstate-eco: eco-sources
	@echo "== pua_top, release 1.2: four-state reset simulation =="
	FOURSTATE_DESIGN=designs/pua_top_eco.json FOURSTATE_ROOT=$(ECO_SRC) FOURSTATE_WORK=$(BUILD)/eco-bench/fourstate \
	  scripts/fourstate.sh

# Gate-level BIST of the patched top with the patched bench
# The slice is release 1.1's. The netlist is the fix's final one unless
# TOP_ECO_NETLIST names another.
TOP_ECO_NETLIST ?= $(BUILD)/pua_top/results/ihp-sg13g2/pua_top/eco/6_final.v

bist-gate-top-eco: eco-sources
	BIST_GATE_DESIGN=designs/pua_top_eco.json BIST_GATE_ROOT=$(ECO_SRC) BIST_GATE_WORK=$(BUILD)/eco-bench/bist_gate \
	  scripts/bist_gate.sh top $(SLICE_FINAL_RESULTS)/6_final.v $(TOP_ECO_NETLIST)

# The fix stage on the release 1.1 top (flow/pua_top/eco_fix.py)
# The stage opens the top's final database, takes the named spares, rewires
# them, joins cluster diodes to long new connections and routes the changed
# nets with every other net held, on a pinned thread count, so that it
# repeats exactly. It writes 6_1_fill.odb of flow variant eco, with the base
# top's constraints, and the flow's report and GDS steps finish it. The
# stage's record lists the taken spares, the changed nets and the diodes.
TOP_ECO_VARIANT := eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/pua_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/pua_top/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/pua_top/$(TOP_ECO_VARIANT)
TOP_ECO_RECORD := $(TOP_ECO_REPORTS)/eco_fix.txt
TOP_ECO_THREADS := 4
TOP_ECO_ENV := ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_RESULTS=$(TOP_ECO_RESULTS) ECO_REPORTS=$(TOP_ECO_REPORTS) \
  ECO_RECORD=$(TOP_ECO_RECORD) ECO_THREADS=$(TOP_ECO_THREADS) ECO_DIODE_UM=100

.PHONY: top-eco

# The top's flow variant eco, to GDS
top-eco: top-sources
	@$(MAKE) --no-print-directory $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/inputs/flow/pua_top/eco_fix.py
	@echo "== pua_top, release 1.2: the fix on the release 1.1 spares =="
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS) $(TOP_ECO_LOGS)
	@rm -f $@
	$(TOP_ECO_ENV) openroad -python -no_init -exit -threads $(TOP_ECO_THREADS) \
	  $(TOP_WORK)/inputs/flow/pua_top/eco_fix.py 2>&1 | tee $(TOP_ECO_LOGS)/6_eco_fix.log
	@test -f $@
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	@echo "== pua_top, release 1.2: report and GDS of the fix =="
	$(TOP_ORFS) NUM_CORES=4 FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# The stage's rule check must stop it on a bad route
# A copy of the stage that holds the neighbours without their patches, as
# run top_fix did, routes beside patches that the router does not see; the
# rule check on the written database must find the markers and stop the
# stage. The copy is made in the case's own folder, and the case fails if
# the edit does not apply.
ECO_RULES_CASE := $(BUILD)/eco-bench/rules_case
.PHONY: test-eco-rules-fails
test-eco-rules-fails: top-sources
	@echo "== the fix stage without the neighbours' patches, expected to stop on rule markers =="
	@rm -rf $(ECO_RULES_CASE)
	@mkdir -p $(ECO_RULES_CASE)
	@sed 's/^\( *for layer, x1, y1, x2, y2 in \)wire_patches(net.getWire()):$$/\1[]:  # deliberate test bug/' \
	  $(TOP_WORK)/inputs/flow/pua_top/eco_fix.py > $(ECO_RULES_CASE)/eco_fix.py
	@grep -q "in \[\]:  # deliberate test bug" $(ECO_RULES_CASE)/eco_fix.py || \
	  { echo "test-eco-rules-fails: FAIL, the bad copy of the stage could not be made"; exit 1; }
	@status=0; ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_RESULTS=$(ECO_RULES_CASE) ECO_REPORTS=$(ECO_RULES_CASE) \
	  ECO_RECORD=$(ECO_RULES_CASE)/eco_fix.txt ECO_THREADS=$(TOP_ECO_THREADS) ECO_DIODE_UM=100 \
	  openroad -python -no_init -exit -threads $(TOP_ECO_THREADS) $(ECO_RULES_CASE)/eco_fix.py \
	  > $(ECO_RULES_CASE)/eco_fix.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "eco_fix: FAIL [0-9]* rule markers on changed nets" $(ECO_RULES_CASE)/eco_fix.log; then \
	  tail -5 $(ECO_RULES_CASE)/eco_fix.log; echo "test-eco-rules-fails: FAIL, the stage did not stop on rule markers"; exit 1; fi
	@grep "eco_fix: FAIL\|^eco_fix:   " $(ECO_RULES_CASE)/eco_fix.log
	@test ! -f $(ECO_RULES_CASE)/6_1_fill.odb || { echo "test-eco-rules-fails: FAIL, the stage wrote its database"; exit 1; }
	@echo "test-eco-rules-fails: PASS, the stage stopped on the bad route"

# Early sign-off of the patched synthesized top
early-top-eco: top-eco-yosys
	@echo "== pua_top, release 1.2: early sign-off of the patched synthesized netlist =="
	signoff run signoff/pua_top_eco.toml --early $(TOP_ECO_SYNTH) -j 1 --out build/signoff-runs/early-top-eco

# Sign-off of the fix
# The fix's configuration holds the layout to the release 1.1 top
# ([frozen]); --record writes its figures to runs/signoff.csv, and the
# release bars hold the release run to them.
SIGNOFF_TOP_ECO_OUT := build/signoff/pua_top_eco
.PHONY: signoff-top-eco release-top-eco signoff-scripts-eco signoff-scripts-eco-layout \
  signoff-scripts-eco-runs handoff-eco

signoff-top-eco: top-eco top-eco-yosys
	@echo "== pua_top, release 1.2: sign-off of the fix =="
	signoff run signoff/pua_top_eco.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_TOP_ECO_OUT)

release-top-eco: top-eco-yosys
	@echo "== pua_top, release 1.2: release sign-off of the fix =="
	signoff run signoff/pua_top_eco.toml -j $(RELEASE_TOP_JOBS) --release --out $(SIGNOFF_TOP_ECO_OUT)

# The own scripts on the patched top
# Every script that reads the top reads the fix's database, netlist and
# sign-off run in place of the base top's; the slice is release 1.1's. The
# spare check names the spares that the fix took.
ECO_OVERRIDES = TOP_RESULTS=$(TOP_ECO_RESULTS) SIGNOFF_TOP_OUT=$(SIGNOFF_TOP_ECO_OUT) \
  STRICT_ANTENNA_OUT=$(CURDIR)/build/strict_antenna_eco TOP_SPARES_USED="$$(cat $(TOP_ECO_REPORTS)/eco_fix_used.txt)"
SIGNOFF_SCRIPTS_ECO_LAYOUT := fourstate-eco test-eco-bench-fails scan-shift-final test-scan-shift-fails \
  check-trunks test-check-trunks-fails check-spares test-check-spares-fails check-lanes test-check-lanes-fails \
  check-floorplan-top bist-gate-slice bist-gate-top-eco test-bist-gate-fails strict-antenna test-strict-antenna-fails
SIGNOFF_SCRIPTS_ECO_RUNS := flat-timing test-flat-timing-fails handoff-views test-handoff-views-fails \
  test-handoff-sources-fails current-density ir-sum test-power-scripts-fail

signoff-scripts-eco-layout:
	@$(MAKE) --no-print-directory signoff-scripts SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS_ECO_LAYOUT)" \
	  SIGNOFF_LOGS=$(SIGNOFF_LOGS)/eco $(ECO_OVERRIDES)

signoff-scripts-eco-runs:
	@$(MAKE) --no-print-directory signoff-scripts SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS_ECO_RUNS)" \
	  SIGNOFF_LOGS=$(SIGNOFF_LOGS)/eco $(ECO_OVERRIDES)

signoff-scripts-eco: signoff-scripts-eco-layout signoff-scripts-eco-runs

# Hand-off views of the slice and of the patched top
handoff-eco:
	@$(MAKE) --no-print-directory handoff $(ECO_OVERRIDES)

# Timing of the changed paths, on the release 1.1 top and on the fix
# Each changed gate input and each drain port whose driver's net gained a
# load, timed in the functional mode at each corner from each level's own
# sign-off run: setup at the slow corner, hold at the fast one.
# In the fix, bit 0's former decode input is tied, so the decode is timed
# at the spare NOR2 that takes it.
ECO_PATH_PINS := _11395_/A _12642_/A _17569_/A _16626_/A _15934_/C1
ECO_PATH_PINS_base := $(ECO_PATH_PINS) _15945_/B1
ECO_PATH_PINS_eco := $(ECO_PATH_PINS) spare_54_nor0/B
ECO_PATH_PORTS := $(foreach lane,0 1 2 3,dr$(lane)_valid dr$(lane)_last)
ECO_PATH_LIBS_slow = $(CELL_LIB)_slow_1p08V_125C.lib $(TOP_SRAM_LIB)_slow_1p08V_125C.lib $(TOP_SLICE_VIEWS)/pua_slice_slow.lib
ECO_PATH_LIBS_fast = $(CELL_LIB)_fast_1p32V_m40C.lib $(TOP_SRAM_LIB)_fast_1p32V_m55C.lib $(TOP_SLICE_VIEWS)/pua_slice_fast.lib
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(BUILD)/eco/paths
	@for run in $(SIGNOFF_TOP_OUT) $(SIGNOFF_TOP_ECO_OUT); do for corner in slow fast; do \
	  pins="$(ECO_PATH_PINS_base)"; [ $$run = $(SIGNOFF_TOP_ECO_OUT) ] && pins="$(ECO_PATH_PINS_eco)"; \
	  libs="$(ECO_PATH_LIBS_slow)"; [ $$corner = fast ] && libs="$(ECO_PATH_LIBS_fast)"; \
	  ECO_PATHS_RUN=$$run ECO_PATHS_CORNER=$$corner ECO_PATHS_LIBS="$$libs" ECO_PATHS_SDC=constraints/pua_top_func.sdc \
	    ECO_PATHS_PINS="$$pins" ECO_PATHS_PORTS="$(ECO_PATH_PORTS)" \
	    sta -no_init -exit -threads 4 scripts/eco_paths.tcl > $(BUILD)/eco/paths/$$(basename $$run)_$$corner.log 2>&1 || \
	    { tail -5 $(BUILD)/eco/paths/$$(basename $$run)_$$corner.log; exit 1; }; \
	  grep -v "^Warning" $(BUILD)/eco/paths/$$(basename $$run)_$$corner.log | sed -n '/^eco_paths:/,$$p'; \
	done; done

# Release 1.1 rebuilt to the byte
# runs/release_1_1.sha256 holds the digests of release 1.1's final
# databases, netlists, DEF, GDS and slice views, written by
# scripts/release_digest.py from run release_1_1's build. A GDS is compared
# without the stream's dates.
.PHONY: check-release-1-1 test-release-digest-fails
check-release-1-1:
	@echo "== release 1.1 rebuilt: digests against runs/release_1_1.sha256 =="
	python3 scripts/release_digest.py check runs/release_1_1.sha256

# The digest check must fail on a file changed by one byte
DIGEST_CASES := $(BUILD)/scripts/digest
test-release-digest-fails:
	@mkdir -p $(DIGEST_CASES)
	@echo "== release_digest on a slice view with one byte changed, expected to fail =="
	@grep pua_slice_fast.lib runs/release_1_1.sha256 | sed 's|build/\S*|$(DIGEST_CASES)/pua_slice_fast.lib|' > $(DIGEST_CASES)/list.sha256
	@sed '1s/^/*/' $(SLICE_FINAL_RESULTS)/pua_slice_fast.lib > $(DIGEST_CASES)/pua_slice_fast.lib
	@if python3 scripts/release_digest.py check $(DIGEST_CASES)/list.sha256 > $(DIGEST_CASES)/check.log 2>&1; then \
	  echo "test-release-digest-fails: FAIL, a changed file passed"; exit 1; fi
	@grep "release_digest: FAIL" $(DIGEST_CASES)/check.log
	@echo "test-release-digest-fails: PASS, the changed file was caught"
