"""Supply feed points of the top under its bumps, for signoff's drop analysis.

Run as: openroad -python -exit flow/bump_sources.py DATABASE OUTPUT
"""
import sys

import odb

PITCH = 50.0
# The die holds six 50 um columns and five rows of one rail but only five
# and four of a lattice 25 um further in both directions. VDD takes the
# outer columns and VSS the outer rows, so the rails get 24 and 25 bumps
# where the plain offset gave 30 and 20 and VSS dropped 1.88% (run r17).
VSS_OFFSET = 25.0
PAD = 16.0
ALONG = (-6.0, 0.0, 6.0)


def straps(block, net_name, layer):
    dbu = block.getDbUnitsPerMicron()
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return sorted(set(found))


def bump_centres(width, height, x_offset, y_offset):
    centres = []
    x = PITCH / 2 + x_offset
    while x < width:
        y = PITCH / 2 + y_offset
        while y < height:
            centres.append((x, y))
            y += PITCH
        x += PITCH
    return centres


def main(database, output):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu

    lines = ["# Written by flow/bump_sources.py from the top's floorplan; do not edit.",
             "# One point a strap and 6 um apart along it, on every M9 strap of the",
             "# rail under a 16 um bump pad. VDD bumps sit at x = 25 um and y = 50 um",
             "# plus 50 um steps, VSS bumps 25 um to the east and south of them.",
             "[power]"]
    for net, x_offset, y_offset in (("VDD", 0.0, VSS_OFFSET), ("VSS", VSS_OFFSET, 0.0)):
        rails = straps(block, net, "M9")
        if not rails:
            sys.exit(f"bump_sources: no M9 straps on {net}")
        points = []
        for cx, cy in bump_centres(width, height, x_offset, y_offset):
            for x, low, high in rails:
                if abs(x - cx) > PAD / 2:
                    continue
                for step in ALONG:
                    y = cy + step
                    if low <= y <= high:
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
        if not points:
            sys.exit(f"bump_sources: no bump lands on a {net} strap")
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main(sys.argv[1], sys.argv[2])
