#!/usr/bin/env python3
"""Static IR drop report of both levels for the hand-off, from signoff's ir and power checks.

Run as: python3 flow/handoff/ir_report.py HANDOFF_FOLDER SLICE_CONFIG SLICE_RUN TOP_CONFIG TOP_RUN
with each level's sign-off configuration and the folder of its sign-off run.
"""
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
LEVELS = ("nce_slice", "nce_top")
RAILS = ("VDD", "VSS")
BUMPS = "signoff/nce_top_bumps.toml"

# Limit on the sum of both levels, at 1.25 times full-load power
LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25

PAD = 16.0


def fail(message):
    sys.exit(f"ir_report: {message}")


def read_text(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not TOML: {error}")


def number(pattern, text, source):
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"no match for '{pattern}' in {source}")
    try:
        return float(found.group(1))
    except ValueError:
        fail(f"'{found.group(1)}' in {source} is not a number")


def rel(path):
    try:
        return str(pathlib.Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


# Level configuration with its includes: run name, power settings and the database
def read_config(config_path):
    power = {}
    files = {}
    run_name = read_toml(ROOT / config_path).get("name", pathlib.Path(config_path).stem)
    pending = [config_path]
    while pending:
        path = pending.pop(0)
        config = read_toml(ROOT / path)
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
        for key, value in config.get("power", {}).items():
            if key == "macro_mw":
                for macro, mw in value.items():
                    power.setdefault("macro_mw", {})[macro] = (mw, path)
            else:
                power[key] = (value, path)
        files.update(config.get("files", {}))
    if "odb" not in files:
        fail(f"{config_path} and its includes name no files.odb")
    return run_name, power, files["odb"]


def figure(report, check, key, source):
    try:
        return float(report["checks"][check]["figures"][key]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"no figure {check}:{key} in {source}")


def item(report, check, name, source):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    fail(f"no item {check}:{name} in {source}")


# signoff's own figures for one level
def read_level(name, config, folder):
    source = folder / "report.json"
    report = read_json(source)
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            fail(f"{source} has no {check} check")

    run_name, power, odb = read_config(config)
    if report.get("name") != run_name:
        fail(f"{source} is a run of {report.get('name')}, not of {config} ({run_name})")
    judged = report.get("inputs", {}).get(odb)
    if judged is None:
        fail(f"{source} does not list {odb} among its inputs")
    try:
        digest = hashlib.sha256((ROOT / odb).read_bytes()).hexdigest()
    except OSError as error:
        fail(f"cannot read {odb}: {error.strerror}")
    if digest != judged:
        fail(f"{odb} is not the database that {source} judged; run signoff on it again")

    level = {
        "name": name,
        "folder": folder,
        "verdict": report.get("verdict", "none"),
        "version": report.get("version", "unknown"),
        "odb": odb,
        "digest": digest,
        "settings": power,
        "ir_status": report["checks"]["ir"].get("status", "none"),
        "ir_notes": report["checks"]["ir"].get("notes", []),
        "power_status": report["checks"]["power"].get("status", "none"),
        "power_notes": report["checks"]["power"].get("notes", []),
    }
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw", "workload_ns"):
        level[key] = figure(report, "power", key, source)

    total = item(report, "power", "total", source)["text"]
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not run:
        fail(f"power:total in {source} does not name its run: '{total}'")
    level["run"], level["mode"], level["corner"] = run.groups()

    # Full-load stretch that the bench prints for the same run
    bench_log = folder / "bench" / f"run.{run.group(1)}.log"
    bench = read_text(bench_log)
    level["load_start_ns"] = number(r"^FIGURE load_start_ns (\S+)", bench, bench_log)
    level["load_end_ns"] = number(r"^FIGURE load_end_ns (\S+)", bench, bench_log)

    level["rails"] = {}
    for rail in RAILS:
        level["rails"][rail] = read_rail(report, source, folder / "ir", rail)

    level["files"] = read_register_files(folder / "power" / "instances.tsv", power.get("macro_mw", {}))
    return level


def read_rail(report, source, ir, rail):
    drop = item(report, "ir", f"drop/{rail}", source)
    text = drop.get("text", "")
    parsed = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+) \(([-\d.]+), ([-\d.]+)\)$", text)
    if not parsed:
        fail(f"ir:drop/{rail} in {source} is not in the expected form: '{text}'")
    percent, limit, millivolts, node, x, y = parsed.groups()

    log_path = ir / f"{rail}.log"
    log = read_text(log_path)
    if "SCRIPT FINISHED" not in log:
        fail(f"{log_path} did not finish")
    if not re.search(rf"^Net\s*:\s*{rail}\s*$", log, re.M):
        fail(f"{log_path} is not the report of {rail}")
    rail_figures = {
        "percent": float(percent),
        "limit": float(limit),
        "millivolts": float(millivolts),
        "node": node,
        "x": float(x),
        "y": float(y),
        "status": drop.get("status", "none"),
        "total_w": number(r"^Total power\s*:\s*(\S+) W", log, log_path),
        "supply_v": number(r"^Supply voltage\s*:\s*(\S+) V", log, log_path),
        "average_v": number(r"^Average IR drop\s*:\s*(\S+) V", log, log_path),
        "log_percent": number(r"^Percentage drop\s*:\s*(\S+) %", log, log_path),
        "current_a": number(r"^Maximum current\s*:\s*(\S+) A", log, log_path),
    }

    # The log and report.json must come from one run
    if abs(rail_figures["log_percent"] - rail_figures["percent"]) > 0.006:
        fail(f"{log_path} gives {rail_figures['log_percent']}% and {source} {percent}%: the folder mixes two runs")

    for kind, header in (("voltage", "Voltage"), ("current", "Current")):
        path = ir / f"{rail}.{kind}.csv"
        try:
            with open(path) as handle:
                first = handle.readline()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if not first.rstrip().endswith(header):
            fail(f"{path} does not start with a header that ends in {header}")
    return rail_figures


# What signoff charged each register file in the power run
def read_register_files(path, settings):
    if not settings:
        return {}
    charged = {macro: [] for macro in settings}
    lines = read_text(path).splitlines()
    columns = lines[0].split("\t")
    if "cell" not in columns or "total_w" not in columns:
        fail(f"{path} has no cell and total_w columns")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}: line '{line[:60]}' does not have {len(columns)} fields")
        row = dict(zip(columns, fields))
        if row["cell"] in charged:
            try:
                charged[row["cell"]].append(1000 * float(row["total_w"]))
            except ValueError:
                fail(f"{path}: '{row['total_w']}' is not a number")
    return charged


# Feed points under the top's bumps, grouped by bump
def read_bumps(level):
    config = read_toml(ROOT / BUMPS)
    sources = config.get("power", {}).get("sources", {})
    header = [line[2:] for line in read_text(ROOT / BUMPS).splitlines() if line.startswith("# ")]
    bumps = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"{BUMPS} has no sources.{rail}")
        groups = []
        for point in points:
            if len(point) != 3:
                fail(f"{BUMPS}: feed point {point} is not [layer, x, y]")
            layer, x, y = point
            for group in groups:
                if abs(group[0][1] - x) < PAD and abs(group[0][2] - y) < PAD:
                    group.append(point)
                    break
            else:
                groups.append([point])

        # Same number of points as signoff's run
        used = None
        for note in level["ir_notes"]:
            found = re.search(rf"{rail} at the (\d+) points of power.sources", note)
            if found:
                used = int(found.group(1))
        if used is None:
            fail(f"signoff's ir notes for nce_top do not say how many points fed {rail}")
        if used != len(points):
            fail(f"{BUMPS} has {len(points)} points on {rail}, and signoff's run used {used}; run signoff again")

        columns = sorted({round(point[1], 2) for point in points})
        rows = sorted({(min(p[2] for p in group), max(p[2] for p in group)) for group in groups})
        bumps[rail] = {
            "bumps": len(groups),
            "points": len(points),
            "layers": sorted({point[0] for point in points}),
            "columns": columns,
            "rows": rows,
        }
    return header, bumps


def draw_map(level, output):
    picture = output / f"{level['name']}_ir.png"
    picture.unlink(missing_ok=True)
    supply = level["rails"]["VDD"]["supply_v"]
    if supply <= 0:
        fail(f"{level['folder'] / 'ir' / 'VDD.log'} gives a supply of {supply} V")
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "ir_map.py"), str(level["folder"] / "ir"), f"{supply:g}", str(picture)],
        capture_output=True, text=True)
    if result.returncode != 0 or not picture.is_file():
        fail(f"flow/ir_map.py failed on {level['folder'] / 'ir'}: {result.stderr.strip() or result.stdout.strip()}")
    scale = [line for line in result.stdout.splitlines() if line.startswith("scale: ")]
    if not scale:
        fail(f"flow/ir_map.py printed no scale for {level['folder'] / 'ir'}")
    return picture.name, scale[0][len("scale: "):]


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def resolve(level, value):
    """A window edge is a number of ns or the name of a bench figure
    (load_start_ns, load_end_ns), as the sign-off configurations give it."""
    if value is None or isinstance(value, (int, float)):
        return value
    if value not in ("load_start_ns", "load_end_ns"):
        fail(f"{level['name']}: power window edge '{value}' is neither a number nor a bench figure")
    return level[value]


def window(level):
    settings = level["settings"]
    start = resolve(level, settings.get("from_ns", (None, None))[0])
    end = resolve(level, settings.get("to_ns", (None, None))[0])
    inside = start is not None and end is not None \
        and level["load_start_ns"] <= start and end <= level["load_end_ns"]
    return start, end, inside


def write_report(levels, header, bumps, maps, output):
    slice_level, top_level = levels
    full_load = all(window(level)[2] for level in levels)
    load = "full-load power" if full_load else "the power of signoff's window"
    lines = ["Static IR drop of nce_slice and nce_top",
             "=======================================",
             "",
             f"Written by flow/handoff/ir_report.py from {rel(slice_level['folder'])} and {rel(top_level['folder'])};",
             "do not edit.",
             "Every figure below is signoff's (its ir and power checks), except the sums, shares,",
             "margins and scaled figures, which the text names as such.",
             ""]

    lines += ["Runs", "----", ""]
    lines += table(["level", "signoff", "verdict", "power check", "ir check", "database", "sha256"],
                   [[level["name"], level["version"], level["verdict"], level["power_status"], level["ir_status"],
                     level["odb"], level["digest"][:16]] for level in levels])

    # Per level and rail
    lines += ["Drop by level and rail", "----------------------", ""]
    rows = []
    for level in levels:
        for rail in RAILS:
            figures = level["rails"][rail]
            rows.append([level["name"], rail, f"{figures['percent']:.3f}", f"{figures['millivolts']:.2f}",
                         f"{figures['limit']:g}", figures["status"], f"{1000 * figures['total_w']:.3g}",
                         f"{1000 * figures['average_v']:.2f}",
                         f"{figures['node']} ({figures['x']:g}, {figures['y']:g})",
                         f"{1000 * figures['current_a']:.2f}"])
    lines += table(["level", "rail", "drop %", "drop mV", "limit %", "check", "solved at mW", "mean mV",
                    "worst node (x, y um)",
                    "max segment mA"], rows)
    lines += [f"Supply {slice_level['rails']['VDD']['supply_v']:g} V. The limit is each level's share in its",
              "configuration, as signoff judged it. The power that the solver was given, the mean drop",
              "and the largest segment current come from ir/RAIL.log. Signoff does not judge current",
              "density.", ""]

    # Both levels together
    lines += ["Both levels against the specification", "--------------------------------------", ""]
    rows = []
    for rail in RAILS:
        slice_pct = slice_level["rails"][rail]["percent"]
        top_pct = top_level["rails"][rail]["percent"]
        whole = slice_pct + top_pct
        scaled = LOAD_FACTOR * whole
        rows.append([rail, f"{slice_pct:.3f}", f"{top_pct:.3f}", f"{whole:.3f}", f"{scaled:.3f}",
                     f"{LIMIT_PCT:g}", f"{LIMIT_PCT - scaled:.3f}",
                     f"{100 * slice_pct / whole:.1f}", f"{100 * top_pct / whole:.1f}"])
    lines += table(["rail", "slice %", "top %", "sum %", f"x{LOAD_FACTOR:g} %", "limit %", "margin %",
                    "slice share %", "top share %"], rows)
    lines += ["The slice is analysed from its own M6 pins and the top down to the slices' pins, so the",
              "drops add. The sum takes both worst nodes together, which is an upper bound. A static",
              f"drop scales with current, so the x{LOAD_FACTOR:g} column is the sum times {LOAD_FACTOR:g}, at {LOAD_FACTOR:g} times",
              f"{load}.", ""]

    # Power behind the drops
    lines += ["Power behind the drops", "----------------------", ""]
    rows = []
    for level in levels:
        start, end, inside = window(level)
        span = f"{start:g} to {end:g} ns" if start is not None and end is not None \
            else f"whole run, {level['workload_ns']:g} ns"
        rows.append([level["name"], level["run"], level["mode"], level["corner"], span,
                     f"{level['load_start_ns']:g} to {level['load_end_ns']:g} ns",
                     f"{level['power_mw']:.2f}", f"{level['macro_power_mw']:.2f}",
                     f"{level['leakage_power_mw']:.2f}"])
    lines += table(["level", "run", "mode", "corner", "power window", "bench load stretch", "total mW",
                    "macros mW", "leakage mW"], rows)
    if not full_load:
        for level in levels:
            start, end, inside = window(level)
            if inside:
                continue
            stretch = level["load_end_ns"] - level["load_start_ns"]
            if start is None or end is None:
                lines += [f"{level['name']}: power.from_ns and power.to_ns are not set, so the power is the mean over the",
                          f"whole run {level['run']} ({level['workload_ns']:g} ns), of which the bench's load stretch is",
                          f"{stretch:g} ns ({100 * stretch / level['workload_ns']:.0f}%). The drops are therefore not at full-load power.", ""]
            else:
                lines += [f"{level['name']}: the power window {start:g} to {end:g} ns is not inside the bench's load",
                          f"stretch, so the drops are not at full-load power.", ""]
    lines += ["In nce_top, the macros are the four slices and the eight input-buffer register files.", ""]

    lines += ["Register files, as set for signoff and as charged in the power run:", ""]
    rows = []
    for level in levels:
        for macro, (setting, path) in sorted(level["settings"].get("macro_mw", {}).items()):
            charged = level["files"].get(macro, [])
            if not charged:
                fail(f"{level['folder'] / 'power' / 'instances.tsv'} has no instance of {macro}")
            rows.append([level["name"], macro, f"{setting:g}", path, len(charged),
                         f"{sum(charged) / len(charged):.3f}", f"{min(charged):.3f} to {max(charged):.3f}"])
    lines += table(["level", "register file", "power.macro_mw", "set in", "instances", "mean mW", "range mW"], rows)
    lines += ["The specification takes 1.4 mW for a 128x64 file and 0.9 mW for a 64x64 file at full access,",
              "scaled by access rate. The charged figures are each instance's total in signoff's",
              "power/instances.tsv, leakage included.", ""]
    for level in levels:
        for note in level["power_notes"]:
            lines.append(f"- {level['name']}, signoff's note: {note}")
    lines.append("")

    # Feed
    lines += ["Supply feed", "-----------", ""]
    for note in slice_level["ir_notes"]:
        lines.append(f"nce_slice, signoff's note: {note}")
    for note in top_level["ir_notes"]:
        lines.append(f"nce_top, signoff's note: {note}")
    lines += ["", f"The top's feed points come from {BUMPS}, which flow/bump_sources.py writes:", ""]
    lines += [f"    {line}" for line in header]
    lines.append("")
    rows = []
    for rail in RAILS:
        feed = bumps[rail]
        rows.append([rail, feed["bumps"], feed["points"], " ".join(feed["layers"]),
                     ", ".join(f"{x:g}" for x in feed["columns"]), ", ".join(f"{low:g}-{high:g}" for low, high in feed["rows"])])
    lines += table(["rail", "bumps", "feed points", "layer", "strap x (um)", "feed point rows y (um)"], rows)

    # Maps
    lines += ["Drop maps", "---------", ""]
    for level, (picture, scale) in zip(levels, maps):
        lines += [f"{level['name']}: {scale}.", "", f".. image:: {picture}", "   :width: 500", ""]

    report = output / "ir_report.rst"
    report.write_text("\n".join(lines))
    return report


def main(output, slice_config, slice_run, top_config, top_run):
    output = pathlib.Path(output)
    levels = [read_level(name, config, pathlib.Path(run))
              for name, config, run in zip(LEVELS, (slice_config, top_config), (slice_run, top_run))]
    header, bumps = read_bumps(levels[1])
    output.mkdir(parents=True, exist_ok=True)
    maps = [draw_map(level, output) for level in levels]
    report = write_report(levels, header, bumps, maps, output)
    print(f"ir_report: wrote {report} and {', '.join(picture for picture, _ in maps)}")


if len(sys.argv) != 6:
    sys.exit("usage: python3 flow/handoff/ir_report.py HANDOFF_FOLDER SLICE_CONFIG SLICE_RUN TOP_CONFIG TOP_RUN")
main(*sys.argv[1:])
