#!/usr/bin/env python3
"""Output transitions of a hand-off Liberty at a fixed load."""

import argparse
import os
import re
import sys

LOAD_VARIABLE = "total_output_net_capacitance"
CAP_TO_FF = {"ff": 1.0, "pf": 1000.0}
TIME_TO_PS = {"ps": 1.0, "ns": 1000.0}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{what}: '{text}' is not a list of numbers")


parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("--limit-ps", type=float, default=320.0)
parser.add_argument("--load-ff", type=float, default=10.0)
args = parser.parse_args()

if not os.path.isfile(args.liberty):
    fail(f"{args.liberty}: not found")
with open(args.liberty) as source:
    text = source.read()

# Parse
# Complex attributes keep their arguments as a list, so values() keeps one
# string a row. A simple attribute is one token, its semicolon optional.
tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text.replace("\\\n", " "), flags=re.S))
root = Group("file", "")
stack = [root]
i = 0
while i < len(tokens):
    token = tokens[i]
    following = tokens[i + 1] if i + 1 < len(tokens) else ""
    if token == ";":
        i += 1
    elif token == "}" and len(stack) > 1:
        stack.pop()
        i += 1
    elif following == ":" and i + 2 < len(tokens):
        stack[-1].attributes[token] = tokens[i + 2].strip('"')
        i += 3
    elif following == "(":
        close = next((j for j in range(i + 2, len(tokens)) if tokens[j] in ("(", ")", "{", "}", ";")), i)
        if tokens[close] != ")":
            fail(f"{args.liberty}: unclosed '{token}('")
        arguments = [item.strip('"') for item in tokens[i + 2:close] if item != ","]
        if close + 1 < len(tokens) and tokens[close + 1] == "{":
            group = Group(token, arguments[0] if arguments else "")
            stack[-1].children.append(group)
            stack.append(group)
            i = close + 2
        else:
            stack[-1].attributes[token] = arguments
            i = close + 1
    else:
        fail(f"{args.liberty}: cannot parse at '{token}'")
if len(stack) != 1:
    fail(f"{args.liberty}: unbalanced braces")
libraries = [group for group in root.children if group.kind == "library"]
if len(libraries) != 1:
    fail(f"{args.liberty}: {len(libraries)} library groups")
library = libraries[0]
cells = [group for group in library.children if group.kind == "cell"]
if len(cells) != 1:
    fail(f"{args.liberty}: {len(cells)} cells, expected the one hand-off cell")

# Units
unit = library.attributes.get("capacitive_load_unit", [])
if len(unit) != 2 or unit[1].lower() not in CAP_TO_FF:
    fail(f"{args.liberty}: capacitive_load_unit {unit} not understood")
load = args.load_ff / (float(unit[0]) * CAP_TO_FF[unit[1].lower()])
time_unit = re.fullmatch(r"(\d*\.?\d+)(ps|ns)", library.attributes.get("time_unit", "").lower())
if not time_unit:
    fail(f"{args.liberty}: time_unit '{library.attributes.get('time_unit', '')}' not understood")
to_ps = float(time_unit.group(1)) * TIME_TO_PS[time_unit.group(2)]
to_ps *= float(library.attributes.get("slew_derate_from_library", 1.0))
templates = {group.name: group for group in library.children if group.kind == "lu_table_template"}

# Output pins
# A pin inside a bus takes the bus direction unless it gives its own. A bus
# without pin groups carries its timing itself.
ports = []
for child in cells[0].children:
    if child.kind == "pin":
        members = [child]
    elif child.kind in ("bus", "bundle"):
        members = [pin for pin in child.children if pin.kind == "pin"] or [child]
    else:
        continue
    for pin in members:
        if pin.attributes.get("direction", child.attributes.get("direction")) in ("output", "inout"):
            ports.append(pin)
if not ports:
    fail(f"{args.liberty}: no output pin")

# Transition at the load
results = {}
for pin in ports:
    for timing in (group for group in pin.children if group.kind == "timing"):
        for table in (group for group in timing.children if group.kind in ("rise_transition", "fall_transition")):
            what = f"{pin.name} {table.kind}"
            if table.name == "scalar":
                variables = []
            elif table.name in templates:
                template = templates[table.name].attributes
                variables = [template[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template]
            else:
                fail(f"{what}: template '{table.name}' not defined")
            if len(variables) > 2 or (len(variables) == 2 and LOAD_VARIABLE not in variables):
                fail(f"{what}: variables {variables} not understood")
            indices = []
            for n in range(1, len(variables) + 1):
                index = table.attributes.get(f"index_{n}", templates[table.name].attributes.get(f"index_{n}"))
                if not index:
                    fail(f"{what}: no index_{n}")
                indices.append(numbers(" ".join(index), what))
                if any(b <= a for a, b in zip(indices[-1], indices[-1][1:])):
                    fail(f"{what}: index_{n} not increasing")

            # Rows along index_1, columns along index_2
            rows = [numbers(row, what) for row in table.attributes.get("values", [])]
            if len(variables) == 1:
                rows = [[value] for row in rows for value in row]
            shape = [len(index) for index in indices] + [1] * (2 - len(indices))
            if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
                fail(f"{what}: {sum(map(len, rows))} values for a {shape[0]}x{shape[1]} table")

            # Interpolate on load, worst over the other index
            # Outside the load index the end segment is extrapolated, as the timer does.
            if variables[:1] == [LOAD_VARIABLE]:
                rows = [list(column) for column in zip(*rows)]
            loads = indices[variables.index(LOAD_VARIABLE)] if LOAD_VARIABLE in variables else [load]
            for row in rows:
                value = row[0]
                if len(loads) > 1:
                    k = min(max(sum(point <= load for point in loads) - 1, 0), len(loads) - 2)
                    value = row[k] + (load - loads[k]) / (loads[k + 1] - loads[k]) * (row[k + 1] - row[k])
                results[pin.name] = max(results.get(pin.name, value * to_ps), value * to_ps)

# Report
untimed = [pin.name for pin in ports if pin.name not in results]
if untimed:
    fail(f"{args.liberty}: {len(untimed)} output pins without a transition table, first {untimed[0]}")
over = sorted((name for name in results if results[name] > args.limit_ps), key=lambda name: -results[name])
for name in over:
    print(f"FAIL  {name}: {results[name]:.1f} ps at {args.load_ff:g} fF, limit {args.limit_ps:g} ps")
worst = max(results, key=results.get)
print(f"{'FAIL' if over else 'PASS'}  {len(results)} output pins read, {len(over)} over {args.limit_ps:g} ps, "
      f"worst {worst} at {results[worst]:.1f} ps")
sys.exit(1 if over else 0)
