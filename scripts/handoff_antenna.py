import os
import re

import odb

# FIGURES BY PORT
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["HANDOFF_ODB"])
block = db.getChip().getBlock()

figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue

    gate_area = 0.0
    diffusion_area = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        diffusion_area += sum(area for area, layer in mterm.getDiffArea())

        # A diode counts for its diffusion only. The kit's own cell LEF also gives its pin a gate area,
        # which would lower every antenna ratio at the chip if a database carried it.
        if mterm.getMaster().getType() == "CORE_ANTENNACELL":
            continue
        if mterm.getIoType() in ("INPUT", "INOUT") and mterm.hasDefaultAntennaModel():
            model = mterm.getDefaultAntennaModel()
            gate_area += sum(area for area, layer in model.getGateArea())

    figures[bterm.getName()] = (gate_area, diffusion_area)

# INSERTION AFTER DIRECTION
with open(os.environ["HANDOFF_ABSTRACT"], newline="") as abstract:
    lines = abstract.readlines()

pin_line = re.compile(r"^\s*PIN\s+(\S+)")
direction_line = re.compile(r"^(\s*)DIRECTION\s")
output = []
pin = None
given = {"ANTENNAGATEAREA": 0, "ANTENNADIFFAREA": 0}
for line in lines:
    output.append(line)

    match = pin_line.match(line)
    if match:
        pin = match.group(1)
        continue

    match = direction_line.match(line)
    if not match or pin is None:
        continue
    if pin not in figures:
        pin = None
        continue

    indent = match.group(1)
    newline = line[len(line.rstrip("\r\n")):]
    gate_area, diffusion_area = figures.pop(pin)
    for keyword, area in (("ANTENNAGATEAREA", gate_area), ("ANTENNADIFFAREA", diffusion_area)):
        if area > 0.0:
            output.append(f"{indent}{keyword} {area:.6f} ;{newline}")
            given[keyword] += 1
    pin = None

if figures:
    raise SystemExit(f"handoff_antenna: no PIN in the abstract for {len(figures)} ports: {' '.join(sorted(figures))}")

with open(os.environ["HANDOFF_OUTPUT"], "w", newline="") as lef:
    lef.writelines(output)

print(f"handoff_antenna: ANTENNAGATEAREA on {given['ANTENNAGATEAREA']} pins, "
      f"ANTENNADIFFAREA on {given['ANTENNADIFFAREA']} pins")
