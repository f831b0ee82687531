#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:-}

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

# Check the tools and the kit models
for tool in iverilog vvp patch; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
models=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_files=(
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${kit_files[@]}"; do
  [[ -f $file ]] || fail "missing kit model $file"
done

# Take the RTL list from the design description
# FOURSTATE_DESIGN and FOURSTATE_ROOT take the RTL and the testbench from a
# patched copy instead, such as the fix's in build/eco/src.
design=${FOURSTATE_DESIGN:-designs/pua_top.json}
[[ -f $root/$design ]] || fail "no design description $design"
mapfile -t rtl_files < <(sed -n 's/^ *"\([^"]*rtl\/[^"]*\.v\)",\{0,1\}$/\1/p' "$root/$design")
(( ${#rtl_files[@]} > 0 )) || fail "no RTL files in $design"
rtl_parent=${rtl_files[0]%%rtl/*}
for file in "${rtl_files[@]}"; do
  [[ $file == "${rtl_parent}rtl/"* ]] || fail "$file is not in the folder ${rtl_parent}rtl of $design"
done
rtl_files=("${rtl_files[@]#"$rtl_parent"}")
bench_root=$root
if [[ -n ${FOURSTATE_ROOT:-} ]]; then
  bench_root=$(cd "$root" && cd "$FOURSTATE_ROOT" && pwd) || fail "no folder $FOURSTATE_ROOT"
fi
bench=$bench_root/tests/fourstate/fourstate_tb.v
[[ -f $bench ]] || fail "no testbench $bench"

# Patch a copy of the RTL for a bad case
work=${FOURSTATE_WORK:-build/scripts/fourstate}
[[ $work == /* ]] || work=$root/$work
source_root=$root${rtl_parent:+/${rtl_parent%/}}
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch $patch_file"
  case_name=$(basename "$patch_file" .patch)
  rtl_root=$source_root
  work=$work/$case_name
  source_root=$work/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$rtl_root/rtl" "$source_root/"
  echo "fourstate: applying $patch_file to a copy of the RTL"
  patch --batch --silent -p1 -d "$source_root" < "$patch_file" || fail "$patch_file does not apply"
fi
mkdir -p "$work"

# Compile the RTL, the kit models and the testbench
# Icarus rejects the conditional edge paths of the cell models with a
# "sorry" line for each, so those lines are counted and left out of the log.
echo "fourstate: compiling ${#rtl_files[@]} RTL files with iverilog -g2012"
compile_log=$work/compile.log
if ! iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$work/fourstate.vvp" \
    "${rtl_files[@]/#/$source_root/}" "${kit_files[@]}" "$bench" \
    > "$compile_log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$compile_log" | head -40
  fail "compile error, see $compile_log"
fi
skipped=$(grep -c "sorry: ifnone with an edge-sensitive path" "$compile_log" || true)
grep -v "sorry: ifnone with an edge-sensitive path" "$compile_log" || true
echo "fourstate: compiled, $skipped conditional specify paths of the cell models ignored"

# Run it
run_log=$work/run.log
echo "fourstate: running vvp"
start=$SECONDS
if ! vvp -n "$work/fourstate.vvp" 2>&1 | tee "$run_log"; then
  fail "vvp stopped with an error, see $run_log"
fi
echo "fourstate: simulation took $((SECONDS - start)) s"

# Judge the run by its verdict and the RTL assertions
if grep -q "^ERROR:" "$run_log"; then
  fail "an RTL assertion fired, see $run_log"
fi
[[ $(tail -n 1 "$run_log") == "FOURSTATE PASS" ]] || fail "the run did not pass, see $run_log"
echo "fourstate: PASS"
