#!/usr/bin/env python3
"""Verilog models of the ASAP7 standard cells, generated from Liberty"""

import argparse
import json
import os
import sys

import liberty

# Sequential outputs change this long after their clock edge, in ns, so that
# a zero-delay clock tree never lets a flop see its neighbour's new value
STATE_DELAY = "0.01"


def state_values(text):
    return {"L": "1'b0", "H": "1'b1"}.get(text)


def statetable_rows(state):
    """Condition and next value of each row of a level-sensitive statetable"""
    rows = []
    for row in state["table"].split(","):
        inputs, current, following = [field.split() for field in row.split(":")]
        terms = []
        for name, value in zip(state["inputs"] + state["vars"], inputs + current):
            if value == "L":
                terms.append(f"~{name}")
            elif value == "H":
                terms.append(name)
            elif value != "-":
                raise ValueError(f"statetable entry {value} is not level-sensitive")
        rows.append((" & ".join(terms) or "1'b1", following[0]))
    return rows


def cell_model(cell):
    name = cell["name"]
    pins = {pin: data for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")}
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    state = cell["state"]
    if state and state["kind"] == "ff":
        variable = state["vars"][0]
        lines.append(f"  reg {variable};")
        if len(state["vars"]) > 1:
            lines.append(f"  wire {state['vars'][1]} = ~{variable};")
        lines.append(f"  wire clocked_on = {liberty.verilog(liberty.parse(state['clocked_on']))};")
        lines.append(f"  wire next_state = {liberty.verilog(liberty.parse(state['next_state']))};")
        asynchronous = [key for key in ("clear", "preset") if key in state]
        for key in asynchronous:
            lines.append(f"  wire {key} = {liberty.verilog(liberty.parse(state[key]))};")
        if not asynchronous:
            lines.append("  always @(posedge clocked_on)")
            lines.append(f"    {variable} <= #{STATE_DELAY} next_state;")
        else:
            # Clear and preset are levels, so a block of their own lets the
            # state follow whichever is still asserted when the other ends
            active = " || ".join(asynchronous)
            lines.append("  always @(posedge clocked_on)")
            lines.append(f"    if (!({active})) {variable} <= #{STATE_DELAY} next_state;")
            if len(asynchronous) == 2:
                both = state_values(state.get("clear_preset_var1", "X")) or "1'bx"
                value = f"clear && preset ? {both} : clear ? 1'b0 : 1'b1"
            else:
                value = "1'b0" if asynchronous[0] == "clear" else "1'b1"
            lines.append(f"  always @({' or '.join(asynchronous)})")
            lines.append(f"    if ({active}) {variable} <= #{STATE_DELAY} {value};")
    elif state and state["kind"] == "latch":
        variable = state["vars"][0]
        lines.append(f"  reg {variable};")
        if len(state["vars"]) > 1:
            lines.append(f"  wire {state['vars'][1]} = ~{variable};")
        lines.append(f"  always @*")
        lines.append(f"    if ({liberty.verilog(liberty.parse(state['enable']))})")
        lines.append(f"      {variable} <= #{STATE_DELAY} {liberty.verilog(liberty.parse(state['data_in']))};")
    elif state and state["kind"] == "statetable":
        variable = state["vars"][0]
        lines.append(f"  reg {variable};")
        lines.append(f"  always @*")
        # Rows of a statetable never overlap, so a row that holds the state
        # needs no statement
        keyword = "if"
        for condition, following in statetable_rows(state):
            if following != "N":
                value = state_values(following) or "1'bx"
                lines.append(f"    {keyword} ({condition}) {variable} <= #{STATE_DELAY} {value};")
                keyword = "else if"

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}.{pin} has no function")
        lines.append(f"  assign {pin} = {liberty.verilog(liberty.parse(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilog", required=True, help="models to write")
    parser.add_argument("--json", required=True, help="cell logic for the chain tracer")
    parser.add_argument("libs", nargs="+", help="Liberty files, one corner, every Vt")
    args = parser.parse_args()

    cells = liberty.read_cells(args.libs)
    if not cells:
        sys.exit("cells.py: no cells in the Liberty files")

    sources = ", ".join(os.path.basename(path) for path in args.libs)
    with open(args.verilog, "w") as handle:
        handle.write("// Generated by sim/scan/cells.py from the function, ff, latch and statetable\n")
        handle.write("// groups of the ASAP7 Liberty files in $FLOW_HOME/platforms/asap7/lib/NLDM.\n")
        handle.write(f"// Sources: {sources}\n")
        handle.write("// Do not edit: make rebuilds it.\n")
        handle.write("`timescale 1ns / 1ps\n\n")
        for name in sorted(cells):
            handle.write(cell_model(cells[name]) + "\n\n")
    with open(args.json, "w") as handle:
        json.dump(cells, handle, indent=1, sort_keys=True)
    print(f"cells.py: {len(cells)} cells from {len(args.libs)} Liberty files")


if __name__ == "__main__":
    main()
