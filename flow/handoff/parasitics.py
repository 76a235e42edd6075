"""Sign-off parasitics of one level, handed over only when the sign-off run
judged the present layout.

Run as  python3 parasitics.py REPORT PLACE=FOLDER... OUT_STEM
Every input of the report whose path holds PLACE (results/asap7/nce_top/base/,
constraints/) must match the file of that name in FOLDER. The SS, TT and FF
extractions go to OUT_STEM_SS.spef and so on.
"""

import hashlib
import json
import shutil
import sys
from pathlib import Path

report_path = Path(sys.argv[1])
folders = dict(argument.split("=", 1) for argument in sys.argv[2:-1])
out_stem = sys.argv[-1]

report = json.loads(report_path.read_text())
inputs = report.get("inputs", {})
checked = 0
routed = False
for name, digest in sorted(inputs.items()):
    for marker, folder in folders.items():
        # The synthesized netlist serves sign-off's equivalence check alone,
        # and a new run of the flow replaces it long before the layout.
        if marker not in name or name.endswith("1_2_yosys.v"):
            continue
        present = Path(folder) / name.split(marker, 1)[1]
        if not present.exists():
            sys.exit(f"{present} is missing, and the sign-off run of {report_path.parent.name} read it")
        sha = hashlib.sha256()
        with open(present, "rb") as source:
            for chunk in iter(lambda: source.read(1 << 24), b""):
                sha.update(chunk)
        if sha.hexdigest() != digest:
            sys.exit(f"{present} has changed since the sign-off run {report_path.parent}; run signoff again")
        checked += 1
        routed |= name.endswith("/6_final.odb")
# A run of another variant of the level judged another database
if not routed:
    sys.exit(f"{report_path} lists no routed database under {', '.join(folders)} among its inputs")
print(f"{report_path.parent.name}: verdict {report.get('verdict')}, {checked} inputs as signed off")

for corner in ("SS", "TT", "FF"):
    source = report_path.parent / "parasitics" / f"{corner}.spef"
    if not source.exists() or source.stat().st_size == 0:
        sys.exit(f"{source} is missing")
    # A run empties its folder first and writes the report last.
    if source.stat().st_mtime > report_path.stat().st_mtime:
        sys.exit(f"{source} is newer than {report_path}, from a run that has not finished")
    shutil.copyfile(source, f"{out_stem}_{corner}.spef")
