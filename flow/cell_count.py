# Standard cells of a level by unit, run as
#   openroad -python -exit flow/cell_count.py DATABASE [DATABASE ...]
# A cell's unit is the first part of its hierarchical name; cells that the
# flow adds at the top (port, clock, repair and hold buffers, whose names
# may hold an escaped slash) count as "top". Well taps, fillers and macros
# are left out.

import collections
import re
import os
import sys

import odb

SKIPPED_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

counts = []
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        print(f"cell count: {path} not found")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    units = collections.Counter()
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in SKIPPED_TYPES or master.getName().startswith("FILLER"):
            continue
        path_parts = re.split(r"(?<!\\)/", inst.getName())
        units[path_parts[0] if len(path_parts) > 1 else "top"] += 1
    counts.append((os.path.basename(path), units))

if not counts:
    print("cell count: no database given")
    sys.exit(1)
names = sorted(set().union(*(units for _, units in counts)))
print("unit".ljust(20) + "".join(label.rjust(22) for label, _ in counts))
for name in names:
    print(name.ljust(20) + "".join(str(units[name]).rjust(22) for _, units in counts))
print("total".ljust(20) + "".join(str(sum(units.values())).rjust(22) for _, units in counts))
