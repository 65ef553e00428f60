#!/usr/bin/env python3
# SLVT share of the final netlists: partition, top, and the top with its partitions

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 28
PARTITIONS = 4

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, expected one flat module")

    flavours = Counter()
    physical = 0
    others = Counter()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        kit = KIT_CELL.search(master)
        if not kit:
            others[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[FLAVOURS[kit.group(1)]] += 1
    return modules[0], flavours, physical, others


def describe(flavours):
    cells = sum(flavours.values())
    share = 100.0 * flavours["SLVT"] / cells if cells else 0.0
    mix = ", ".join(f"{name} {flavours[name]:,}" for name in ("LVT", "RVT", "SLVT"))
    return f"{cells:,} cells ({mix}), SLVT {share:.2f}%"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final netlists")
    parser.add_argument("part_netlist")
    parser.add_argument("top_netlist")
    arguments = parser.parse_args()

    print("counted: kit standard cells (*_ASAP7_75t_L, _R, _SL) of each netlist, without")
    print("TAPCELL, FILLER and DECAP cells; SRAMs and partition instances are not cells")

    checks = 0
    failures = 0

    def check(name, ok, detail):
        nonlocal checks, failures
        checks += 1
        if ok:
            print(f"pass  {name}")
        else:
            failures += 1
            print(f"FAIL  {name}: {detail}")

    def within(flavours):
        cells = sum(flavours.values())
        return cells > 0 and 100 * flavours["SLVT"] <= LIMIT_PCT * cells

    levels = {}
    for level, path in (("bpa_part", arguments.part_netlist), ("bpa_top", arguments.top_netlist)):
        try:
            module, flavours, physical, others = read_netlist(path)
        except (OSError, ValueError) as error:
            check(f"{level} netlist read", False, f"{path}: {error}")
            continue
        blocks = ", ".join(f"{count} {master}" for master, count in sorted(others.items())) or "none"
        print(f"{level}  {path}: module {module}, {describe(flavours)}")
        print(f"{level}  left out: {physical:,} tap, fill and decap cells; other instances: {blocks}")
        if module != level:
            check(f"{level} netlist read", False, f"{path} holds module {module}")
            continue
        levels[level] = (flavours, others)
        limit = LIMIT_PCT * sum(flavours.values()) // 100
        check(f"{level} SLVT at most {LIMIT_PCT}%", within(flavours),
              f"{describe(flavours)}, at most {limit:,} SLVT cells")

    if len(levels) == 2:
        part, _ = levels["bpa_part"]
        top, instances = levels["bpa_top"]
        copies = instances["bpa_part"]
        chip = top + Counter({name: copies * count for name, count in part.items()})
        print(f"chip  bpa_top + {copies} x bpa_part: {describe(chip)}")
        limit = LIMIT_PCT * sum(chip.values()) // 100
        check(f"chip SLVT at most {LIMIT_PCT}%", copies == PARTITIONS and within(chip),
              f"{copies} partitions in the top, {describe(chip)}, at most {limit:,} SLVT cells")
    else:
        check(f"chip SLVT at most {LIMIT_PCT}%", False, "a netlist could not be read")

    print(f"{checks} checks, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
