"""Proof of the release 2.1 patch before any route.

Run under openroad -python with ECO_START (2.0 final database), ECO_PATCHED
(patched database), ECO_SYNTH (the patched RTL synthesized, 1_synth.odb of
the variant eco), ECO_LIBERTY (cell libraries), ECO_WORK (folder) and
ECO_REPORT set. Fails unless every cell keeps its master, place and
orientation, only spare pins and the patch's flop inputs change nets, and
Yosys proves the next state of every register that the patch reaches equal
to that of the synthesized RTL.
"""

import os
import re
import subprocess
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def is_register(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


start = load(os.environ["ECO_START"])
patched = load(os.environ["ECO_PATCHED"])
synth = load(os.environ["ECO_SYNTH"])
report = []
failures = []

# Cells and connections against the start
start_insts = {inst.getName(): inst for inst in start.getInsts()}
patched_insts = {inst.getName(): inst for inst in patched.getInsts()}
if set(start_insts) != set(patched_insts):
    failures.append(f"cells added {len(set(patched_insts) - set(start_insts))}, "
                    f"removed {len(set(start_insts) - set(patched_insts))}")
changed_pins = []
for name, inst in sorted(patched_insts.items()):
    old = start_insts.get(name)
    if old is None:
        continue
    if old.getMaster().getName() != inst.getMaster().getName():
        failures.append(f"{plain(name)} resized {old.getMaster().getName()} -> {inst.getMaster().getName()}")
    if old.getLocation() != inst.getLocation() or old.getOrient() != inst.getOrient():
        failures.append(f"{plain(name)} moved")
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        before = old.findITerm(pin).getNet()
        after = iterm.getNet()
        before_name = before.getName() if before else None
        after_name = after.getName() if after else None
        if before_name != after_name:
            changed_pins.append((name, pin, before_name, after_name))
spare_pins = [item for item in changed_pins if item[0].startswith("spare_")]
flop_pins = [item for item in changed_pins if not item[0].startswith("spare_")]
for name, pin, before, after in flop_pins:
    if not (is_register(patched_insts[name]) and pin == "D"):
        failures.append(f"{plain(name)}/{pin} rewired outside the patch: {before} -> {after}")
report.append(f"cells {len(patched_insts)}, spare pins rewired {len(spare_pins)}, "
              f"other pins rewired {len(flop_pins)}")
report += [f"  {plain(name)}/{pin}: {plain(before or '-')} -> {plain(after or '-')}"
           for name, pin, before, after in flop_pins]

# Ports, drivers and spare outputs
# A spare output may drive only a net that the start lacks, and every signal
# net keeps exactly one driver, so that no patch gate can join a net that the
# cone proof below does not reach.
for bterm in patched.getBTerms():
    old = start.findBTerm(bterm.getName())
    before = old.getNet().getName() if old is not None and old.getNet() else None
    after = bterm.getNet().getName() if bterm.getNet() else None
    if before != after:
        failures.append(f"port {bterm.getName()} moved from net {before} to {after}")
start_nets = {net.getName() for net in start.getNets()}
for net in patched.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    loads = len(net.getITerms()) + len(net.getBTerms()) - len(drivers)
    if len(drivers) > 1 or (len(drivers) == 0 and loads > 0):
        failures.append(f"net {plain(net.getName())} has {len(drivers)} drivers")
for name, pin, before, after in spare_pins:
    iterm = patched_insts[name].findITerm(pin)
    if iterm.isOutputSignal() and after is not None and after in start_nets:
        failures.append(f"spare output {plain(name)}/{pin} drives {plain(after)}, a net of the start")

# Registers that the patch reaches
# A net that only gained a spare input keeps its function, so the change
# starts at the outputs of the rewired spares and at the rewired flop pins.
# Every register and port reached forward from there through combinational
# cells is an end point.
ends = {plain(name).split("$")[0] for name, _, _, _ in flop_pins}
ports = set()
stack = [out.getNet() for name in {item[0] for item in spare_pins}
         for out in patched_insts[name].getITerms() if out.isOutputSignal() and out.getNet()]
seen = set()
while stack:
    net = stack.pop()
    if net is None or net.getName() in seen:
        continue
    seen.add(net.getName())
    ports |= {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"}
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_register(inst) or inst.getMaster().isBlock():
            if iterm.getMTerm().getName() == "D":
                ends.add(plain(inst.getName()).split("$")[0])
            continue
        stack += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
if ports:
    failures.append(f"the patch reaches ports without a register: {' '.join(sorted(ports))}")
ends = sorted(ends)
report.append(f"registers reached: {len(ends)}")


def cone(block, base, cells, leaves, names):
    """The next-state cone of a register as cells, with leaves named alike in both designs."""
    flops = [inst for inst in block.getInsts() if plain(inst.getName()).split("$")[0] == base]
    if len(flops) != 1:
        sys.exit(f"ECO proof: {len(flops)} registers named {base} in {block.getName()}")

    def signal(net):
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if bterms:
            leaf = "port_" + re.sub(r"\W", "_", bterms[0].getName())
            leaves[leaf] = None
            return leaf
        if len(drivers) != 1:
            sys.exit(f"ECO proof: net {plain(net.getName())} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("TIEHI"):
            return "1'b1"
        if master.startswith("TIELO"):
            return "1'b0"
        if is_register(inst) or inst.getMaster().isBlock():
            leaf = "reg_" + re.sub(r"\W", "_", plain(inst.getName()).split("$")[0] + "_"
                                   + drivers[0].getMTerm().getName())
            leaves[leaf] = None
            return leaf
        if net.getName() not in names:
            names[net.getName()] = f"n{len(names)}"
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getNet() is None or iterm.getNet().getSigType() in ("POWER", "GROUND"):
                    continue
                pins[iterm.getMTerm().getName()] = iterm
            connections = []
            for pin, iterm in sorted(pins.items()):
                if iterm.isOutputSignal():
                    connections.append(f".{pin}({names[net.getName()]})")
                else:
                    connections.append(f".{pin}({signal(iterm.getNet())})")
            cells[inst.getName()] = (master, connections)
        return names[net.getName()]

    return signal(flops[0].findITerm("D").getNet())


def write_module(path, module, ends, cells, leaves):
    with open(path, "w") as out:
        ports = [f"input {leaf}" for leaf in sorted(leaves)] + [f"output end_{index}" for index in range(len(ends))]
        out.write(f"module {module} ({', '.join(ports)});\n")
        wires = sorted({part.split("(")[1].rstrip(")") for _, connections in cells.values()
                        for part in connections if part.split("(")[1].startswith("n")})
        for wire in wires:
            out.write(f"  wire {wire};\n")
        for index, (master, connections) in enumerate(cells.values()):
            out.write(f"  {master} cell_{index} ({', '.join(connections)});\n")
        for index, end in enumerate(ends):
            out.write(f"  assign end_{index} = {end};\n")
        out.write("endmodule\n")




def finish():
    report.extend(f"FAIL: {failure}" for failure in failures)
    report.append("ECO PROOF " + ("FAIL" if failures else "PASS"))
    with open(os.environ["ECO_REPORT"], "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.stdout.flush()
    os._exit(1 if failures else 0)


# Next-state cones of the registers that the patch reaches
# A structural fault ends the check here, since the cones would not be sound.
if not ends:
    failures.append("the patch reaches no register")
if failures:
    finish()
work = os.environ["ECO_WORK"]
designs = {}
for role, block in (("gate", patched), ("gold", synth)):
    cells = {}
    leaves = {}
    names = {}
    outputs = [cone(block, base, cells, leaves, names) for base in ends]
    designs[role] = (outputs, cells, leaves)
inputs = set(designs["gate"][2]) | set(designs["gold"][2])
for role, (outputs, cells, leaves) in designs.items():
    write_module(f"{work}/eco_{role}.v", role, outputs, cells, inputs)
    report.append(f"{role}: {len(cells)} cells, {len(leaves)} leaves for {', '.join(ends)}")

reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in os.environ["ECO_LIBERTY"].split())
script = (f"{reads}; read_verilog {work}/eco_gold.v {work}/eco_gate.v; hierarchy -check; flatten; "
          "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
          "sat -verify -prove-asserts -show-inputs miter")
log = f"{work}/eco_prove.log"
with open(log, "w") as out:
    result = subprocess.run(["yosys", "-p", script], stdout=out, stderr=subprocess.STDOUT)
text = open(log).read()
if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS!" not in text:
    failures.append(f"Yosys did not prove the cones equal, see {log}")
else:
    report.append(f"Yosys proved {len(ends)} next-state functions equal ({log})")

finish()
