#!/usr/bin/env python3
"""Stand-in for the sign-off's M4.W.3 item at the top: where its markers lie.

The sign-off's DRC at the top reads the partitions' GDS, in which the
partitions' own SRAMs are empty cells (the kit ships no layout for them). The
M4-M5 via arrays on those SRAMs' supply pins then stand alone, and their M4,
0.096 um tall like the pins that the SRAM's abstract draws, breaks M4.W.3
(no vertical width of an even number of minimum widths). The sign-off takes
the SRAMs placed at the level that it checks as black boxes from their LEF
pins, and reported no such marker on the top's own SRAMs nor any M4.W.3
marker in the partition's own run.

This check reads the sign-off's marker list, the top's and the partition's
final DEF and the SRAMs' LEF, and passes when every M4.W.3 marker lies on a
supply pin of an SRAM inside a partition, and fails on any other, on a line
that it cannot read, or on a missing file. Every other rule stays the
sign-off's.

usage: check_nested_drc.py MARKERS TOP_DEF PART_DEF PART_MASTER LEF...
"""

import re
import sys

RULE = "M4.W.3"
# Markers are edges; one that touches a pin's box within this many um counts
TOLERANCE = 0.002


def fail(message):
    print(f"FAIL  {message}")
    return 1


def read_lef_macros(paths):
    """Size and supply-pin boxes on M4 of each macro, in um."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise ValueError(f"{path}: macro {name} has no SIZE")
            pins = []
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "M4":
                        pins.append(tuple(float(v) for v in words[1:5]))
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def read_def_components(path, masters):
    """(name, master, x, y, orient) of each placed component of the given masters."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    found = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise ValueError(f"{path}: {words[1]} is not placed")
        found.append((words[1], words[2], int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)))
    return found


def transform(box, width, height, x, y, orient):
    """A box in a master's frame placed at (x, y) with a DEF orientation."""
    x0, y0, x1, y1 = box
    if orient == "N":
        corners = [(x0, y0), (x1, y1)]
    elif orient == "FN":
        corners = [(width - x0, y0), (width - x1, y1)]
    elif orient == "S":
        corners = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FS":
        corners = [(x0, height - y0), (x1, height - y1)]
    else:
        raise ValueError(f"orientation {orient} is not handled")
    xs = [x + c[0] for c in corners]
    ys = [y + c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def main(argv):
    if len(argv) < 6:
        print(__doc__)
        return 2
    markers_path, top_def, part_def, part_master = argv[1:5]
    try:
        macros = read_lef_macros(argv[5:])
        srams = read_def_components(part_def, set(macros))
        partitions = read_def_components(top_def, {part_master})
        if not srams:
            return fail(f"no SRAM of {sorted(macros)} in {part_def}")
        if not partitions:
            return fail(f"no {part_master} in {top_def}")
        # Supply pins of each nested SRAM in the top's frame; partitions stand in R0 (N)
        pins = []
        for part_name, _, px, py, porient in partitions:
            if porient != "N":
                return fail(f"{part_name} stands in {porient}; only N is handled")
            for sram_name, master, sx, sy, sorient in srams:
                width, height, boxes = macros[master]
                for box in boxes:
                    x0, y0, x1, y1 = transform(box, width, height, sx, sy, sorient)
                    pins.append((f"{part_name}/{sram_name}", px + x0, py + y0, px + x1, py + y1))
        lines = open(markers_path).read().splitlines()
    except (OSError, ValueError) as error:
        return fail(f"inputs: {error}")

    on_pins = 0
    elsewhere = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            return fail(f"{markers_path}:{number}: cannot read '{line}'")
        try:
            x0, y0, x1, y1 = (float(v) for v in words[1:])
        except ValueError:
            return fail(f"{markers_path}:{number}: cannot read '{line}'")
        if words[0] != RULE:
            continue
        hit = any(x0 >= bx0 - TOLERANCE and x1 <= bx1 + TOLERANCE and y0 >= by0 - TOLERANCE and y1 <= by1 + TOLERANCE
                  for _, bx0, by0, bx1, by1 in pins)
        if hit:
            on_pins += 1
        else:
            elsewhere.append(f"({x0:.3f}, {y0:.3f})")

    print(f"{RULE}: {on_pins} markers on supply pins of the {len(srams)} SRAMs in each of "
          f"{len(partitions)} partitions, {len(elsewhere)} elsewhere")
    if elsewhere:
        return fail(f"{RULE} elsewhere: {len(elsewhere)} markers, first at {', '.join(elsewhere[:5])}")
    print(f"PASS  {RULE} on nested SRAM pins only")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
