#!/usr/bin/env bash
# Hand-off views against flat timing

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${VIEWS_WORK:-$root/build/handoff_views}
corners=${VIEWS_CORNERS:-slow fast}
modes=${VIEWS_MODES:-func shift}
threads=${VIEWS_THREADS:-4}
limit=${VIEWS_TIMEOUT:-3600}
export FLAT_TIMING_WORK=${FLAT_TIMING_WORK:-$root/build/flat_timing}

if ! command -v openroad > /dev/null; then
  echo "handoff_views: FAIL openroad is not installed"
  exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "handoff_views: logs in $work, flat timing from $FLAT_TIMING_WORK"

# Run one session a corner and mode
for corner in $corners; do
  for mode in $modes; do
    name=${corner}_$mode
    echo "handoff_views: $corner $mode started, log $name.log"
    start=$SECONDS
    VIEWS_CORNER=$corner VIEWS_MODE=$mode \
      timeout "$limit" openroad -no_init -threads "$threads" -exit "$root/scripts/handoff_views.tcl" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
    echo "handoff_views: $corner $mode finished in $((SECONDS - start)) s"
  done
done

# Tabulate the views against flat timing
failed=0
echo
printf '%-6s %-6s %-6s %-7s %9s %9s %9s %9s\n' corner mode check result "views WNS" "views TNS" "flat WNS" "flat TNS"
for corner in $corners; do
  for mode in $modes; do
    name=${corner}_$mode
    last=$(tail -n 1 "$work/$name.log" 2>/dev/null)
    flat=$(tail -n 1 "$FLAT_TIMING_WORK/$name.log" 2>/dev/null)
    status=$(cat "$work/$name.status" 2>/dev/null || echo none)
    pattern="^handoff_views $corner $mode: (PASS|FAIL) setup WNS ([^ ]+) TNS ([^ ]+) hold WNS ([^ ]+) TNS ([^ ]+)$"
    flat_pattern="^flat_timing $corner $mode: [A-Z]+ setup WNS ([^ ]+) TNS ([^ ]+) hold WNS ([^ ]+) TNS ([^ ]+)$"
    views=(- - - -)
    result=NONE
    if [[ $last =~ $pattern ]]; then
      result=${BASH_REMATCH[1]}
      views=("${BASH_REMATCH[@]:2:4}")
    fi
    flats=(- - - -)
    if [[ $flat =~ $flat_pattern ]]; then
      flats=("${BASH_REMATCH[@]:1:4}")
    fi
    if [ "$result" != PASS ] || [ "$status" != 0 ]; then
      failed=1
    fi
    printf '%-6s %-6s %-6s %-7s %9s %9s %9s %9s\n' "$corner" "$mode" setup "$result" "${views[0]}" "${views[1]}" "${flats[0]}" "${flats[1]}"
    printf '%-6s %-6s %-6s %-7s %9s %9s %9s %9s\n' "$corner" "$mode" hold "$result" "${views[2]}" "${views[3]}" "${flats[2]}" "${flats[3]}"
  done
done
echo
printf '%-6s %-6s %-14s %-6s %9s %9s %10s %5s\n' corner mode class check views flat difference ""
for corner in $corners; do
  for mode in $modes; do
    grep "^handoff_views: compare" "$work/${corner}_$mode.log" 2>/dev/null | while read -r _ _ class label _ worst _ _ _ flat_worst _ _ _ difference verdict; do
      printf '%-6s %-6s %-14s %-6s %9s %9s %10s %5s\n' "$corner" "$mode" "$class" "$label" "$worst" "$flat_worst" "$difference" "$verdict"
    done
  done
done
echo

if [ "$failed" = 1 ]; then
  for corner in $corners; do
    for mode in $modes; do
      grep "^handoff_views: FAIL" "$work/${corner}_$mode.log" 2>/dev/null | sed "s/^handoff_views: FAIL /  $corner $mode: /"
      [ -s "$work/${corner}_$mode.log" ] || echo "  $corner $mode: no log"
    done
  done
  echo "handoff_views: FAIL"
  exit 1
fi
echo "handoff_views: PASS"
