#!/usr/bin/env python3
"""Input transition limit on a block's timing views, in place.

Usage: view_limits.py LIMIT_PS LIB...

write_timing_model leaves the block's input pins without max_transition,
so the level above would drive them with any slew. Every input pin and bus
of each view gets the kit's limit (LIMIT_PS, written in the view's own time
unit), so that
the top's repair and its sign-off hold the wires into the block to it.
"""

import re
import sys

GROUP = re.compile(r"^(\s*)(pin|bus)\s*\(")
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*(\w+)\s*;")


def limit_inputs(text, limit):
    lines = text.splitlines(keepends=True)
    out = []
    # depths at which the open pin and bus groups hold their own attributes
    stack = []
    depth = 0
    added = 0
    for line in lines:
        opened = GROUP.match(line)
        direction = DIRECTION.match(line)
        if direction and stack and stack[-1] == depth:
            out.append(line)
            if direction.group(2) == "input":
                out.append(f"{direction.group(1)}max_transition : {limit};\n")
                added += 1
            continue
        if re.match(r"^\s*max_transition\s*:", line) and stack and stack[-1] == depth:
            raise SystemExit(f"view_limits: a pin group has its own max_transition already: {line.strip()}")
        out.append(line)
        code = line.split("/*")[0]
        for char in code:
            if char == "{":
                depth += 1
                if opened:
                    stack.append(depth)
                    opened = None
            elif char == "}":
                if stack and stack[-1] == depth:
                    stack.pop()
                depth -= 1
        if depth < 0:
            raise SystemExit("view_limits: unbalanced braces")
    if depth != 0:
        raise SystemExit("view_limits: unbalanced braces at the end")
    return "".join(out), added


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    limit_ps = float(sys.argv[1])
    if limit_ps <= 0:
        raise SystemExit("view_limits: the limit must be positive")
    for path in sys.argv[2:]:
        with open(path) as file:
            text = file.read()
        if not re.search(r"^\s*library\s*\(", text, re.M):
            raise SystemExit(f"view_limits: {path} holds no library group")
        unit = re.search(r'^\s*time_unit\s*:\s*"?1(ps|ns)"?\s*;', text, re.M)
        if not unit:
            raise SystemExit(f"view_limits: {path} gives no time_unit of 1ps or 1ns")
        limit = limit_ps if unit.group(1) == "ps" else limit_ps / 1000
        text, added = limit_inputs(text, f"{limit:g}")
        if not added:
            raise SystemExit(f"view_limits: {path} has no input pin")
        with open(path, "w") as file:
            file.write(text)
        print(f"view_limits: {path}: max_transition {limit:g} {unit.group(1)} on {added} input pins and buses")


if __name__ == "__main__":
    main()
