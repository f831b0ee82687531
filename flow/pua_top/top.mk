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
# The grid is drawn again by the flow's own scripts on the signed-off top,
# loaded with both levels' sign-off power and a repeater under every north
# lane in the channel between the slice rows.
top-ir:
	TOP_IR_GRID="flow/pua_top/pdn.tcl flow/pua_top/pdn_channel.tcl" TOP_IR_REPEATER_ROWS=all \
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
