#!/usr/bin/env python3
"""Manifest of the hand-off views: every file with its source, run and commit."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import textwrap

CORNERS = ("slow", "typical", "fast")
SDC_CORNERS = ("slow", "fast")
MODES = {"bpa_top": ("func", "baoff", "shift"), "bpa_part": ("func", "shift")}


def views(top, part):
    """(file, format, source, corner, mode) of every view, in order."""
    rc = "all (one RC corner)"
    rows = []
    for level, level_dir in (("bpa_top", top), ("bpa_part", part)):
        database = f"{level_dir}/final.odb"
        rows.append((f"{level}/{level}.gds", "GDSII", f"copy of {level_dir}/final.gds", "", ""))
        if level == "bpa_top":
            rows.append((f"{level}/{level}.lef", "LEF 5.8 abstract",
                         f"write_abstract_lef on {database}", "", ""))
        else:
            rows.append((f"{level}/{level}.lef", "LEF 5.8 abstract",
                         f"copy of {level_dir}/views/{level}.lef (the level's final stage)", "", ""))
        rows.append((f"{level}/{level}.v", "Verilog netlist", f"copy of {level_dir}/final.v", "", ""))
        rows.append((f"{level}/{level}_pg.v", "Verilog netlist with supplies",
                     f"write_verilog -include_pwr_gnd on {database}", "", ""))
        rows.append((f"{level}/{level}.spef", "SPEF", f"copy of {level_dir}/final.spef", rc, ""))
        for corner in CORNERS:
            if level == "bpa_top":
                rows.append((f"{level}/{level}_{corner}.lib", "Liberty timing model",
                             f"write_timing_model on {database} and final.spef", corner, "func"))
            else:
                rows.append((f"{level}/{level}_{corner}.lib", "Liberty timing model",
                             f"copy of {level_dir}/views/{level}_{corner}.lib (make part-views)", corner,
                             "flow (scan arcs kept)"))
        for mode in MODES[level]:
            for corner in SDC_CORNERS:
                rows.append((f"{level}/{level}_{mode}_{corner}.sdc", "SDC",
                             f"write_sdc of constraints/{level}.sdc on {database} and final.spef", corner, mode))
    rows.append(("bpa_top/bpa_top.upf", "UPF 2.1", "copy of upf/bpa_top.upf", "", ""))
    rows.append(("bpa_top/bpa_top_bumps.csv", "CSV bump map",
                 f"{top}/bumps.csv with each net's rail from the UPF", "", ""))
    rows.append(("bpa_top/bpa_top_pins.csv", "CSV pin order", f"pins of {top}/final.odb", "", ""))
    return rows


def source_file(source):
    match = re.search(r"(\S+\.(?:gds|odb|v|spef|lef|lib|csv|upf))\b", source)
    return match.group(1) if match else None


def commit():
    def git(*words):
        return subprocess.run(("git", "--no-optional-locks") + words, check=True,
                              capture_output=True, text=True).stdout
    head = git("rev-parse", "HEAD").strip()
    status = git("status", "--porcelain").splitlines()
    modified = sum(1 for line in status if not line.startswith("??"))
    untracked = len(status) - modified
    if not status:
        return head, head
    return head, f"{head} (tree dirty: {modified} tracked files changed, {untracked} untracked)"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def rc_models(rules):
    with open(rules) as handle:
        return len(re.findall(r"^DensityModel\s+\d+", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--upf-log", required=True)
    parser.add_argument("--times", required=True)
    options = parser.parse_args()

    rows = views(options.top, options.part)
    missing = [row[0] for row in rows if not os.path.isfile(os.path.join(options.handoff, row[0]))]
    listed = {row[0] for row in rows}
    extra = []
    for level in ("bpa_top", "bpa_part"):
        for name in sorted(os.listdir(os.path.join(options.handoff, level))):
            if f"{level}/{name}" not in listed:
                extra.append(f"{level}/{name}")
    if missing or extra:
        for name in missing:
            print(f"manifest: {name} was not written")
        for name in extra:
            print(f"manifest: {name} is no hand-off view")
        return 1

    head, commit_note = commit()
    short = head[:12] + ("-dirty" if commit_note != head else "")
    models = rc_models(options.rules)
    with open(options.upf_log) as handle:
        upf_lines = handle.read().splitlines()
    if not any(line.startswith("UPF CHECK") for line in upf_lines):
        print(f"manifest: {options.upf_log} has no UPF CHECK line")
        return 1
    with open(options.times) as handle:
        times = [line.split() for line in handle if line.strip()]

    table = []
    for name, kind, source, corner, mode in rows:
        path = os.path.join(options.handoff, name)
        origin = source_file(source)
        stamp = ""
        if origin and os.path.isfile(origin):
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(origin)).strftime("%Y-%m-%d %H:%M")
        table.append((name, kind, corner, mode, source, stamp, options.run, short,
                      str(os.path.getsize(path)), digest(path)))

    now = datetime.datetime.now().strftime("%Y-%m-%d %H:%M")
    lines = [
        "Bongo-BPA hand-off views",
        "",
        f"run     {options.run}",
        f"commit  {commit_note}",
        f"made    {now} by make handoff",
        "",
    ]
    header = ("file", "format", "corner", "mode", "source", "source time", "run", "commit", "bytes", "sha256")
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header) - 1)]
    for row in [header] + table:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[-1])

    if models == 1:
        rc_note = ("The platform's extraction rules hold one model, so each level has one SPEF, "
                   "extracted by its final stage and read at every delay corner.")
    else:
        rc_note = (f"The platform's extraction rules hold {models} models, and each level's final stage "
                   "extracted model 0 only. Its one SPEF is read at every delay corner.")
    notes = [
        rc_note,
        "The top's Liberty models are written in the func mode, one corner a session and without the "
        "SDC's input driving cell. Timing in baoff and shift needs the netlist, the SPEF and that mode's SDC.",
        "The partition's Liberty models and abstract are the ones its own flow wrote and the top was built "
        "with. They are written in the flow's mode of its SDC (scan_en free), so the scan arcs are in them.",
        "Each SDC holds the level's constraints as read in its mode on the final layout and parasitics, so "
        "every budget that counts from a clock arrival is a number in it. Its reference pins are register "
        "clock pins of the level's netlist, which it must be read with.",
        "The SRAM macros (fakeram) are empty cells in both GDS files, because the kit ships no layout for them.",
        "Bump and pin coordinates are in um from the die's lower left corner.",
    ]
    lines += ["", "Notes", ""]
    for note in notes:
        lines += textwrap.wrap(note, 100) + [""]
    lines += ["UPF check (flow/handoff/check_upf.tcl on bpa_top.upf and bpa_top_pg.v)", ""]
    lines += [line for line in upf_lines if line.startswith(("FAIL", "UPF CHECK"))]
    lines += ["", "Step times (s)", ""]
    width = max(len(step) for step, *rest in times)
    lines += [f"{step:<{width}}  {seconds:>7}" for step, seconds, *rest in times]

    with open(os.path.join(options.handoff, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(table)} files, run {options.run}, commit {commit_note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
