# Hand-off LEF: the flow's abstract held against the routed database, with the
# supply pins on the given layers, run as
#   openroad -python -exit abstract_lef.py DATABASE FLOW_LEF OUT_LEF LAYER...

import re
import sys

import odb

database_path, flow_lef, out_lef = sys.argv[1:4]
supply_layers = sys.argv[4:]
if not supply_layers:
    sys.exit("abstract_lef.py: no supply layers given")

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
problems = []


def microns(value):
    return value / unit


# Flow abstract, split into its header, via definitions, pins and obstructions
with open(flow_lef) as source:
    lines = source.read().split("\n")

header = []
vias = {}
macro_head = []
pins = {}
pin_order = []
obstructions = []
macro_name = None
index = 0
while index < len(lines):
    line = lines[index]
    via = re.match(r"^VIA (\S+)", line)
    macro = re.match(r"^MACRO (\S+)", line)
    if via:
        end = lines.index(f"END {via.group(1)}", index)
        vias[via.group(1)] = lines[index:end + 1]
        index = end + 1
        continue
    if macro:
        macro_name = macro.group(1)
        break
    header.append(line)
    index += 1
if macro_name is None:
    sys.exit(f"{flow_lef}: no MACRO")

index += 1
macro_end = lines.index(f"END {macro_name}", index)
while index < macro_end:
    line = lines[index]
    pin = re.match(r"^  PIN (\S+)", line)
    if pin:
        end = lines.index(f"  END {pin.group(1)}", index)
        pins[pin.group(1)] = lines[index:end + 1]
        pin_order.append(pin.group(1))
        index = end + 1
    elif line == "  OBS":
        end = lines.index("  END", index)
        obstructions = lines[index:end + 1]
        index = end + 1
    else:
        macro_head.append(line)
        index += 1
trailer = lines[macro_end:]


def attribute(pin_lines, key):
    for line in pin_lines:
        found = re.match(rf"^\s+{key} (\S+) ;", line)
        if found:
            return found.group(1)
    return None


def shapes(group):
    found = []
    layer = None
    for line in group:
        layer_line = re.match(r"^\s+LAYER (\S+) ;", line)
        rect = re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if layer_line:
            layer = layer_line.group(1)
        elif rect:
            found.append((layer, tuple(float(value) for value in rect.groups())))
    return found


# Outline
if macro_name != block.getName():
    problems.append(f"MACRO {macro_name} is not the database's block {block.getName()}")
die = block.getDieArea()
size = re.search(r"SIZE (\S+) BY (\S+) ;", "\n".join(macro_head))
if not size or abs(float(size.group(1)) - microns(die.dx())) > 1e-6 or abs(float(size.group(2)) - microns(die.dy())) > 1e-6:
    problems.append(f"SIZE is not the die, {microns(die.dx())} by {microns(die.dy())} um")

# Signal pins: one for each port, with the port's direction and a shape
supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
supply_names = {net.getName() for net in supply_nets}
ports = {term.getName(): term.getIoType() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
signal_pins = {name: group for name, group in pins.items() if attribute(group, "USE") not in ("POWER", "GROUND")}
for name in sorted(set(ports) - set(signal_pins)):
    problems.append(f"port {name} has no pin")
for name in sorted(set(signal_pins) - set(ports)):
    problems.append(f"pin {name} is no port of the database")
for name in sorted(set(ports) & set(signal_pins)):
    if attribute(signal_pins[name], "DIRECTION") != ports[name]:
        problems.append(f"pin {name} is {attribute(signal_pins[name], 'DIRECTION')}, the port {ports[name]}")
    if not shapes(signal_pins[name]):
        problems.append(f"pin {name} has no shape")

# Layers the block occupies with its wiring
occupied = set()
decoder = odb.dbWireDecoder()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder.begin(wire)
    while (operation := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            occupied.add(decoder.getLayer().getName())
for net in supply_nets:
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                occupied.add(box.getTechLayer().getName())

# Obstructions on every occupied layer
blocked = {}
for layer, rect in shapes(obstructions):
    blocked.setdefault(layer, []).append(rect)
for layer in sorted(occupied - set(blocked)):
    problems.append(f"no obstruction on {layer}, which the block routes on")

# Supply pins from the database's straps on the supply layers. The rest of
# the grid stays under the obstructions, which must cover it.
rewritten = {}
for net in sorted(supply_nets, key=lambda net: net.getName()):
    straps = {layer: set() for layer in supply_layers}
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                continue
            rect = tuple(round(microns(value), 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            layer = box.getTechLayer().getName()
            if layer in straps:
                straps[layer].add(rect)
            elif not any(o[0] <= rect[0] and o[1] <= rect[1] and o[2] >= rect[2] and o[3] >= rect[3]
                         for o in blocked.get(layer, [])):
                problems.append(f"{net.getName()} shape {rect} on {layer} lies outside the obstructions")
    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in straps:
                    straps[layer].add(tuple(round(microns(value), 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for layer, rects in straps.items():
        if not rects:
            problems.append(f"{net.getName()} has no strap on {layer}")
    before = pins.get(net.getName(), [])
    kept = [shape for shape in shapes(before) if shape[0] in supply_layers]
    dropped = len(shapes(before)) - len(kept)
    via_count = sum(1 for line in before if line.strip().startswith("VIA "))
    added = sum(len(rects) for rects in straps.values()) - len(kept)
    print(f"{net.getName()}: {', '.join(f'{len(straps[layer])} on {layer}' for layer in supply_layers)}; "
          f"the flow's pin had {len(kept)} of them, {dropped} shapes on other layers and {via_count} vias")
    use = "POWER" if net.getSigType() == "POWER" else "GROUND"
    group = [f"  PIN {net.getName()}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in supply_layers:
        group.append(f"      LAYER {layer} ;")
        for rect in sorted(straps[layer]):
            group.append("        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
    group += ["    END", f"  END {net.getName()}"]
    rewritten[net.getName()] = group
for name in pins:
    if attribute(pins[name], "USE") in ("POWER", "GROUND") and name not in supply_names:
        problems.append(f"supply pin {name} has no net in the database")

if problems:
    for problem in problems:
        print(f"FAIL  {problem}")
    sys.exit(1)

# Output, with only the vias that are still referenced
body = []
for name in pin_order:
    body += rewritten.get(name, pins[name])
for name in sorted(set(rewritten) - set(pin_order)):
    body += rewritten[name]
body += obstructions
text = "\n".join(body)
kept_vias = [via for name, via in vias.items() if re.search(rf"\bVIA \S+ \S+ {re.escape(name)} ;", text)]
with open(out_lef, "w") as out:
    out.write("# Generated by flow/handoff/abstract_lef.py from the flow's abstract and the routed database\n")
    while header and not header[-1].strip():
        header.pop()
    out.write("\n".join(header + [""] + [line for via in kept_vias for line in via + [""]]
                        + [f"MACRO {macro_name}"] + macro_head + body + trailer))
print(f"{macro_name}: {len(signal_pins)} signal pins, obstructions on {', '.join(sorted(blocked))}, "
      f"supply pins on {', '.join(supply_layers)}")
