"""Clock wire parasitics of a routed, extracted layout, per micron of wire.

Run under openroad -python with CLOCK_ODB and CLOCK_SPEF set. Prints the
routed length of the clock nets by layer and their extracted wire
resistance and capacitance (ground and coupling) per micron, the values
that flow/set_rc.tcl gives the clock estimate.
"""

import os
import re
import sys
from collections import defaultdict

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CLOCK_ODB"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Clock nets and their routed length by layer
clock_nets = {}
layer_length = defaultdict(float)
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    length = 0.0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape
            segment = (max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                       - min(box.xMax() - box.xMin(), box.yMax() - box.yMin())) / units
            layer_length[shape.layer.getName()] += segment
            length += segment
    clock_nets[net.getName()] = length
if not clock_nets:
    sys.exit("no routed clock nets in " + os.environ["CLOCK_ODB"])

# Extracted resistance and capacitance of those nets
names = {}
resistance = defaultdict(float)
capacitance = defaultdict(float)
section = None
current = None
with open(os.environ["CLOCK_SPEF"]) as spef:
    for line in spef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and fields[0].startswith("*") and len(fields) == 2 \
                and fields[0][1:].isdigit():
            names[fields[0]] = fields[1].replace("\\", "")
        elif fields[0] == "*D_NET":
            name = names.get(fields[1], fields[1].replace("\\", ""))
            current = name if name in clock_nets else None
            section = None
        elif fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
            section = fields[0]
        elif current and section == "*CAP":
            capacitance[current] += float(fields[-1])
        elif current and section == "*RES":
            resistance[current] += float(fields[-1])

missing = [name for name in clock_nets if name not in capacitance]
if len(missing) > len(clock_nets) // 100:
    sys.exit(f"{len(missing)} of {len(clock_nets)} clock nets are not in the SPEF, first {missing[0]}")

total_length = sum(clock_nets[name] for name in capacitance)
total_cap_ff = sum(capacitance.values()) * 1000.0
total_res_ohm = sum(resistance.values())
print(f"clock nets {len(clock_nets)}, routed length {total_length:.1f} um")
for layer in sorted(layer_length):
    print(f"layer {layer} {layer_length[layer]:.1f} um "
          f"({100.0 * layer_length[layer] / sum(layer_length.values()):.1f}%)")
print(f"capacitance {total_cap_ff / total_length:.4f} fF/um")
print(f"resistance {total_res_ohm / total_length:.2f} ohm/um")
