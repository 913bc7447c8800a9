"""Release 2.1 patch: SWAP.DISARM and VERSION 3 on the spare cells of 2.0.

Run under openroad -python with ECO_START (the 2.0 final database),
ECO_OUTPUT (patched database), ECO_REPORT (mapping report) and ECO_NETS
(the patch's nets, one a line) set. The nets that the patch joins are found
by query on the database, and each group of gates goes to the free spare
cluster nearest to the logic it joins.
"""

import math
import os
import re
import sys

import odb

# Gate-level patch
# Signals in capitals are found on the database below; the others are new
# nets. DISARM clears the arm: the armed flop's old next state is kept only
# when the disarm term (write fire, SWAP address, data bit 1 set and bit 0
# clear) is false. The term's five inputs go to two NANDs, so the next state
# is AO22(old, term_n, old, select_n). VERSION 3 sets bit 0
# of the read data when ID is read, from the AND term that loads the ID bits.
GROUPS = {
    "disarm": [
        ("disarm_data", "NOR2", {"A": "WRITE_DATA_1_N", "B": "WRITE_DATA_0"}, "eco_disarm_data"),
        ("disarm_term", "NAND2", {"A": "eco_disarm_data", "B": "SWAP_TERM_0"}, "eco_disarm_term_n"),
        ("disarm_select", "NAND2", {"A": "SWAP_TERM_1", "B": "SWAP_TERM_2"}, "eco_disarm_select_n"),
        ("armed_next", "AO22", {"A1": "ARMED_NEXT", "A2": "eco_disarm_term_n",
                                "B1": "ARMED_NEXT", "B2": "eco_disarm_select_n"}, "eco_armed_next"),
    ],
    "version": [
        ("version_bit", "AO22", {"A1": "ID_READ_0", "A2": "ID_READ_1",
                                 "B1": "RDATA_0_NEXT", "B2": "RDATA_0_NEXT"}, "eco_rdata_0_next"),
    ],
}
LOADS = {
    "eco_armed_next": ("u_wt_rx/swap_armed", "D"),
    "eco_rdata_0_next": ("u_regfile/s_axil_rdata[0]", "D"),
}
KINDS = {"NOR2": "nor2", "NAND2": "nand2", "AO22": "ao22"}

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_START"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def register(base):
    """The flop whose name is the register's name and a cell suffix."""
    found = [inst for inst in block.getInsts() if plain(inst.getName()).split("$")[0] == base]
    if len(found) != 1:
        sys.exit(f"ECO patch: {len(found)} flops named {base}")
    return found[0]


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        sys.exit(f"ECO patch: {plain(inst.getName())}/{pin} has no net")
    return iterm.getNet()


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        sys.exit(f"ECO patch: net {plain(net.getName())} has {len(drivers)} drivers")
    return drivers[0].getInst()


def inputs(inst):
    return {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None}


def master_base(inst):
    return re.sub(r"_ASAP7_75t_[RLS]+$", "", inst.getMaster().getName())


# Signals of the disarm term
# arm_write is one AND4 of the write fire, two SWAP address terms and the
# inverted QN of write_data[0]; the disarm term takes the first three.
signals = {}
arm_driver = driver(block.findNet("arm_write"))
if not master_base(arm_driver).startswith("AND4"):
    sys.exit(f"ECO patch: arm_write is driven by {arm_driver.getMaster().getName()}")
data_0_n = pin_net(register("u_regfile/write_data[0]"), "QN")
terms = []
for pin, net in sorted(inputs(arm_driver).items()):
    source = driver(net)
    if master_base(source).startswith("INV") and inputs(source)["A"] == data_0_n:
        signals["WRITE_DATA_0"] = net
    else:
        terms.append(net)
if "WRITE_DATA_0" not in signals or len(terms) != 3:
    sys.exit("ECO patch: arm_write has no single write_data[0] term")
for index, net in enumerate(terms):
    signals[f"SWAP_TERM_{index}"] = net
signals["WRITE_DATA_1_N"] = pin_net(register("u_regfile/write_data[1]"), "QN")
signals["ARMED_NEXT"] = pin_net(register("u_wt_rx/swap_armed"), "D")

# Signals of the version bit
# The ID bits of the read data (0x4658 in [31:16]) share one flop, whose next
# state is AO21(read fire, ID address, hold term). Its AND term is ID read.
port_net = block.findBTerm("s_axil_rdata[30]").getNet()
source = driver(port_net)
while not master_base(source).startswith(("DFF", "SDF")):
    if len(inputs(source)) != 1:
        sys.exit(f"ECO patch: s_axil_rdata[30] passes {source.getMaster().getName()}")
    source = driver(list(inputs(source).values())[0])
id_next = driver(pin_net(source, "D"))
if not master_base(id_next).startswith("AO21"):
    sys.exit(f"ECO patch: the ID flop's next state comes from {id_next.getMaster().getName()}")
id_inputs = inputs(id_next)
signals["ID_READ_0"] = id_inputs["A1"]
signals["ID_READ_1"] = id_inputs["A2"]
signals["RDATA_0_NEXT"] = pin_net(register("u_regfile/s_axil_rdata[0]"), "D")

# Free spares by cluster
# A spare is free while its output has no net. Every input of a free spare is
# tied low by a TIELO of its cluster.
clusters = {}
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_([a-z0-9]+?)_(\d+)$", inst.getName())
    if not match or match.group(2).startswith(("tie", "dff")):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if any(iterm.getNet() is not None for iterm in outputs):
        continue
    clusters.setdefault(int(match.group(1)), []).append(inst)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1]) / units


# Mapping and connection
report = []
patch_nets = set()
new_nets = {}
used = set()
for group, gates in GROUPS.items():
    joined = []
    for _, _, pins, output in gates:
        for signal in pins.values():
            if signal in signals:
                joined.append(center(driver(signals[signal])))
        if output in LOADS:
            joined.append(center(register(LOADS[output][0])))
    centroid = (sum(x for x, _ in joined) / len(joined), sum(y for _, y in joined) / len(joined))

    needed = {}
    for _, kind, _, _ in gates:
        needed[KINDS[kind]] = needed.get(KINDS[kind], 0) + 1
    best = None
    for cluster, insts in sorted(clusters.items()):
        free = {}
        for inst in insts:
            if inst.getName() in used:
                continue
            kind = re.match(r"spare_\d+_([a-z0-9]+?)_\d+$", inst.getName()).group(1)
            free.setdefault(kind, []).append(inst)
        if any(len(free.get(kind, [])) < count for kind, count in needed.items()):
            continue
        cluster_center = (sum(center(inst)[0] for inst in insts) / len(insts),
                          sum(center(inst)[1] for inst in insts) / len(insts))
        span = distance(cluster_center, centroid)
        if best is None or span < best[0]:
            best = (span, cluster, free)
    if best is None:
        sys.exit(f"ECO patch: no spare cluster holds the gates of {group}")
    span, cluster, free = best
    report.append(f"group {group}: cluster {cluster}, {span:.1f} um from the logic it joins "
                  f"(centroid {centroid[0] / units:.1f} {centroid[1] / units:.1f} um)")

    for name, kind, pins, output in gates:
        spare = sorted(free[KINDS[kind]], key=lambda inst: distance(center(inst), centroid))[0]
        free[KINDS[kind]].remove(spare)
        used.add(spare.getName())
        spare.setDoNotTouch(False)
        if output not in new_nets:
            new_nets[output] = odb.dbNet_create(block, output)
        patch_nets.add(output)
        for pin, signal in sorted(pins.items()):
            iterm = spare.findITerm(pin)
            tie = iterm.getNet()
            if tie is not None:
                tie.setDoNotTouch(False)
                patch_nets.add(tie.getName())
                iterm.disconnect()
            if signal in signals:
                net = signals[signal]
            else:
                net = new_nets[signal]
            net.setDoNotTouch(False)
            iterm.connect(net)
            patch_nets.add(net.getName())
        outputs = [iterm for iterm in spare.getITerms() if iterm.isOutputSignal()]
        outputs[0].connect(new_nets[output])
        x, y = spare.getLocation()
        report.append(f"  {name:15s} {kind:6s} {spare.getName():22s} at {x / units:7.3f} {y / units:7.3f}  "
                      + "  ".join(f"{pin}={plain(spare.findITerm(pin).getNet().getName())}"
                                  for pin in sorted(pins)) + f"  Y={output}")
        spare.setDoNotTouch(True)

for output, (base, pin) in LOADS.items():
    iterm = register(base).findITerm(pin)
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(new_nets[output])
    patch_nets.add(old.getName())
    report.append(f"load {plain(register(base).getName())}/{pin}: {plain(old.getName())} -> {output}")

report.append(f"nets of the patch: {len(patch_nets)}")
report += [f"  {plain(name)}" for name in sorted(patch_nets)]
with open(os.environ["ECO_REPORT"], "w") as out:
    out.write("\n".join(report) + "\n")
with open(os.environ["ECO_NETS"], "w") as out:
    out.write("\n".join(sorted(patch_nets)) + "\n")
print("\n".join(report[:12]))
odb.write_db(db, os.environ["ECO_OUTPUT"])
