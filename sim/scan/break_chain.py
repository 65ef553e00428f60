#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken, for the self-test of the
scan shift simulation"""

import argparse
import json
import re
import sys

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def si_connection(text, instance):
    """Span of the net inside .SI(...) of one instance"""
    start = re.search(r"\s" + re.escape(verilog_name(instance)) + r"\s*\(", text)
    if not start:
        sys.exit(f"break_chain.py: no instance {instance} in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"break_chain.py: {instance} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain members written by chains.py")
    parser.add_argument("--module", default="bpa_part")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--mode", choices=["swap", "cut"], required=True,
                        help="swap: the SI nets of two flops two stages apart, which drops the two "
                             "flops between them into a loop of their own; cut: one SI left open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.order) as handle:
        members = json.load(handle)[args.module][args.chain]["members"]
    with open(args.netlist) as handle:
        text = handle.read()

    middle = len(members) // 2
    if args.mode == "swap":
        first, second = members[middle], members[middle + 2]
        spans = sorted([si_connection(text, first), si_connection(text, second)])
        (a_start, a_end), (b_start, b_end) = spans
        text = (text[:a_start] + text[b_start:b_end] + text[a_end:b_start] +
                text[a_start:a_end] + text[b_end:])
        print(f"break_chain.py: chain {args.chain}, SI of {first} and {members[middle + 2]} swapped "
              f"(stages {middle + 1} and {middle + 3} of {len(members)})")
    else:
        start, end = si_connection(text, members[middle])
        text = text[:start] + text[end:]
        print(f"break_chain.py: chain {args.chain}, SI of {members[middle]} left open "
              f"(stage {middle + 1} of {len(members)})")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
