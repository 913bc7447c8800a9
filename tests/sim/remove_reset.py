#!/usr/bin/env python3
"""Copy of an RTL file with the reset of one register removed."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("register")
    args = parser.parse_args()

    lines = pathlib.Path(args.source).read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*rst\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\belse\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            del lines[number]
            pathlib.Path(args.output).write_text("".join(lines))
            print(f"{args.source}:{number + 1}: reset of {args.register} removed in {args.output}")
            return
    sys.exit(f"no reset of {args.register} found in {args.source}")


if __name__ == "__main__":
    main()
