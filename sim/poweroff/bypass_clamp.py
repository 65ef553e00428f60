#!/usr/bin/env python3
"""Copies the top netlist with one clamp cell bypassed, for the power-off self-test."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def instances(text):
    """Type, name, pin connections and text span of every instance of the first module."""
    end = text.index("endmodule")
    found = {}
    for match in INSTANCE.finditer(text, 0, end):
        kind, name = match.group(1), match.group(2).strip()
        if kind == "module":
            continue
        pins = {pin.group(1): pin.group(2) for pin in PIN.finditer(match.group(3))}
        found[name] = (kind, pins, match.span(3))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--cells", required=True, help="cell JSON of sim/scan/cells.py")
    parser.add_argument("--clamp", required=True, help="clamp cell, for example g_channel[1].u_clamps.g_bit[0].u_clamp.u_and")
    parser.add_argument("--out", required=True, help="netlist copy to write")
    parser.add_argument("--flops", required=True, help="file for the always-on flops that the clamp feeds")
    args = parser.parse_args()

    with open(args.cells) as handle:
        cells = json.load(handle)
    with open(args.netlist) as handle:
        text = handle.read()
    design = instances(text)

    name = "\\" + args.clamp
    if name not in design:
        sys.exit("bypass_clamp: no instance %s in %s" % (args.clamp, args.netlist))
    kind, pins, span = design[name]
    if not re.match(r"(AND|OR)\d", kind):
        sys.exit("bypass_clamp: %s is a %s, not an AND or OR clamp" % (args.clamp, kind))

    # The data input comes from a partition pin, the other one is the enable
    partition_nets = set()
    for other_kind, other_pins, _ in design.values():
        if other_kind == "bpa_part":
            partition_nets.update(other_pins.values())
    inputs = [pin for pin in pins if cells[kind]["pins"][pin]["direction"] == "input"]
    data = [pin for pin in inputs if pins[pin] in partition_nets]
    enables = [pin for pin in inputs if pin not in data]
    if len(data) != 1 or len(enables) != 1:
        sys.exit("bypass_clamp: %s has no single data input from a partition" % args.clamp)
    enable = enables[0]
    output = [pin for pin in pins if cells[kind]["pins"][pin]["direction"] == "output"][0]

    # An AND clamp passes with its enable at 1, an OR clamp with it at 0
    value = "1'b1" if kind.startswith("AND") else "1'b0"
    body = text[span[0]:span[1]]
    body = re.sub(r"\.%s\(\s*%s\s*\)" % (enable, re.escape(pins[enable])), ".%s(%s)" % (enable, value), body)
    copy = text[:span[0]] + body + text[span[1]:]

    # Flops behind the clamp, through buffers. Only input pins are loads:
    # a buffer's own output pin is on the net that it drives, and walking
    # it as a load took that net again without end (release 1.1's run,
    # where an ECO buffer stands behind the clamp, was killed at 47 GB).
    loads = {}
    for load_name, (load_kind, load_pins, _) in design.items():
        model_pins = cells.get(load_kind, {}).get("pins", {})
        for pin, net in load_pins.items():
            if model_pins.get(pin, {}).get("direction") == "input":
                loads.setdefault(net, []).append((load_name, load_kind, pin))
    flops = []
    nets = [pins[output]]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load_name, load_kind, pin in loads.get(net, []):
            model = cells.get(load_kind, {})
            if model.get("state"):
                # Named as the testbench's flop list names it
                state_pin = [p for p in design[load_name][1] if model["pins"][p]["direction"] == "output"][0]
                separator = " ." if load_name.startswith("\\") else "."
                flops.append(load_name + separator + state_pin)
            elif load_kind.startswith(("BUF", "HB")):
                nets.append(design[load_name][1]["Y"])
    if not flops:
        sys.exit("bypass_clamp: %s feeds no flop" % args.clamp)

    with open(args.out, "w") as handle:
        handle.write(copy)
    with open(args.flops, "w") as handle:
        handle.write("\n".join(flops) + "\n")
    print("defect: %s (%s) bypassed, %s tied to %s" % (args.clamp, kind, enable, value))
    for flop in flops:
        print("defect: feeds %s" % flop)
    return 0


if __name__ == "__main__":
    sys.exit(main())
