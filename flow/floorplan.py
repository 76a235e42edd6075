#!/usr/bin/env python3
"""Outlines of nce_slice, from its synthesis report, and of nce_top, from the slice abstract."""

import argparse
import math
import pathlib
import re
import sys

# Placement grid of the ASAP7 library (site 0.054 x 0.270 um, two rows)
GRID = 0.54

# Register files (LEF outlines, um)
FILE_128X64 = (8.36, 33.6)
FILE_64X64 = (8.36, 28.0)
SLICE_FILES = {"fakeregfile_128x64": 2, "fakeregfile_64x64": 4}
TOP_FILES = 8

# Slice floorplan
UTILIZATION = 0.54
SLICE_CORE_MARGIN = 1.08
PIN_STRIP = 8.0
PACKET_CHANNEL = 11.0
CODER_REGION = 20.0
FILE_GAP = 2.0

# Top floorplan
MARGIN_SOUTH = 10.0
MARGIN_OTHER = 5.0
SLICE_GAP = 10.0
HALO = 2.0
TOP_CORE_MARGIN = 1.08
FILE_SETBACK = 5.0
CENTRAL_COLUMN_MIN = 10.0

# Spine cut: signals across the middle against the raw M3, M5 and M7 tracks.
# M3 is blocked over the two register-file columns.
CROSSING_SIGNALS = 1000
TRACK_SHARE = 0.40
TRACKS_PER_UM = {"M3": 1 / 0.036, "M5": 1 / 0.048, "M7": 1 / 0.064}

SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def up(value, step=GRID):
    return math.ceil(round(value / step, 6)) * step


def read_stat(path):
    text = pathlib.Path(path).read_text()
    total = re.findall(r"Chip area for top module '\\?(\S+)': ([\d.]+)", text)
    if not total:
        sys.exit(f"{path}: no chip area for the top module")
    design, area = total[-1][0], float(total[-1][1])

    # The table after the hierarchy tree counts every leaf cell of the design
    flat = text.split("=== design hierarchy ===")[-1]
    cells = {}
    for count, cell_area, name in re.findall(r"^\s+(\d+)\s+(\d[\d.]*(?:E[+-]?\d+)?)\s+(\S+)\s*$", flat, re.M):
        cells[name] = (int(count), float(cell_area))
    return design, area, cells


def lef_sizes(platform):
    sizes = {}
    for lef in pathlib.Path(platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"):
        text = lef.read_text()
        for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def slice_outline(stat, platform):
    design, area, cells = read_stat(stat)
    if design != "nce_slice":
        sys.exit(f"{stat}: report of {design}, not nce_slice")

    files_lib = sum(cells.get(name, (0, 0.0))[1] for name in SLICE_FILES)
    for name, count in SLICE_FILES.items():
        if cells.get(name, (0, 0.0))[0] != count:
            sys.exit(f"{stat}: expected {count} x {name}")
    cell_area = area - files_lib
    cell_count = sum(count for name, (count, _) in cells.items() if "_ASAP7_75t_" in name)

    # Every DFFHQN becomes the SDFH of the same drive in the floorplan
    sizes = lef_sizes(platform)
    scan_area = 0.0
    for name, (count, _) in cells.items():
        match = re.match(r"(DFFHQNx\d)(_ASAP7_75t_\w+)$", name)
        if match:
            scan = SCAN_SWAP[match.group(1)] + match.group(2)
            scan_area += count * (sizes[scan] - sizes[name])

    files_area = (SLICE_FILES["fakeregfile_128x64"] * FILE_128X64[0] * FILE_128X64[1]
                  + SLICE_FILES["fakeregfile_64x64"] * FILE_64X64[0] * FILE_64X64[1])
    placed = cell_area + scan_area + files_area
    core = up(math.sqrt(placed / UTILIZATION))
    die = round(core + 2 * SLICE_CORE_MARGIN, 3)

    print("nce_slice")
    print(f"  cells                 {cell_count} cells, {cell_area:.1f} um2")
    print(f"  scan flops            +{scan_area:.1f} um2")
    print(f"  register files        {files_area:.1f} um2")
    print(f"  core side             sqrt({placed:.1f} / {UTILIZATION}) = "
          f"{math.sqrt(placed / UTILIZATION):.2f}, on the {GRID} um grid {core:.2f} um")
    print(f"  utilization           {100 * placed / core ** 2:.1f}%")
    print(f"  die                   {die:.2f} x {die:.2f} um")
    return {"die_width": die, "die_height": die, "core_margin": SLICE_CORE_MARGIN,
            "pin_strip": PIN_STRIP, "packet_channel": PACKET_CHANNEL, "coder_region": CODER_REGION,
            "file_gap": FILE_GAP}


def slice_side(lef):
    match = re.search(r"MACRO nce_slice\b.*?SIZE ([\d.]+) BY ([\d.]+)", pathlib.Path(lef).read_text(), re.S)
    if not match:
        sys.exit(f"{lef}: no nce_slice outline")
    width, height = float(match.group(1)), float(match.group(2))
    if width != height:
        sys.exit(f"{lef}: nce_slice is {width} x {height} um, not square")
    return width


def top_outline(slice_side, spine_width):
    tracks = sum(TRACKS_PER_UM.values())
    blocked = TRACKS_PER_UM["M3"] * 2 * FILE_128X64[0]
    cut_width = (CROSSING_SIGNALS / TRACK_SHARE + blocked) / tracks
    column_width = 2 * (FILE_SETBACK + FILE_128X64[0]) + CENTRAL_COLUMN_MIN
    spine = spine_width or up(max(cut_width, column_width))

    width = up(2 * MARGIN_OTHER + 2 * slice_side + 2 * HALO + spine)
    height = up(MARGIN_SOUTH + 2 * slice_side + SLICE_GAP + MARGIN_OTHER)
    column = TOP_FILES // 2 * FILE_128X64[1] + (TOP_FILES // 2 - 1) * FILE_GAP
    if column > 2 * slice_side + SLICE_GAP:
        sys.exit(f"register-file column {column:.1f} um is taller than the spine")

    print("nce_top")
    print(f"  spine cut             ({CROSSING_SIGNALS} / {TRACK_SHARE} + {blocked:.0f} M3 tracks "
          f"under the files) / {tracks:.1f} tracks/um = {cut_width:.2f} um")
    print(f"  spine columns         2 x ({FILE_SETBACK} + {FILE_128X64[0]}) + {CENTRAL_COLUMN_MIN} "
          f"= {column_width:.2f} um")
    print(f"  spine                 {spine:.2f} um" + (" (given)" if spine_width else ""))
    print(f"  die width             2 x {MARGIN_OTHER} + 2 x {slice_side:.2f} + 2 x {HALO} + "
          f"{spine:.2f} = {width:.2f} um")
    print(f"  die height            {MARGIN_SOUTH} + 2 x {slice_side:.2f} + {SLICE_GAP} + "
          f"{MARGIN_OTHER} = {height:.2f} um")
    return {"die_width": width, "die_height": height, "core_margin": TOP_CORE_MARGIN,
            "slice": slice_side, "spine_width": spine, "margin_south": MARGIN_SOUTH,
            "margin_west": MARGIN_OTHER, "slice_gap": SLICE_GAP, "halo": HALO,
            "file_setback": FILE_SETBACK, "file_gap": FILE_GAP}


def write(path, numbers, source):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# Written by flow/floorplan.py from {source}"]
    lines += [f"set ::floorplan({key}) {value:.3f}".rstrip("0").rstrip(".")
              for key, value in numbers.items()]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)
    slice_level = levels.add_parser("slice", help="slice outline from its synthesis")
    slice_level.add_argument("stat", help="synth_stat.txt of nce_slice")
    slice_level.add_argument("numbers", help="Tcl file for the slice hooks")
    slice_level.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    top_level = levels.add_parser("top", help="top outline from the slice abstract")
    top_level.add_argument("lef", help="abstract LEF of nce_slice")
    top_level.add_argument("numbers", help="Tcl file for the top hooks")
    top_level.add_argument("--spine-width", type=float, help="spine width in um, in place of the cut estimate")
    args = parser.parse_args()

    if args.level == "slice":
        write(args.numbers, slice_outline(args.stat, args.platform), args.stat)
    else:
        write(args.numbers, top_outline(slice_side(args.lef), args.spine_width), args.lef)


if __name__ == "__main__":
    main()
