#!/usr/bin/env python3
"""Copy of a stitched netlist with the scan inputs of two flops in different chains swapped."""

import argparse
import re
import sys


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--first", default="3:200", help="chain:position")
    parser.add_argument("--second", default="12:100", help="chain:position")
    args = parser.parse_args()

    flops = {}
    with open(args.chains) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            chain, position, name = line.split()
            flops[(int(chain), int(position))] = name

    text = open(args.netlist).read()
    picks = []
    for pick in (args.first, args.second):
        chain, position = (int(field) for field in pick.split(":"))
        name = verilog_name(flops[(chain, position)])
        start = text.find(" " + name + " (")
        if start < 0:
            sys.exit(f"{name} not found in {args.netlist}")
        end = text.index(");", start)
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        picks.append((start + match.start(1), start + match.end(1), match.group(1), chain, position))

    (first_start, first_end, first_net, *_), (second_start, second_end, second_net, *_) = sorted(picks)
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net
            + text[second_end:])
    open(args.output, "w").write(text)
    for _, _, net, chain, position in picks:
        print(f"chain {chain} position {position}: SI was {net.strip()}")


if __name__ == "__main__":
    main()
