#!/usr/bin/env python3
"""Layer parasitics for the flow's estimates, fitted to the routed extraction.

Reads the net RC table that ORFS's write_net_rc writes for a routed block
(CORRELATE_DRT_WIRELENGTH=1: each net's extracted resistance and capacitance
with its detailed-routed length per layer and its via count per cut layer),
fits per-layer capacitance and resistance and per-cut resistance by least
squares, and writes set_layer_rc commands for each corner. Each corner's
capacitance is scaled by the C_UNIT that sign-off writes into that corner's
SPEF, read from the sign-off run, so that repair sees the loads that sign-off
times.

  correlate_rc.py NET_RC_CSV OUT_TCL --spef slow=PATH --spef fast=PATH [--source TEXT]
                  [--metals Metal2,...] [--cuts Via1,...] [--target NAME]
"""
import argparse
import re
import sys
from pathlib import Path

import numpy as np

METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
TARGET = "slice-layer-rc"
MIN_LENGTH_UM = 20.0
MIN_NETS = 200


class Failure(Exception):
    pass


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# stack:"):
        raise Failure(f"{path}: no '# stack:' header")
    stack = [word.split("(")[0] for word in lines[0].split()[2:]]
    missing = [name for name in METALS + CUTS if name not in stack]
    if missing:
        raise Failure(f"{path}: the stack lacks {', '.join(missing)}")
    nets = {"signal": [], "clock": []}
    for number, line in enumerate(lines[1:], 2):
        words = [word.strip() for word in line.split(",")]
        try:
            if len(words) != 6 + len(stack) or words[1] not in nets:
                raise ValueError
            values = [float(word) for word in words[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: cannot read '{line[:80]}'")
        layers = dict(zip(stack, values[4:]))
        lengths = [layers[name] for name in METALS]
        if sum(lengths) < MIN_LENGTH_UM:
            continue
        nets[words[1]].append((lengths, [layers[name] for name in CUTS], values[2], values[3]))
    return nets


def c_unit(path):
    text = Path(path).read_text(errors="replace")[:20000]
    found = re.search(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+PF\s*$", text, re.M)
    if not found:
        raise Failure(f"{path}: no '*C_UNIT <value> PF' line in its header")
    return float(found[1])


def fit(rows, kind):
    if len(rows) < MIN_NETS:
        raise Failure(f"only {len(rows)} {kind} nets of at least {MIN_LENGTH_UM} um, {MIN_NETS} needed")
    lengths = np.array([row[0] for row in rows])
    # Every layer must be fitted for signal nets; clock nets only set the
    # mean of the layers that they use enough
    used = [np.count_nonzero(lengths[:, column]) >= MIN_NETS // 4 for column in range(len(METALS))]
    if kind == "signal" and not all(used):
        raise Failure(f"too few {kind} nets route on {', '.join(n for n, u in zip(METALS, used) if not u)} to fit it")
    keep = [row for row in rows if all(u or not length for u, length in zip(used, row[0]))]
    lengths = np.array([[length for u, length in zip(used, row[0]) if u] for row in keep])
    cuts = np.array([row[1] for row in keep])
    ohms = np.array([row[2] for row in keep])
    farads = np.array([row[3] for row in keep])
    capacitance = np.linalg.lstsq(lengths, farads, rcond=None)[0]
    resistance = np.linalg.lstsq(np.hstack([lengths, cuts]), ohms, rcond=None)[0]
    if (capacitance <= 0).any() or (resistance[:lengths.shape[1]] <= 0).any():
        raise Failure(f"the {kind} fit gave a value that is not positive: {capacitance}, {resistance}")
    error = np.median(np.abs(lengths @ capacitance - farads) / farads)
    return capacitance, resistance[:lengths.shape[1]], error, len(keep), resistance[lengths.shape[1]:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("out")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--source", default="", help="what the table was written from, for the header")
    parser.add_argument("--metals", default=",".join(METALS), help="routing layers to fit")
    parser.add_argument("--cuts", default=",".join(CUTS), help="cut layers to fit")
    parser.add_argument("--target", default=TARGET, help="the make target that regenerates the file")
    args = parser.parse_args()
    METALS[:] = args.metals.split(",")
    CUTS[:] = args.cuts.split(",")
    corners = {}
    for item in args.spef:
        corner, _, path = item.partition("=")
        if not path:
            raise Failure(f"--spef {item}: CORNER=PATH expected")
        corners[corner] = c_unit(path)
    if not corners:
        raise Failure("no --spef CORNER=PATH given")
    nets = read_table(args.table)
    signal = fit(nets["signal"], "signal")
    clock = fit(nets["clock"], "clock")
    lines = [
        "# Layer parasitics fitted to the routed extraction",
        "# Generated by scripts/correlate_rc.py; do not edit. Regenerate with",
        f"# 'make {args.target}' from a routed block and its sign-off run.",
        f"# Source: {args.source or args.table}",
        f"# Fit: {signal[3]} signal nets (median capacitance error {signal[2]:.1%}),"
        f" {clock[3]} clock nets ({clock[2]:.1%})",
        "# Units: resistance in kohm per um or per cut, capacitance in pF per um.",
        f"# Layers other than {', '.join(METALS + CUTS)} keep the platform's values.",
        "source $::env(PLATFORM_DIR)/setRC.tcl",
    ]
    for corner, scale in corners.items():
        lines.append(f"# {corner}: capacitance times {scale:g}, the C_UNIT of sign-off's {corner} parasitics")
        for index, name in enumerate(METALS):
            lines.append(f"set_layer_rc -corner {corner} -layer {name} -resistance {signal[1][index] / 1e3:.5e}"
                         f" -capacitance {signal[0][index] * 1e12 * scale:.5e}")
        for index, name in enumerate(CUTS):
            lines.append(f"set_layer_rc -corner {corner} -via {name} -resistance {signal[4][index] / 1e3:.5e}")
        lines.append(f"set_wire_rc -corner {corner} -signal -resistance {np.mean(signal[1]) / 1e3:.5e}"
                     f" -capacitance {np.mean(signal[0]) * 1e12 * scale:.5e}")
        lines.append(f"set_wire_rc -corner {corner} -clock -resistance {np.mean(clock[1]) / 1e3:.5e}"
                     f" -capacitance {np.mean(clock[0]) * 1e12 * scale:.5e}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"correlate_rc: wrote {args.out}")
    print("\n".join(lines[4:5] + [line for line in lines if line.startswith("set_layer_rc -corner")][:8]))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"correlate_rc: FAIL ({failure})", file=sys.stderr)
        sys.exit(1)
