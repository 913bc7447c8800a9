#!/usr/bin/env python3
"""Copy of the clocking unit whose dividers leave reset one core cycle late."""

import argparse
import pathlib
import re
import sys

DELAYED_HOLD = """  logic hold_late;

  always_ff @(posedge {clock}) begin
    hold_late <= {hold};
  end

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--register", default="div2_q")
    args = parser.parse_args()

    lines = pathlib.Path(args.source).read_text().splitlines(keepends=True)
    block = re.compile(r"^\s*always_ff\s*@\(posedge\s+(\w+)\)\s*begin")
    condition = re.compile(r"^(\s*if\s*\(\s*)(\w+)(\s*\)\s*begin)")
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
    for number, line in enumerate(lines):
        opened = block.match(line)
        if not opened or number + 2 >= len(lines):
            continue
        test = condition.match(lines[number + 1])
        if not test or not assignment.match(lines[number + 2]):
            continue
        clock, hold = opened.group(1), test.group(2)
        lines[number + 1] = f"{test.group(1)}hold_late{test.group(3)}\n"
        lines.insert(number, DELAYED_HOLD.format(clock=clock, hold=hold))
        pathlib.Path(args.output).write_text("".join(lines))
        print(f"{args.source}:{number + 1}: dividers held by {hold} one {clock} edge late in {args.output}")
        return
    sys.exit(f"no divider block assigning {args.register} under a reset found in {args.source}")


if __name__ == "__main__":
    main()
