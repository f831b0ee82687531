# Sikasso-PUA top targets

TOP_WORK := $(CURDIR)/build/pua_top
# The top takes the slice's final database, after its timing ECO
SLICE_FINAL_VARIANT ?= eco
export TOP_SLICE_VIEWS ?= $(CURDIR)/build/pua_slice/results/ihp-sg13g2/pua_slice/$(SLICE_FINAL_VARIANT)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/pua_top/base
# Repair may size cells across footprints, as at the slice (Makefile)
TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/pua_top/config.mk WORK_HOME=$(TOP_WORK) MATCH_CELL_FOOTPRINT=0
TOP_STAGES := synth floorplan place cts route finish

.PHONY: top-sources top-yosys top-sdc $(addprefix top-,$(TOP_STAGES)) top-timing top-groute top-taps top-ir test-top-ir-fails

# Mirror the sources by content
top-sources:
	@mkdir -p $(TOP_WORK)/inputs
	@rsync -rc --delete rtl constraints flow $(TOP_WORK)/inputs/

# Synthesize the top alone, with the slices as black boxes
top-yosys: top-sources
	@echo "== pua_top: yosys =="
	$(TOP_ORFS) NUM_CORES=4 $(TOP_RESULTS)/1_2_yosys.v

# Read the constraints of every mode on the synthesized netlist
top-sdc: top-yosys
	@for mode in flow func shift; do \
	  echo "== pua_top: constraints, $$mode mode =="; \
	  TOP_MODE=$$mode sta -no_init -threads 4 -exit scripts/top_sdc_check.tcl; \
	done

# The clock tree and routing stages run on 8 threads
TOP_CORES_synth := 4
TOP_CORES_floorplan := 4
TOP_CORES_place := 4
TOP_CORES_cts := 8
TOP_CORES_route := 8
TOP_CORES_finish := 8

$(addprefix top-,$(TOP_STAGES)): top-%: top-sources
	@echo "== pua_top: $* =="
	$(TOP_ORFS) NUM_CORES=$(TOP_CORES_$*) $*

# Report placement timing at the slow corner
top-timing: top-place
	openroad -no_init -threads 4 -exit scripts/top_timing.tcl

# Route the placed top globally to check the lane columns
top-groute: top-place
	openroad -no_init -threads 4 -exit scripts/top_groute.tcl

# Find the supply tap positions with the least drop
# A slice draws about 128 mW when its inputs toggle at a fifth of the clock
# rate, by report_power on its placed database.
TOP_SLICE_MW ?= 128
top-taps: top-place
	TOP_SLICE_MW=$(TOP_SLICE_MW) openroad -no_init -threads 4 -exit scripts/top_taps.tcl

# Static drop of the top's grid at the sign-off taps
# The grid is drawn again by the flow's own scripts on the signed-off top and
# loaded with both levels' sign-off power. The routed top holds its channel
# repeaters, so none is added (TOP_IR_REPEATER_ROWS=all adds one under every
# north lane, for a top placed before its lane stage).
top-ir:
	TOP_IR_SLICE_REPORT=$(SIGNOFF_SLICE_OUT)/report.json TOP_IR_GRID="flow/pua_top/pdn.tcl flow/pua_top/pdn_channel.tcl" TOP_IR_REPEATER_ROWS=0 \
	  openroad -no_init -threads 1 -exit scripts/top_ir.tcl

# The drop check must fail when the top is fed at one tap per rail
test-top-ir-fails:
	@mkdir -p build/top_ir_one_tap
	@echo "== top_ir on tests/cases/top_ir_one_tap.toml, expected to fail =="
	@if TOP_IR_CONFIG=tests/cases/top_ir_one_tap.toml TOP_IR_OUT=build/top_ir_one_tap \
	  TOP_IR_GRID="flow/pua_top/pdn.tcl flow/pua_top/pdn_channel.tcl" TOP_IR_REPEATER_ROWS=all \
	  openroad -no_init -threads 1 -exit scripts/top_ir.tcl > build/top_ir_one_tap/top_ir.log 2>&1; then \
	  echo "test-top-ir-fails: FAIL, one tap per rail passed"; exit 1; fi
	@grep "top_ir: FAIL" build/top_ir_one_tap/top_ir.log
	@echo "test-top-ir-fails: PASS, the drop at one tap per rail was caught"

# Strict antenna check of a GDS
# The kit's deck counts a driver that only a higher metal joins as a diode,
# so it passes most gates behind a slice pin. This copy of the deck counts
# only a diode that the net reaches by the layer being judged. It runs for
# over half an hour on the top. Ratios up to 220 against the limit of 200,
# and 22 against 20 on vias, are allowed.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA_GDS ?= $(TOP_RESULTS)/6_final.gds
STRICT_ANTENNA_CELL ?= pua_top
STRICT_ANTENNA_OUT ?= $(CURDIR)/build/strict_antenna
STRICT_ANTENNA_THREADS ?= 2

.PHONY: strict-antenna strict-antenna-deck test-strict-antenna-fails

strict-antenna-deck:
	@mkdir -p $(STRICT_ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(STRICT_ANTENNA_OUT)/strict.drc
	@grep -q '"d" => diode' $(STRICT_ANTENNA_OUT)/strict.drc

strict-antenna: strict-antenna-deck
	@echo "== strict antenna deck on $(STRICT_ANTENNA_GDS) =="
	@rm -f $(STRICT_ANTENNA_OUT)/antenna.lyrdb
	klayout -b -r $(STRICT_ANTENNA_OUT)/strict.drc -rd input=$(STRICT_ANTENNA_GDS) -rd topcell=$(STRICT_ANTENNA_CELL) \
	  -rd report=$(STRICT_ANTENNA_OUT)/antenna.lyrdb -rd threads=$(STRICT_ANTENNA_THREADS) \
	  > $(STRICT_ANTENNA_OUT)/klayout.log 2>&1
	$(PYTHON_EXE) scripts/antenna_markers.py $(STRICT_ANTENNA_OUT)/antenna.lyrdb | tee $(STRICT_ANTENNA_OUT)/summary.txt

# Show the strict check passing a diode and failing a bare gate
ANTENNA_CASES := $(CURDIR)/build/antenna_cases
STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

test-strict-antenna-fails:
	@mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) tests/cases/antenna_bare_gate.py $(STDCELL_GDS) $(ANTENNA_CASES)/protected.gds --diode
	$(MAKE) --no-print-directory strict-antenna STRICT_ANTENNA_GDS=$(ANTENNA_CASES)/protected.gds \
	  STRICT_ANTENNA_CELL=antenna_case STRICT_ANTENNA_OUT=$(ANTENNA_CASES)/protected
	$(PYTHON_EXE) tests/cases/antenna_bare_gate.py $(STDCELL_GDS) $(ANTENNA_CASES)/bare.gds
	@if $(MAKE) --no-print-directory strict-antenna STRICT_ANTENNA_GDS=$(ANTENNA_CASES)/bare.gds \
	  STRICT_ANTENNA_CELL=antenna_case STRICT_ANTENNA_OUT=$(ANTENNA_CASES)/bare; then \
	  echo "test-strict-antenna-fails: FAIL, the check passed a bare gate"; exit 1; fi
	@grep -q "metal, 2 gates marked, 2 over 220" $(ANTENNA_CASES)/bare/summary.txt
	@echo "test-strict-antenna-fails: PASS, the bare gate was caught and the protected one passed"
