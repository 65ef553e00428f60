#!/usr/bin/env python3
"""Scan chains of a gate-level netlist in shift mode: order, length and
inversion of each chain from scan_in[k] to scan_out[k]"""

import argparse
import json
import re
import sys

import liberty


class Library:
    """Logic of the cell types, from the Liberty data that cells.py wrote"""

    def __init__(self, path):
        with open(path) as handle:
            self.cells = json.load(handle)
        self.functions = {}
        self.scan_inversion = {}
        for name, cell in self.cells.items():
            outputs = {}
            for pin, data in cell["pins"].items():
                if data.get("direction") == "output" and "function" in data:
                    outputs[pin] = liberty.parse(data["function"])
            state = cell["state"]
            if state is None:
                self.functions[name] = outputs
            elif state["kind"] == "ff" and {"SI", "SE"} <= set(cell["pins"]):
                self.scan_inversion[name] = self.shift_inversion(state, outputs)

    def is_plain_flop(self, cell_type):
        state = self.cells.get(cell_type, {}).get("state")
        return bool(state) and state["kind"] == "ff" and cell_type not in self.scan_inversion

    @staticmethod
    def shift_inversion(state, outputs):
        """Whether the scan flop's output is the complement of SI with SE high"""
        next_state = liberty.parse(state["next_state"])
        results = set()
        for value in (0, 1):
            stored = liberty.evaluate(next_state, {"SE": 1, "SI": value})
            if stored is None:
                raise ValueError("scan flop state does not follow SI")
            names = {state["vars"][0]: stored}
            if len(state["vars"]) > 1:
                names[state["vars"][1]] = 1 - stored
            for function in outputs.values():
                results.add(liberty.evaluate(function, names) != value)
        if len(results) != 1:
            raise ValueError("scan flop outputs differ in polarity")
        return int(results.pop())


class Module:
    """One module of the Yosys JSON netlist, with the loads of its nets and
    their values in shift mode"""

    def __init__(self, name, data, library, constants):
        self.name = name
        self.library = library
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.loads = {}
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, pin, index))
        self.values = {"0": 0, "1": 1}
        for port, value in constants.items():
            if port in self.ports:
                for bit in self.ports[port]["bits"]:
                    self.values[bit] = value
        self.propagate()

    def value(self, bit):
        return self.values.get(bit)

    def propagate(self):
        """Constants through the combinational cells, in three-valued logic,
        which only ever turns unknown values into known ones"""
        pending = [name for name, cell in self.cells.items() if cell["type"] in self.library.functions]
        while pending:
            touched = []
            for cell_name in pending:
                cell = self.cells[cell_name]
                inputs = {pin: self.value(bits[0]) for pin, bits in cell["connections"].items()
                          if cell["port_directions"].get(pin) == "input"}
                for pin, function in self.library.functions[cell["type"]].items():
                    bit = cell["connections"].get(pin, [None])[0]
                    if bit is None or self.value(bit) is not None:
                        continue
                    result = liberty.evaluate(function, inputs)
                    if result is not None:
                        self.values[bit] = result
                        touched.extend(load[0] for load in self.loads.get(bit, []))
            pending = sorted({name for name in touched if self.cells[name]["type"] in self.library.functions})

    def pass_through(self, cell_name, pin):
        """Outputs that follow the input pin, with their inversion, while the
        other inputs keep their shift-mode values"""
        cell = self.cells[cell_name]
        inputs = {name: self.value(bits[0]) for name, bits in cell["connections"].items()
                  if cell["port_directions"].get(name) == "input"}
        results = []
        for output, function in self.library.functions[cell["type"]].items():
            if output not in cell["connections"]:
                continue
            low = liberty.evaluate(function, {**inputs, pin: 0})
            high = liberty.evaluate(function, {**inputs, pin: 1})
            if low is not None and high is not None and low != high:
                results.append((cell["connections"][output][0], low))
        return results


class ChainError(Exception):
    pass


def next_stages(module, bit, hops):
    """Scan inputs, hop pins and scan_out bits that a net reaches through
    buffers and enabled gates, each with the inversion on the way"""
    scan_out = {bit: index for index, bit in enumerate(module.ports["scan_out"]["bits"])}
    frontier = [(bit, 0)]
    seen = {bit}
    stages = []
    while frontier:
        net, parity = frontier.pop()
        if net in scan_out:
            stages.append(("port", scan_out[net], parity))
        for cell_name, pin, index in module.loads.get(net, []):
            cell_type = module.cells[cell_name]["type"]
            if cell_type in module.library.scan_inversion and pin == "SI":
                stages.append(("flop", cell_name, parity))
            elif cell_type in hops and pin == "scan_in":
                stages.append(("hop", (cell_name, index), parity))
            elif cell_type in module.library.functions:
                for output, inversion in module.pass_through(cell_name, pin):
                    if output not in seen:
                        seen.add(output)
                        frontier.append((output, parity ^ inversion))
    return stages


def output_bit(cell):
    bits = [bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"].get(pin) == "output"]
    if len(bits) != 1:
        raise ChainError(f"scan flop of type {cell['type']} has {len(bits)} outputs")
    return bits[0]


def trace_chain(module, chain, hops):
    """Members of one chain in shift order, its length and its inversion"""
    bit = module.ports["scan_in"]["bits"][chain]
    parity = 0
    length = 0
    members = []
    visited = set()
    while True:
        stages = next_stages(module, bit, hops)
        if len(stages) != 1:
            where = members[-1] if members else f"scan_in[{chain}]"
            found = ", ".join(f"{kind} {name}" for kind, name, _ in stages) or "nothing"
            raise ChainError(f"chain {chain}: after {length} flops ({where}) the chain reaches {found}")
        kind, name, inversion = stages[0]
        parity ^= inversion
        if kind == "port":
            if name != chain:
                raise ChainError(f"chain {chain} ends at scan_out[{name}]")
            return {"chain": chain, "length": length, "invert": parity, "members": members}
        if kind == "flop":
            if name in visited:
                raise ChainError(f"chain {chain} loops at {name}")
            visited.add(name)
            cell = module.cells[name]
            members.append(name)
            length += 1
            parity ^= module.library.scan_inversion[cell["type"]]
            bit = output_bit(cell)
        else:
            instance, index = name
            inner = hops[module.cells[instance]["type"]][index]
            members.append(f"{instance}/chain{index}")
            length += inner["length"]
            parity ^= inner["invert"]
            bit = module.cells[instance]["connections"]["scan_out"][index]


def trace_module(module, hops):
    chains = [trace_chain(module, chain, hops) for chain in range(len(module.ports["scan_in"]["bits"]))]
    chained = {member for chain in chains for member in chain["members"]}
    scan_flops = [name for name, cell in module.cells.items() if cell["type"] in module.library.scan_inversion]
    outside = sorted(set(scan_flops) - chained)
    if outside:
        raise ChainError(f"{module.name}: {len(outside)} scan flops in no chain, first {outside[0]}")
    return chains


def register_name(cell_name):
    """Register name of a flop cell as the sign-off prints it: without the
    escapes and without the suffix that synthesis gives its flop type"""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", cell_name.replace("\\", ""))


def read_ends(path):
    """Chain ends of a file of 'CHAIN REGISTER' lines, '#' starting a comment"""
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise ChainError(f"{path}:{number}: unreadable line {line.strip()!r}")
            ends[int(words[0])] = words[1]
    if not ends:
        raise ChainError(f"{path} names no chain end")
    return ends


def check_ends(chains, ends):
    """Each named chain must end on its named register"""
    by_number = {chain["chain"]: chain for chain in chains}
    for number, register in sorted(ends.items()):
        if number not in by_number:
            raise ChainError(f"no chain {number} for the end {register}")
        members = by_number[number]["members"]
        last = register_name(members[-1]) if members else f"scan_in[{number}]"
        if last != register:
            raise ChainError(f"chain {number} ends on {last}, not on {register}")
        print(f"chains.py: chain {number} ends on {register}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Yosys JSON of the netlist")
    parser.add_argument("--cells", required=True, help="cell logic written by cells.py")
    parser.add_argument("--top", required=True, help="module whose chains are wanted")
    parser.add_argument("--hop", action="append", default=[],
                        help="module instantiated by the top whose chains are traced first")
    parser.add_argument("--shift", action="append", default=[], metavar="PORT=VALUE",
                        help="port value in shift mode")
    parser.add_argument("--table", required=True, help="chain, length and inversion per line, for the testbench")
    parser.add_argument("--order", required=True, help="JSON with the members of every chain")
    parser.add_argument("--ends", help="file of 'CHAIN REGISTER' lines: the register that must end each "
                        "named chain of the top module")
    args = parser.parse_args()

    library = Library(args.cells)
    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    constants = {}
    for setting in args.shift:
        port, value = setting.split("=")
        constants[port] = int(value)

    result = {}
    hops = {}
    try:
        for name in args.hop + [args.top]:
            if name not in modules:
                raise ChainError(f"no module {name} in {args.netlist}")
            module = Module(name, modules[name], library, constants)
            chains = trace_module(module, hops)
            hops[name] = chains
            result[name] = chains
            others = sum(1 for cell in module.cells.values() if library.is_plain_flop(cell["type"]))
            lengths = ", ".join(f"{chain['length']}{'i' if chain['invert'] else ''}" for chain in chains)
            print(f"chains.py: {name}: {len(chains)} chains of {lengths} flops "
                  f"(i: inverting), {others} flops outside the chains")
        if args.ends:
            check_ends(result[args.top], read_ends(args.ends))
    except ChainError as error:
        sys.exit(f"chains.py: {error}")

    with open(args.table, "w") as handle:
        for chain in result[args.top]:
            handle.write(f"{chain['chain']} {chain['length']} {chain['invert']}\n")
    with open(args.order, "w") as handle:
        json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
