# SLVT share of the standard cells, per level and over all copies, run as
#   openroad -python -exit checks/vt_share.py SLICE_DB TOP_DB
# The top counts its own cells once and each slice copy with the slice's
# cells. Exits 1 past the limit.

import os
import sys

import odb

from variant import Variant

LIMIT_PCT = 25.0


def count(path):
    if not os.path.isfile(path):
        print(f"FAIL  database: {path} not found")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    total = 0
    slvt = 0
    slices = 0
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.getName() == "nce_slice":
            slices += 1
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        total += 1
        slvt += master.getName().endswith("_SL")
    return total, slvt, slices


Variant("VT SHARE").check_top_input(sys.argv[2])
slice_total, slice_slvt, _ = count(sys.argv[1])
top_total, top_slvt, copies = count(sys.argv[2])
all_total = top_total + copies * slice_total
all_slvt = top_slvt + copies * slice_slvt
failed = False
for name, slvt, total in (("nce_slice", slice_slvt, slice_total), ("nce_top", top_slvt, top_total),
                          (f"all, {copies} slices", all_slvt, all_total)):
    share = 100.0 * slvt / total if total else 100.0
    ok = total > 0 and share <= LIMIT_PCT
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {slvt} of {total} cells SLVT, {share:.1f}% (at most {LIMIT_PCT}%)")
if copies != 4:
    failed = True
    print(f"FAIL  the top holds {copies} slices, expected 4")
sys.exit(1 if failed else 0)
