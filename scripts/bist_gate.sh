#!/usr/bin/env bash
# BIST on gate-level netlists

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
slice_netlist=${2:-}
top_netlist=${3:-}

fail() {
  echo "bist_gate ${level:-?}: FAIL ($*)"
  exit 1
}

if [[ $level != slice && $level != top ]] || [[ -z $slice_netlist ]] || [[ $level == top && -z $top_netlist ]]; then
  echo "usage: scripts/bist_gate.sh slice SLICE_NETLIST"
  echo "       scripts/bist_gate.sh top SLICE_NETLIST TOP_NETLIST"
  echo "A netlist may be a Verilog file or an OpenROAD database (.odb)."
  level=${level:-?}
  fail "bad arguments"
fi

# Check the tools and the kit models
for tool in iverilog vvp tclsh timeout stdbuf; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sram_dir=$kit/sg13g2_sram/verilog
kit_files=(
  "$cell_model"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${kit_files[@]}"; do
  [[ -f $file ]] || fail "missing kit model $file"
done

# Find the testbench and the top's RTL
# BIST_GATE_DESIGN and BIST_GATE_ROOT take them from a patched copy instead,
# such as the fix's in build/eco/src.
design=${BIST_GATE_DESIGN:-designs/pua_top.json}
[[ -f $root/$design ]] || fail "no design description $design"
bench_root=$root
if [[ -n ${BIST_GATE_ROOT:-} ]]; then
  bench_root=$(cd "$root" && cd "$BIST_GATE_ROOT" && pwd) || fail "no folder $BIST_GATE_ROOT"
fi
bench=$bench_root/tb/gate/bist_gate_tb.v
[[ -f $bench ]] || fail "no testbench $bench"

# Check the netlists
netlists=("$slice_netlist")
[[ $level == top ]] && netlists+=("$top_netlist")
for path in "${netlists[@]}"; do
  [[ -f $path ]] || fail "no netlist $path"
done

stem=$(basename "${slice_netlist%.*}")
[[ $level == top ]] && stem=$(basename "${top_netlist%.*}")
work_root=${BIST_GATE_WORK:-$root/build/bist_gate}
work=$work_root/$level-$stem
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "bist_gate $level: working in $work"

# Write a netlist from each database
verilog_files=()
for path in "${netlists[@]}"; do
  if [[ $path != *.odb ]]; then
    verilog_files+=("$(cd "$(dirname "$path")" && pwd)/$(basename "$path")")
    continue
  fi
  command -v openroad >/dev/null || fail "openroad is not installed"
  verilog=$work/$(basename "${path%.odb}").v
  echo "read_db $(cd "$(dirname "$path")" && pwd)/$(basename "$path")" > "$work/write_netlist.tcl"
  echo "write_verilog $verilog" >> "$work/write_netlist.tcl"
  echo "bist_gate $level: writing the netlist of $path"
  openroad -no_init -exit -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist of $path, see $work/write_netlist.log"
  verilog_files+=("$verilog")
done

# Take the top's RTL without the modules that the netlist replaces
rtl_files=()
if [[ $level == slice ]]; then
  mapfile -t design_files < <(sed -n 's/^ *"\([^"]*rtl\/[^"]*\.v\)",\{0,1\}$/\1/p' "$root/$design")
  (( ${#design_files[@]} > 0 )) || fail "no RTL files in $design"
  netlist_modules=$(sed -n 's/^ *module *\\\{0,1\}\([^ (]*\).*/\1/p' "${verilog_files[0]}")
  grep -qx pua_slice <<< "$netlist_modules" || fail "no module pua_slice in ${verilog_files[0]}"
  for file in "${design_files[@]}"; do
    module=$(sed -n 's/^module *\([A-Za-z0-9_]*\).*/\1/p' "$root/$file" | head -n 1)
    if grep -qx "$module" <<< "$netlist_modules"; then
      echo "bist_gate $level: $file is replaced by the netlist"
    else
      rtl_files+=("$root/$file")
    fi
  done
  echo "bist_gate $level: top RTL from ${#rtl_files[@]} files, each pua_slice from ${verilog_files[0]}"
  roots="bist_gate_tb.dut.u_slice0 pua_slice bist_gate_tb.dut.u_slice1 pua_slice bist_gate_tb.dut.u_slice2 pua_slice bist_gate_tb.dut.u_slice3 pua_slice"
  targets=15
  run_limit=6000
  time_limit=${BIST_GATE_TIME_LIMIT:-900}
else
  echo "bist_gate $level: pua_top from ${verilog_files[1]}, pua_slice from ${verilog_files[0]}"
  roots="bist_gate_tb.dut pua_top"
  targets=31
  run_limit=16000
  time_limit=${BIST_GATE_TIME_LIMIT:-1800}
fi

# Give every flop its delay and stub the physical cells
tclsh "$root/tb/gate/gate_cells.tcl" "$work" "$cell_model" "$sram_dir" "$roots" "${verilog_files[@]}" \
  || fail "the netlists could not be prepared"
mapfile -t macro_files < "$work/gate_macros.txt"
for file in "${macro_files[@]}"; do
  [[ " ${kit_files[*]} " == *" $file "* ]] || kit_files+=("$file")
done

# Compile
# Icarus rejects the conditional edge paths and timing checks of the cell
# models with a line for each, so those lines are counted and left out.
echo "bist_gate $level: compiling with iverilog -g2012 -gspecify -DFUNCTIONAL"
compile_log=$work/compile.log
ignored="sorry: ifnone with an edge-sensitive path|Timing checks are not supported"
status=0
iverilog -g2012 -gspecify -DFUNCTIONAL -s bist_gate_tb -s gate_delays -o "$work/bist_gate.vvp" \
  -Pbist_gate_tb.TARGETS=$targets -Pbist_gate_tb.RUN_LIMIT=$run_limit \
  "$bench" "$work/gate_delays.v" "$work/gate_stubs.v" \
  "${rtl_files[@]}" "${verilog_files[@]}" "${kit_files[@]}" \
  > "$compile_log" 2>&1 || status=$?
grep -Ev "$ignored" "$compile_log" | head -n 40 || true
(( status == 0 )) || fail "compile error, see $compile_log"
echo "bist_gate $level: compiled, $(grep -Ec "$ignored" "$compile_log" || true) specify lines of the cell models ignored"

# Run against a wall-clock limit
run_log=$work/run.log
echo "bist_gate $level: running vvp, at most $time_limit s"
start=$SECONDS
status=0
timeout "$time_limit" stdbuf -oL vvp -n "$work/bist_gate.vvp" 2>&1 | tee "$run_log" || status=$?
wall=$((SECONDS - start))
echo "bist_gate $level: simulation took $wall s"
(( status != 124 )) || fail "time-out after $time_limit s of wall time"
(( status == 0 )) || fail "vvp stopped with status $status, see $run_log"

# Judge the run
if grep -q "^SDF " "$run_log"; then
  fail "SDF messages, so some flops may lack their delay, see $run_log"
fi
watch=$(grep "^gate_delays:" "$run_log" || true)
[[ -n $watch ]] || fail "no report of the flop delays, see $run_log"
echo "bist_gate $level: ${watch#gate_delays: }"
read -r delayed at_edge < <(sed -n 's/.* \([0-9]*\) of them .* \([0-9]*\) at the clock edge/\1 \2/p' <<< "$watch")
[[ -n ${at_edge:-} ]] || fail "cannot read the delay report '$watch'"
(( at_edge == 0 )) || fail "$at_edge flop outputs changed at their clock edge, so the flop delays did not take"
(( delayed > 0 )) || fail "no watched flop changed after a clock edge, so the flop delays are unproven"
if grep -q "ERROR" "$run_log"; then
  fail "an RTL assertion fired, see $run_log"
fi
verdict=$(grep -m 1 "BIST_GATE FAIL" "$run_log" || true)
[[ -z $verdict ]] || fail "${verdict#*BIST_GATE FAIL }"
grep -qx "BIST_GATE PASS" "$run_log" || fail "no verdict from the testbench, see $run_log"
cycles=$(sed -n 's/.*bist_gate: \([0-9]*\) core cycles simulated/\1/p' "$run_log")
echo "bist_gate $level: $cycles core cycles in $wall s"
echo "bist_gate $level: PASS"
