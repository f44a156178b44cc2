# Antenna areas on the pins of the top's abstract, from its final database
#
# write_abstract_lef gives the pins no antenna values, so the chip's router could not see a long wire into
# the block as an antenna. Each signal pin gets the gate area and the diffusion area of every terminal on
# its net inside the block, as the cell, SRAM and partition masters in the database state them (the cells'
# from the run-time LEF, whose diode has no gate area). An input pin whose net reaches no gate inside, an
# unread port or one that reaches only diodes, gets 0.06 um2, the gate area of a small cell's input, so
# that the chip's router protects the wire into it all the same. The Tcl binding of the antenna model
# cannot return these areas, so this step runs in OpenROAD's Python.
import os
import re
import sys

import odb

database_path = os.environ["ODB"]
lef_input = os.environ["LEF_INPUT"]
lef_output = os.environ["LEF_OUTPUT"]


ASSUMED_GATE = 0.06


def total_area(entries):
    return sum(area for area, _layer in entries)


# Areas by pin
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

pin_areas = {}
unconnected = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    iterms = net.getITerms() if net else []
    if not iterms:
        unconnected.append(bterm.getName())
        if bterm.getIoType() == "INPUT":
            pin_areas[bterm.getName()] = (ASSUMED_GATE, 0.0)
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in iterms:
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += total_area(mterm.getDefaultAntennaModel().getGateArea())
        diffusion += total_area(mterm.getDiffArea())
    if bterm.getIoType() == "INPUT" and gate <= 0.0:
        gate = ASSUMED_GATE
    if gate <= 0.0 and diffusion <= 0.0:
        sys.exit(f"antenna_lef: no gate or diffusion area found on the net of pin {bterm.getName()}")
    pin_areas[bterm.getName()] = (gate, diffusion)

# Abstract with the areas
# The values go right after each pin's DIRECTION statement, where LEF expects pin properties.
with open(lef_input) as source:
    lines = source.read().split("\n")

output = []
pin = None
written = set()
for line in lines:
    output.append(line)
    match = re.match(r"^\s+PIN\s+(\S+)", line)
    if match:
        pin = match.group(1)
        continue
    if re.match(r"^\s+DIRECTION\s", line) and pin in pin_areas:
        gate, diffusion = pin_areas[pin]
        if gate > 0.0:
            output.append(f"    ANTENNAGATEAREA {gate:.6f} ;")
        if diffusion > 0.0:
            output.append(f"    ANTENNADIFFAREA {diffusion:.6f} ;")
        written.add(pin)

missing = sorted(set(pin_areas) - written)
if missing:
    sys.exit(f"antenna_lef: {len(missing)} signal pins not found in {lef_input}, first {missing[0]}")

with open(lef_output, "w") as target:
    target.write("\n".join(output))

gates = sum(1 for gate, _ in pin_areas.values() if gate > 0.0)
diffusions = sum(1 for _, diffusion in pin_areas.values() if diffusion > 0.0)
print(f"antenna_lef: {lef_output}, {len(written)} signal pins, {gates} with gate area, "
      f"{diffusions} with diffusion area, {len(unconnected)} without a terminal inside: "
      f"{' '.join(unconnected)}")
