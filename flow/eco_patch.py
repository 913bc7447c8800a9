#!/usr/bin/env python3
"""Functional patch of a routed database from a resynthesized netlist.

Both netlists are read as dumps of flow/eco_dump.tcl. Every net gets a
structural key over registers, macros, ports and constants, with buffers
passed through, inverter pairs cancelled and the commutative inputs of a
gate sorted, so that sizing, buffering and pin swaps of repair leave a key
unchanged. A register or macro pin, or an output port, whose key differs
between the two takes the fan-in cone of the new netlist: each net whose key
the database already has is taken from the database, and the rest is copied.
Gates that lose every load are then removed. New flops join the scan chain of
their own clock next to the nearest flop of that clock, and take their clock
from the nearest leaf net of it.

Synthesis of a changed package or module also restructures logic whose
function did not change, so an endpoint whose key differs but whose cone has
the same registers and ports in both is compared by function: Yosys proves
the two cones equal (equiv_make, equiv_simple, equiv_induct on the cells'
Liberty functions), and only endpoints left unproven take a new cone.

Usage: eco_patch.py DATABASE_DUMP NEW_DUMP SCAN_CHAINS PATCH_OUT CHAINS_OUT REPORT_OUT WORK_DIR LIBERTY...
"""

import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4", "CKBUF")
INVERTERS = ("INV", "CKINVDC")
SCAN_PINS = ("SI", "SE")
CLOCK_PINS = ("CLK",)
PREFIX = "eco_"
INVERTER = "INVx1_ASAP7_75t_R"


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.nets = defaultdict(lambda: {"driver": None, "loads": [], "out_port": []})
        self.ports = {}
        current = None
        with open(path) as dump:
            for line in dump:
                fields = tcl_list(line)
                if not fields:
                    continue
                kind = fields[0]
                if kind == "B":
                    _, port, direction, net = fields
                    self.ports[port] = (direction, net)
                    if direction == "INPUT":
                        self.nets[net]["driver"] = ("port", port)
                    else:
                        self.nets[net]["out_port"].append(port)
                elif kind == "I":
                    _, name, master, mtype, x, y, status = fields
                    current = {"name": name, "master": master, "type": mtype,
                               "x": int(x), "y": int(y), "status": status,
                               "pins": {}, "dirs": {}}
                    self.insts[name] = current
                elif kind == "P":
                    _, direction, pin, net = fields
                    current["pins"][pin] = net
                    current["dirs"][pin] = direction
                    if direction == "OUTPUT":
                        self.nets[net]["driver"] = (current["name"], pin)
                    else:
                        self.nets[net]["loads"].append((current["name"], pin))


def tcl_list(line):
    """Split one line of a Tcl list with braces."""
    items = []
    index = 0
    line = line.rstrip("\n")
    while index < len(line):
        if line[index] == " ":
            index += 1
            continue
        if line[index] == "{":
            end = line.index("}", index)
            items.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            items.append(line[index:end])
            index = end
    return items


def base_name(master):
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    match = re.match(r"^(.*?)x(p?\d+(?:p\d+)?)f?$", name)
    return match.group(1) if match else name


def kind_of(inst):
    if inst["type"] == "BLOCK":
        return "macro"
    if not inst["type"].startswith("CORE") or inst["type"] in ("CORE_SPACER", "CORE_WELLTAP"):
        return "physical"
    if inst["type"] in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie"
    base = base_name(inst["master"])
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(SEQUENTIAL):
        return "register"
    if base in BUFFERS or base.startswith("HB"):
        return "buffer"
    if base in INVERTERS:
        return "inverter"
    if base.startswith(("FILLER", "DECAP", "TAP")):
        return "physical"
    return "gate"


def input_order(base, pins):
    """Inputs in a canonical order: commutative pins sorted by key."""
    if re.match(r"^(N?AND|N?OR|XN?OR)\d*$", base) or base.startswith(("MAJ", "FA", "HA")):
        return [sorted(pins.values())]
    groups = defaultdict(list)
    for pin, key in pins.items():
        groups[re.sub(r"\d+$", "", pin)].append(key)
    ordered = [sorted(groups[letter]) for letter in sorted(groups)]
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", base):
        ordered.sort(key=lambda group: (len(group), group))
    return ordered


class Keys:
    """Structural keys, interned as integers shared by both netlists."""

    def __init__(self):
        self.table = {}
        self.items = []

    def intern(self, item):
        if item not in self.table:
            self.table[item] = len(self.items)
            self.items.append(item)
        return self.table[item]

    def of_netlist(self, netlist):
        keys = {}
        for start in netlist.nets:
            if start in keys:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in keys:
                    stack.pop()
                    continue
                needed, key = self.step(netlist, net, keys)
                if needed:
                    if len(stack) > 100000:
                        raise SystemExit(f"ECO patch: combinational loop through {net}")
                    stack.extend(needed)
                else:
                    keys[net] = key
                    stack.pop()
        return keys

    def step(self, netlist, net, keys):
        driver = netlist.nets[net]["driver"]
        if driver is None:
            return [], self.intern(("undriven", net))
        if driver[0] == "port":
            return [], self.intern(("port", driver[1]))
        inst = netlist.insts[driver[0]]
        kind = kind_of(inst)
        if kind == "tie":
            return [], self.intern(("const", "HI" in inst["master"]))
        if kind in ("register", "macro"):
            return [], self.intern((kind, inst["name"], driver[1]))
        inputs = {pin: n for pin, n in inst["pins"].items() if inst["dirs"][pin] == "INPUT"}
        needed = [n for n in inputs.values() if n not in keys]
        if needed:
            return needed, None
        if kind == "buffer":
            return [], keys[next(iter(inputs.values()))]
        if kind == "inverter":
            inner = keys[next(iter(inputs.values()))]
            if self.items[inner][0] == "inv":
                return [], self.items[inner][1]
            return [], self.intern(("inv", inner))
        base = base_name(inst["master"])
        order = input_order(base, {pin: keys[n] for pin, n in inputs.items()})
        return [], self.intern((base, driver[1], tuple(tuple(group) for group in order)))


def endpoints(netlist):
    """Register and macro input pins, outside clock and scan pins, and output ports."""
    found = {}
    for name, inst in netlist.insts.items():
        kind = kind_of(inst)
        if kind not in ("register", "macro"):
            continue
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] != "INPUT" or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            if kind == "macro" and "clk" in pin.lower():
                continue
            found[(name, pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            found[("port", port)] = net
    return found


def main():
    db_path, new_path, chains_path, patch_path, chains_out, report_path, work_dir = sys.argv[1:8]
    liberty = sys.argv[8:]
    db = Netlist(db_path)
    new = Netlist(new_path)
    keys = Keys()
    new_keys = keys.of_netlist(new)
    db_keys = keys.of_netlist(db)

    # Database nets by key: the net nearest the driver, past an input buffer
    by_key = {}
    for net, key in db_keys.items():
        driver = db.nets[net]["driver"]
        if driver is None:
            continue
        rank = 2
        if driver[0] == "port":
            rank = 3
        elif kind_of(db.insts[driver[0]]) == "buffer":
            source = db.nets[db.insts[driver[0]]["pins"][first_input(db.insts[driver[0]])]]["driver"]
            rank = 1 if source and source[0] == "port" else 4
        elif kind_of(db.insts[driver[0]]) == "tie":
            continue
        else:
            rank = 0
        if key not in by_key or rank < by_key[key][0] or (rank == by_key[key][0] and net < by_key[key][1]):
            by_key[key] = (rank, net)
    by_key = {key: net for key, (rank, net) in by_key.items()}
    equivalents = {}
    for net, key in db_keys.items():
        driver = db.nets[net]["driver"]
        if key in by_key and driver is not None and driver[0] != "port" \
                and kind_of(db.insts[driver[0]]) in ("gate", "buffer", "inverter", "register") \
                and not driver[0].rpartition("/")[2].startswith(("hold", "eco_hold")):
            equivalents.setdefault(key, []).append(net)

    # Registers that the new netlist drops are not handled
    for name, inst in db.insts.items():
        if kind_of(inst) in ("register", "macro") and name not in new.insts:
            raise SystemExit(f"ECO patch: register {name} of the database is not in the new netlist")

    # Changed endpoints of the database's registers, macros and ports. A
    # register that only the new netlist has is made when a cone reaches it,
    # so registers that the flow removed as unread stay out.
    db_ends = endpoints(db)
    new_ends = endpoints(new)
    changed = []
    for end, net in sorted(new_ends.items()):
        if end[0] != "port" and end[0] not in db.insts:
            continue
        if end not in db_ends:
            raise SystemExit(f"ECO patch: endpoint {end} is not in the database")
        if new_keys[net] != db_keys[db_ends[end]]:
            changed.append(end)
    restructured = [end for end in changed
                    if leaves_of(keys, new_keys[new_ends[end]]) == leaves_of(keys, db_keys[db_ends[end]])]
    proven = prove_equal(db, new, db_keys, new_keys, keys, restructured, db_ends, new_ends, work_dir, liberty)
    changed = [end for end in changed if end not in proven]

    functional, wanted, candidates = match_functions(db, new, db_keys, new_keys, keys, by_key, new_ends,
                                                     changed, work_dir, liberty)
    patch = Patch(db, new, new_keys, db_keys, by_key)
    patch.functional = functional
    patch.match_counts = (wanted, candidates, len(functional))
    work = list(changed)
    while work:
        end = work.pop(0)
        if end[0] == "port":
            raise SystemExit(f"ECO patch: output port {end[1]} changed, which this script does not handle")
        patch.connect(end[0], end[1], patch.resolve(new_ends[end], end[0]))
        for name in patch.take_new_registers():
            work.extend(sorted(other for other in new_ends if other[0] == name))
    new_registers = sorted(patch.registers)
    patch.attach_clocks_and_scan(new_registers, chains_path, chains_out)
    patch.place()
    patch.nearest_copies(equivalents)
    patch.place()
    patch.sweep()
    patch.write(patch_path)
    patch.report(report_path, changed, new_registers, len(restructured), len(proven))


def leaves_of(keys, key, memo={}):
    """Registers, macros, ports and constants under a key."""
    if key in memo:
        return memo[key]
    found = set()
    stack = [key]
    seen = set()
    while stack:
        item_key = stack.pop()
        if item_key in seen:
            continue
        seen.add(item_key)
        item = keys.items[item_key]
        if item[0] in ("port", "register", "macro", "const", "undriven"):
            found.add(item_key)
        elif item[0] == "inv":
            stack.append(item[1])
        else:
            for group in item[2]:
                stack.extend(group)
    memo[key] = frozenset(found)
    return memo[key]


def write_cones(netlist, keys, net_keys, ends, module, prefix, path, inputs):
    """The fan-in cones of the endpoints as one module with the leaves as inputs."""
    names = {}
    cells = []
    done = set()
    emitted = set()

    def name_of(net):
        key = net_keys[net]
        item = keys.items[key]
        if item[0] == "const":
            return "1'b1" if item[1] else "1'b0"
        if item[0] in ("port", "register", "macro", "undriven"):
            return f"leaf_{key}"
        if net not in names:
            names[net] = f"{prefix}_{len(names)}"
        return names[net]

    stack = [end[1] for end in ends]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        item = keys.items[net_keys[net]]
        if item[0] in ("port", "register", "macro", "undriven", "const"):
            continue
        driver = netlist.nets[net]["driver"]
        inst = netlist.insts[driver[0]]
        if inst["name"] in emitted:
            continue
        emitted.add(inst["name"])
        pins = []
        for pin, pin_net in sorted(inst["pins"].items()):
            if inst["dirs"][pin] == "INPUT":
                pins.append(f".{pin}({name_of(pin_net)})")
                stack.append(pin_net)
            elif pin_net in netlist.nets and netlist.nets[pin_net]["driver"] == (inst["name"], pin):
                pins.append(f".{pin}({name_of(pin_net)})")
        cells.append((inst["master"], pins))

    with open(path, "w") as out:
        ports = [f"input leaf_{key}" for key in sorted(inputs)]
        ports += [f"output end_{end[0]}" for end in ends]
        out.write(f"module {module} ({', '.join(ports)});\n")
        for name in sorted(set(names.values())):
            out.write(f"  wire {name};\n")
        for index, (master, pins) in enumerate(cells):
            out.write(f"  {master} {prefix}_cell_{index} ({', '.join(pins)});\n")
        for end in ends:
            inverted = len(end) > 2 and end[2]
            out.write(f"  assign end_{end[0]} = {'~' if inverted else ''}{name_of(end[1])};\n")
        out.write("endmodule\n")


def prove_equal(db, new, db_keys, new_keys, keys, ends, db_ends, new_ends, work_dir, liberty):
    """Endpoints whose database and new cones Yosys proves equal."""
    pairs = [(db_ends[end], new_ends[end], False) for end in ends]
    proven = prove_pairs(db, new, db_keys, new_keys, keys, pairs, work_dir, liberty, "endpoints")
    return {end for end, done in zip(ends, proven) if done}


def prove_pairs(db, new, db_keys, new_keys, keys, pairs, work_dir, liberty, name):
    """For each (database net, new net, inverted), whether Yosys proves them equal."""
    if not pairs:
        return []
    inputs = set()
    for db_net, new_net, _ in pairs:
        inputs |= {key for key in leaves_of(keys, new_keys[new_net]) | leaves_of(keys, db_keys[db_net])
                   if keys.items[key][0] != "const"}
    write_cones(db, keys, db_keys, [(index, pair[0]) for index, pair in enumerate(pairs)],
                "gold", "gold", f"{work_dir}/eco_{name}_gold.v", inputs)
    write_cones(new, keys, new_keys, [(index, pair[1], pair[2]) for index, pair in enumerate(pairs)],
                "gate", "gate", f"{work_dir}/eco_{name}_gate.v", inputs)
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in liberty)
    script = (f"{reads}; read_verilog {work_dir}/eco_{name}_gold.v {work_dir}/eco_{name}_gate.v; "
              "hierarchy -check; flatten; opt_clean; equiv_make gold gate equiv; hierarchy -top equiv; "
              "equiv_simple; equiv_induct; equiv_status")
    log = f"{work_dir}/eco_{name}_equiv.log"
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-p", script], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"ECO patch: the equivalence run failed, see {log}")
    text = open(log).read()
    status = text[text.rfind("Executing EQUIV_STATUS pass"):]
    total = re.search(r"Found (\d+) \$equiv cells", status)
    if total is None or int(total.group(1)) != len(pairs):
        raise SystemExit(f"ECO patch: {log} does not give one $equiv cell per pair")
    unproven = {int(number) for number in re.findall(r"\\end_(\d+)_gold", status)}
    return [index not in unproven for index in range(len(pairs))]


def cone_nets(new, new_keys, by_key, new_ends, starts):
    """New nets that a copy of the cones under the start endpoints would take."""
    found = set()
    registers = set()
    stack = [new_ends[end] for end in starts]
    while stack:
        net = stack.pop()
        if net in found or new_keys[net] in by_key:
            continue
        driver = new.nets[net]["driver"]
        if driver is None or driver[0] == "port":
            continue
        inst = new.insts[driver[0]]
        kind = kind_of(inst)
        if kind in ("tie", "macro"):
            continue
        if kind == "register":
            if inst["name"] not in registers:
                registers.add(inst["name"])
                stack.extend(net for end, net in new_ends.items() if end[0] == inst["name"])
            continue
        found.add(net)
        stack.extend(n for pin, n in inst["pins"].items() if inst["dirs"][pin] == "INPUT")
    return found


def match_functions(db, new, db_keys, new_keys, keys, by_key, new_ends, changed, work_dir, liberty):
    """Database nets that carry the function of a new net to be copied, or its inverse."""
    import random
    generator = random.Random(1)
    width = 256
    mask = (1 << width) - 1
    leaf_values = {}

    def leaf_value(key):
        if keys.items[key][0] == "const":
            return mask if keys.items[key][1] else 0
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(width)
        return leaf_values[key]

    functions = cell_functions(liberty)
    wanted = cone_nets(new, new_keys, by_key, new_ends, changed)
    new_values = simulate(new, keys, new_keys, functions, leaf_value)
    db_values = simulate(db, keys, db_keys, functions, leaf_value)
    index = {}
    for net, value in db_values.items():
        if value is None or net not in db.nets or db.nets[net]["driver"] is None:
            continue
        driver = db.nets[net]["driver"]
        if driver[0] != "port" and kind_of(db.insts[driver[0]]) in ("buffer", "tie"):
            continue
        index.setdefault(value & mask, []).append(net)
    candidates = []
    for net in sorted(wanted):
        value = new_values.get(net)
        if value is None:
            continue
        value &= mask
        if value in (0, mask):
            continue
        for target, inverted in ((value, False), (value ^ mask, True)):
            if target in index:
                module = new.nets[net]["driver"][0].rpartition("/")[0]
                best = min(index[target], key=lambda other: (not other.startswith(module), other))
                candidates.append((best, net, inverted))
                break
    proven = prove_pairs(db, new, db_keys, new_keys, keys, candidates, work_dir, liberty, "nets")
    return {pair[1]: (pair[0], pair[2]) for pair, done in zip(candidates, proven) if done}, \
        len(wanted), len(candidates)


def cell_functions(liberty):
    """Output functions of the cells, from the Liberty files, as Python code."""
    functions = {}
    for path in liberty:
        opener = __import__("gzip").open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", text)
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def simulate(netlist, keys, net_keys, functions, leaf_value):
    """Values of every net that a cell function or a leaf gives, as bit vectors."""
    values = {}
    for start in netlist.nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            item = keys.items[net_keys[net]]
            if item[0] in ("port", "register", "macro", "undriven", "const"):
                values[net] = leaf_value(net_keys[net])
                stack.pop()
                continue
            driver = netlist.nets[net]["driver"]
            inst = netlist.insts[driver[0]]
            inputs = {pin: n for pin, n in inst["pins"].items() if inst["dirs"][pin] == "INPUT"}
            needed = [n for n in inputs.values() if n not in values]
            if needed:
                stack.extend(needed)
                continue
            code = functions.get(inst["master"], {}).get(driver[1])
            if code is None:
                values[net] = None
            elif any(values[n] is None for n in inputs.values()):
                values[net] = None
            else:
                values[net] = eval(code, {}, {"v": {pin: values[n] for pin, n in inputs.items()}})
            stack.pop()
    return values


def first_input(inst):
    return next(pin for pin in inst["pins"] if inst["dirs"][pin] == "INPUT")


class Patch:
    def __init__(self, db, new, new_keys, db_keys, by_key):
        self.db = db
        self.new = new
        self.new_keys = new_keys
        self.db_keys = db_keys
        self.by_key = by_key
        self.created_nets = []
        self.created_insts = {}
        self.copied = {}
        self.net_map = {}
        self.connections = []
        self.touched = set()
        self.loads = {net: set(data["loads"]) for net, data in db.nets.items()}
        self.out_ports = {net: list(data["out_port"]) for net, data in db.nets.items()}
        self.removed = []
        self.ties = 0
        self.registers = []
        self.fresh_registers = []

    def unique(self, name):
        """The name, or with the prefix on its last part until it is free."""
        candidate = name
        while candidate in self.db.insts or candidate in self.created_insts \
                or candidate in self.db.nets or candidate in self.created_nets:
            candidate = copy_name(candidate)
        return candidate

    def new_net(self, name):
        name = self.unique(name)
        self.created_nets.append(name)
        self.loads[name] = set()
        self.out_ports[name] = []
        return name

    def new_inst(self, name, master):
        self.created_insts[name] = {"master": master, "pins": {}, "x": None, "y": None}
        return name

    def connect(self, inst, pin, net):
        old = self.pin_net(inst, pin)
        if old == net:
            return
        if old is not None:
            self.loads[old].discard((inst, pin))
            self.touched.add(old)
        if net is not None:
            self.loads[net].add((inst, pin))
            self.touched.add(net)
        self.connections.append((inst, pin, net))
        if inst in self.created_insts:
            self.created_insts[inst]["pins"][pin] = net

    def pin_net(self, inst, pin):
        if inst in self.created_insts:
            return self.created_insts[inst]["pins"].get(pin)
        for done_inst, done_pin, net in reversed(self.connections):
            if done_inst == inst and done_pin == pin:
                return net
        return self.db.insts[inst]["pins"].get(pin)

    def take_new_registers(self):
        fresh = self.fresh_registers
        self.fresh_registers = []
        return fresh

    def create_register(self, name):
        inst = self.new.insts[name]
        self.new_inst(name, inst["master"])
        self.registers.append(name)
        self.fresh_registers.append(name)
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] == "OUTPUT":
                created = self.new_net(name_of_net(net, name, pin))
                self.connect(name, pin, created)
                self.net_map[net] = created

    def resolve(self, net, load):
        """Database net that carries the new netlist's net, copying its driver if needed."""
        if net in self.net_map:
            return self.net_map[net]
        key = self.new_keys[net]
        if key in self.by_key:
            self.net_map[net] = self.by_key[key]
            return self.by_key[key]
        if net in self.functional:
            target, inverted = self.functional[net]
            if inverted:
                inverter = self.new_inst(self.unique(copy_name(net) + "_inv"), INVERTER)
                self.connect(inverter, "A", target)
                target = self.new_net(copy_name(net))
                self.connect(inverter, "Y", target)
            self.net_map[net] = target
            return target
        driver = self.new.nets[net]["driver"]
        if driver is None or driver[0] == "port":
            raise SystemExit(f"ECO patch: net {net} has no counterpart in the database")
        source = self.new.insts[driver[0]]
        kind = kind_of(source)
        if kind == "tie":
            # a tie cell of its own beside each load
            self.ties += 1
            tie = self.new_inst(self.unique(f"{PREFIX}tie_{self.ties}"), source["master"])
            created = self.new_net(f"{PREFIX}tie_{self.ties}")
            self.connect(tie, driver[1], created)
            return created
        if kind == "register":
            self.create_register(driver[0])
            return self.net_map[net]
        if kind == "macro":
            raise SystemExit(f"ECO patch: macro {driver[0]} drives {net} but is not in the database")
        copy = self.copied.get(driver[0])
        if copy is None:
            copy = self.new_inst(self.unique(copy_name(driver[0])), source["master"])
            self.copied[driver[0]] = copy
            for pin, input_net in source["pins"].items():
                if source["dirs"][pin] == "INPUT":
                    self.connect(copy, pin, self.resolve(input_net, copy))
        created = self.new_net(copy_name(net))
        self.connect(copy, driver[1], created)
        self.net_map[net] = created
        return created

    def attach_clocks_and_scan(self, registers, chains_path, chains_out):
        self.place()
        leaf_nets = defaultdict(list)
        enable_nets = []
        scan_enable = self.db.ports["scan_en"][1]
        scan_key = self.db_keys[scan_enable]
        for net, data in self.db.nets.items():
            clock_loads = [load for load in data["loads"] if load[1] in CLOCK_PINS]
            if clock_loads and data["driver"] and data["driver"][0] != "port":
                leaf_nets[self.db_keys[net]].append(net)
            if self.db_keys.get(net) == scan_key and any(load[1] == "SE" for load in data["loads"]):
                enable_nets.append(net)

        chains, domains, members = read_chains(chains_path)
        for name in registers:
            inst = self.new.insts[name]
            created = self.created_insts[name]
            position = (created["x"], created["y"])
            clock_key = self.new_keys[inst["pins"]["CLK"]]
            candidates = leaf_nets.get(clock_key)
            if not candidates:
                raise SystemExit(f"ECO patch: no leaf net of the clock of {name}")
            self.connect(name, "CLK", self.nearest_net(candidates, position))
            if "SE" in inst["pins"]:
                self.connect(name, "SE", self.nearest_net(enable_nets, position))
            created["clock_key"] = clock_key

        # Scan: after the nearest chain member on the same clock leaf key
        inserted = defaultdict(list)
        for name in registers:
            if "SI" not in self.new.insts[name]["pins"]:
                continue
            created = self.created_insts[name]
            best = None
            for member, (chain, index) in members.items():
                inst = self.db.insts.get(member)
                if inst is None or self.db_keys.get(inst["pins"].get("CLK")) != created["clock_key"]:
                    continue
                if index + 1 >= len(chains[chain]):
                    continue
                distance = abs(inst["x"] - created["x"]) + abs(inst["y"] - created["y"])
                if best is None or distance < best[0]:
                    best = (distance, member)
            if best is None:
                raise SystemExit(f"ECO patch: no scan chain member on the clock of {name}")
            inserted[best[1]].append(name)

        for after, names in inserted.items():
            chain, index = members[after]
            successor = chains[chain][index + 1]
            previous_net = self.pin_net(successor, "SI")
            for name in names:
                self.connect(name, "SI", previous_net)
                previous_net = self.created_insts[name]["pins"]["QN"]
            self.connect(successor, "SI", previous_net)
            chains[chain][index + 1:index + 1] = names
        with open(chains_out, "w") as out:
            out.write("# chain position instance\n")
            for chain in sorted(chains):
                out.write(f"# chain {chain} domain {domains[chain]}\n")
                for index, member in enumerate(chains[chain]):
                    out.write(f"{chain} {index} {member}\n")
        self.scan_inserted = inserted

    def nearest_copies(self, equivalents):
        """Inputs of new cells move to the nearest buffered copy of their database net."""
        for name, data in self.created_insts.items():
            for pin, net in list(data["pins"].items()):
                if pin in CLOCK_PINS or pin in SCAN_PINS or net not in self.db_keys:
                    continue
                if self.new_output(name, pin):
                    continue
                copies = equivalents.get(self.db_keys[net], [])
                if len(copies) < 2:
                    continue
                position = (data["x"], data["y"])
                best = self.nearest_net(copies, position)
                if best != net:
                    self.connect(name, pin, best)

    def nearest_net(self, nets, position):
        def distance(net):
            driver = self.db.nets[net]["driver"]
            inst = self.db.insts[driver[0]]
            return abs(inst["x"] - position[0]) + abs(inst["y"] - position[1])
        return min(nets, key=lambda net: (distance(net), net))

    def place(self):
        """Each new cell at the mean place of the cells that it connects to."""
        neighbours = defaultdict(list)
        for name, data in self.created_insts.items():
            for net in data["pins"].values():
                if net is None:
                    continue
                for inst, _ in self.loads.get(net, ()):
                    if inst != name:
                        neighbours[name].append(inst)
                driver = self.net_driver(net)
                if driver and driver != name:
                    neighbours[name].append(driver)
        for _ in range(30):
            for name, data in self.created_insts.items():
                points = [self.position(other) for other in neighbours[name]]
                points = [point for point in points if point is not None]
                if points:
                    data["x"] = int(sum(point[0] for point in points) / len(points))
                    data["y"] = int(sum(point[1] for point in points) / len(points))

    def net_driver(self, net):
        for name, data in self.created_insts.items():
            for pin, pin_net in data["pins"].items():
                if pin_net == net and self.new_output(name, pin):
                    return name
        driver = self.db.nets[net]["driver"] if net in self.db.nets else None
        return driver[0] if driver and driver[0] != "port" else None

    def new_output(self, name, pin):
        if not hasattr(self, "directions"):
            self.directions = {}
            for inst in self.new.insts.values():
                self.directions.setdefault(inst["master"], {}).update(inst["dirs"])
        return self.directions.get(self.created_insts[name]["master"], {}).get(pin) == "OUTPUT"

    def position(self, name):
        if name in self.created_insts:
            data = self.created_insts[name]
            return None if data["x"] is None else (data["x"], data["y"])
        inst = self.db.insts.get(name)
        return (inst["x"], inst["y"]) if inst else None

    def sweep(self):
        """Database gates whose outputs no longer reach a load are removed."""
        removed = set()
        changed = True
        while changed:
            changed = False
            for name, inst in self.db.insts.items():
                if name in removed or kind_of(inst) not in ("gate", "buffer", "inverter", "tie"):
                    continue
                outputs = [net for pin, net in inst["pins"].items() if inst["dirs"][pin] == "OUTPUT"]
                if not outputs:
                    continue
                if any(self.loads[net] or self.out_ports[net] for net in outputs):
                    continue
                removed.add(name)
                changed = True
                for pin, net in inst["pins"].items():
                    self.touched.add(net)
                    if inst["dirs"][pin] == "INPUT":
                        self.loads[net].discard((name, pin))
        self.removed = sorted(removed)

    def write(self, path):
        with open(path, "w") as out:
            for net in self.created_nets:
                out.write(f"N {{{net}}}\n")
            for name, data in self.created_insts.items():
                out.write(f"C {{{name}}} {data['master']} {data['x']} {data['y']}\n")
            for inst, pin, net in self.connections:
                if net is None:
                    out.write(f"U {{{inst}}} {pin}\n")
                else:
                    out.write(f"W {{{inst}}} {pin} {{{net}}}\n")
            for name in self.removed:
                out.write(f"R {{{name}}}\n")
            for net in sorted(self.touched):
                out.write(f"T {{{net}}}\n")

    def report(self, path, changed, registers, restructured, proven):
        masters = defaultdict(int)
        for data in self.created_insts.values():
            masters[data["master"]] += 1
        with open(path, "w") as out:
            out.write(f"endpoints_restructured {restructured}\n")
            out.write(f"endpoints_proven_equal {proven}\n")
            out.write(f"endpoints_changed {len(changed)}\n")
            out.write("nets_to_copy {} functional_candidates {} functional_proven {}\n".format(*self.match_counts))
            out.write(f"registers_new {len(registers)}\n")
            out.write(f"cells_added {len(self.created_insts)}\n")
            out.write(f"cells_removed {len(self.removed)}\n")
            out.write(f"nets_created {len(self.created_nets)}\n")
            out.write(f"nets_touched {len(self.touched)}\n")
            for end in changed:
                out.write(f"endpoint {end[0]} {end[1]}\n")
            for master in sorted(masters):
                out.write(f"added {master} {masters[master]}\n")
            for name in self.removed:
                out.write(f"removed {name} {self.db.insts[name]['master']}\n")
            for after, names in sorted(getattr(self, "scan_inserted", {}).items()):
                out.write(f"scan {after} -> {' '.join(names)}\n")


def name_of_net(net, inst, pin):
    return net


def copy_name(name):
    head, _, tail = name.rpartition("/")
    return f"{head}/{PREFIX}{tail}" if head else f"{PREFIX}{tail}"


def read_chains(path):
    chains = defaultdict(list)
    domains = {}
    members = {}
    with open(path) as file:
        for line in file:
            if line.startswith("# chain ") and "domain" in line:
                fields = line.split()
                domains[int(fields[2])] = fields[4]
                continue
            if line.startswith("#") or not line.strip():
                continue
            chain, index, name = line.split(maxsplit=2)
            name = name.strip()
            chains[int(chain)].append(name)
    for chain, names in chains.items():
        for index, name in enumerate(names):
            members[name] = (chain, index)
    return chains, domains, members


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
