# Block pin antenna areas
import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ABSTRACT_DB"])
block = design.getBlock()
lef_path = os.environ["ABSTRACT_LEF"]


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


# Sum the gate and diffusion areas that each pin's net reaches
# A cell pin may list one area per layer. Its largest is taken, and these
# are summed over the net.
areas = {}
diodes = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += largest(mterm.getDefaultAntennaModel().getGateArea())
        diffusion += largest(mterm.getDiffArea())
        if mterm.getMaster().getType() == "CORE_ANTENNACELL":
            diodes += 1
    layer = None
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
    areas[bterm.getName()] = (gate, diffusion, layer)

# Write the areas into each signal and clock pin after its USE line
with open(lef_path) as lef:
    text = lef.read()
written = 0


def add_areas(match):
    global written
    name = match.group(1)
    if name not in areas:
        return match.group(0)
    gate, diffusion, layer = areas[name]
    lines = ""
    if diffusion > 0:
        lines += f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;\n"
    if gate > 0:
        lines += f"    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;\n"
    if lines:
        written += 1
    return match.group(0) + lines


text = re.sub(r"  PIN (\S+)\n    DIRECTION \w+ ;\n    USE (?:SIGNAL|CLOCK) ;\n", add_areas, text)
with open(lef_path, "w") as lef:
    lef.write(text)

# Report the pins
inputs = [name for name in areas if block.findBTerm(name).getIoType() == "INPUT"]
outputs = [name for name in areas if block.findBTerm(name).getIoType() == "OUTPUT"]
bare_inputs = [name for name in inputs if areas[name][1] == 0]
print(f"abstract: antenna areas on {written} of {len(areas)} signal and clock pins of {lef_path}")
print(f"abstract: {len(inputs)} inputs, {len(bare_inputs)} of them with no diffusion inside, "
      f"{diodes} diodes on pin nets")
print(f"abstract: {len(outputs)} outputs, smallest driver diffusion "
      f"{min((areas[name][1] for name in outputs), default=0):.4f} um2")
expected = sum(1 for gate, diffusion, _ in areas.values() if gate > 0 or diffusion > 0)
if written == 0 or written != expected:
    raise SystemExit(f"abstract: {written} pins received antenna areas, {expected} expected")
