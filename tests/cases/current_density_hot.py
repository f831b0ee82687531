#!/usr/bin/env python3
"""Hot supply segment for the current-density check"""
import argparse
import csv
import json
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a sign-off run with one supply segment or one instance made hot")
parser.add_argument("run", help="a sign-off run folder, e.g. build/signoff/pua_top")
parser.add_argument("copy", help="folder for the altered copy")
parser.add_argument("--what", choices=("current", "power", "corner"), default="current",
                    help="scale one strap segment of the first current file or the largest instance power, "
                    "or name the typical corner as the run's power corner")
parser.add_argument("--factor", type=float, default=100.0)
parser.add_argument("--layer", help="take the segment from this layer instead")
arguments = parser.parse_args()
run, copy = Path(arguments.run), Path(arguments.copy)

# Copy the files that the check reads
if copy.exists():
    shutil.rmtree(copy)
(copy / "ir").mkdir(parents=True)
(copy / "power").mkdir()
shutil.copy(run / "report.json", copy / "report.json")
for path in sorted((run / "ir").glob("*.csv")):
    shutil.copy(path, copy / "ir" / path.name)
if (run / "power" / "instances.tsv").is_file():
    shutil.copy(run / "power" / "instances.tsv", copy / "power" / "instances.tsv")

# Scale the strongest segment on the highest carrying layer of the first net
# Metal1 and Metal4 also hold cell and SRAM pins, which the check does not judge, and straps that are
# sources themselves carry next to nothing, so the layer is the highest with a segment of 1 uA or more.
if arguments.what == "current":
    path = sorted((copy / "ir").glob("*.current.csv"))[0]
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    wires = [number for number in range(1, len(rows)) if rows[number][0] == rows[number][3] and abs(float(rows[number][6])) >= 1e-6
             and rows[number][0] == (arguments.layer or rows[number][0])]
    hot = max(wires, key=lambda number: (metals.index(rows[number][0]) if rows[number][0] in metals else -1,
                                         abs(float(rows[number][6]))))
    rows[hot][6] = f"{float(rows[hot][6]) * arguments.factor:.4e}"
    with open(path, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    print(f"{path} line {hot + 1}: {rows[hot][0]} ({rows[hot][1]}, {rows[hot][2]}) to ({rows[hot][4]}, {rows[hot][5]}) "
          f"now carries {rows[hot][6]} A, {arguments.factor:g} times its own")

# Or name the typical corner in the power check
elif arguments.what == "corner":
    path = copy / "report.json"
    report = json.loads(path.read_text())
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            item["text"] = re.sub(r"corner \S+", "corner typ_1p20V_25C", item["text"])
            print(f"{path}: power check now reads '{item['text']}'")
    path.write_text(json.dumps(report))

# Or scale the largest power of a standard cell, which a single rail feeds
else:
    path = copy / "power" / "instances.tsv"
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    hot = max(range(1, len(rows)), key=lambda number: (rows[number][1].startswith("sg13g2_"), float(rows[number][5])))
    rows[hot][5] = f"{float(rows[hot][5]) * arguments.factor:.6e}"
    path.write_text("\n".join("\t".join(row) for row in rows) + "\n")
    print(f"{path}: {rows[hot][0]} now draws {rows[hot][5]} W, {arguments.factor:g} times its own")
