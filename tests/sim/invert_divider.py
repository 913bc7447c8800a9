#!/usr/bin/env python3
"""Copy of a flat netlist whose clk_div2 test mux takes the divider flop's QN.

clk_div2 is then inverted, so every edge comes one core cycle late.
"""

import argparse
import re
import sys


def instance_span(text, name):
    pattern = re.compile(rf"^\s*\w+\s+{re.escape(chr(92) + name)}\s*\((.*?)\);", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"expected one instance {name}, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--divider", default=r"u_clocking/div2_q\$\S*")
    parser.add_argument("--mux", default="u_clocking/u_div2_mux/u_ao")
    args = parser.parse_args()

    text = open(args.source).read()

    flops = re.findall(rf"^\s*\w+\s+\\({args.divider})\s", text, re.M)
    if len(flops) != 1:
        sys.exit(f"expected one divider flop matching {args.divider}, found {flops}")
    flop = instance_span(text, flops[0])
    inverted = re.search(r"\.QN\((.*?)\)", flop.group(1), re.S)
    if not inverted:
        sys.exit(f"divider flop {flops[0]} has no QN connection")

    mux = instance_span(text, args.mux)
    body, count = re.subn(r"\.B1\((.*?)\)", lambda _: f".B1({inverted.group(1)})", mux.group(1), count=1,
                          flags=re.S)
    if count != 1:
        sys.exit(f"test mux {args.mux} has no B1 connection")

    start, end = mux.span(1)
    with open(args.output, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{args.mux}.B1 moved to {inverted.group(1).strip()}, the QN of {flops[0]}, in {args.output}")


if __name__ == "__main__":
    main()
