#!/usr/bin/env python3
"""Cell models with one specify path per Liberty delay arc, for gate-level timing in Icarus.

The functions come from the models that Yosys writes from the Liberty files,
and the paths from the Liberty timing groups. Each path takes its rise and
fall delay from a parameter named after the arc (A1_Y_RISE, A1_Y_FALL), which
the timed netlist sets per instance. The output is generated into the build
folder and is never committed.
"""

import argparse
import pathlib
import re
import sys

DELAY_TYPES = {
    "combinational", "combinational_rise", "combinational_fall",
    "rising_edge", "falling_edge", "preset", "clear",
    "three_state_enable", "three_state_disable",
}

# Integrated clock gates, which Yosys leaves out because Liberty describes them
# by a state table
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  parameter real CLK_GCLK_RISE = 0.0;
  parameter real CLK_GCLK_FALL = 0.0;
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
  specify
    (CLK => GCLK) = (CLK_GCLK_RISE, CLK_GCLK_FALL);
  endspecify
endmodule
"""


def read_liberty(path, cells):
    """Delay arcs per cell as {output: [related pins]}, and the clock gate cells."""
    gates = set()
    stack = []
    cell = pin = None
    direction = None
    related = None
    timing_type = None
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in path.read_text().splitlines():
        opened = group.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "cell":
                cell = name
                cells.setdefault(cell, {})
            elif kind == "pin" and len(stack) == 3:
                pin, direction = name, None
            elif kind == "timing":
                related, timing_type = None, "combinational"
        else:
            pair = attribute.match(line)
            if pair and stack:
                key, value = pair.groups()
                if key == "direction" and stack[-1] == "pin":
                    direction = value
                elif key == "related_pin" and stack[-1] == "timing":
                    related = value.split()
                elif key == "timing_type" and stack[-1] == "timing":
                    timing_type = value
                elif key == "clock_gating_integrated_cell" and stack[-1] == "cell":
                    if value != "latch_posedge_precontrol":
                        sys.exit(f"{path}: clock gate {cell} of type {value} has no model")
                    gates.add(cell)
        for _ in range(line.count("{") - (1 if opened else 0)):
            stack.append("")
        for _ in range(line.count("}")):
            kind = stack.pop()
            if kind == "timing" and direction == "output" and related and timing_type in DELAY_TYPES:
                arcs = cells[cell].setdefault(pin, [])
                arcs.extend(source for source in related if source not in arcs)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("functions", help="Yosys models written from the same Liberty files")
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    cells = {}
    gates = set()
    for path in args.liberty:
        gates |= read_liberty(pathlib.Path(path), cells)

    lines = ["`timescale 1ps/1ps", ""]
    modelled = set()
    name = None
    timed = 0
    for line in pathlib.Path(args.functions).read_text().splitlines():
        header = re.match(r"^module\s+(\S+?)\s*\(", line)
        if header:
            name = header.group(1)
            modelled.add(name)
        if line.startswith("endmodule") and cells.get(name):
            arcs = [(source, output) for output, related in sorted(cells[name].items()) for source in related]
            for source, output in arcs:
                lines.append(f"  parameter real {source}_{output}_RISE = 0.0;")
                lines.append(f"  parameter real {source}_{output}_FALL = 0.0;")
            lines.append("  specify")
            for source, output in arcs:
                lines.append(f"    ({source} => {output}) = ({source}_{output}_RISE, {source}_{output}_FALL);")
            lines.append("  endspecify")
            timed += 1
        lines.append(line)

    for gate in sorted(gates - modelled):
        lines.append(CLOCK_GATE.format(name=gate))
        timed += 1

    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {timed} cells with specify paths")


if __name__ == "__main__":
    main()
