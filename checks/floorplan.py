# Floorplan and scan targets of a placed level, run as
#   openroad -python -exit checks/floorplan.py LEVEL DATABASE CONFIG
# LEVEL is nce_slice or nce_top, CONFIG the level's flow config.mk. Prints one
# line per check and exits 1 if any fails.

import re
import sys

import odb

SLICE_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.5
PACKET_CHANNEL = (10.0, 12.0)
PARTITION_CHANNEL = 12.0
MAX_CHAIN = 700
CHAINS = {"nce_slice": 8, "nce_top": 8}
ROUTING = {"nce_slice": ("M2", "M6"), "nce_top": ("M2", "M7")}
SLICE_ORIENTATIONS = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"}

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


def microns(value):
    return value / block.getDbUnitsPerMicron()


def rect(shape):
    return (microns(shape.xMin()), microns(shape.yMin()), microns(shape.xMax()), microns(shape.yMax()))


def box(inst):
    return rect(inst.getBBox())


def config_value(text, key):
    found = re.search(rf"^export\s+{key}\s*\??=\s*(\S+)", text, re.M)
    return found.group(1) if found else None


def signal_bterms():
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def pin_places():
    places = {}
    for bterm in signal_bterms():
        pins = bterm.getBPins()
        if not pins:
            places[bterm.getName()] = None
            continue
        shapes = pins[0].getBoxes()
        shape = shapes[0]
        center = (microns((shape.xMin() + shape.xMax()) / 2), microns((shape.yMin() + shape.yMax()) / 2))
        places[bterm.getName()] = (center, shape.getTechLayer().getName())
    return places


def edge_of(center):
    x, y = center
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


# Pin edge of a register file: its LEF pins are on the west side, so R0 and
# MX face west and MY and R180 face east.
def pin_side(inst):
    return "west" if inst.getOrient() in ("R0", "MX") else "east"


def utilization():
    core = block.getCoreArea()
    core_area = microns(core.dx()) * microns(core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += microns(master.getWidth()) * microns(master.getHeight())
    return 100.0 * used / core_area


# The instances that drive (upstream) or load a net, looking past port
# buffers and repair buffers
def past_buffers(net, upstream):
    found = []
    pending = [net] if net is not None else []
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal() != upstream:
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("BUF", "HB")):
                following = inst.findITerm("A" if upstream else "Y").getNet()
                if following is not None:
                    pending.append(following)
            else:
                found.append(inst)
    return found


def scan_chains():
    chains = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_out["):
            continue
        net = bterm.getNet()
        length = 0
        last = None
        seen = set()
        while net is not None:
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst()
            # buffers and inverters that repair put into the chain
            if driver is not None and driver.getMaster().getName().startswith(("BUF", "INV", "HB")):
                net = driver.findITerm("A").getNet()
                continue
            if driver is None or not driver.getMaster().getName().startswith("SDFH"):
                break
            if driver.getName() in seen:
                break
            seen.add(driver.getName())
            if last is None:
                last = driver.getName()
            length += 1
            net = driver.findITerm("SI").getNet()
        start = None
        if net is not None:
            for port in net.getBTerms():
                start = port.getName()
        chains.append((name, length, start, last))
    return chains


level, database, config_file = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = rect(block.getDieArea())
config = open(config_file).read()
macros = [inst for inst in block.getInsts() if is_macro(inst)]
places = pin_places()

# Routing layers
low, high = ROUTING[level]
check("routing layers", config_value(config, "MIN_ROUTING_LAYER") == low and config_value(config, "MAX_ROUTING_LAYER") == high,
      f"{config_value(config, 'MIN_ROUTING_LAYER')} to {config_value(config, 'MAX_ROUTING_LAYER')}, expected {low} to {high}")

# Placement and macros inside the core
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("placed", not unplaced, f"{len(unplaced)} unplaced instances")
core = rect(block.getCoreArea())
outside = [m.getName() for m in macros
           if box(m)[0] < core[0] - 1e-3 or box(m)[1] < core[1] - 1e-3 or box(m)[2] > core[2] + 1e-3 or box(m)[3] > core[3] + 1e-3]
check("macros in core", not outside, f"{len(macros)} macros, outside: {outside}")

# Macros legal: on the manufacturing grid and apart from each other
grid = db.getTech().getManufacturingGrid()
off_grid = [m.getName() for m in macros if m.getLocation()[0] % grid or m.getLocation()[1] % grid]
overlaps = []
for i, first in enumerate(macros):
    a = box(first)
    for second in macros[i + 1:]:
        b = box(second)
        if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
            overlaps.append((first.getName(), second.getName()))
check("macros legal", not off_grid and not overlaps, f"off the {grid}-unit grid: {off_grid}, overlapping: {overlaps}")

# Every supply pin of every instance on a supply net
unconnected = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("supplies", not unconnected, f"{len(unconnected)} unconnected supply pins {unconnected[:3]}")

# Keep-outs: no placement row within the halo of a macro
halo_x = float(config_value(config, "MACRO_ROWS_HALO_X") or 0)
halo_y = float(config_value(config, "MACRO_ROWS_HALO_Y") or 0)
intruders = []
for row in block.getRows():
    x0, y0, x1, y1 = rect(row.getBBox())
    for macro in macros:
        m0, n0, m1, n1 = box(macro)
        if x1 > m0 - halo_x + 1e-3 and x0 < m1 + halo_x - 1e-3 and y1 > n0 - halo_y + 1e-3 and y0 < n1 + halo_y - 1e-3:
            intruders.append(row.getName())
            break
check("keep-outs", halo_x > 0 and halo_y > 0 and not intruders,
      f"{len(intruders)} rows inside a {halo_x} x {halo_y} um macro halo")

# Scan chains: the level's own, and at the top the slices' chains passed
# from port to partition pin
chains = scan_chains()
through = []
if level == "nce_top":
    own = {f"scan_out[{i}]" for i in range(CHAINS[level])}
    passed = [c for c in chains if c[0] not in own]
    chains = [c for c in chains if c[0] in own]
    for name, _, _, _ in passed:
        index = name[len("scan_out["):-1]
        drivers = [inst.getName() for inst in past_buffers(block.findBTerm(name).getNet(), upstream=True)]
        loads = [inst.getName() for inst in past_buffers(block.findBTerm(f"scan_in[{index}]").getNet(), upstream=False)]
        slice_name = f"u_slice{(int(index) - 8) // 8}"
        if drivers != [slice_name] or slice_name not in loads:
            through.append(name)
    check("slice chains", len(passed) == 32 and not through,
          f"{len(passed)} slice chains through the top, not joining their ports to their slice: {through}")
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")
         and not inst.getMaster().getName().startswith("DFFASRHQN")]
longest = max((length for _, length, _, _ in chains), default=0)
broken = [name for name, length, start, _ in chains if length == 0 or start is None or not start.startswith("scan_in[")]
chained = sum(length for _, length, _, _ in chains)
scan_flops = sum(1 for inst in flops if inst.getMaster().getName().startswith("SDFH"))
ends_on_sync = [last for _, _, _, last in chains if last and "u_sync" in last and "first_stage" in last]
check("scan flops", not plain, f"{scan_flops} scan flops, {len(plain)} plain flops besides synchronizers {plain[:3]}")
check("scan chains", len(chains) == CHAINS[level] and not broken and chained == scan_flops and longest <= MAX_CHAIN and not ends_on_sync,
      f"{len(chains)} chains (expected {CHAINS[level]}), {chained} of {scan_flops} scan flops chained, longest {longest} "
      f"(at most {MAX_CHAIN}), broken {broken}, ending on a synchronizer {ends_on_sync}")

if level == "nce_slice":
    width = die[2] - die[0]
    height = die[3] - die[1]
    check("square outline", abs(width - height) <= 0.01 * width, f"{width:.2f} x {height:.2f} um")

    # Utilization as sized: the floorplan database, before taps and scan swap
    floorplan = database.replace("3_3_place_gp.odb", "2_1_floorplan.odb")
    sized = odb.dbDatabase.create()
    odb.read_db(sized, floorplan)
    saved = block
    block = sized.getChip().getBlock()
    sized_utilization = utilization()
    block = saved
    check("utilization", abs(sized_utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{sized_utilization:.1f}% of the core from synthesis (target {SLICE_UTILIZATION}%), {utilization():.1f}% placed with taps and scan flops")

    # Pins: every signal pin on the east edge, on M4 or M6, core_clk at the middle
    wrong = [name for name, place in places.items() if place is None or edge_of(place[0]) != "east" or place[1] not in ("M4", "M6")]
    check("pin side", not wrong, f"{len(places)} signal pins, off the east edge or off M4/M6: {wrong[:5]}")
    clock = places.get("core_clk")
    middle = (die[1] + die[3]) / 2
    check("clock pin", clock is not None and abs(clock[0][1] - middle) <= 2.0,
          f"core_clk at y = {clock[0][1] if clock else None}, middle {middle:.2f}")

    # Packet files: two columns of two with pin edges facing a channel
    packet = [m for m in macros if m.getMaster().getName() == "fakeregfile_64x64"]
    columns = {}
    for macro in packet:
        columns.setdefault(round(box(macro)[0], 2), []).append(macro)
    ok = len(packet) == 4 and len(columns) == 2 and all(len(c) == 2 for c in columns.values())
    channel = None
    if ok:
        west, east = [columns[x] for x in sorted(columns)]
        channel = box(east[0])[0] - box(west[0])[2]
        ok = (all(pin_side(m) == "east" for m in west) and all(pin_side(m) == "west" for m in east)
              and PACKET_CHANNEL[0] <= channel <= PACKET_CHANNEL[1])
    check("packet files", ok, f"{len(packet)} files in {len(columns)} columns, channel {channel} um between facing pin edges")

    # Staging files near the centre, pin edges not against the outline
    staging = [m for m in macros if m.getMaster().getName() == "fakeregfile_128x64"]
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    far = []
    for macro in staging:
        x0, y0, x1, y1 = box(macro)
        if abs((y0 + y1) / 2 - centre[1]) > 0.25 * height or abs((x0 + x1) / 2 - centre[0]) > 0.25 * width:
            far.append(macro.getName())
        edge_x = x0 if pin_side(macro) == "west" else x1
        if min(edge_x - die[0], die[2] - edge_x) < 10.0:
            far.append(macro.getName())
    check("staging files", len(staging) == 2 and not far, f"{len(staging)} files, away from the centre or facing the outline: {far}")

else:
    # Partitions 2x2 around the spine, in their orientations
    slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "nce_slice"}
    wrong = [f"{name} {slices[name].getOrient() if name in slices else 'missing'}"
             for name, orient in SLICE_ORIENTATIONS.items() if name not in slices or slices[name].getOrient() != orient]
    check("slice orientation", not wrong, f"{len(slices)} slices, wrong: {wrong}")
    if len(slices) == 4:
        south_west, south_east, north_west, north_east = (box(slices[f"u_slice{i}"]) for i in range(4))
        quadrants = (south_west[2] <= south_east[0] and north_west[2] <= north_east[0]
                     and south_west[3] <= north_west[1] and south_east[3] <= north_east[1])
        gaps = (north_west[1] - south_west[3], north_east[1] - south_east[3])
        check("slice quadrants", quadrants and all(0 < gap <= PARTITION_CHANNEL for gap in gaps),
              f"south-north gaps {gaps[0]:.2f} and {gaps[1]:.2f} um (at most {PARTITION_CHANNEL})")
        ring_band = (south_west[3], north_west[1])
    else:
        ring_band = None

    # Input buffer: two columns of four facing a central column
    files = [m for m in macros if m.getMaster().getName() == "fakeregfile_128x64"]
    columns = {}
    for macro in files:
        columns.setdefault(round(box(macro)[0], 2), []).append(macro)
    ok = len(files) == 8 and len(columns) == 2 and all(len(c) == 4 for c in columns.values())
    if ok:
        west, east = [columns[x] for x in sorted(columns)]
        ok = all(pin_side(m) == "east" for m in west) and all(pin_side(m) == "west" for m in east)
    check("input buffer files", ok, f"{len(files)} files in {len(columns)} columns, pin edges facing the middle: {ok}")

    # Pins: streams and test on the south edge, s_axis west of m_axis, ring on the west edge
    def named(prefixes):
        return {name: place for name, place in places.items() if name.startswith(prefixes)}

    streams = named(("s_axis_", "m_axis_", "scan_", "test_mode"))
    wrong = [name for name, place in streams.items() if place is None or edge_of(place[0]) != "south"]
    check("stream pins", not wrong, f"{len(streams)} stream and test pins, off the south edge: {wrong[:5]}")
    inputs = [place[0][0] for name, place in named(("s_axis_",)).items() if place]
    outputs = [place[0][0] for name, place in named(("m_axis_",)).items() if place]
    check("stream order", inputs and outputs and max(inputs) < min(outputs),
          f"s_axis x {min(inputs, default=0):.1f} to {max(inputs, default=0):.1f}, m_axis x {min(outputs, default=0):.1f} to {max(outputs, default=0):.1f}")
    ring = named(("ring_",))
    wrong = [name for name, place in ring.items() if place is None or edge_of(place[0]) != "west"
             or (ring_band and not ring_band[0] <= place[0][1] <= ring_band[1])]
    check("ring pins", not wrong, f"{len(ring)} ring pins, off the west edge between u_slice0 and u_slice2: {wrong}")
    clock = places.get("core_clk")
    corner = clock and ((clock[0][0] - die[0]) ** 2 + (clock[0][1] - die[1]) ** 2) ** 0.5
    check("clock pin", clock is not None and corner <= 10.0, f"core_clk {corner} um from the south-west corner")

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
