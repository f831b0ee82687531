#!/usr/bin/env python3
"""Supply current density"""
import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

# Pin the solver's threads before numpy loads its libraries
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "4"

import numpy as np  # noqa: E402

# The kit states DCCURRENTDENSITY in mA per um of width on routing layers and
# in mA per via on cut layers (process specification, Maximum Current
# Densities), although LEF syntax reads the cut figure per square micron.
LOAD_SCALE = 1.25
DERATE = 0.5
BIN = 20000

DUMP = r"""
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set out [open $::env(DENSITY_TABLE) w]
proc rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc line {args} { puts $::out [join $args \t] }
line block [$block getDbUnitsPerMicron] {*}[rect [$block getDieArea]]

# Write the supply wires, vias and pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  line net $name [$net getSigType] [llength [$net getITerms]]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        line wire $name [[$box getTechLayer] getName] {*}[rect $box]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      set cuts 0
      set metals {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut [$layer getName]
        } else {
          lappend metals [list [$layer getRoutingLevel] [$layer getName] \
            [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
        }
      }
      set metals [lsort -integer -index 0 $metals]
      line via $name $cut $cuts $x $y {*}[rect $box] {*}[lrange [lindex $metals 0] 1 end] {*}[lrange [lindex $metals end] 1 end]
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { line wire $name [[$box getTechLayer] getName] {*}[rect $box] }
    }
  }
}

# Write the instances and their supply nets
if {$::env(DENSITY_INSTANCES)} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set supplies {}
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net ne "NULL"} { lappend supplies "[$mterm getName]=[$net getName]" }
    }
    line instance [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] [$inst getOrient] \
      [$inst isPlaced] {*}[rect [$inst getBBox]] {*}$supplies
  }
}
close $out
puts "DUMPED"
"""


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def file_name(net):
    return re.sub(r"[^\w.!-]", "_", net)


# Technology LEF

class Technology:
    def __init__(self, path):
        if not path.is_file():
            raise Failure(f"no technology LEF at {path}")
        text = re.sub(r"#[^\n]*", "", path.read_text())
        units = re.search(r"^\s*UNITS\s*$(.*?)^\s*END\s+UNITS", text, re.M | re.S)
        if units and re.search(r"\bCURRENT\b", units[1]) and not re.search(r"\bCURRENT\s+MILLIAMPS\b", units[1]):
            raise Failure(f"{path} gives currents in a unit other than mA")
        self.order, self.kind, self.limit, self.ohms = [], {}, {}, {}
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
            if not kind or kind[1] not in ("ROUTING", "CUT"):
                continue
            self.order.append(name)
            self.kind[name] = kind[1]
            for line in re.findall(r"^\s*DCCURRENTDENSITY\b.*$", body, re.M):
                value = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*", line)
                if not value:
                    raise Failure(f"{path}: cannot read '{line.strip()}' on {name}")
                self.limit[name] = float(value[1])
            ohms = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;", body, re.M)
            if ohms:
                self.ohms[name] = float(ohms[1])
        self.routing = [name for name in self.order if self.kind[name] == "ROUTING"]
        if not self.routing:
            raise Failure(f"{path} has no routing layer")

    def cut_between(self, lower, upper):
        """The cut layer that joins two routing layers, or None if they are not neighbours."""
        if lower not in self.kind or upper not in self.kind:
            return None
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        between = self.order[low + 1:high]
        if len(between) == 1 and self.kind[between[0]] == "CUT":
            return between[0]
        return None

    def bound(self, layer):
        """Half of the LEF's average DC limit, in mA per um or per cut."""
        if layer not in self.limit:
            raise Failure(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")
        return DERATE * self.limit[layer]


# Layout geometry from the routed database

class Index:
    """Rectangles of one layer, binned for point queries."""

    def __init__(self):
        self.boxes = []
        self.bins = defaultdict(list)

    def add(self, box, data=None):
        number = len(self.boxes)
        self.boxes.append((box, data))
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            for row in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[column, row].append(number)
        return number

    def at(self, x, y):
        found = []
        for number in self.bins.get((x // BIN, y // BIN), ()):
            box = self.boxes[number][0]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append(number)
        return found


class Layout:
    def __init__(self, odb, table, instances=False):
        if not odb.is_file():
            raise Failure(f"no routed database at {odb}")
        table.parent.mkdir(parents=True, exist_ok=True)
        say(f"reading the supply grid of {odb}")
        environment = os.environ | {"DENSITY_ODB": str(odb), "DENSITY_TABLE": str(table),
                                    "DENSITY_INSTANCES": "1" if instances else "0"}
        script = table.with_suffix(".tcl")
        script.write_text(DUMP)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                             env=environment, capture_output=True, text=True)
        table.with_suffix(".log").write_text(run.stdout + run.stderr)
        if run.returncode or "DUMPED" not in run.stdout:
            raise Failure(f"openroad could not read {odb}; see {table.with_suffix('.log')}")
        self.nets, self.wires, self.vias, self.instances = {}, defaultdict(list), defaultdict(list), []
        with open(table) as stream:
            for number, line in enumerate(stream, 1):
                words = line.rstrip("\n").split("\t")
                try:
                    self._take(words)
                except (ValueError, IndexError):
                    raise Failure(f"{table} line {number}: cannot read '{line.strip()}'")
        if not self.nets:
            raise Failure(f"{odb} has no supply net")

    def _take(self, words):
        kind = words[0]
        if kind == "block":
            self.units = int(words[1])
            self.die = tuple(map(int, words[2:6]))
        elif kind == "net":
            self.nets[words[1]] = (words[2], int(words[3]))
        elif kind == "wire":
            self.wires[words[1], words[2]].append(tuple(map(int, words[3:7])))
        elif kind == "via":
            self.vias[words[1], words[2]].append({
                "cuts": int(words[3]), "x": int(words[4]), "y": int(words[5]), "box": tuple(map(int, words[6:10])),
                "bottom": (words[10], tuple(map(int, words[11:15]))), "top": (words[15], tuple(map(int, words[16:20])))})
        elif kind == "instance":
            self.instances.append({"name": words[1], "master": words[2], "type": words[3], "orient": words[4],
                                   "placed": words[5] == "1", "box": tuple(map(int, words[6:10])),
                                   "supplies": dict(word.split("=", 1) for word in words[10:])})
        else:
            raise ValueError(kind)


# Per-level check of the sign-off current files

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"no {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON ({error})")


def database_of(name, folder, report, given):
    """The routed database that the sign-off run read, held to the hash that the run recorded."""
    inputs = report.get("inputs") or {}
    odbs = [path for path in inputs if path.endswith(".odb")]
    if given:
        odb = Path(given)
    elif len(odbs) == 1:
        odb = Path(odbs[0])
    else:
        raise Failure(f"{folder}/report.json names {len(odbs)} databases; give --odb {name}=PATH")
    recorded = inputs.get(str(odb)) or next((digest for path, digest in inputs.items()
                                            if odb.is_file() and Path(path).resolve() == odb.resolve()), None)
    if odb.is_file() and recorded:
        digest = hashlib.sha256(odb.read_bytes()).hexdigest()
        if digest != recorded:
            raise Failure(f"{odb} changed after the sign-off run in {folder}")
    elif odb.is_file():
        say(f"note: {folder}/report.json holds no hash of {odb}, so the database is taken as the run's")
    return odb


class Verdict:
    """The worst element and the count over the limit, for one net of one level."""

    def __init__(self, level, net):
        self.level, self.net = level, net
        self.checked = self.over = 0
        self.worst = None
        self.loose = 0
        self.loose_ma = 0.0

    def judge(self, layer, where, size, unit, milliamps, density, bound):
        ratio = density / bound
        self.checked += 1
        self.over += ratio > 1
        if self.worst is None or ratio > self.worst["ratio"]:
            self.worst = {"layer": layer, "where": where, "size": size, "unit": unit, "ma": milliamps,
                          "density": density, "bound": bound, "ratio": ratio}

    def row(self):
        worst = self.worst
        size = f"{worst['size']:.2f} um" if worst["unit"] == "um" else f"{worst['size']:d} cuts"
        return (f"{self.level:<10} {self.net:<5} {worst['layer']:<10} ({worst['where'][0]:9.2f}, {worst['where'][1]:9.2f})  "
                f"{size:>10} {worst['ma']:9.3f} {worst['density']:9.3f} {worst['bound']:6.2f} {worst['unit'] if worst['unit'] == 'um' else 'cut':>4} "
                f"{worst['ratio']:6.3f} {self.checked:9d} {self.over:6d}")

    def place(self):
        worst = self.worst
        return f"{self.level} {self.net} {worst['layer']} at ({worst['where'][0]:.2f}, {worst['where'][1]:.2f})"


HEADER = ("level      net   layer      location (um)             width  I*1.25 mA   density  limit (/unit)  ratio  "
          "  checked   over")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]


def check_level(name, folder, layout, technology):
    units = layout.units
    loaded = [net for net, (_, terms) in layout.nets.items() if terms]
    if not loaded:
        raise Failure(f"no supply net of {name} feeds an instance")
    verdicts = []
    for net in loaded:
        path = folder / "ir" / f"{file_name(net)}.current.csv"
        if not path.is_file():
            raise Failure(f"no current file {path} for the supply net {net}")
        say(f"checking {name} {net} from {path}")
        wires = defaultdict(Index)
        for (owner, layer), boxes in layout.wires.items():
            if owner == net:
                for box in boxes:
                    wires[layer].add(box, "wire")
        vias = defaultdict(Index)
        for (owner, cut), placed in layout.vias.items():
            if owner != net:
                continue
            for via in placed:
                vias[cut].add(via["box"], via)
                for layer, box in (via["bottom"], via["top"]):
                    wires[layer].add(box, "pad")
        verdict = Verdict(name, net)
        through = defaultdict(list)
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != COLUMNS:
                raise Failure(f"{path}: the columns are {header}, and {COLUMNS} are needed")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != 7:
                        raise ValueError
                    lower, upper = row[0], row[3]
                    ends = [(round(float(row[1]) * units), round(float(row[2]) * units)),
                            (round(float(row[4]) * units), round(float(row[5]) * units))]
                    amps = float(row[6])
                    if not math.isfinite(amps):
                        raise ValueError
                except ValueError:
                    raise Failure(f"{path} line {number}: cannot read '{','.join(row)}'")
                milliamps = abs(amps) * 1e3 * LOAD_SCALE
                if lower == upper:
                    if lower not in technology.kind:
                        raise Failure(f"{path} line {number}: {lower} is no layer of the technology LEF")
                    width = wire_width(wires[lower], ends)
                    if width is None:
                        verdict.loose += 1
                        verdict.loose_ma = max(verdict.loose_ma, milliamps)
                        continue
                    width /= units
                    middle = ((ends[0][0] + ends[1][0]) / 2 / units, (ends[0][1] + ends[1][1]) / 2 / units)
                    verdict.judge(lower, middle, width, "um", milliamps, milliamps / width, technology.bound(lower))
                    continue
                cut = technology.cut_between(lower, upper)
                if cut is None:
                    raise Failure(f"{path} line {number}: {lower} and {upper} are not joined by one cut layer")
                via = nearest_via(vias[cut], ends)
                if via is None:
                    raise Failure(f"{path} line {number}: no {cut} via of {net} lies at this segment")
                through[cut, via].append(milliamps)
        # A via array that the solver splits into several segments shares its
        # cuts among them, so the busiest segment is judged on its share
        for (cut, number), currents in through.items():
            via = vias[cut].boxes[number][1]
            share = via["cuts"] / len(currents)
            verdict.judge(cut, (via["x"] / units, via["y"] / units), via["cuts"], "cut", sum(currents),
                          max(currents) / share, technology.bound(cut))
        if not verdict.checked:
            raise Failure(f"{path} gave no grid segment of {net}")
        say(f"  {verdict.checked} grid segments and vias checked, worst ratio {verdict.worst['ratio']:.3f}")
        if verdict.loose:
            say(f"  {verdict.loose} segments lie on cell or macro pins, not on the grid, and are not judged "
                f"(largest current {verdict.loose_ma:.3f} mA at 1.25 times)")
        verdicts.append(verdict)
    return verdicts


def wire_width(index, ends):
    """Width of the grid shape that carries a segment, None if an end lies off the grid."""
    holding = [set(index.at(*end)) for end in ends]
    if not holding[0] or not holding[1]:
        return None
    across = abs(ends[0][0] - ends[1][0]) < abs(ends[0][1] - ends[1][1])

    def width(number):
        box = index.boxes[number][0]
        return box[2] - box[0] if across else box[3] - box[1]

    both = holding[0] & holding[1]
    if both:
        return max(width(number) for number in both)
    return min(max(width(number) for number in found) for found in holding)


def nearest_via(index, ends):
    """The via nearest to the segment. The solver moves a via's ends onto the nearest nodes of its two layers and
    splits a large array into several segments, so the ends can lie off the via, and several segments can land on
    the same via."""
    near = set()
    for x, y in ends:
        for column in (-1, 0, 1):
            for row in (-1, 0, 1):
                near.update(index.bins.get((x // BIN + column, y // BIN + row), ()))
    best = None
    for number in near:
        distance = box_to_segment(index.boxes[number][0], *ends)
        if best is None or distance < best[0]:
            best = (distance, number)
    return None if best is None or best[0] > BIN else best[1]


def box_to_segment(box, start, end):
    """Distance from a segment to a rectangle, 0 where they touch. A long via array can lie far from its centre."""
    if crosses_box(box, start, end):
        return 0.0
    corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
    return min([to_box(box, start), to_box(box, end)] + [to_segment(corner, start, end) for corner in corners])


def to_box(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def crosses_box(box, start, end):
    """Whether the segment meets the rectangle (Liang-Barsky clipping)."""
    low, high = 0.0, 1.0
    for origin, step, lower, upper in ((start[0], end[0] - start[0], box[0], box[2]),
                                       (start[1], end[1] - start[1], box[1], box[3])):
        if step == 0:
            if origin < lower or origin > upper:
                return False
            continue
        first, second = (lower - origin) / step, (upper - origin) / step
        low, high = max(low, min(first, second)), min(high, max(first, second))
        if low > high:
            return False
    return True


def to_segment(point, start, end):
    dx, dy = end[0] - start[0], end[1] - start[1]
    length = dx * dx + dy * dy
    share = 0.0 if not length else max(0.0, min(1.0, ((point[0] - start[0]) * dx + (point[1] - start[1]) * dy) / length))
    return math.dist(point, (start[0] + share * dx, start[1] + share * dy))


# Merged grid of the top and its slices

def read_power(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"no instance power {path}")
    watts = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise Failure(f"{path}: the columns are {header}, and instance and total_w are needed")
        column = header.index("total_w")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            try:
                watts[words[0]] = float(words[column])
            except (ValueError, IndexError):
                raise Failure(f"{path} line {number}: cannot read '{line.strip()}'")
    if not watts:
        raise Failure(f"{path} lists no instance")
    return watts


def placement(instance, inner_die):
    """Map a point of a partition's own layout onto the top."""
    box, orient = instance["box"], instance["orient"]
    width, height = inner_die[2] - inner_die[0], inner_die[3] - inner_die[1]
    if orient in ("R0", "MX", "MY", "R180"):
        if (box[2] - box[0], box[3] - box[1]) != (width, height):
            raise Failure(f"{instance['name']} is {box[2] - box[0]} by {box[3] - box[1]} and its layout's die "
                          f"{width} by {height}")
    else:
        raise Failure(f"{instance['name']} stands {orient}, which the merged grid does not handle")
    flip_x, flip_y = orient in ("MY", "R180"), orient in ("MX", "R180")

    def point(x, y):
        x, y = x - inner_die[0], y - inner_die[1]
        return (box[2] - x if flip_x else box[0] + x, box[3] - y if flip_y else box[1] + y)

    def rect(corners):
        (x0, y0), (x1, y1) = point(*corners[:2]), point(*corners[2:])
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    return point, rect


class Grid:
    """One supply net of the whole block as a resistor network."""

    def __init__(self, net, technology, units):
        self.net, self.technology, self.units = net, technology, units
        self.level = {name: number for number, name in enumerate(technology.order)}
        self.shapes = defaultdict(Index)
        self.vias = []
        self.loads = defaultdict(float)
        self.sources = []
        self.nodes = {}
        self.via_ends = None

    def add_shape(self, layer, box, origin):
        self.shapes[layer].add(box, origin)

    def add_via(self, cut, via, x, y, origin):
        self.vias.append((cut, via["bottom"][0], via["top"][0], x, y, via["cuts"], origin))

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes)
        return self.nodes[key]

    def build(self):
        """Nodes at every via end, load, source and overlap, and the wire segments between them along each shape."""
        # Find the shapes that touch
        touching = defaultdict(set)
        for layer, index in self.shapes.items():
            for numbers in index.bins.values():
                for first in numbers:
                    one = index.boxes[first][0]
                    for second in numbers:
                        two = index.boxes[second][0]
                        if second > first and one[0] <= two[2] and two[0] <= one[2] and one[1] <= two[3] and two[1] <= one[3]:
                            touching[layer].add((first, second))

        # Drop shapes that lie inside others
        # A pin repeats its strap, and two copies would conduct as two wires in parallel.
        self.hidden = defaultdict(set)
        for layer, found in touching.items():
            boxes = self.shapes[layer].boxes
            for first, second in sorted(found):
                if inside(boxes[second][0], boxes[first][0]):
                    self.hidden[layer].add(second)
                elif inside(boxes[first][0], boxes[second][0]):
                    self.hidden[layer].add(first)

        # Tie the others where they overlap
        for layer, found in touching.items():
            boxes = self.shapes[layer].boxes
            for first, second in found:
                if first in self.hidden[layer] or second in self.hidden[layer]:
                    continue
                one, two = boxes[first][0], boxes[second][0]
                self.node(layer, (max(one[0], two[0]) + min(one[2], two[2])) // 2,
                          (max(one[1], two[1]) + min(one[3], two[3])) // 2)

        # Join the layers at every via
        for cut, bottom, top, x, y, cuts, origin in self.vias:
            self.node(bottom, x, y)
            self.node(top, x, y)
        members = defaultdict(list)
        for (layer, x, y), number in self.nodes.items():
            for shape in self.shapes[layer].at(x, y):
                if shape not in self.hidden[layer]:
                    members[layer, shape].append((x, y, number))
        start, end, ohms = [], [], []
        self.wires = []
        for (layer, shape), found in members.items():
            box, origin = self.shapes[layer].boxes[shape]
            along = 0 if box[2] - box[0] >= box[3] - box[1] else 1
            width = (box[3] - box[1]) if along == 0 else (box[2] - box[0])
            found.sort(key=lambda member: member[along])
            for one, two in zip(found, found[1:]):
                length = max(abs(two[along] - one[along]), 1)
                start.append(one[2])
                end.append(two[2])
                ohms.append(self.technology.ohms[layer] * length / width)
                self.wires.append((layer, width / self.units, ((one[0] + two[0]) / 2 / self.units,
                                                             (one[1] + two[1]) / 2 / self.units), origin))
        for cut, bottom, top, x, y, cuts, origin in self.vias:
            start.append(self.nodes[bottom, x, y])
            end.append(self.nodes[top, x, y])
            ohms.append(self.technology.ohms[cut] / cuts)
        self.start, self.end = np.array(start, dtype=np.int64), np.array(end, dtype=np.int64)
        self.ohms = np.array(ohms)

    def load(self, cell, box, amps):
        """Draw a cell's current from its rails, or a macro's from the lowest vias over it. False if none is found."""
        if cell["type"].startswith("CORE"):
            rails = self.shapes[self.technology.routing[0]]
            middle = (box[0] + box[2]) // 2
            found = {number for edge in (box[1], box[3]) for number in rails.at(middle, edge)}
            targets = [(self.technology.routing[0], middle, (rails.boxes[number][0][1] + rails.boxes[number][0][3]) // 2)
                       for number in found]
        else:
            if self.via_ends is None:
                self.via_ends = defaultdict(list)
                for _, bottom, _, x, y, _, _ in self.vias:
                    self.via_ends[x // BIN, y // BIN].append((self.level[bottom], bottom, x, y))
            inside = [end for column in range(box[0] // BIN, box[2] // BIN + 1) for row in range(box[1] // BIN, box[3] // BIN + 1)
                      for end in self.via_ends.get((column, row), ()) if box[0] <= end[2] <= box[2] and box[1] <= end[3] <= box[3]]
            lowest = min((end[0] for end in inside), default=None)
            targets = [end[1:] for end in inside if end[0] == lowest]
        for layer, x, y in targets:
            self.loads[self.node(layer, x, y)] += amps / len(targets)
        return bool(targets)

    def solve(self):
        """Drop at every node, by conjugate gradients with a diagonal preconditioner."""
        count = len(self.nodes)
        load = np.zeros(count)
        for number, amps in self.loads.items():
            load[number] += amps
        fixed = np.zeros(count, dtype=bool)
        fixed[self.sources] = True
        parent = list(range(count))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for one, two in zip(self.start.tolist(), self.end.tolist()):
            one, two = root(one), root(two)
            if one != two:
                parent[one] = two
        roots = np.array([root(node) for node in range(count)])
        fed = np.isin(roots, np.unique(roots[fixed]))
        if (load[~fed] > 0).any():
            lost = np.flatnonzero(~fed & (load > 0))
            where = next(key for key, number in self.nodes.items() if number == lost[0])
            raise Failure(f"{self.net}: {len(lost)} loads ({1e3 * load[lost].sum():.3g} mA) reach no source, the first at "
                          f"{where[0]} ({where[1] / self.units:.2f}, {where[2] / self.units:.2f})")
        free = fed & ~fixed
        number = np.full(count, -1)
        number[free] = np.arange(free.sum())
        conductance = 1.0 / self.ohms
        diagonal = (np.bincount(self.start, conductance, count) + np.bincount(self.end, conductance, count))[free]
        both = free[self.start] & free[self.end]
        one, two, linked = number[self.start[both]], number[self.end[both]], conductance[both]
        size = len(diagonal)

        def product(vector):
            return diagonal * vector - np.bincount(one, linked * vector[two], size) - np.bincount(two, linked * vector[one], size)

        right = load[free]
        drop = np.zeros(size)
        residual = right.copy()
        scaled = residual / diagonal
        direction = scaled.copy()
        product_old = residual @ scaled
        target = 1e-12 * np.linalg.norm(right)
        for step in range(1, 200001):
            moved = product(direction)
            alpha = product_old / (direction @ moved)
            drop += alpha * direction
            residual -= alpha * moved
            if np.linalg.norm(residual) <= target:
                break
            scaled = residual / diagonal
            product_new = residual @ scaled
            direction = scaled + (product_new / product_old) * direction
            product_old = product_new
        else:
            raise Failure(f"{self.net}: the grid solution did not converge")
        self.drop = np.zeros(count)
        self.drop[free] = drop
        self.steps = step
        self.amps = (self.drop[self.start] - self.drop[self.end]) / self.ohms
        loaded = np.flatnonzero(load > 0)
        self.worst_drop = self.drop[loaded].max() if len(loaded) else 0.0
        self.total = load.sum()


class Part:
    """One level's layout where it stands in the top, with its supply nets named as the top names them."""

    def __init__(self, name, level, layout, host=None):
        self.name, self.level, self.layout = name, level, layout
        if host is None:
            self.point, self.rect = (lambda x, y: (x, y)), (lambda box: box)
            self.outer = {net: net for net in layout.nets}
        else:
            self.point, self.rect = placement(host, layout.die)
            self.outer = {net: host["supplies"].get(net) for net in layout.nets}


def power_setting(path, key):
    """A key of [power] in a sign-off configuration or the files that it includes, which add up."""
    if not path.is_file():
        raise Failure(f"no sign-off configuration {path}")
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    found = None
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if not Path(name).is_file():
            raise Failure(f"{path} includes {name}, which does not exist")
        value = power_setting(Path(name), key)
        if isinstance(value, dict):
            found = (found or {}) | value
        elif value is not None:
            found = value
    value = data.get("power", {}).get(key)
    if isinstance(value, dict):
        return (found or {}) | value
    return found if value is None else value


def corner_volts(corner):
    """The supply of a corner that is named as the kit's Liberty files end, such as fast_1p32V_m40C."""
    match = re.search(r"_(\d+)p(\d+)V_", corner or "")
    if not match:
        raise Failure(f"the power corner '{corner}' gives no supply voltage")
    return float(f"{match[1]}.{match[2]}")


def power_corner(folder, report):
    """The corner at which a sign-off run took its power, from its power check."""
    items = ((report.get("checks") or {}).get("power") or {}).get("items") or []
    for item in items:
        found = re.search(r"\bcorner (\S+)", item.get("text", "")) if item.get("name") == "total" else None
        if found:
            return found[1].rstrip(",")
    raise Failure(f"{folder}/report.json names no power corner in its power check")


def merged_grid(levels, layouts, technology, work, configs, volts):
    """Join the top and every copy of its partitions into one grid per rail, and judge every segment of it."""
    powers = {name: read_power(folder) for name, folder in levels.items()}

    # Find the top and place its partitions
    tops = [name for name, layout in layouts.items() if any(instance["master"] in layouts for instance in layout.instances)]
    if len(layouts) > 1 and len(tops) != 1:
        raise Failure(f"{len(tops)} of the levels hold partitions, and exactly one top is needed")
    top = tops[0] if tops else next(iter(layouts))
    units = layouts[top].units
    if any(layout.units != units for layout in layouts.values()):
        raise Failure("the levels' databases have different units")
    parts = [Part(top, top, layouts[top])]
    for instance in layouts[top].instances:
        if instance["master"] in layouts:
            parts.append(Part(instance["name"], instance["master"], layouts[instance["master"]], instance))
    if missing := set(levels) - {part.level for part in parts}:
        raise Failure(f"the top {top} holds no instance of {', '.join(sorted(missing))}")
    say(f"merged grid: {top} with {len(parts) - 1} partitions ({', '.join(part.name for part in parts[1:])})")

    # Read the top's sources
    config = configs.get(top, Path(f"signoff/{top}.toml"))
    sources = power_setting(config, "sources") or {}
    say(f"merged grid: sources from [power] of {config} and the files it includes")

    results = []
    for net, (_, terms) in layouts[top].nets.items():
        if not terms:
            continue
        started = time.monotonic()
        grid = Grid(net, technology, units)

        # Gather the wires and vias of every part
        for part in parts:
            for inner, outer in part.outer.items():
                if outer != net:
                    continue
                for (owner, layer), boxes in part.layout.wires.items():
                    if owner == inner:
                        for box in boxes:
                            grid.add_shape(layer, part.rect(box), part.name)
                for (owner, cut), vias in part.layout.vias.items():
                    if owner == inner:
                        for via in vias:
                            grid.add_via(cut, via, *part.point(via["x"], via["y"]), part.name)

        # Feed the net at its sources
        points = sources.get(net)
        if not points:
            raise Failure(f"{config} gives no [power] sources for {net}")
        for layer, x, y in points:
            x, y = round(x * units), round(y * units)
            if not grid.shapes[layer].at(x, y):
                raise Failure(f"the source {layer} ({x / units:g}, {y / units:g}) of {net} lies on no wire of {net}")
            grid.sources.append(grid.node(layer, x, y))

        # Load it with every instance's current
        loose, cut_off = [], []
        for part in parts:
            watts = powers[part.level]
            for cell in part.layout.instances:
                if cell["master"] in layouts:
                    continue
                shown = cell["name"] if part.name == top else f"{part.name}/{cell['name']}"
                power = watts.get(cell["name"])
                if power is None:
                    raise Failure(f"{part.level}: no power for {cell['name']} in its instances.tsv")
                nets = {part.outer.get(inner) for inner in cell["supplies"].values()}
                if power > 0 and not nets - {None}:
                    cut_off.append(shown)
                if net in nets and power > 0 and not grid.load(cell, part.rect(cell["box"]), power / volts):
                    loose.append(shown)
        if cut_off:
            raise Failure(f"{len(cut_off)} instances draw power but have no supply net, such as {', '.join(cut_off[:3])}")
        if loose:
            raise Failure(f"{net}: {len(loose)} instances touch no rail or via of {net}, such as {', '.join(loose[:3])}")

        # Solve and judge
        say(f"merged grid {net}: {len(grid.vias)} vias, {sum(len(index.boxes) for index in grid.shapes.values())} shapes")
        grid.build()
        say(f"merged grid {net}: {len(grid.nodes)} nodes, {len(grid.ohms)} resistors, solving")
        grid.solve()
        say(f"merged grid {net}: {grid.total * 1e3:.4g} mA, worst drop {grid.worst_drop * 1e3:.4g} mV "
            f"({100 * grid.worst_drop / volts:.4g}% of {volts:g} V), {grid.steps} steps, {time.monotonic() - started:.0f} s")

        # Report the current that each tap feeds
        outflow = np.bincount(grid.end, grid.amps, len(grid.nodes)) - np.bincount(grid.start, grid.amps, len(grid.nodes))
        for (layer, x, y), node in zip(points, grid.sources):
            say(f"merged grid {net}: tap {layer} ({x:g}, {y:g}) feeds {outflow[node] * 1e3:.2f} mA, "
                f"{LOAD_SCALE * outflow[node] * 1e3:.2f} mA at {LOAD_SCALE:g} times")
        results.append(judge_grid(grid, technology))
        (work / "merged").mkdir(parents=True, exist_ok=True)
        write_segments(grid, work / "merged" / f"{file_name(net)}.segments.csv")
    return results


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def judge_grid(grid, technology):
    verdicts = {"all": Verdict("merged", grid.net)}
    amps = np.abs(grid.amps) * 1e3 * LOAD_SCALE
    for number, (layer, width, middle, origin) in enumerate(grid.wires):
        for key in ("all", origin):
            verdicts.setdefault(key, Verdict(f"({origin})", grid.net)).judge(
                layer, middle, width, "um", amps[number], amps[number] / width, technology.bound(layer))
    first = len(grid.wires)
    for number, (cut, _, _, x, y, cuts, origin) in enumerate(grid.vias, first):
        for key in ("all", origin):
            verdicts.setdefault(key, Verdict(f"({origin})", grid.net)).judge(
                cut, (x / grid.units, y / grid.units), cuts, "cut", amps[number], amps[number] / cuts, technology.bound(cut))
    return verdicts


def write_segments(grid, path):
    amps = np.abs(grid.amps)
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["kind", "layer", "x_um", "y_um", "width_um_or_cuts", "current_a", "origin"])
        for number, (layer, width, middle, origin) in enumerate(grid.wires):
            table.writerow(["wire", layer, f"{middle[0]:.3f}", f"{middle[1]:.3f}", f"{width:.3f}", f"{amps[number]:.4e}", origin])
        for number, (cut, _, _, x, y, cuts, origin) in enumerate(grid.vias, len(grid.wires)):
            table.writerow(["via", cut, f"{x / grid.units:.3f}", f"{y / grid.units:.3f}", cuts, f"{amps[number]:.4e}", origin])


def pairs(given, what):
    found = {}
    for text in given:
        if "=" not in text:
            raise Failure(f"{what} takes NAME=PATH, not '{text}'")
        name, path = text.split("=", 1)
        found[name] = Path(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Supply current density against half of the LEF's DC limit")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DIR", help="a sign-off run folder")
    parser.add_argument("--odb", action="append", default=[], metavar="NAME=PATH", help="the routed database, if "
                        "report.json does not name it")
    parser.add_argument("--config", action="append", default=[], metavar="NAME=PATH",
                        help="the top's sign-off configuration, for its [power] sources (default signoff/NAME.toml)")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--work", default="build/current_density", help="folder for the grid tables")
    parser.add_argument("--levels-only", action="store_true", help="leave out the merged grid and say so")
    arguments = parser.parse_args()
    started = time.monotonic()
    verdicts, merged = [], []
    try:
        levels = pairs(arguments.level, "--level")
        databases = pairs(arguments.odb, "--odb")
        configs = pairs(arguments.config, "--config")
        if not levels:
            raise Failure("no --level given")
        technology = Technology(Path(arguments.lef))
        say(f"limits: half of DCCURRENTDENSITY AVERAGE in {arguments.lef}, currents at {LOAD_SCALE} times the workload's")
        layouts, corners = {}, {}
        for name, folder in levels.items():
            report = read_report(folder)
            corners[name] = power_corner(folder, report)
            odb = database_of(name, folder, report, databases.get(name))
            layouts[name] = Layout(odb, Path(arguments.work) / name / "grid.tsv", instances=not arguments.levels_only)
            verdicts += check_level(name, folder, layouts[name], technology)
        if len(set(corners.values())) != 1:
            raise Failure(f"the levels' sign-off runs took their power at different corners: {corners}")
        corner = next(iter(corners.values()))
        volts = corner_volts(corner)
        say(f"currents of the power corner {corner}, {volts:g} V")
        if not arguments.levels_only:
            merged = merged_grid(levels, layouts, technology, Path(arguments.work), configs, volts)
    except Failure as error:
        say(f"current_density: FAIL ({error})")
        return 1

    # Print the worst element of every net
    say("")
    say(HEADER)
    for verdict in verdicts:
        say(verdict.row())
    for result in merged:
        say(result["all"].row())
        for key, verdict in result.items():
            if key != "all":
                say(verdict.row())
    say("")

    # Judge the levels and the merged grid
    judged = verdicts + [result["all"] for result in merged]
    worst = max(judged, key=lambda verdict: verdict.worst["ratio"])
    over = sum(verdict.over for verdict in judged)
    if arguments.levels_only:
        say("merged grid of the top and its partitions: NOT RUN (--levels-only)")
    say(f"checked in {time.monotonic() - started:.0f} s")
    if over:
        counted = "1 segment" if over == 1 else f"{over} segments"
        say(f"current_density: FAIL ({counted} over the limit, worst ratio {worst.worst['ratio']:.3f} on {worst.place()})")
        return 1
    scope = "; merged grid not run" if arguments.levels_only else ""
    say(f"current_density: PASS (worst ratio {worst.worst['ratio']:.3f} on {worst.place()}{scope})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
