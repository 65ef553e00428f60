#!/usr/bin/env python3
"""Flat timing figures next to each level's own, as a text table."""

import argparse
import hashlib
import json
import os
import sys

MODES = ("func", "baoff", "shift")
CORNERS = ("slow", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")

# The partition has no baoff mode: its supply is off there.
PARTITION_MODES = {"func": "func", "shift": "shift"}


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.strip().partition(" ")
            if key:
                figures[key] = value
    return figures


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def cell(value, width=10):
    if value is None:
        text = "-"
    elif isinstance(value, float):
        text = f"{value:.1f}"
    else:
        text = str(value)
    return text.rjust(width)


def older(path, reference):
    return os.path.exists(reference) and os.path.getmtime(path) < os.path.getmtime(reference)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def own_line_figures(path, mode, corner):
    """Figures of a line 'MODE CORNER key value ...' in a level's own timing summary."""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == [mode, corner]:
                return dict(zip(words[2::2], map(float, words[3::2])))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="flat timing reports folder")
    parser.add_argument("--part-reports", default="build/bpa_part/reports")
    parser.add_argument("--part-netlist", default="build/bpa_part/final.v")
    parser.add_argument("--part-database", default="build/bpa_part/final.odb")
    parser.add_argument("--part-signoff", default="build/signoff/bpa_part_full/report.json")
    parser.add_argument("--top-reports", default="build/bpa_top/reports")
    parser.add_argument("--top-netlist", default="build/bpa_top/final.v")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    notes = []
    runs = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.reports, f"{mode}_{corner}.txt")
            if os.path.exists(path):
                runs[mode, corner] = read_figures(path)
    if not runs:
        sys.exit(f"summary.py: no flat timing figures in {arguments.reports}")

    # Partition sign-off, held to the database it was run on
    signoff = None
    signoff_mark = ""
    if os.path.exists(arguments.part_signoff):
        with open(arguments.part_signoff) as stream:
            report = json.load(stream)
        signoff = report.get("figures", {})
        recorded = report.get("inputs", {}).get(arguments.part_database)
        if recorded and os.path.exists(arguments.part_database) and recorded != sha256(arguments.part_database):
            signoff_mark = "[s]"
            notes.append(f"[s] {arguments.part_signoff} was run on another {arguments.part_database} "
                         f"than the one in place (verdict {report.get('verdict')}).")
        else:
            notes.append(f"Partition sign-off: {arguments.part_signoff}, verdict {report.get('verdict')}.")
    else:
        notes.append(f"{arguments.part_signoff} does not exist.")

    def partition_own(mode, corner, side):
        if mode not in PARTITION_MODES:
            return None, ""
        path = os.path.join(arguments.part_reports, f"timing_{PARTITION_MODES[mode]}_{corner}.txt")
        if not os.path.exists(path):
            return "not run", ""
        figures = own_line_figures(path, PARTITION_MODES[mode], corner)
        mark = "[p]" if older(path, arguments.part_netlist) else ""
        return (figures or {}).get(f"{side}_wns_ps"), mark

    def partition_signoff(mode, corner, side):
        if mode not in PARTITION_MODES or signoff is None:
            return None
        value = signoff.get(f"{side}_slack_{PARTITION_MODES[mode]}_{SIGNOFF_CORNERS[corner]}_ns")
        return None if value is None else f"{value * 1000.0:.1f}{signoff_mark}"

    def top_own(mode, corner, side):
        path = os.path.join(arguments.top_reports, f"final_timing_{mode}_{corner}.txt")
        if not os.path.exists(path):
            return "not run", ""
        figures = own_line_figures(path, mode, corner)
        mark = "[t]" if older(path, arguments.top_netlist) else ""
        return (figures or {}).get(f"{side}_wns_ps"), mark

    lines = []
    stand_in = any(run.get("run") != "flat" or run.get("top_spef") == "none" for run in runs.values())
    lines.append("Flat timing of bpa_top with the netlist and SPEF of bpa_part in u_part0 to u_part3")
    lines.append("")
    labels = {"run": "Run", "top_netlist": "Top netlist", "top_spef": "Top SPEF",
              "part_netlist": "Partition netlist", "part_spef": "Partition SPEF"}
    for key, label in labels.items():
        values = sorted({run.get(key, "-") for run in runs.values()})
        lines.append(f"{label}: {', '.join(values)}")
    if stand_in:
        lines.append("STAND-IN RUN: these figures are not the flat result.")
    lines.append("")

    lines.append("Flat figures (ps; fails = violating endpoints; slew over = pins over the libraries' slew limit)")
    header = ("mode", "corner", "setup WNS", "setup TNS", "fails", "hold WNS", "hold TNS", "fails",
              "unconstr.", "slew over", "in parts", "slew max", "seconds")
    lines.append(f"{header[0]:<7}{header[1]:<8}" + "".join(cell(text) for text in header[2:]))
    for mode in MODES:
        for corner in CORNERS:
            run = runs.get((mode, corner))
            if run is None:
                lines.append(f"{mode:<7}{corner:<8}" + cell("not run"))
                continue
            count = run.get("unconstrained_endpoints")
            values = [number(run.get("setup_wns_ps")), number(run.get("setup_tns_ps")),
                      run.get("setup_violations"), number(run.get("hold_wns_ps")),
                      number(run.get("hold_tns_ps")), run.get("hold_violations"), count,
                      run.get("slew_violations", "missing"), run.get("slew_violations_in_partitions", "missing"),
                      number(run.get("slew_worst_ps")), run.get("seconds")]
            lines.append(f"{mode:<7}{corner:<8}" + "".join(cell(value) for value in values))
    lines.append("")

    lines.append("Worst slack by level (ps): flat endpoints in the top or in a partition, against each level's own run")
    header = ("mode", "corner", "check", "flat top", "top own", "flat part", "in", "part own", "part s/o")
    lines.append(f"{header[0]:<7}{header[1]:<8}{header[2]:<7}" + "".join(cell(text) for text in header[3:]))
    for mode in MODES:
        for corner in CORNERS:
            run = runs.get((mode, corner))
            for side in ("setup", "hold"):
                flat_top = number(run.get(f"{side}_wns_top_ps")) if run else None
                inside = [(number(run.get(f"{side}_wns_{name}_ps")), name) for name in PARTITIONS] if run else []
                inside = [pair for pair in inside if pair[0] is not None]
                flat_part, where = min(inside) if inside else (None, None)
                own_top, top_mark = top_own(mode, corner, side)
                own_part, part_mark = partition_own(mode, corner, side)
                values = [flat_top, own_top, flat_part, where,
                          f"{cell(own_part, 0)}{part_mark}", partition_signoff(mode, corner, side)]
                lines.append(f"{mode:<7}{corner:<8}{side:<7}" + "".join(cell(value) for value in values))
    lines.append("")

    if any(partition_own(mode, corner, "setup")[1] for mode in PARTITION_MODES for corner in CORNERS):
        notes.append(f"[p] {arguments.part_reports}/timing_*.txt is older than {arguments.part_netlist}.")
    if any(top_own(mode, corner, "setup")[1] for mode in MODES for corner in CORNERS):
        notes.append(f"[t] {arguments.top_reports}/final_timing_*_*.txt is older than {arguments.top_netlist}.")
    for mode, corner in sorted(runs):
        run = runs[mode, corner]
        problems = [text for text in run.get("check_setup", "clean").split("Warning: ")
                    if text.strip() and text.strip() != "clean" and "unconstrained endpoint" not in text]
        if problems:
            notes.append(f"{mode} {corner}: check_setup: {' '.join(text.strip() for text in problems)}")
        if run.get("slew_worst_pin"):
            notes.append(f"{mode} {corner}: worst slew {run.get('slew_worst_ps')} ps at {run['slew_worst_pin']} "
                         f"(see {mode}_{corner}_slew.rpt).")
        if run.get("released_clock_gates", "0") != "0":
            notes.append(f"{mode} {corner}: SE held at 0 on {run['released_clock_gates']} clock gates "
                         f"(see {mode}_{corner}_check.rpt).")
    lines.append("Notes")
    lines.extend(notes)
    lines.append("")

    lines.append("Clock arrivals (ps) and port reference pins")
    for mode, corner in sorted(runs):
        run = runs[mode, corner]
        arrivals = ", ".join(f"{key[len('clock_mean_'):-3]} {value}" for key, value in run.items()
                             if key.startswith("clock_mean_"))
        references = ", ".join(f"{key[len('reference_pin_'):]} {value}" for key, value in run.items()
                               if key.startswith("reference_pin_"))
        lines.append(f"{mode} {corner}: mean {arrivals}")
        lines.append(f"{mode} {corner}: reference {references}")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
