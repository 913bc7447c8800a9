#!/usr/bin/env python3
"""Copy RTL files without their concurrent assertions, which Icarus Verilog cannot parse."""

import argparse
import pathlib
import re
import sys

START = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if text.startswith("//", index):
            index = text.index("\n", index)
            continue
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        if char == '"':
            index = text.index('"', index + 1) + 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced parentheses")


def strip(text):
    count = 0
    while True:
        match = START.search(text)
        if not match:
            return text, count
        end = closing(text, match.end() - 1)
        action = re.match(r"\s*else\s+\$\w+\s*", text[end:])
        if action:
            end = closing(text, end + action.end())
        semicolon = re.match(r"\s*;", text[end:])
        if not semicolon:
            raise ValueError(f"no semicolon after the assertion at offset {match.start()}")
        text = text[:match.start()] + text[end + semicolon.end():]
        count += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in args.files:
        try:
            text, count = strip(pathlib.Path(name).read_text())
        except ValueError as error:
            sys.exit(f"{name}: {error}")
        (output / pathlib.Path(name).name).write_text(text)
        total += count
    print(f"{total} concurrent assertions removed from {len(args.files)} files")


if __name__ == "__main__":
    main()
