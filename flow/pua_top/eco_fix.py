# Release 1.2: the metal-only fix of the top, a scripted stage on the
# release 1.1 final database
#
# The fix takes named spare gates of the top's own clusters, rewires them and
# a few inputs of existing gates, joins a cluster diode beside the receiving
# gate of each new connection longer than ECO_DIODE_UM, and routes the nets
# whose pins changed, globally and in detail, with every other net held as a
# special net. No cell is added, moved, resized or removed. The result is the
# 6_1_fill.odb of flow variant eco, which the flow's report and GDS steps
# finish (flow/pua_top/eco.mk).
#
# Environment: ECO_START_DB (the release 1.1 6_final.odb), ECO_RESULTS (the
# variant's results folder), ECO_REPORTS (its reports folder), ECO_RECORD (the
# fix's record, a text file), ECO_THREADS (pinned thread count), ECO_DIODE_UM.

import hashlib
import os
import re
import subprocess
import sys

import odb
import openroad

start_db = os.environ["ECO_START_DB"]
results = os.environ["ECO_RESULTS"]
reports = os.environ["ECO_REPORTS"]
record_file = os.environ["ECO_RECORD"]
threads = int(os.environ["ECO_THREADS"])
diode_um = float(os.environ.get("ECO_DIODE_UM", "100"))

record = []


def say(text):
    print("eco_fix: " + text, flush=True)
    record.append(text)


def fail(text):
    print("eco_fix: FAIL " + text, flush=True)
    sys.exit(1)


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(start_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command)


def inst(name):
    found = block.findInst(name)
    if found is None:
        fail("no instance %s in the start database" % name)
    return found


def iterm(inst_name, pin):
    found = inst(inst_name).findITerm(pin)
    if found is None:
        fail("%s has no pin %s" % (inst_name, pin))
    return found


def net_of(inst_name, pin):
    net = iterm(inst_name, pin).getNet()
    if net is None:
        fail("%s/%s is not connected" % (inst_name, pin))
    return net


def pin_xy(term):
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def net_pins(net):
    return sorted((t.getInst().getName(), t.getMTerm().getName()) for t in net.getITerms()) + \
        sorted(("PIN", b.getName()) for b in net.getBTerms())


def wire_shapes(wire):
    """Each shape of a wire, with the point of its via"""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape
            shape = odb.dbWirePathShape()


# A wire also holds patches: rectangles that the detailed router adds at a
# point of a path, mostly to meet a layer's minimum area beside a via.
# dbWirePathItr passes over them, so they are read from the wire's own
# encoding: the point is the last x and y set, and the rectangle's four
# offsets from it are the RECT entry and the three operands after it. The
# wire decoder, which reaches the same RECT entries in the same order, gives
# each one's layer.
WIRE_X, WIRE_Y, WIRE_RECT = 4, 5, 14


def wire_patches(wire):
    """Each patch of a wire as (layer, x1, y1, x2, y2)"""
    offsets = []
    x = y = None
    i = 0
    while i < wire.length():
        op = wire.getOpcode(i) & 0x1F
        if op == WIRE_X:
            x = wire.getData(i)
        elif op == WIRE_Y:
            y = wire.getData(i)
        elif op == WIRE_RECT:
            if x is None or y is None or i + 3 >= wire.length():
                fail("net %s: a patch without a point" % wire.getNet().getName())
            d = [wire.getData(i + k) for k in range(4)]
            offsets.append((x + d[0], y + d[1], x + d[2], y + d[3]))
            i += 3
        i += 1
    layers = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.RECT:
            layers.append(decoder.getLayer())
    if len(layers) != len(offsets):
        fail("net %s: %d patches in the encoding, %d in the decoder" % (wire.getNet().getName(), len(offsets), len(layers)))
    return [(layer,) + box for layer, box in zip(layers, offsets)]


def wire_digest(net):
    wire = net.getWire()
    if wire is None:
        return ""
    shapes = ["R %s %d %d %d %d" % (layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in wire_patches(wire)]
    for shape in wire_shapes(wire):
        s = shape.shape
        if s.isVia():
            via = s.getTechVia() or s.getVia()
            shapes.append("V %s %d %d" % (via.getName(), shape.point.x(), shape.point.y()))
        else:
            shapes.append("W %s %d %d %d %d" % (s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    return hashlib.sha1("\n".join(sorted(shapes)).encode()).hexdigest()


# The start database as it is
start_cells = {}
for i in block.getInsts():
    start_cells[i.getName()] = (i.getMaster().getName(), i.getLocation(), i.getOrient(), i.getPlacementStatus())
start_pins = {n.getName(): net_pins(n) for n in block.getNets() if not n.isSpecial()}
start_wires = {n.getName(): wire_digest(n) for n in block.getNets() if not n.isSpecial()}
say("start %s: %d instances, %d signal nets" % (start_db, len(start_cells), len(start_pins)))

# The fix
# Each drain lane forms (not in_unit) AND (header queue valid) in one NOR2,
# whose input A reads the lane's in_unit register and whose input B the
# inverted valid; the lane's header take and every load of the header beat go
# through that gate's output. The fix gives input A
#   in_unit OR (dr_valid AND dr_last) = NOT A21OI(dr_valid, dr_last, in_unit)
# by a spare A21OI and a spare inverter, so that the gate gives
#   (not in_unit) AND valid AND NOT (dr_valid AND dr_last),
# the patched RTL's header send before the ready term. The valid and its
# inverter keep their nets, so the queue's own loads are untouched, and the
# new condition meets the valid at the gate, not on the dr_ready path.
# ID: the read multiplexer decodes address 0 as one net (NOR2 of the address
# halves), which sets bit 0 of the answer through an A21O among other loads.
# Bit 0 takes a tie-low in place of the decode, and bit 1's answer term (the
# C1 input of an A221OI) takes OR(its AND2 term, decode) by a NOR2 and an
# inverter.
lanes = [
    # lane, valid register, the lane's NOR2, A21OI, inverter
    # Lane 0's NOR2 stands between clusters 22 and 23: the A21OI is taken
    # beside the lane's registers and the inverter beside the gate.
    (0, "u_header_queue0.g_lane\\[0\\].full$_DFFE_PN0P_", "_11395_", "spare_22_aoi", "spare_23_inv0"),
    (1, "u_header_queue0.g_lane\\[1\\].full$_DFFE_PN0P_", "_12642_", "spare_24_aoi", "spare_24_inv0"),
    (2, "u_header_queue1.g_lane\\[0\\].full$_DFFE_PN0P_", "_17569_", "spare_36_aoi", "spare_36_inv1"),
    (3, "u_header_queue1.g_lane\\[1\\].full$_DFFE_PN0P_", "_16626_", "spare_59_aoi", "spare_59_inv1"),
]

# Parts whose output pin another net's Metal2 covers are passed over: the
# inverters chosen are those whose output is free in each cluster.
# Lane 3 takes dr_last from its port net, after the output buffer. With its
# neighbours held, the detailed router finds no legal access to the AND3 pin
# on the register's own net beside the dr3_ready input's via, although the
# base route has one there: a run with no edit and only that net free left a
# Metal2 spacing marker, and a run of this stage with the held nets' patches
# in place (below) and dr_last taken from the register stood at one
# violation through 43 rounds of the detailed router.
LAST_FROM_PORT = {3: "output1114"}
taken = []
new_connections = []  # (net, receiving iterm)


def take(name):
    spare = inst(name)
    if start_cells[name][0] != spare.getMaster().getName():
        fail("%s is not its part" % name)
    taken.append(name)
    lift(spare)
    # Free every input from its tie
    for t in spare.getITerms():
        if t.isInputSignal() and t.getNet() is not None:
            lift(t.getNet())
            t.disconnect()
    return spare


def new_net(name):
    if block.findNet(name) is not None:
        fail("net %s exists already" % name)
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


# The spares, their diodes and their tie nets are dont_touch: the mark is
# lifted for the edit and put back once the fix is routed.
untouched = []


def lift(obj):
    if obj.isDoNotTouch():
        obj.setDoNotTouch(False)
        untouched.append(obj)


def connect(inst_name, pin, net):
    term = iterm(inst_name, pin)
    lift(term.getInst())
    lift(net)
    if term.getNet() is not None:
        lift(term.getNet())
        term.disconnect()
    term.connect(net)
    if term.isInputSignal():
        new_connections.append((net, term))


def driver_of(net):
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


for lane, valid_reg, gate, aoi, inv in lanes:
    lane_prefix = "g_drain\\[%d\\].u_lane." % lane
    valid = net_of(valid_reg, "Q")
    in_unit = net_of(lane_prefix + "in_unit$_DFFE_PN0P_", "Q")
    dr_valid = net_of(lane_prefix + "dr_valid$_DFFE_PN0P_", "Q")
    dr_last = net_of(lane_prefix + "dr_last$_DFF_PN0_", "Q")
    if lane in LAST_FROM_PORT:
        port_buffer = LAST_FROM_PORT[lane]
        if net_of(port_buffer, "A").getName() != dr_last.getName():
            fail("lane %d: %s does not buffer dr_last" % (lane, port_buffer))
        dr_last = net_of(port_buffer, "X")
    # The gate must be NOR2(in_unit, inverted valid)
    inverted = driver_of(net_of(gate, "B"))
    if inst(gate).getMaster().getName() != "sg13g2_nor2_1" or net_of(gate, "A").getName() != in_unit.getName() or \
       inverted is None or inverted.getInst().getMaster().getName() != "sg13g2_inv_1" or \
       net_of(inverted.getInst().getName(), "A").getName() != valid.getName():
        fail("lane %d: %s is not NOR2(in_unit, NOT header valid)" % (lane, gate))
    held_n = new_net("eco_lane%d_unit_or_last_n" % lane)
    held = new_net("eco_lane%d_unit_or_last" % lane)
    take(aoi)
    connect(aoi, "A1", dr_valid)
    connect(aoi, "A2", dr_last)
    connect(aoi, "B1", in_unit)
    connect(aoi, "Y", held_n)
    take(inv)
    connect(inv, "A", held_n)
    connect(inv, "Y", held)
    connect(gate, "A", held)
    say("lane %d: %s/A reads in_unit OR (dr_valid AND dr_last) by %s and %s, in place of %s"
        % (lane, gate, aoi, inv, in_unit.getName()))

# ID: address-0 decode and the answer's bits 0 and 1
decode = net_of("_15776_", "Y")
if net_of("_15945_", "B1").getName() != decode.getName():
    fail("ID: _15945_/B1 is not on the address-0 decode")
bit1_term = net_of("_15934_", "C1")
if [t.getInst().getName() for t in bit1_term.getITerms() if t.isOutputSignal()] != ["_15933_"]:
    fail("ID: _15934_/C1 is not driven by the AND2 _15933_")
tie = net_of("spare_54_tie0", "L_LO")
taken.append("spare_54_tie0")
connect("_15945_", "B1", tie)
decode_or = new_net("eco_id_bit1_n")
bit1 = new_net("eco_id_bit1")
take("spare_54_nor0")
connect("spare_54_nor0", "A", bit1_term)
connect("spare_54_nor0", "B", decode)
connect("spare_54_nor0", "Y", decode_or)
take("spare_54_inv0")
connect("spare_54_inv0", "A", decode_or)
connect("spare_54_inv0", "Y", bit1)
connect("_15934_", "C1", bit1)
say("ID: _15945_/B1 (bit 0) reads %s of spare_54_tie0 in place of the address-0 decode %s"
    % (tie.getName(), decode.getName()))
say("ID: _15934_/C1 (bit 1) reads OR(%s, %s) by spare_54_nor0 and spare_54_inv0" % (bit1_term.getName(), decode.getName()))

# Diodes beside the receiving gate of each long new connection
# A new connection's length is taken from the receiving pin to the nearest
# other pin of its net, as the route will run at least that far. The diode
# is the free one nearest the receiving gate, which must lie within 40 um of
# it: a cluster's parts stand in rows up to 31 um wide.
diodes = []
free_diodes = []
for i in block.getInsts():
    if i.getName().startswith("spare_") and i.getMaster().getName() == "sg13g2_antennanp":
        pin = i.findITerm("A")
        if pin is not None and pin.getNet() is None:
            free_diodes.append((i, pin))
for net, term in new_connections:
    x, y = pin_xy(term)
    others = [pin_xy(t) for t in net.getITerms() if t.getInst().getName() != term.getInst().getName()
              and not t.getInst().getMaster().getName() == "sg13g2_antennanp"]
    if not others:
        fail("net %s has no other pin" % net.getName())
    length = min(abs(x - ox) + abs(y - oy) for ox, oy in others) / dbu
    if length <= diode_um:
        continue
    best = min(free_diodes, key=lambda d: abs(pin_xy(d[1])[0] - x) + abs(pin_xy(d[1])[1] - y))
    distance = (abs(pin_xy(best[1])[0] - x) + abs(pin_xy(best[1])[1] - y)) / dbu
    if distance > 40:
        fail("no free cluster diode within 40 um of %s/%s (nearest %.1f um)"
             % (term.getInst().getName(), term.getMTerm().getName(), distance))
    lift(best[0])
    lift(net)
    best[1].connect(net)
    free_diodes.remove(best)
    diodes.append(best[0].getName())
    say("diode %s on %s beside %s/%s, %.1f um from it; the new connection is at least %.1f um"
        % (best[0].getName(), net.getName(), term.getInst().getName(), term.getMTerm().getName(), distance, length))

# Nets whose pins changed
changed = []
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if start_pins.get(name) != net_pins(net):
        changed.append(net)
changed.sort(key=lambda n: n.getName())
say("taken spares (%d): %s" % (len(taken), " ".join(taken)))
say("diodes joined (%d): %s" % (len(diodes), " ".join(diodes) if diodes else "none"))
say("nets whose pins changed (%d): %s" % (len(changed), " ".join(n.getName() for n in changed)))
# Their wires go (in route_held): the detailed router routes a net with a
# wire as it stands and does not join a new pin to it.

# Route nets with every other net held
# Each routed signal and clock net other than those to route gets its wire's
# shapes as special wires, which the routers take as fixed; its own wire is
# detached from it until routing ends, and attached again. Its global-route
# guides of the base route go, since the detailed router would take them for
# work. The detailed router writes the access point of every pin it reaches
# and stops on those that the database holds already, so they go too. The
# nets to route stay below TopMetal1, whose columns the lanes fill.
def route_held(to_route, label):
    names = {n.getName() for n in to_route}
    for net in to_route:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    held = []
    patches = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in names or net.getWire() is None:
            continue
        digest = wire_digest(net)
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(net.getWire()):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                odb.dbSBox_create(swire, via, shape.point.x(), shape.point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), "NONE")
        for layer, x1, y1, x2, y2 in wire_patches(net.getWire()):
            odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
            patches += 1
        net.setSpecial()
        net.clearGuides()
        saved = net.getWire()
        saved.detach()
        held.append((net, saved, digest))
    access_points = list(block.getAccessPoints())
    for ap in access_points:
        odb.dbAccessPoint_destroy(ap)
    say("%s: %d nets to route, %d nets held as special nets with %d patches, %d pin access points removed"
        % (label, len(to_route), len(held), patches, len(access_points)))

    tcl("set_thread_count %d" % threads)
    tcl("set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5")
    tcl("global_route -verbose -congestion_report_file %s/congestion_eco_fix.rpt" % reports)
    # The detailed router checks every net's guides against its layer range,
    # so it is given the flow's range; the new guides end at Metal5.
    tcl("set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5")
    drc_report = "%s/5_route_drc_eco_fix.rpt" % reports
    if os.path.exists(drc_report):
        os.remove(drc_report)
    tcl("detailed_route -output_drc %s -verbose 1" % drc_report)
    if not os.path.exists(drc_report):
        fail("%s: detailed routing wrote no violation report" % label)
    with open(drc_report) as report:
        violations = sum(1 for line in report if line.startswith("violation type"))
    say("%s: detailed routing left %d violations" % (label, violations))
    if violations:
        design.writeDb("%s/eco_fix_failed.odb" % reports)
        fail("%s: detailed routing left %d violations (%s)" % (label, violations, drc_report))

    # Release the held nets and show that no held wire moved
    moved = []
    rewritten = 0
    for net, saved, digest in held:
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        if net.getWire() is not None:
            rewritten += 1
            odb.dbWire_destroy(net.getWire())
        saved.attach(net)
        net.clearSpecial()
        if wire_digest(net) != digest:
            moved.append(net.getName())
    if rewritten:
        say("%s: the detailed router wrote wires on %d held nets from their special wires; they were removed"
            % (label, rewritten))
    if moved:
        design.writeDb("%s/eco_fix_failed.odb" % reports)
        fail("%s: %d held nets' wires changed: %s" % (label, len(moved), " ".join(moved[:20])))
    say("%s: every held net's wire is as before the round (%d nets compared)" % (label, len(held)))


# Check the rules around the changed nets with every net as it will stand
# The check runs the detailed router's own rule check on the written
# database, in a session of its own, so that it reads every net as a plain
# routed net and not the router's held copy. Only markers that name a changed
# net count. It found the three Metal2 spacing markers of run top_fix, which
# sign-off's routing check and the kit's deck found too: the held copy then
# lacked the neighbours' patches (wire_patches), so the router routed beside
# patches that it did not see.
def check_rules(label):
    xs = []
    ys = []
    for net in changed:
        for shape in wire_shapes(net.getWire()):
            xs.append(shape.point.x())
            ys.append(shape.point.y())
    margin = 5 * dbu
    x1, y1, x2, y2 = min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
    report_file = "%s/eco_fix_rules_%s.rpt" % (reports, label.replace(" ", "_"))
    if os.path.exists(report_file):
        os.remove(report_file)
    # The check runs in a session of its own on the database as written: in
    # this session it would reuse the router's own view, held nets and all.
    check_db = "%s/eco_fix_check.odb" % reports
    check_tcl = "%s/eco_fix_check.tcl" % reports
    design.writeDb(check_db)
    with open(check_tcl, "w") as script:
        script.write("read_db %s\n" % check_db)
        script.write("drt::check_drc -box {%d %d %d %d} -output_file %s -marker_name eco_check\n"
                     % (x1, y1, x2, y2, report_file))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), check_tcl],
                            capture_output=True, text=True)
    os.remove(check_db)
    if result.returncode != 0 or not os.path.exists(report_file):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail("%s: the rule check did not run (status %d)" % (label, result.returncode))
    markers = []
    with open(report_file) as report:
        text = report.read()
    for kind, sources, bx1, by1, bx2, by2, layer in re.findall(
            r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
            text):
        nets = [src[4:] for src in sources.split() if src.startswith("net:")]
        if any(name in changed_names for name in nets):
            markers.append((kind, nets, layer, [float(v) for v in (bx1, by1, bx2, by2)]))
    say("%s: the rule check over (%.1f %.1f) to (%.1f %.1f) um finds %d markers on changed nets"
        % (label, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu, len(markers)))
    for kind, nets, layer, box in markers:
        say("  %s on %s between %s at (%.3f, %.3f)" % (kind, layer, " and ".join(nets), box[0], box[1]))
    return markers


changed_names = {n.getName() for n in changed}
route_held(changed, "route")

# A marker stops the stage: the layout would fail sign-off's routing and
# deck checks.
markers = check_rules("rules")
with open("%s/eco_fix_rules.txt" % reports, "w") as out:
    for kind, nets, layer, box in markers:
        out.write("%s on %s between %s at (%.3f, %.3f) um\n" % (kind, layer, " and ".join(nets), box[0], box[1]))
if markers:
    design.writeDb("%s/eco_fix_failed.odb" % reports)
    fail("%d rule markers on changed nets (eco_fix_rules.txt)" % len(markers))

# No net other than the changed ones differs from the start
moved = [n.getName() for n in block.getNets() if not n.isSpecial() and n.getName() not in changed_names
         and wire_digest(n) != start_wires.get(n.getName())]
if moved:
    fail("%d unchanged nets' wires differ from the start: %s" % (len(moved), " ".join(moved[:20])))
say("every net but the changed ones has its start wire (%d nets compared)"
    % sum(1 for n in block.getNets() if not n.isSpecial() and n.getName() not in changed_names))

# Every changed net is routed to each of its pins, and none breaks the
# antenna rule
# A pin is reached where a wire shape on the pin's layer overlaps one of its
# shapes, and the net is one piece where its shapes and pins join into one
# group: shapes join where they overlap on a layer, and a via joins its own
# boxes.
def overlaps(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def net_pieces(net):
    shapes = []  # (layer, x1, y1, x2, y2, via index or -1)
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    vias = 0
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                x, y = shape.point.x(), shape.point.y()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                                   x + box.xMax(), y + box.yMax(), vias))
                vias += 1
            else:
                shapes.append((s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), -1))
    pins = []  # (name, [boxes])
    for term in net.getITerms():
        # A cell pin is taken as its box on each of its layers
        layers = {g.getTechLayer().getName() for mpin in term.getMTerm().getMPins()
                  for g in mpin.getGeometry() if g.getTechLayer() is not None}
        box = term.getBBox()
        boxes = [(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()) for layer in layers]
        pins.append(("%s/%s" % (term.getInst().getName(), term.getMTerm().getName()), boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append(("PIN/%s" % bterm.getName(), boxes))
    parent = list(range(len(shapes) + len(pins)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def join(i, j):
        parent[find(i)] = find(j)

    first_of_via = {}
    for i, shape in enumerate(shapes):
        if shape[5] >= 0:
            if shape[5] in first_of_via:
                join(i, first_of_via[shape[5]])
            else:
                first_of_via[shape[5]] = i
        for j in range(i):
            if overlaps(shape, shapes[j]):
                join(i, j)
    unreached = []
    for k, (name, boxes) in enumerate(pins):
        hit = False
        for i, shape in enumerate(shapes):
            if any(overlaps(shape, box) for box in boxes):
                join(len(shapes) + k, i)
                hit = True
        if not hit:
            unreached.append(name)
    groups = len({find(len(shapes) + k) for k in range(len(pins))})
    return unreached, groups


unrouted = [n.getName() for n in changed if n.getWire() is None]
if unrouted:
    fail("changed nets without a wire: %s" % " ".join(unrouted))
opens = []
for net in changed:
    unreached, groups = net_pieces(net)
    if unreached or groups != 1:
        opens.append("%s (%d pieces, pins not reached: %s)" % (net.getName(), groups, ", ".join(unreached) or "none"))
if opens:
    design.writeDb("%s/eco_fix_failed.odb" % reports)
    fail("changed nets with pins that no wire reaches: %s" % "; ".join(opens))
say("every pin of the %d changed nets is reached by its wire" % len(changed))
lengths = []
for net in changed:
    lengths.append("%s %.1f um" % (net.getName(), net.getWire().getLength() / dbu))
say("routed lengths: " + ", ".join(lengths))
antenna_report = "%s/eco_fix_antennas.log" % reports
failing = []
for net in changed:
    if tcl("check_antennas -net {%s}" % net.getName()) != "0":
        failing.append(net.getName())
if failing:
    design.writeDb("%s/eco_fix_failed.odb" % reports)
    fail("check_antennas finds violations on the changed nets: %s" % " ".join(failing))
say("check_antennas passes each of the %d changed nets" % len(changed))
total = tcl("check_antennas -report_file %s" % antenna_report)
say("check_antennas on the whole top after the fix: %s violating nets" % total)
if total != "0":
    fail("check_antennas reports violations (%s)" % antenna_report)

# Put the dont_touch marks back
for obj in untouched:
    obj.setDoNotTouch(True)

# No cell added, removed, moved or resized
after = {i.getName(): (i.getMaster().getName(), i.getLocation(), i.getOrient(), i.getPlacementStatus())
         for i in block.getInsts()}
added = sorted(set(after) - set(start_cells))
removed = sorted(set(start_cells) - set(after))
resized = sorted(n for n in after if n in start_cells and after[n][0] != start_cells[n][0])
moved_cells = sorted(n for n in after if n in start_cells and after[n][1:3] != start_cells[n][1:3])
say("cells added %d, removed %d, resized %d, moved %d" % (len(added), len(removed), len(resized), len(moved_cells)))
if added or removed or resized or moved_cells:
    fail("the fix changed cells: added %s removed %s resized %s moved %s" % (added[:5], removed[:5], resized[:5], moved_cells[:5]))

design.writeDb("%s/6_1_fill.odb" % results)
say("wrote %s/6_1_fill.odb" % results)
with open(record_file, "w") as out:
    out.write("\n".join(record) + "\n")
# The spares that the fix took, diodes included, for the spare check
with open("%s/eco_fix_used.txt" % reports, "w") as out:
    out.write(" ".join(taken + diodes) + "\n")
# The nets whose pins changed, the bound on the nets that may be rerouted
with open("%s/eco_fix_nets.txt" % reports, "w") as out:
    out.write("\n".join(n.getName() for n in changed) + "\n")
