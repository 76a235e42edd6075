#!/usr/bin/env python3
"""Register-file clock enables in the quarter-load and idle netlist runs."""

import argparse
import os
import re
import subprocess
import sys

from variant import Variant

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCOPE = ("nce_netlist_tb", "bench", "dut")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
REGISTER_FILES = 32

# Port, its clock pin and its enable pin on the register file
PORTS = (("write", "wclk", "wen_in"), ("read", "rclk", "ren_in"))

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of each module as {name: (cell, {pin: net})}, scalar pins only."""
    modules = {}
    with open(path) as netlist:
        text = netlist.read()
    for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        instances = {}
        for statement in body.group(2).split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: bare(net) for pin, net in CONNECTION.findall(match.group(3))}
            instances[bare(match.group(2))] = (match.group(1), pins)
        modules[body.group(1)] = instances
    return modules


def register_file_ports(levels, instances):
    """One record per register-file port with the pins to watch, and the faults found."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG") and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, None)
        elif re.match(r"(BUF|HB|INV|CKINV)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (name, pins["A"])

    records = []
    faults = []
    for macro, (cell, pins) in sorted(instances.items()):
        if not cell.startswith("fakeregfile_"):
            continue
        name = "/".join(levels + (macro,))
        macro_scope = SCOPE + levels + (macro,)
        for port, clock_pin, enable_pin in PORTS:

            # back from the clock pin through buffers and inverters to a gate
            net = pins.get(clock_pin)
            seen = set()
            gate = None
            while net in drivers and net not in seen:
                seen.add(net)
                driver, source = drivers[net]
                if source is None:
                    gate = driver
                    break
                net = source
            if gate is None:
                faults.append(f"{name}: no clock gate drives the {port} clock")
                continue

            gate_scope = SCOPE + levels + (gate,)
            records.append({
                "name": name,
                "port": port,
                "pins": {
                    "clock": (gate_scope, "CLK"),
                    "enable": (gate_scope, "ENA"),
                    "gated": (macro_scope, clock_pin),
                    "own": (macro_scope, enable_pin),
                    "write": (macro_scope, "wen_in"),
                    "read": (macro_scope, "ren_in"),
                },
            })
    return records, faults


def read_dump(path, wanted):
    """Yields the ids of the wanted pins, {(scope, pin): id}, then for each time
    step its time, the values before it and its changes. The first step holds
    the values at the start of the window."""
    ids = {}
    stack = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                key = (tuple(stack), words[4])
                if key in wanted and words[2] == "1":
                    ids[key] = words[3]
            elif words[0] == "$enddefinitions":
                break
        yield ids

        watched = set(ids.values())
        values = dict.fromkeys(watched, "x")
        changes = {}
        time = None
        for line in dump:
            head = line[0]
            if head == "#":
                if time is not None:
                    yield time, values, changes
                    values.update(changes)
                    changes = {}
                time = int(line[1:])
            elif head in "01xzXZ":
                identifier = line[1:].rstrip()
                if identifier in watched:
                    changes[identifier] = head
        if time is not None:
            yield time, values, changes


def check(run, dump, records):
    """Fills each record's counts from one dump and returns the faults found."""
    wanted = set()
    for record in records:
        wanted.update(record["pins"].values())
    reader = read_dump(dump, wanted)
    ids = next(reader)
    missing = sorted(key for key in wanted if key not in ids)
    if missing:
        return [f"{run}: no {'/'.join(scope[len(SCOPE):] + (pin,))} in the dump" for scope, pin in missing[:5]] \
            + [f"{run}: {len(missing)} pins missing from the dump"]

    gate_clocks = {}
    file_clocks = {}
    for record in records:
        record["counts"] = {"enabled": 0, "pulses": 0, "faults": 0}
        record["high"] = False
        gate_clocks.setdefault(ids[record["pins"]["clock"]], []).append(record)
        file_clocks.setdefault(ids[record["pins"]["gated"]], []).append(record)
    faults = []

    def fault(record, text):
        record["counts"]["faults"] += 1
        if record["counts"]["faults"] <= 3:
            faults.append(f"{run}: {record['name']} {record['port']} {text}")

    first = True
    for time, values, changes in reader:
        if first:
            values.update(changes)
            changes = {}
            first = False
            for record in records:
                if any(values[ids[record["pins"][name]]] == "1" for name in ("enable", "write", "read")):
                    record["high"] = True

        # The gate latches its enable, and the file samples its own, just before the edge
        for identifier, value in changes.items():
            if value != "1" or values[identifier] != "0":
                continue
            for record in gate_clocks.get(identifier, []):
                pins = record["pins"]
                if values[ids[pins["enable"]]] != "1":
                    continue
                record["counts"]["enabled"] += 1
                if values[ids[pins["write"]]] != "1" and values[ids[pins["read"]]] != "1":
                    fault(record, f"gate enabled at {time / 1000:.3f} ns with neither enable of the file high")
            for record in file_clocks.get(identifier, []):
                record["counts"]["pulses"] += 1
                if values[ids[record["pins"]["own"]]] != "1":
                    fault(record, f"clock pulse at {time / 1000:.3f} ns without its enable")

        for record in records:
            if any(changes.get(ids[record["pins"][name]]) == "1" for name in ("enable", "write", "read")):
                record["high"] = True

    if first:
        return [f"{run}: the dump holds no values"]
    if run == "idle":
        for record in records:
            if record["high"] or record["counts"]["pulses"]:
                fault(record, f"enable or access high at idle, {record['counts']['pulses']} clock pulses")
    return faults


def main():
    variant = Variant("REGFILE ENABLES")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=os.environ.get(
        "NETLIST_TOP", os.path.join(variant.top_results, "6_final.v")))
    parser.add_argument("--slice-netlist", default=os.environ.get(
        "NETLIST_SLICE", os.path.join(variant.slice_results, "6_final.v")))
    parser.add_argument("--dumps", default=os.environ.get(
        "NETLIST_SIM_BUILD", os.path.join(variant.outputs, "power/sim")))
    arguments = parser.parse_args()
    netlists = (arguments.top_netlist, arguments.slice_netlist)

    for path in netlists:
        if not os.path.isfile(path):
            print(f"REGFILE ENABLES FAIL: no netlist {path}")
            return 1

    # Dumps, simulated again when older than a netlist
    runs = ("quarter", "idle")
    dumps = {run: os.path.join(arguments.dumps, f"{run}.vcd") for run in runs}
    stale = [run for run in runs if not os.path.isfile(dumps[run])
             or any(os.path.getmtime(path) > os.path.getmtime(dumps[run]) for path in netlists)]
    if stale:
        environment = dict(os.environ, NETLIST_TOP=arguments.top_netlist, NETLIST_SLICE=arguments.slice_netlist,
                           NETLIST_SIM_BUILD=arguments.dumps)
        if subprocess.call(["bash", os.path.join(ROOT, "checks/netlist_sim.sh"), *stale], env=environment):
            print("REGFILE ENABLES FAIL: netlist simulation")
            return 1

    # Register files and their gates
    top = read_netlist(arguments.top_netlist).get("nce_top")
    slice_instances = read_netlist(arguments.slice_netlist).get("nce_slice")
    if not top or not slice_instances:
        print("REGFILE ENABLES FAIL: nce_top or nce_slice missing from the netlists")
        return 1
    records, faults = register_file_ports((), top)
    for slice_name in SLICES:
        slice_records, slice_faults = register_file_ports((slice_name,), slice_instances)
        records += slice_records
        faults += slice_faults
    files = sorted({record["name"] for record in records})
    print(f"{len(files)} register files, {len(records)} gated ports")
    if len(files) != REGISTER_FILES:
        faults.append(f"{len(files)} register files found, {REGISTER_FILES} expected")

    for run in runs:
        run_faults = check(run, dumps[run], records)
        faults += run_faults
        if not all("counts" in record for record in records):
            break
        counts = {(record["name"], record["port"]): record["counts"] for record in records}
        empty = {"enabled": 0, "pulses": 0, "faults": 0}
        print(f"\n{run:8} {'register file':50} {'write enabled':>13} {'pulses':>7} {'read enabled':>13} "
              f"{'pulses':>7} {'faults':>7}")
        for name in files:
            write = counts.get((name, "write"), empty)
            read = counts.get((name, "read"), empty)
            print(f"{run:8} {name:50} {write['enabled']:13d} {write['pulses']:7d} {read['enabled']:13d} "
                  f"{read['pulses']:7d} {write['faults'] + read['faults']:7d}")
        enabled = sum(record["counts"]["enabled"] for record in records)
        print(f"{run:8} {enabled} enabled port cycles in all")
        if run == "quarter" and enabled == 0:
            faults.append("quarter: no register-file port was enabled, so the dump does not follow the netlist")
        for record in records:
            del record["counts"]

    if faults:
        for fault in faults[:20]:
            print(fault)
        print(f"REGFILE ENABLES FAIL: {len(faults)} faults")
        return 1
    print("REGFILE ENABLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
