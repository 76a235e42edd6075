# Distance of every port's first or last cell from its pin, run as
#   openroad -python -exit checks/port_cells.py TOP_DB

import os
import sys

import odb

LIMIT_UM = 10.0

path = sys.argv[1]
if not os.path.isfile(path):
    print(f"PORT CELLS FAIL: {path} not found")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# An input's loads and an output's driver, at their distance from the pin
failures = 0
ports = 0
worst = (0.0, "", "")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports += 1
    name = bterm.getName()
    net = bterm.getNet()
    pins = bterm.getBPins()
    if net is None or not pins:
        print(f"FAIL  {name}: no net or no pin shape")
        failures += 1
        continue
    box = pins[0].getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if bterm.getIoType() == "INPUT":
        iterms = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    else:
        iterms = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not iterms:
        print(f"FAIL  {name}: no cell on its net")
        failures += 1
        continue
    for iterm in iterms:
        inst = iterm.getInst()
        cell = inst.getBBox()
        dx = max(cell.xMin() - x, 0, x - cell.xMax())
        dy = max(cell.yMin() - y, 0, y - cell.yMax())
        distance = (dx + dy) / dbu
        if distance > worst[0]:
            worst = (distance, name, inst.getName())
        if distance > LIMIT_UM:
            print(f"FAIL  {name}: {inst.getName()} ({inst.getMaster().getName()}) {distance:.1f} um from its pin, limit {LIMIT_UM:.0f} um")
            failures += 1

if ports == 0:
    print("PORT CELLS FAIL: no signal port found")
    sys.exit(1)
verdict = "FAIL" if failures else "PASS"
print(f"PORT CELLS {verdict}: {ports} ports, {failures} cells over {LIMIT_UM:.0f} um, "
      f"farthest {worst[2]} of {worst[1]} at {worst[0]:.2f} um")
sys.exit(1 if failures else 0)
