#!/usr/bin/env python3
"""Raised IR drop for the level sum"""
import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a sign-off report with the drop of one rail raised")
parser.add_argument("run", help="a sign-off run folder, e.g. build/signoff/pua_top")
parser.add_argument("copy", help="folder for the altered report.json")
parser.add_argument("--rail", default="VDD")
parser.add_argument("--pct", type=float, default=1.5, help="the raised drop, in percent of the supply")
arguments = parser.parse_args()

# Raise the rail's item and the level's figure
report = json.loads((Path(arguments.run) / "report.json").read_text())
item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{arguments.rail}")
item["text"] = re.sub(r"^[0-9.eE+-]+ %", f"{arguments.pct:.5g} %", item["text"])
worst = max(float(re.match(r"[0-9.eE+-]+", entry["text"])[0])
            for entry in report["checks"]["ir"]["items"] if entry["name"].startswith("drop/"))
report["figures"]["ir_drop_pct"] = worst
report["checks"]["ir"]["figures"]["ir_drop_pct"] = {"value": worst, "recorded": False, "scale": None}

# Write the copy
Path(arguments.copy).mkdir(parents=True, exist_ok=True)
(Path(arguments.copy) / "report.json").write_text(json.dumps(report, indent=1) + "\n")
print(f"{arguments.copy}/report.json: drop/{arguments.rail} raised to {arguments.pct:g}%")
