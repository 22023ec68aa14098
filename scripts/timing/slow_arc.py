#!/usr/bin/env python3
"""Writes a copy of a Liberty view with one output pin's delay arcs made slower.

usage: slow_arc.py LIB PIN PS OUT

Every cell_rise and cell_fall value of the timing groups of pin PIN is raised by PS
(in the view's time unit). The copy is a bad input for the boundary comparison, which
must then fail on that pin. It stops unless it changed at least one table.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    lib, pin, extra, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    lines = open(lib).read().split("\n")
    start = f'pin("{pin}")'
    inside = False
    depth = 0
    table = None
    changed = 0
    for index, line in enumerate(lines):
        if not inside:
            if line.strip().startswith(start):
                inside = True
                depth = 0
            else:
                continue
        depth += line.count("{") - line.count("}")
        name = re.match(r"\s*(cell_rise|cell_fall|\w+)\s*\(", line)
        if name and "{" in line:
            table = name.group(1)
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
        if match and table in ("cell_rise", "cell_fall"):
            values = ",".join(f"{float(value) + extra:.5f}" for value in match.group(2).split(","))
            lines[index] = match.group(1) + values + match.group(3)
            changed += 1
        if depth <= 0:
            break
    if not changed:
        sys.exit(f"slow_arc: no delay table of pin {pin} in {lib}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"slow_arc: {changed} delay tables of {pin} raised by {extra:g} in {out}")


if __name__ == "__main__":
    main()
