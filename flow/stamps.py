#!/usr/bin/env python3
"""Stage reuse by content for the flow's build folder.

The flow (OpenROAD-flow-scripts under make) decides by file dates whether a
stage is up to date, and a fresh checkout gives every committed file a new
date. This script keeps, in BUILD/source_stamps.json, the content hash and
date of every committed file as the last build saw them, and the text of the
two flow configurations. Run ahead of a build, it

* gives every committed file whose content is unchanged the date it had then,
  so that make reuses the stages built from it;
* for every changed file that a stage reads, removes that stage's results and
  those of every later stage of the level, so that make builds them again,
  including stages whose hook scripts make itself does not track;
* writes the stamps afresh for the build that follows.

Which stage reads a file comes from the level's configuration: a hook
variable names a script and gives its stage, a script named on a code line of another
(not in a comment) inherits that script's stage, an NCE_* variable belongs to
the earliest stage whose script reads it (an NCE_* variable that was
removed and that no script reads restarts nothing: the script that read it
changed, and restarts its own stage), a design file (RTL or flow SDC) named in
the configuration belongs to synthesis, and a changed configuration variable
to the stage of the table below, or to synthesis when the table does not
have it. The slice's new views then restart the top by date, as before.

Usage: stamps.py BUILD [--dry-run]
"""

import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("nce_slice", "nce_top")
STAGES = ("synth", "floorplan", "place", "cts", "grt", "route", "eco", "final", "views")

# Configuration variables by the stage that first reads them; any other
# variable counts as synthesis
VAR_STAGE = {
    "FLOORPLAN_NUMBERS": "floorplan", "PRE_FLOORPLAN_TCL": "floorplan", "MAKE_TRACKS": "floorplan",
    "POST_FLOORPLAN_TCL": "floorplan", "MACRO_PLACEMENT_TCL": "floorplan",
    "MACRO_ROWS_HALO_X": "floorplan", "MACRO_ROWS_HALO_Y": "floorplan", "PDN_TCL": "floorplan",
    "MIN_ROUTING_LAYER": "floorplan", "MAX_ROUTING_LAYER": "floorplan",
    "POST_GLOBAL_PLACE_TCL": "place", "POST_DETAIL_PLACE_TCL": "place",
    "POST_GLOBAL_PLACE_SKIP_IO_TCL": "place", "SCAN_CHAINS": "place", "PRE_IO_PLACEMENT_TCL": "place",
    "IO_PLACER_H": "place", "IO_PLACER_V": "place", "PLACE_PINS_ARGS": "place",
    "PLACE_DENSITY": "place", "SLEW_MARGIN": "place", "DONT_BUFFER_PORTS": "place",
    "PRE_GLOBAL_PLACE_TCL": "place", "PRE_RESIZE_TCL": "place",
    "PRE_CTS_TCL": "cts", "CTS_ARGS": "cts", "SKIP_CTS_REPAIR_TIMING": "cts", "POST_CTS_TCL": "cts",
    "HOLD_SLACK_MARGIN": "cts", "SETUP_SLACK_MARGIN": "floorplan",
    "NCE_SLICE_INSERTION_PS": "cts", "NCE_BALANCE_ESTIMATE_GAP_PS": "cts",
    "PRE_GLOBAL_ROUTE_TCL": "grt", "POST_GLOBAL_ROUTE_TCL": "grt",
    "OR_SEED": "route",
    "POST_DENSITY_FILL_TCL": "eco",
    "PRE_FINAL_REPORT_TCL": "final", "GDS_ALLOW_EMPTY": "final", "ADDITIONAL_GDS": "final",
    "TYP_LIB_FILES": "views",
}

# Files read outside the configuration
FILE_STAGE = {
    "flow/floorplan.py": {"nce_slice": "floorplan", "nce_top": "floorplan"},
    "flow/view_limits.py": {"nce_slice": "views"},
}


def makefile_flow_part(text):
    """The Makefile's lines that every stage reads: the flow's home, the cells
    kept out and the flow call; its targets and comments are not stage inputs."""
    text = re.sub(r"\\\n", " ", text)
    keep = [l for l in text.splitlines()
            if re.match(r"^(FLOW_HOME|DONT_USE_CELLS|orfs|BUILD)\s*(\?=|:=|=)", l)]
    if len(keep) != 4:
        raise SystemExit("stamps: the Makefile's flow lines (FLOW_HOME, DONT_USE_CELLS, orfs, BUILD) not found")
    return "\n".join(keep)


def result_stage(name, level):
    """Stage that writes a file of the level's results folder, or None."""
    if name.startswith("6_views") or name == f"{level}.lef" or re.fullmatch(rf"{level}_\w+\.lib", name):
        return "views"
    for prefix, stage in (("1_", "synth"), ("2_", "floorplan"), ("3_", "place"), ("4_", "cts"),
                          ("5_1_", "grt"), ("5_", "route"), ("6_1_fill", "eco"),
                          ("6_1_swaps", "eco"), ("6_eco", "eco"), ("6_", "final")):
        if name.startswith(prefix):
            return stage
    return None


def parse_config(text):
    """Variables of a make fragment, continuation lines joined, comments dropped."""
    text = re.sub(r"\\\n", " ", text)
    out = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        m = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Za-z0-9_]+)\s*(?:\?=|:=|\+=|=)\s*(.*)$", line)
        if not m:
            raise SystemExit(f"stamps: unparsed configuration line: {line}")
        out[m.group(1)] = " ".join(m.group(2).split())
    return out


def script_stages(root, level, config):
    """Earliest stage of each flow script for the level."""
    stages = {}
    for var, value in config.items():
        for name in re.findall(r"\$\(NCE_SCRIPTS\)/([\w.]+)", value):
            stage = VAR_STAGE.get(var, "synth")
            if name not in stages or STAGES.index(stage) < STAGES.index(stages[name]):
                stages[name] = stage
    scripts_dir = os.path.join(root, "flow", "scripts")
    texts = {n: open(os.path.join(scripts_dir, n)).read() for n in os.listdir(scripts_dir)}
    # Names on code lines only: comments name other scripts for the reader
    code = {n: "\n".join(l for l in t.splitlines() if not l.lstrip().startswith("#"))
            for n, t in texts.items()}
    changed = True
    while changed:
        changed = False
        for name, stage in list(stages.items()):
            if name not in texts:
                raise SystemExit(f"stamps: {level} names flow/scripts/{name}, which does not exist")
            for other in texts:
                if other != name and re.search(rf"\b{re.escape(other)}\b", code[name]):
                    if other not in stages or STAGES.index(stage) < STAGES.index(stages[other]):
                        stages[other] = stage
                        changed = True
    return stages, texts


def readers(var, texts):
    """Flow scripts whose text names the variable."""
    return [n for n in texts if re.search(rf"\b{var}\b", texts[n])]


def var_stage(var, scripts, texts):
    if var in VAR_STAGE:
        return VAR_STAGE[var]
    if var.startswith("NCE_"):
        stages = [scripts[n] for n in readers(var, texts) if n in scripts]
        if stages:
            return min(stages, key=STAGES.index)
    return "synth"


def sha256(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def main(argv):
    if len(argv) not in (2, 3) or (len(argv) == 3 and argv[2] != "--dry-run"):
        raise SystemExit(__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = os.path.abspath(argv[1])
    dry = len(argv) == 3
    files = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                           capture_output=True, text=True).stdout.split("\0")
    files = [f for f in files if f and os.path.isfile(os.path.join(root, f))]
    if not files:
        raise SystemExit("stamps: no committed files found")
    now = {f: sha256(os.path.join(root, f)) for f in files}
    configs = {lvl: open(os.path.join(root, "flow", lvl, "config.mk")).read() for lvl in LEVELS}
    configs["Makefile"] = makefile_flow_part(open(os.path.join(root, "Makefile")).read())
    stamp_file = os.path.join(build, "source_stamps.json")

    if os.path.exists(stamp_file):
        with open(stamp_file) as f:
            old = json.load(f)
        if set(old) != {"files", "configs"}:
            raise SystemExit(f"stamps: {stamp_file} is not a stamp file")
        restart = {}  # level -> earliest stage to build again

        def mark(level, stage, why):
            print(f"stamps: {level} from {stage}: {why}")
            if level not in restart or STAGES.index(stage) < STAGES.index(restart[level]):
                restart[level] = stage

        reused = 0
        for f in files:
            rec = old["files"].get(f)
            if rec and rec["sha256"] == now[f]:
                if not dry:
                    os.utime(os.path.join(root, f), ns=(rec["mtime_ns"], rec["mtime_ns"]))
                reused += 1
                continue
            why = "new" if rec is None else "changed"
            for level in LEVELS:
                config = parse_config(configs[level])
                scripts, texts = script_stages(root, level, config)
                if f == f"flow/{level}/config.mk":
                    before = parse_config(old["configs"].get(level, ""))
                    for var in sorted(set(before) | set(config)):
                        if before.get(var) != config.get(var):
                            if var not in config and var.startswith("NCE_") and \
                                    var not in VAR_STAGE and not readers(var, texts):
                                # A script that read it no longer does, so
                                # that script changed and restarts its stage
                                print(f"stamps: {level}: variable {var} removed, and no script reads it")
                                continue
                            mark(level, var_stage(var, scripts, texts), f"{f} {why}, variable {var}")
                elif f.startswith("flow/scripts/") and os.path.basename(f) in scripts:
                    mark(level, scripts[os.path.basename(f)], f"{f} {why}")
                elif f.startswith(("rtl/", "constraints/")) and \
                        re.search(rf"\b{re.escape(os.path.basename(f))}\b", configs[level]):
                    mark(level, "synth", f"{f} {why}")
                elif f == "Makefile":
                    if old["configs"].get("Makefile") != configs["Makefile"]:
                        mark(level, "synth", "the Makefile's flow lines changed")
                elif f in FILE_STAGE and level in FILE_STAGE[f]:
                    mark(level, FILE_STAGE[f][level], f"{f} {why}")
        print(f"stamps: {reused} of {len(files)} committed files unchanged, dates restored")
        for level, stage in restart.items():
            results = os.path.join(build, level, "results", "asap7", level, "base")
            if not os.path.isdir(results):
                continue
            for name in sorted(os.listdir(results)):
                s = result_stage(name, level)
                if s is not None and STAGES.index(s) >= STAGES.index(stage):
                    print(f"stamps: removing {level} {name}")
                    if not dry:
                        os.remove(os.path.join(results, name))
            # The flow's final report has its log for its target, which
            # would stay newer than the kept fill stage (run r31: the GDS
            # merge then found no final DEF)
            if STAGES.index(stage) <= STAGES.index("final"):
                log = os.path.join(build, level, "logs", "asap7", level, "base", "6_report.log")
                if os.path.exists(log):
                    print(f"stamps: removing {level} log 6_report.log")
                    if not dry:
                        os.remove(log)
    else:
        print(f"stamps: no {stamp_file}, every stage is judged by date")
    # A final report's log with no final database left is stale as well (a
    # run stopped between the two, or results removed before this rule)
    for level in LEVELS:
        log = os.path.join(build, level, "logs", "asap7", level, "base", "6_report.log")
        final = os.path.join(build, level, "results", "asap7", level, "base", "6_final.odb")
        if os.path.exists(log) and not os.path.exists(final):
            print(f"stamps: removing {level} log 6_report.log, which has no 6_final.odb")
            if not dry:
                os.remove(log)

    if dry:
        return
    os.makedirs(build, exist_ok=True)
    stamps = {"files": {f: {"sha256": now[f], "mtime_ns": os.stat(os.path.join(root, f)).st_mtime_ns}
                        for f in files},
              "configs": configs}
    with open(stamp_file + ".new", "w") as f:
        json.dump(stamps, f, indent=0, sort_keys=True)
    os.replace(stamp_file + ".new", stamp_file)
    print(f"stamps: {len(files)} files stamped in {stamp_file}")


if __name__ == "__main__":
    main(sys.argv)
