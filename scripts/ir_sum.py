#!/usr/bin/env python3
"""IR drop of both levels"""
import argparse
import json
import re
import sys
from pathlib import Path

# The drops of the slice and the top add, so their sum at the workload's
# power is held to 1.6% (2% at 1.25 times), shared as 0.8% a level.
LIMIT_PCT = 1.6
SHARE_PCT = 0.8


class Failure(Exception):
    pass


def drops(level, folder):
    """Worst static drop of each rail in percent, from one sign-off run."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Failure(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON ({error})")
    if report.get("early"):
        raise Failure(f"{path} is an early run, not of the final layout")
    check = (report.get("checks") or {}).get("ir")
    if not check:
        raise Failure(f"{path} has no ir check")
    figure = (report.get("figures") or {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Failure(f"{path} has no figure ir_drop_pct (ir check {check.get('status')})")

    # Read each rail's own drop where the run gives one
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"([0-9.eE+-]+) % \(at most", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Failure(f"{path}: {name} has no drop ({item.get('text')})")
        rails[name[len("drop/"):]] = float(value[1])
    if not rails:
        rails = {"all": figure}
    elif abs(max(rails.values()) - figure) > 1e-3 * max(figure, 1e-3):
        raise Failure(f"{path}: ir_drop_pct {figure:g} is not the worst rail's drop ({max(rails.values()):g})")
    print(f"{level}: {path}, " + ", ".join(f"{rail} {value:.4g}%" for rail, value in rails.items()), flush=True)
    return rails


def main():
    parser = argparse.ArgumentParser(description="Sum the slice's and the top's static IR drop per rail")
    parser.add_argument("--slice", required=True, metavar="DIR", help="the slice's sign-off run, e.g. build/signoff/pua_slice")
    parser.add_argument("--top", required=True, metavar="DIR", help="the top's sign-off run, e.g. build/signoff/pua_top")
    arguments = parser.parse_args()
    try:
        lower = drops("slice", arguments.slice)
        upper = drops("top", arguments.top)
        if "all" in lower or "all" in upper:
            lower, upper = {"all": max(lower.values())}, {"all": max(upper.values())}
        if lower.keys() != upper.keys():
            raise Failure(f"the slice's rails {sorted(lower)} differ from the top's {sorted(upper)}")
    except Failure as error:
        print(f"ir_sum: FAIL ({error})")
        return 1

    # Sum each rail and compare
    print(f"\n{'rail':<6} {'slice %':>8} {'top %':>8} {'sum %':>8}   share {SHARE_PCT}% a level, {LIMIT_PCT}% in all")
    for rail in lower:
        total = lower[rail] + upper[rail]
        notes = [f"{level} over its share" for level, value in (("slice", lower[rail]), ("top", upper[rail])) if value > SHARE_PCT]
        print(f"{rail:<6} {lower[rail]:8.4f} {upper[rail]:8.4f} {total:8.4f}   {', '.join(notes) or 'within shares'}")
    worst = max(lower, key=lambda rail: lower[rail] + upper[rail])
    total = lower[worst] + upper[worst]
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"\nir_sum: {verdict} (slice {lower[worst]:.3f}% + top {upper[worst]:.3f}% = {total:.3f}% against {LIMIT_PCT}%) on {worst}")
    return int(verdict == "FAIL")


if __name__ == "__main__":
    sys.exit(main())
