# Share of flops behind leaf clock gates, run as
#   openroad -python -exit -no_splash checks/gated_flops.py LEVEL DATABASE
# Exits 1 under the limit or when a clock pin cannot be traced to a port.

import os
import re
import sys
from collections import Counter, defaultdict

import odb

from variant import Variant

LIMIT_PCT = 90.0
ROOT_GATE = "u_gate_root"
REGISTER_FILES = {"nce_slice": 6, "nce_top": 8}
REGISTER_FILE_CLOCKS = ("rclk", "wclk")
BUFFERS = ("BUF", "HB", "INV", "CKINV")
TIES = ("TIEHI", "TIELO")

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_root(gate):
    return ROOT_GATE in gate.getName().split("/")


def is_flop(inst):
    master = inst.getMaster()
    if master.isBlock() or is_gate(inst):
        return False
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def clock_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK":
            return iterm
    return None


# Input port or single driver of a net, looking past buffers and inverters
def source(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(BUFFERS):
            return inst
        net = inst.findITerm("A").getNet()
    return None


# Clock port and the gates met on the way from a clock pin, nearest first.
# A path that ends anywhere but an input port returns the port as None and
# the reason.
def trace(net):
    gates = []
    while True:
        found = source(net)
        if found is None:
            return None, gates, f"no single driver on {net.getName() if net else 'an open pin'}"
        if isinstance(found, odb.dbBTerm):
            return found.getName(), gates, None
        if not is_gate(found):
            return None, gates, f"driven by {found.getName()} ({found.getMaster().getName()})"
        if found in gates:
            return None, gates, f"loop through {found.getName()}"
        gates.append(found)
        net = found.findITerm("CLK").getNet()


# An enable is functional unless it comes from a tie cell, from nothing, or
# from the same source as the test enable
def functional_enable(gate):
    enable = source(gate.findITerm("ENA").getNet())
    if enable is None:
        return False
    if isinstance(enable, odb.dbInst) and enable.getMaster().getName().startswith(TIES):
        return False
    test = source(gate.findITerm("SE").getNet())
    return test is None or enable.getName() != test.getName()


# Register name without bit and generate indices or the synthesis suffix
def prefix(name):
    return re.sub(r"\\?\[\d+\\?\]", "", name.split("$")[0])


if len(sys.argv) != 3 or sys.argv[1] not in REGISTER_FILES:
    print(f"usage: gated_flops.py {{{','.join(REGISTER_FILES)}}} DATABASE")
    sys.exit(1)
level, database = sys.argv[1:3]
if level == "nce_top":
    Variant("GATED FLOPS").check_top_input(database)
if not os.path.isfile(database):
    print(f"FAIL  database: {database} not found")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
insts = list(block.getInsts())

# Root gate of the slice: one, fed from the clock port
roots = [inst for inst in insts if is_gate(inst) and is_root(inst)]
if level == "nce_slice":
    feeds = [trace(root.findITerm("CLK").getNet()) for root in roots]
    direct = [root.getName() for root, (port, gates, _) in zip(roots, feeds) if port is not None and not gates]
    check("root gate", len(roots) == 1 and len(direct) == 1,
          f"{len(roots)} found, fed straight from the clock port: {direct}")

# Leaf gate enables
leaves = [inst for inst in insts if is_gate(inst) and not is_root(inst)]
tied = sorted(gate.getName() for gate in leaves if not functional_enable(gate))
check("gate enables", bool(leaves) and not tied,
      f"{len(leaves)} leaf gates, {len(tied)} with a constant or test-only enable {tied[:5]}")
tied = set(tied)

# Trace every clock pin once
sinks = defaultdict(list)
traced = {}
for inst in insts:
    if is_gate(inst):
        continue
    iterms = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"]
    for iterm in iterms:
        port, gates, reason = trace(iterm.getNet())
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        traced[pin] = (port, gates, reason)
        sinks[gates[0].getName() if gates else port].append(pin)

# Flops behind a leaf gate with a functional enable
flops = [inst for inst in insts if is_flop(inst)]
gated = Counter()
total = Counter()
ungated = Counter()
untraced = []
for flop in flops:
    port, gates, reason = traced[f"{flop.getName()}/{clock_iterm(flop).getMTerm().getName()}"]
    if port is None:
        untraced.append(f"{flop.getName()}: {reason}")
        continue
    total[port] += 1
    if any(not is_root(gate) and gate.getName() not in tied for gate in gates):
        gated[port] += 1
    else:
        ungated[prefix(flop.getName())] += 1
check("clock tracing", bool(flops) and not untraced, f"{len(flops)} flops, {len(untraced)} not traced to a clock port {untraced[:3]}")

count = sum(gated.values())
share = 100.0 * count / len(flops) if flops else 0.0
by_port = ", ".join(f"{port} {gated[port]} of {total[port]}" for port in sorted(total))
check("gated flops", bool(flops) and share >= LIMIT_PCT,
      f"{count} of {len(flops)} flops behind leaf gates, {share:.1f}% (at least {LIMIT_PCT}%), {by_port}")
for name, number in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
    print(f"      {number:5d}  {name}")

# Register-file clocks, each behind a gate of its own
files = [inst for inst in insts if inst.getMaster().getName().startswith("fakeregfile")]
pins = [f"{inst.getName()}/{name}" for inst in files for name in REGISTER_FILE_CLOCKS]
shared = []
for pin in pins:
    port, gates, _ = traced.get(pin, (None, [], None))
    nearest = gates[0] if gates else None
    if (port is None or nearest is None or is_root(nearest) or nearest.getName() in tied
            or sinks[nearest.getName()] != [pin]):
        shared.append(pin)
check("register-file clocks", len(files) == REGISTER_FILES[level] and not shared,
      f"{len(files)} files (expected {REGISTER_FILES[level]}), {len(pins) - len(shared)} of {len(pins)} clock pins "
      f"behind their own gate, not: {shared[:4]}")

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
