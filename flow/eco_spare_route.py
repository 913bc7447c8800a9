"""Route of the release 2.1 patch nets with every other wire held.

Run by the flow (RUN_SCRIPT) with ECO_INPUT (patched database), ECO_NETS,
ECO_OUTPUT, ECO_LAYERS (for example M2-M4) and ECO_WORK set. The router
sees the patched block in a scratch session read from DEF, where every net
but the patch's is special and its wires are special wires, so that it
routes the patch's nets alone and cannot move a held wire. The new wires are
then written into the patched database, whose other wires were never
touched.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

work = os.environ["ECO_WORK"]
layers = os.environ["ECO_LAYERS"]
with open(os.environ["ECO_NETS"]) as names:
    patch = {line.strip() for line in names if line.strip()}
report = []


def fail(message):
    print(f"ECO spare route: {message}")
    sys.stdout.flush()
    os._exit(1)


# Patched database and its DEF
target = odb.dbDatabase.create()
odb.read_db(target, os.environ["ECO_INPUT"])
target_block = target.getChip().getBlock()
def_file = f"{work}/eco_spare.def"
odb.write_def(target_block, def_file)

# Scratch session
tech = Tech()
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
missing = [name for name in patch if block.findNet(name) is None]
if missing:
    fail(f"{len(missing)} patch nets are not in the database: {' '.join(sorted(missing)[:5])}")


def rectangles(wire):
    """Offsets of the wire's patch rectangles, in order, from its raw code.

    The decoder's getRect takes output arguments that the Python binding
    cannot pass, so the four operands after each rectangle code are read here.
    """
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def held_shapes(wire):
    """Segments and vias by the path iterator, patches by the decoder."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia()
                shapes.append(("tech_via", via, x, y) if via is not None else ("via", item.getVia(), x, y))
            else:
                shapes.append(("box", shape.layer, item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    patches = iter(rectangles(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        elif code == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif code == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif code == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = next(patches)
            shapes.append(("box", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    return shapes


# Held nets become special
held = 0
held_boxes = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in patch:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for item in held_shapes(wire):
        if item[0] == "box":
            odb.dbSBox_create(special, item[1], item[2], item[3], item[4], item[5], "NONE")
        else:
            odb.dbSBox_create(special, item[1], item[2], item[3], "NONE")
        held_boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
report.append(f"held nets {held}, as {held_boxes} special shapes")
print(report[-1])

# Keep-outs around the markers that the rule check found on an earlier
# attempt, so that the router leaves those corners alone
blocks = os.environ.get("ECO_BLOCKS", "")
if blocks and os.path.exists(blocks):
    units = block.getDbUnitsPerMicron()
    clearance = 0.03
    with open(blocks) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            layer = block.getDataBase().getTech().findLayer(fields[0])
            x1, y1, x2, y2 = (float(value) for value in fields[1:5])
            odb.dbObstruction_create(block, layer, int((x1 - clearance) * units), int((y1 - clearance) * units),
                                     int((x2 + clearance) * units), int((y2 + clearance) * units))
            report.append(f"keep-out on {fields[0]} at {x1:.3f} {y1:.3f} um")

# Global and detailed route of the patch nets
drc_report = f"{work}/eco_spare_route_drc.rpt"
commands = [
    f"set_routing_layers -signal {layers} -clock {layers}",
    "global_route -verbose",
    f"detailed_route -output_drc {drc_report} -verbose 1",
]
for command in commands:
    if design.evalTclString(f"catch {{{command}}}") != "0":
        fail(f"{command.split()[0]} stopped with an error")
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
report.append(f"routing violations {violations}")
if violations > 0:
    fail(f"{violations} routing violations, see {drc_report}")
antennas = int(design.evalTclString("check_antennas"))
report.append(f"antenna violations {antennas}")
if antennas > 0:
    fail(f"{antennas} nets break the antenna rules")


# Clock rules
# A special shape carries no non-default rule, so the router kept only the
# default spacing to the clock trunks. Each new wire must keep the wider
# spacing of a trunk's rule as well.
def metal_boxes(wire):
    boxes = []
    for item in held_shapes(wire):
        if item[0] == "box":
            boxes.append((item[1].getName(), item[2], item[3], item[4], item[5]))
        elif item[0] == "tech_via":
            for box in item[1].getBoxes():
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING":
                    boxes.append((layer.getName(), item[2] + box.xMin(), item[3] + box.yMin(),
                                  item[2] + box.xMax(), item[3] + box.yMax()))
    return boxes


rule_boxes = []
for net in target_block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or net.getWire() is None:
        continue
    for layer, x1, y1, x2, y2 in metal_boxes(net.getWire()):
        layer_rule = rule.getLayerRule(target.getTech().findLayer(layer))
        if layer_rule is not None:
            rule_boxes.append((layer, x1, y1, x2, y2, layer_rule.getSpacing(), net.getName()))
closest = None
for name in sorted(patch):
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
    for layer, x1, y1, x2, y2 in metal_boxes(wire):
        for other_layer, ox1, oy1, ox2, oy2, spacing, other in rule_boxes:
            if other_layer != layer:
                continue
            gap = (max(0, ox1 - x2, x1 - ox2) ** 2 + max(0, oy1 - y2, y1 - oy2) ** 2) ** 0.5
            if closest is None or gap - spacing < closest[0]:
                closest = (gap - spacing, name, other, layer, gap, spacing)
if closest is not None:
    report.append(f"closest to a clock rule: {closest[1]} to {closest[2]} on {closest[3]}, "
                  f"{closest[4]:.0f} against {closest[5]} nm")
    if closest[0] < 0:
        fail(report[-1])


# New wires into the patched database
def copy_wire(source, net):
    """Replays the router's wire of a scratch net on the net of the patched database."""
    target_tech = target.getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    patches = iter(rectangles(source))
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    used = set()
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            used.add(layer.getName())
            kind = decoder.getWireType()
            if code == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, kind)
            elif code == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], kind)
            elif code == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, kind)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, kind)
        elif code == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()[:3]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif code == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            used.add(via.getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif code == odb.dbWireDecoder.RECT:
            encoder.addRect(*next(patches))
        elif code == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif code == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"net {net.getName()}: wire item {code} is not copied (block via or rule)")
    encoder.end()
    return used


masks = set()
for name in sorted(patch):
    source = block.findNet(name)
    if source.getWire() is None:
        if len(source.getITerms()) + len(source.getBTerms()) > 1:
            fail(f"net {name} is left without a wire")
        continue
    used = copy_wire(source.getWire(), target_block.findNet(name))
    masks |= used
    report.append(f"  {name}: {' '.join(sorted(used))}")
report.insert(0, f"nets routed {len(patch)}, layers and vias of the new wires: {' '.join(sorted(masks))}")
with open(os.environ["ECO_REPORT"], "w") as out:
    out.write("\n".join(report) + "\n")
print("\n".join(report))
odb.write_db(target, os.environ["ECO_OUTPUT"])
sys.stdout.flush()
os._exit(0)
