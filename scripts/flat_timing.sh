#!/usr/bin/env bash
# Flat timing in every corner and mode

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${FLAT_TIMING_WORK:-$root/build/flat_timing}
corners=${FLAT_TIMING_CORNERS:-slow fast}
modes=${FLAT_TIMING_MODES:-func shift}
jobs=${FLAT_TIMING_JOBS:-2}
threads=${FLAT_TIMING_THREADS:-4}
limit=${FLAT_TIMING_TIMEOUT:-7200}
script=$root/scripts/flat_timing.tcl

# Check the tool and the inputs that every session needs
if ! command -v sta > /dev/null; then
  echo "flat_timing: FAIL sta is not installed"
  exit 1
fi
for name in TOP_NETLIST SLICE_NETLIST; do
  if [ -z "${!name:-}" ]; then
    echo "flat_timing: FAIL $name is not set"
    exit 1
  fi
done
if [ "$jobs" != 1 ] && [ "$jobs" != 2 ]; then
  echo "flat_timing: FAIL FLAT_TIMING_JOBS must be 1 or 2"
  exit 1
fi
if [ "${FLAT_TIMING_NO_SPEF:-0}" = 1 ]; then
  echo "flat_timing: FLAT_TIMING_NO_SPEF is set, so no session is a sign-off result"
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "flat_timing: logs in $work"

# Give every SPEF the netlists' divider
# A copy with / as divider (scripts/spef_divider.awk) is read instead.
for name in TOP_SPEF_slow TOP_SPEF_fast SLICE_SPEF_slow SLICE_SPEF_fast; do
  spef=${!name:-}
  if [ -z "$spef" ] || [ ! -f "$spef" ]; then
    continue
  fi
  divider=$(grep -m 1 '^\*DIVIDER' "$spef" | awk '{print $2}')
  if [ -n "$divider" ] && [ "$divider" != / ]; then
    copy="$work/$(basename "$(dirname "$(dirname "$spef")")")_$(basename "$spef")"
    echo "flat_timing: $name has divider $divider, reading $copy"
    awk -f "$root/scripts/spef_divider.awk" "$spef" > "$copy" || { echo "flat_timing: FAIL could not convert $spef"; exit 1; }
    export "$name=$copy"
  fi
done

# Run one session
# Each session gets FLAT_TIMING_THREADS threads (4), and at most two
# sessions run side by side, so no more than 8 threads are busy. A session
# that runs past the time limit is stopped and leaves no result line.
run_session() {
  local corner=$1 mode=$2
  local name=${corner}_$mode
  local start=$SECONDS
  FLAT_TIMING_CORNER=$corner FLAT_TIMING_MODE=$mode \
    timeout "$limit" sta -no_init -threads "$threads" -exit "$script" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
  echo $((SECONDS - start)) > "$work/$name.seconds"
  echo "flat_timing: $corner $mode finished in $((SECONDS - start)) s"
}

# Run the sessions, FLAT_TIMING_JOBS at a time
running=0
for corner in $corners; do
  for mode in $modes; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    rm -f "$work/${corner}_$mode.status" "$work/${corner}_$mode.seconds"
    echo "flat_timing: $corner $mode started, log ${corner}_$mode.log"
    run_session "$corner" "$mode" &
    running=$((running + 1))
  done
done
wait

# Summarize every session
failed=0
reasons=()
echo
printf '%-6s %-6s %-7s %10s %12s %10s %12s %7s\n' corner mode result "setup WNS" "setup TNS" "hold WNS" "hold TNS" seconds
for corner in $corners; do
  for mode in $modes; do
    name=${corner}_$mode
    last=$(tail -n 1 "$work/$name.log" 2>/dev/null)
    status=$(cat "$work/$name.status" 2>/dev/null || echo none)
    seconds=$(cat "$work/$name.seconds" 2>/dev/null || echo -)
    pattern="^flat_timing $corner $mode: (PASS|FAIL) setup WNS ([^ ]+) TNS ([^ ]+) hold WNS ([^ ]+) TNS ([^ ]+)$"
    if [[ $last =~ $pattern ]]; then
      result=${BASH_REMATCH[1]}
      values=("${BASH_REMATCH[@]:2:4}")
    else
      result="NONE"
      values=(- - - -)
      reasons+=("$corner $mode: no result line (exit status $status), see $name.log")
    fi
    if [ "$result" != PASS ] || [ "$status" != 0 ]; then
      [ "$result" = PASS ] && result="FAIL"
      failed=1
      while IFS= read -r line; do
        reasons+=("$corner $mode: ${line#flat_timing: FAIL }")
      done < <(grep "^flat_timing: FAIL" "$work/$name.log" 2>/dev/null)
    fi
    printf '%-6s %-6s %-7s %10s %12s %10s %12s %7s\n' "$corner" "$mode" "$result" "${values[@]}" "$seconds"
  done
done
echo

if [ "$failed" = 1 ]; then
  for reason in "${reasons[@]}"; do
    echo "  $reason"
  done
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
