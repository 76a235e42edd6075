"""Notes of the hand-off folder, written from the views in it, run as
  python3 notes.py HANDOFF_FOLDER RELEASE SLICE_RUN TOP_RUN
with the folders of the two levels' sign-off runs"""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from liberty import ranges

if len(sys.argv) != 5:
    sys.exit("usage: python3 notes.py HANDOFF_FOLDER RELEASE SLICE_RUN TOP_RUN")
folder = Path(sys.argv[1])
release = sys.argv[2]
levels = ("nce_slice", "nce_top")
runs = dict(zip(levels, map(Path, sys.argv[3:5])))
corners = ("SS", "TT", "FF")

KINDS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".pg.v": "netlist with supplies",
    ".v": "netlist",
    ".lib": "timing model",
    ".spef": "parasitics",
    ".sdc": "constraints",
}


def size(path):
    value = path.stat().st_size
    return f"{value / 1e6:.1f} MB" if value >= 1e5 else f"{value / 1e3:.0f} kB"


def kind(path):
    for suffix, name in KINDS.items():
        if path.name.endswith(suffix):
            return name
    sys.exit(f"unknown view {path}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


text = [
    "Scheelite-NCE hand-off views",
    "============================",
    "",
    "Scheelite-NCE compresses numerical operands on the write path of one DDR5 channel",
    "controller, in ASAP7 at 1.1 GHz. The top (``nce_top``) holds the spine logic, the input",
    "buffer and four copies of the encoder slice (``nce_slice``), and chip integration places",
    f"the top twelve times. This folder holds the views of both levels in release {release}.",
    "The Makefile's hand-off target generated it and these notes from the routed databases,",
    "the abstracts written from them and the parasitics of each level's sign-off run, and",
    "checked that every view reads back. Times are in ps and capacitances in fF. The folder",
    "``work`` holds the logs of each step and the slack tables that the SDCs were read back",
    "against.",
    "",
]

# Sign-off state
rows = []
for level in levels:
    report = json.loads((runs[level] / "report.json").read_text())
    figures = report.get("figures", {})
    rows.append([level, report.get("name"), report.get("verdict"),
                 f"{figures.get('setup_slack_ns', float('nan')) * 1000:.1f}",
                 f"{figures.get('hold_slack_ns', float('nan')) * 1000:.1f}"])
text += ["Sign-off", "--------", "",
         "The views are of the layouts that these sign-off runs judged, with worst slacks over",
         "every mode and corner. Only SIGNOFF PASS is signed off. Under OPEN every miss stands",
         "on the project's pending list, and under FAIL at least one does not.", ""]
text += table(["level", "sign-off run", "verdict", "worst setup slack", "worst hold slack"], rows)

# Files
rows = []
for level in levels:
    for path in sorted((folder / level).iterdir()):
        rows.append([f"{level}/{path.name}", kind(path), size(path)])
text += ["Files", "-----", ""]
text += table(["file", "view", "size"], rows)

# Clock insertion, as the Liberty headers give it
rows = []
for level in levels:
    for corner in corners:
        lib = (folder / level / f"{level}_{corner}.lib").read_text()
        for clock, low, high, writer_low, writer_high in re.findall(
                r"^ \*   (\S+) insertion, rise (\S+) to (\S+), fall \S+ to \S+; "
                r"write_timing_model gave rise (\S+) to (\S+)$", lib, re.M):
            rows.append([level, clock, corner, low, high, f"{writer_low} to {writer_high}"])
if len(rows) < 3 * len(levels):
    sys.exit("a Liberty header gives no clock insertion")
text += [
    "Timing models",
    "-------------",
    "",
    "Each Liberty file holds one corner: SS (0.63 V, 100 C), TT and FF. OpenROAD wrote them",
    "with ``write_timing_model``, one corner a session, because with several corners loaded",
    "the fast model takes the slow delays. The SDC they were written from has no driving cell",
    "on the clock ports, so every arc starts at the pin itself. The arcs come from the flow's",
    "own extraction, which leaves out the via resistance of the sign-off extraction, so they",
    "are slightly faster than the sign-off timing. The files hold timing only, no power.",
    "",
    "The insertion from each clock pin to the registers stands in ``min_clock_tree_path``",
    "and ``max_clock_tree_path``. The writer's own figures do not span the registers'",
    "arrivals (in the top's fast model the minimum lay above the maximum), so we measured",
    "the insertion to every register, register file and slice register on the routed layout",
    "with the sign-off parasitics and put it in their place. The table gives the rising edge,",
    "with the writer's figures for comparison. The top's figures reach through the slices",
    "to their registers.",
    "",
]
text += table(["level", "clock", "corner", "min insertion", "max insertion", "write_timing_model"], rows)

# Estimates
text += ["Estimates", "---------", "",
         "The register files have a typical-only model, which serves every corner with 10%",
         "of derate on their cells, and the top sees each slice through the slice's timing",
         "model. Every figure below rests on one of them and is an estimate. The Liberty",
         "header lists them too, and each such pin carries a comment.", ""]
rows = []
for level in levels:
    models = defaultdict(set)
    path = folder / "work" / level / "models"
    for line in path.read_text().splitlines():
        if line.strip():
            port, model = line.split()
            models[model].add(port)
    for model in sorted(models):
        rows.append([level, model, ", ".join(ranges(models[model]))])
text += table(["level", "model", "ports whose figures rest on it"], rows) if rows else ["None.", ""]

# Constraints
rows = []
drivers = set()
loads = set()
for level in levels:
    for mode in ("func", "shift"):
        for corner in corners:
            sdc = (folder / level / f"{level}_{mode}_{corner}.sdc").read_text()
            for clock, register, late, early in re.findall(
                    r"^#   (\S+) from (\S+), arrival (\S+) late and (\S+) early$", sdc, re.M):
                rows.append([f"{level}_{mode}_{corner}.sdc", clock, register, late, early])
            for cell, pin in re.findall(r"^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?", sdc, re.M):
                drivers.add(f"{cell} (pin {pin})")
            for load in re.findall(r"^set_load -pin_load (\S+)", sdc, re.M):
                loads.add(f"{float(load):g} fF")
text += [
    "Constraints",
    "-----------",
    "",
    "There is one SDC for each mode (``func`` and ``shift``) at each sign-off corner. Each is",
    "the project SDC of that mode as the timer held it on the routed layout, with no helper",
    "sourced. The project's budgets count from the clock arrival at the register nearest",
    "the mean, so each port delay here is the budget plus that register's arrival at the",
    "corner (late for maximum delays, early for minimum ones), taken off for outputs. Each",
    "file was read back on the routed layout and gave the same slack at every port and",
    "register input as the project SDC. Clocks are propagated.",
    "",
]
text += table(["file", "clock", "reference register", "late", "early"], rows)
if not drivers or not loads:
    sys.exit("the SDCs set no driving cell or no load")
text += ["Integration should assume what the SDCs set on the ports: the driving cell",
         f"{' or '.join(sorted(drivers))} on every input, clocks included, and a load of",
         f"{' or '.join(sorted(loads))} on every output.", ""]

# Parasitics and layout
text += [
    "Parasitics",
    "----------",
    "",
    "The SPEF files are those of the sign-off run, one for each corner that it times. We",
    "hand them over rather than the flow's ``6_final.spef`` because sign-off timed with",
    "them and they include the via resistance that the flow's extraction leaves out. ASAP7",
    "has one set of extraction rules, so the three files hold the same values. They name",
    "their hierarchy divider in the header (``|``) and match the netlist names, in which a",
    "slash is part of a flat name.",
    "",
    "Layout",
    "------",
    "",
    "The top's GDS has the four slices merged. Each LEF has every signal pin, an obstruction",
    "on every layer that the block occupies, and its supply pins on the layers that the",
    "floorplan gives for them: the slice's M6 straps, which the top's M7 straps meet, and the",
    "top's M8 and M9 meshes, which the bumps feed. The rest of the supply grid lies under",
    "the obstructions.",
    "",
    "Not included",
    "------------",
    "",
    "- Antenna data in the LEF files, and LVS netlists.",
    "- Power models, and timing at corners other than SS, TT and FF.",
    "- The project's own reasons for its timing exceptions, which are comments in its",
    "  constraint files and do not survive the timer's writer.",
    "",
]

(folder / "notes.rst").write_text("\n".join(text))
print(f"{folder / 'notes.rst'} written")
