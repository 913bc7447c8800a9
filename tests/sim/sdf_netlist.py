#!/usr/bin/env python3
"""Copy of a flat netlist with the delays of an OpenSTA SDF file as instance parameters.

Icarus $sdf_annotate searches the whole scope for every cell, which takes
about ten minutes on the flat block, and it cannot parse the COND expressions
that OpenSTA writes. The delays therefore go into the netlist, as the
parameters of the path delays of the cell models (A1_Y_RISE, A1_Y_FALL), with
the typical value of each triple. An arc takes its unconditional IOPATH, or
the largest of its conditional ones where OpenSTA writes no unconditional one.
Every wire delay is added to the paths that start at the pin it feeds, as the
mean of its rise and fall values, and wire delays into pins that start no path
(data pins of flops, macro pins, output ports) are dropped.
"""

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([^()]*)\)")


def depth_change(line):
    plain = re.sub(r"\\.", "", line)
    return plain.count("(") - plain.count(")")


def typical(text):
    """Typical values of the delay triples in an IOPATH or INTERCONNECT tail, None where empty."""
    values = []
    for body in TRIPLE.findall(text):
        parts = body.split(":") if body.strip() else []
        if len(parts) == 1:
            values.append(float(parts[0]))
        elif len(parts) == 3:
            values.append(float(parts[1]))
        elif not parts:
            values.append(None)
        else:
            raise ValueError(f"unexpected delay ({body})")
    return values


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path, top):
    """Per instance, the rise and fall delay in ps of every arc, with its input wire."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    header = "\n".join(lines[:20])
    if "(TIMESCALE 1ps)" not in header or "(DIVIDER .)" not in header:
        sys.exit(f"{path}: expected TIMESCALE 1ps and DIVIDER . in the header")

    wires = {}
    for line in lines:
        text = line.strip()
        if text.startswith("(INTERCONNECT"):
            fields = text[len("(INTERCONNECT"):].split(None, 2)
            delays = [value for value in typical(fields[2]) if value is not None]
            if delays:
                wires[fields[1]] = sum(delays) / len(delays)

    # Per instance and arc: the unconditional delays, or else the largest of the conditional ones
    plain = {}
    conditional = {}
    used = set()
    celltype = instance = None
    depth = 0
    in_condition = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        depth += depth_change(line)
        if text.startswith("(CELLTYPE"):
            celltype = text.split('"')[1]
        elif text.startswith("(INSTANCE"):
            instance = text[len("(INSTANCE"):].rstrip(")").strip()
        elif text.startswith("(COND"):
            in_condition = True
        elif text.startswith("(IOPATH"):
            if celltype == top:
                sys.exit(f"{path}:{number}: IOPATH in the top cell")
            fields = text[len("(IOPATH"):].split(None, 2)
            source = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", fields[0])
            rise, fall = (typical(fields[2]) + [None, None])[:2]
            rise = fall if rise is None else rise
            fall = rise if fall is None else fall
            key = (unescape(instance), celltype, f"{source}_{fields[1]}")
            pin = f"{instance}.{source}"
            if pin in wires:
                used.add(pin)
            if rise is not None:
                rise += wires.get(pin, 0.0)
                fall += wires.get(pin, 0.0)
                if not in_condition:
                    plain[key] = (rise, fall)
                else:
                    known = conditional.get(key, (rise, fall))
                    conditional[key] = (max(known[0], rise), max(known[1], fall))
            in_condition = False
        elif in_condition:
            sys.exit(f"{path}:{number}: COND not followed by its IOPATH")

    instances = {}
    for key in set(plain) | set(conditional):
        name, celltype, arc = key
        instances.setdefault(name, (celltype, {}))[1][arc] = plain.get(key, conditional.get(key))
    if depth != 0:
        sys.exit(f"{path}: unbalanced parentheses")
    return instances, len(used), len(wires) - len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--skip-celltype", action="append", default=[],
                        help="cells without a timed model, such as the macros")
    args = parser.parse_args()

    instances, folded, dropped = read_sdf(args.sdf, args.top)

    header = re.compile(r"^( +)(\w+) (\\\S+ |\w+ )(\s*\()")
    timed = set()
    output = []
    with open(args.netlist) as handle:
        for line in handle:
            match = header.match(line)
            if match:
                name = match.group(3).strip()
                name = name[1:] if name.startswith("\\") else name
                entry = instances.get(name)
                if entry and entry[0] not in args.skip_celltype:
                    if entry[0] != match.group(2):
                        sys.exit(f"{name} is a {match.group(2)} in the netlist and a {entry[0]} in the SDF")
                    values = ", ".join(f".{arc}_RISE({rise:.3f}), .{arc}_FALL({fall:.3f})"
                                       for arc, (rise, fall) in sorted(entry[1].items()))
                    line = f"{match.group(1)}{match.group(2)} #({values}) {match.group(3)}{line[match.end(3):]}"
                    timed.add(name)
            output.append(line)

    missing = [name for name, entry in instances.items()
               if name not in timed and entry[0] not in args.skip_celltype]
    if missing:
        sys.exit(f"{len(missing)} SDF cells not found in {args.netlist}, for example {missing[:3]}")

    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"{args.output}: {len(timed)} cells timed, {folded} wire delays added to their paths, "
          f"{dropped} dropped")


if __name__ == "__main__":
    main()
