#!/usr/bin/env python3
"""Rename commands that give crossing registers their RTL names again.

Reads the mapped design as Yosys JSON. For every bit of a wire named xo_* or
xi_*, the flop behind it (directly, or through inverters and buffers) is
renamed after that bit, keeping the suffix of its current name.
"""

import json
import sys

PREFIXES = ("xo_", "xi_")
OUTPUTS = ("Q", "QN", "Y")
PASS_THROUGH = ("INV", "BUF", "$_NOT_", "$_BUF_")


def flop_behind(bit, drivers, cells):
    for _ in range(4):
        if bit not in drivers:
            return None
        name = drivers[bit]
        kind = cells[name]["type"]
        if kind.startswith(("DFF", "SDF")):
            return name
        if not kind.startswith(PASS_THROUGH):
            return None
        bit = cells[name]["connections"]["A"][0]
    return None


def main():
    design = json.load(open(sys.argv[1]))
    lines = []
    for module_name, module in design["modules"].items():
        cells = module.get("cells", {})
        drivers = {}
        for name, cell in cells.items():
            for port, bits in cell["connections"].items():
                if port in OUTPUTS:
                    for bit in bits:
                        drivers[bit] = name
        renames = {}
        for net_name, net in module.get("netnames", {}).items():
            if not net_name.startswith(PREFIXES):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                flop = flop_behind(bit, drivers, cells)
                if flop is None or flop.startswith(PREFIXES) or flop in renames:
                    continue
                label = net_name if len(bits) == 1 else f"{net_name}[{index + offset}]"
                suffix = flop[flop.index("$"):] if "$" in flop else ""
                renames[flop] = label + suffix
        if renames:
            lines.append(f"cd \\{module_name}")
            for old, new in sorted(renames.items()):
                lines.append(f"rename \\{old} \\{new}")
            lines.append("cd ..")
    with open(sys.argv[2], "w") as script:
        script.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
