#!/usr/bin/env python3
"""Functional ECO plan: the fan-in cones that a resynthesized netlist adds or
changes, mapped onto a routed database.

Usage: cones.py RELEASED NEW DATABASE PLAN SUMMARY

The three inputs are dumps of netlist_dump.tcl: the released synthesized
netlist, the new one (the patched RTL with the released synthesis settings)
and the routed database. An endpoint is a data pin of a register or clock
gate, a macro input or an output port. Its cone is the logic behind it up to
register and macro outputs, input ports and tie cells. Endpoints of the new
netlist that the released one lacks, or whose cone differs in cells or
leaves, take their cone into the database: the cells are copied under new
names, the leaves are the database's nets of the same registers, and a
register of the new netlist keeps its name. Logic that no endpoint reads
afterwards is removed. PLAN is a Tcl file for eco_apply.tcl; SUMMARY gives
the counts as JSON.
"""

import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

sys.setrecursionlimit(200000)

CLOCK_PINS = {"CLK"}


VECTORS = 4096
MASK = (1 << VECTORS) - 1


def liberty_functions(folder):
    """Output functions of every combinational cell, by cell and pin."""
    functions = {}
    paths = glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not paths:
        raise SystemExit(f"cones: no SS Liberty files in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            text = f.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin_match.end():]
                close = rest.find("\n    }")
                block = rest[:close if close > 0 else len(rest)]
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block)
                if function:
                    functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
    return functions


def evaluate(expression, values):
    """Liberty function over bit vectors: ! ' not, * & and juxtaposition
    and, + | or, ^ xor, 0 and 1."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ~primary() & MASK
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise SystemExit(f"cones: unbalanced function {expression}")
        elif token == "1":
            value = MASK
        elif token == "0":
            value = 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = ~value & MASK
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        raise SystemExit(f"cones: unread function {expression}")
    return result


def leaf_value(name):
    """The same random vector for a leaf of the same name in both netlists."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(VECTORS)


class Netlist:
    def __init__(self, path):
        self.cells = {}   # name -> dict(master, kind, x, y, status)
        self.pins = {}    # (cell, pin) -> (direction, net)
        self.ports = {}   # name -> (direction, net)
        self.drivers = {}  # net -> list of ("cell", cell, pin) or ("port", name)
        self.loads = {}   # net -> list of the same
        with open(path) as f:
            for number, line in enumerate(f, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "cell" and len(fields) == 7:
                    name, master, kind, x, y, status = fields[1:]
                    self.cells[name] = dict(master=master, kind=kind, x=int(x), y=int(y), status=status)
                elif fields[0] == "pin" and len(fields) == 5:
                    cell, pin, direction, net = fields[1:]
                    self.pins[(cell, pin)] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append(("cell", cell, pin))
                    elif direction == "INPUT":
                        self.loads.setdefault(net, []).append(("cell", cell, pin))
                    else:
                        raise SystemExit(f"cones: {path}:{number}: pin direction {direction}")
                elif fields[0] == "port" and len(fields) == 4:
                    name, direction, net = fields[1:]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.drivers.setdefault(net, []).append(("port", name))
                    elif direction == "OUTPUT":
                        self.loads.setdefault(net, []).append(("port", name))
                    else:
                        raise SystemExit(f"cones: {path}:{number}: port direction {direction}")
                else:
                    raise SystemExit(f"cones: {path}:{number}: unread line: {line.strip()}")
        if not self.cells or not self.ports:
            raise SystemExit(f"cones: {path} holds no cells or no ports")
        self.cell_pins = {}
        for (cell, pin), value in self.pins.items():
            self.cell_pins.setdefault(cell, {})[pin] = value
        self._value = {}

    def kind(self, cell):
        return self.cells[cell]["kind"]

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) > 1:
            raise SystemExit(f"cones: net {net} has {len(found)} drivers")
        return found[0] if found else None

    def is_leaf_cell(self, cell):
        return self.kind(cell) in ("sequential", "macro")

    def endpoints(self):
        """Data pins of registers and clock gates, macro inputs and output ports."""
        out = {}
        for (cell, pin), (direction, net) in self.pins.items():
            if direction != "INPUT" or self.kind(cell) not in ("sequential", "macro"):
                continue
            if self.kind(cell) == "sequential" and pin in CLOCK_PINS:
                continue
            out[("cell", cell, pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                out[("port", name)] = net
        return out

    def value(self, net, functions):
        """Simulated value of a net over the random vectors."""
        if net in self._value:
            return self._value[net]
        if net == "-":
            result = 0
        else:
            source = self.driver(net)
            if source is None:
                result = 0
            elif source[0] == "port":
                result = leaf_value(f"port {source[1]}")
            elif self.is_leaf_cell(source[1]):
                result = leaf_value(f"leaf {source[1]} {source[2]}")
            else:
                cell, pin = source[1], source[2]
                master = self.cells[cell]["master"]
                function = functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"cones: no Liberty function for {master}/{pin}")
                inputs = {p: self.value(n, functions) for p, (d, n) in self.cell_pins[cell].items()
                          if d == "INPUT"}
                result = evaluate(function, inputs)
        self._value[net] = result
        return result

    def cone(self, net, cells, leaves):
        """Logic cells behind a net, and the leaf sources where it stops."""
        if net == "-":
            raise SystemExit("cones: an imported cone reads an open pin")
        source = self.driver(net)
        if source is None:
            raise SystemExit(f"cones: an imported cone reads the undriven net {net}")
        if source[0] == "port" or self.is_leaf_cell(source[1]):
            leaves.add(source)
            return
        cell = source[1]
        if cell in cells:
            return
        cells.add(cell)
        for pin, (direction, input_net) in self.cell_pins[cell].items():
            if direction == "INPUT":
                self.cone(input_net, cells, leaves)


def tcl_list(items):
    def word(text):
        return "{" + text + "}"
    return " ".join(word(x) if isinstance(x, str) else "{" + tcl_list(x) + "}" for x in items)


def main(argv):
    if len(argv) != 7:
        raise SystemExit(__doc__)
    functions = liberty_functions(argv[1])
    released, new, database = Netlist(argv[2]), Netlist(argv[3]), Netlist(argv[4])
    plan_path, summary_path = argv[5], argv[6]

    # Endpoints that are new or whose cone changed
    before = released.endpoints()
    after = new.endpoints()
    changed = []
    for key, net in sorted(after.items()):
        if key not in before:
            changed.append((key, "new"))
        elif new.value(net, functions) != released.value(before[key], functions):
            changed.append((key, "changed"))
    gone = sorted(set(before) - set(after))
    if gone:
        raise SystemExit(f"cones: {len(gone)} endpoints of the released netlist are gone, first {gone[0]}")
    if not changed:
        raise SystemExit("cones: the new netlist changes no endpoint")

    # Registers to add, and the cones to copy
    new_registers = sorted({key[1] for key, how in changed if how == "new" and key[0] == "cell"})
    for register in new_registers:
        if new.kind(register) != "sequential":
            raise SystemExit(f"cones: new endpoint cell {register} is a {new.kind(register)}")
        if register in database.cells:
            raise SystemExit(f"cones: new register {register} is already in the database")
    cone_cells = set()
    leaves = set()
    for key, how in changed:
        if key[0] == "port":
            raise SystemExit(f"cones: output port {key[1]} changed; the ECO script takes no port change")
        if new.kind(key[1]) == "macro":
            raise SystemExit(f"cones: macro input {key[1]}/{key[2]} changed; the ECO script takes no macro change")
        new.cone(after[key], cone_cells, leaves)
    # Clock gates whose outputs the new registers read are never copied
    for register in new_registers:
        clock = new.cell_pins[register].get("CLK")
        if clock is None:
            raise SystemExit(f"cones: new register {register} has no CLK pin")

    # Database nets of the leaves
    names = {}
    new_nets = []

    def fresh_net():
        name = f"eco1_net_{len(new_nets)}"
        new_nets.append(name)
        return name

    def database_net(source):
        if source[0] == "port":
            net = database.ports[source[1]][1]
            loads = database.loads.get(net, [])
            # Input ports reach the logic through their port buffer
            if len(loads) == 1 and loads[0][0] == "cell" and \
                    database.cells[loads[0][1]]["master"].startswith("BUF"):
                net = database.pins[(loads[0][1], "Y")][1]
            return net
        cell, pin = source[1], source[2]
        if cell in new_registers:
            return None
        if (cell, pin) not in database.pins:
            raise SystemExit(f"cones: leaf {cell}/{pin} is not in the database")
        return database.pins[(cell, pin)][1]

    connect = []       # (cell, pin, net)
    open_leaves = []   # database pins with no net yet
    new_net_of = {}    # net of the new netlist -> database net
    for source in sorted(leaves):
        net_new = new.ports[source[1]][1] if source[0] == "port" else new.pins[(source[1], source[2])][1]
        net = database_net(source)
        if net == "-":
            net = fresh_net()
            open_leaves.append((source[1], source[2], net))
        if net is not None:
            new_net_of[net_new] = net

    # Copied cells and new registers, each output on a new net
    cells = []
    cell_names = {}
    for index, cell in enumerate(sorted(cone_cells)):
        cell_names[cell] = f"eco1_cell_{index}"
        cells.append((cell_names[cell], new.cells[cell]["master"]))
    for register in new_registers:
        cell_names[register] = register
        cells.append((register, new.cells[register]["master"]))
    for cell in sorted(cone_cells) + new_registers:
        for pin, (direction, net) in sorted(new.cell_pins[cell].items()):
            if direction == "OUTPUT" and net != "-" and net not in new_net_of:
                new_net_of[net] = fresh_net()
    for cell in sorted(cone_cells) + new_registers:
        for pin, (direction, net) in sorted(new.cell_pins[cell].items()):
            if cell in new_registers and pin in CLOCK_PINS:
                continue
            if net == "-":
                continue
            if net not in new_net_of:
                raise SystemExit(f"cones: net {net} on {cell}/{pin} has no database net")
            connect.append((cell_names[cell], pin, new_net_of[net]))
    for cell, pin, net in open_leaves:
        connect.append((cell, pin, net))

    # Existing endpoints move to their new cones
    rewired = []
    for key, how in changed:
        if how != "changed":
            continue
        cell, pin = key[1], key[2]
        if (cell, pin) not in database.pins:
            raise SystemExit(f"cones: endpoint {cell}/{pin} is not in the database")
        rewired.append((cell, pin, database.pins[(cell, pin)][1]))
        connect.append((cell, pin, new_net_of[after[key]]))

    # Logic left without a reader
    load_count = {net: len(items) for net, items in database.loads.items()}
    removed_cells = []
    removed_nets = []
    work = []
    for cell, pin, net in rewired:
        load_count[net] -= 1
        work.append(net)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in removed_nets:
            continue
        source = database.driver(net)
        if source is None or source[0] == "port":
            continue
        cell = source[1]
        if database.kind(cell) != "logic" or cell in removed_cells:
            continue
        outputs = [n for p, (d, n) in database.cell_pins[cell].items() if d == "OUTPUT" and n != "-"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        removed_cells.append(cell)
        removed_nets.extend(n for n in outputs if n not in removed_nets)
        for pin, (direction, input_net) in database.cell_pins[cell].items():
            if direction == "INPUT" and input_net != "-":
                load_count[input_net] -= 1
                work.append(input_net)

    # Clock of each new register: the gated clock net of the registers that
    # share its gate, chosen in the edit session by distance
    clocks = []
    for register in new_registers:
        clock_net = new.cell_pins[register]["CLK"][1]
        siblings = sorted(c for _, c, p in new.loads.get(clock_net, [])
                          if p in CLOCK_PINS and c not in new_registers and new.kind(c) == "sequential")
        siblings = [c for c in siblings if (c, "CLK") in database.pins]
        if not siblings:
            raise SystemExit(f"cones: no register of the database shares the clock of {register}")
        clocks.append((register, siblings))

    with open(plan_path, "w") as f:
        f.write("# Written by flow/eco1/cones.py; the edit plan of the functional ECO\n")
        f.write(f"set eco_cells {{{tcl_list(cells)}}}\n")
        f.write(f"set eco_nets {{{tcl_list(new_nets)}}}\n")
        f.write(f"set eco_connect {{{tcl_list(connect)}}}\n")
        f.write(f"set eco_clocks {{{tcl_list(clocks)}}}\n")
        f.write(f"set eco_remove_cells {{{tcl_list(removed_cells)}}}\n")
        f.write(f"set eco_remove_nets {{{tcl_list(removed_nets)}}}\n")
    summary = {
        "endpoints_new": sorted("/".join(k[1:]) for k, how in changed if how == "new"),
        "endpoints_changed": sorted("/".join(k[1:]) for k, how in changed if how == "changed"),
        "registers_added": new_registers,
        "cone_cells": len(cone_cells),
        "cone_leaves": len(leaves),
        "cells_added": len(cells),
        "nets_added": len(new_nets),
        "cells_removed": sorted(removed_cells),
        "nets_removed": len(removed_nets),
        "masters": sorted({m for _, m in cells}),
    }
    with open(summary_path, "w") as f:
        json.dump(summary, f, indent=1)
    print(f"cones: {len(changed)} endpoints ({len(summary['endpoints_new'])} new), "
          f"{len(cone_cells)} cone cells, {len(new_registers)} registers, "
          f"{len(leaves)} leaves, {len(removed_cells)} cells removed")


if __name__ == "__main__":
    main(sys.argv)
