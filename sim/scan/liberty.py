"""Logic of standard cells from Liberty files, and Boolean expressions of
Liberty's function syntax."""

import gzip
import re

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*(?:,\s*"?([^")]*)"?\s*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

# Attributes kept at each level of a cell
CELL_KEYS = {"clock_gating_integrated_cell"}
PIN_KEYS = {"direction", "function", "state_function", "internal_node",
            "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin"}
STATE_KEYS = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1",
              "clear_preset_var2", "data_in", "enable", "table"}


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def logical_lines(handle):
    """Lines with backslash continuations joined"""
    pending = ""
    for line in handle:
        line = line.rstrip("\n")
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending


def read_cells(paths):
    """Cells by name: pins with direction and function, and the ff, latch or
    statetable group where the cell has one"""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            stack = []
            for line in logical_lines(handle):
                group = GROUP.match(line) if "{" in line else None
                if group:
                    kind, first, second = group.group(1), group.group(2), group.group(3)
                    target = None
                    if kind == "cell" and len(stack) == 1:
                        target = {"name": first, "pins": {}, "state": None}
                        cells[first] = target
                    elif len(stack) == 2 and stack[1][1] is not None:
                        cell = stack[1][1]
                        if kind == "pin":
                            target = cell["pins"].setdefault(first, {})
                        elif kind in ("ff", "latch"):
                            target = {"kind": kind, "vars": [name.strip() for name in first.split(",")]}
                            cell["state"] = target
                        elif kind == "statetable":
                            target = {"kind": kind, "inputs": first.split(), "vars": second.split()}
                            cell["state"] = target
                    stack.append((kind, target))
                    line = line[group.end():]
                if stack and stack[-1][1] is not None and ":" in line:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        keys = CELL_KEYS if len(stack) == 2 else PIN_KEYS | STATE_KEYS
                        if key in keys:
                            stack[-1][1][key] = value
                if "}" in line:
                    for _ in range(line.count("}")):
                        stack.pop()
    return cells


# Expressions: nodes are ("var", name), ("const", 0 or 1), ("not", node),
# ("and", [nodes]), ("or", [nodes]) and ("xor", [nodes])

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^])")


def parse(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"bad function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    node, rest = parse_or(tokens)
    if rest:
        raise ValueError(f"trailing tokens in {text!r}")
    return node


def parse_or(tokens):
    node, tokens = parse_and(tokens)
    terms = [node]
    while tokens and tokens[0] in ("+", "|"):
        node, tokens = parse_and(tokens[1:])
        terms.append(node)
    return (terms[0] if len(terms) == 1 else ("or", terms)), tokens


def parse_and(tokens):
    node, tokens = parse_xor(tokens)
    terms = [node]
    while tokens and tokens[0] not in ("+", "|", ")"):
        if tokens[0] in ("*", "&"):
            tokens = tokens[1:]
        node, tokens = parse_xor(tokens)
        terms.append(node)
    return (terms[0] if len(terms) == 1 else ("and", terms)), tokens


def parse_xor(tokens):
    node, tokens = parse_unary(tokens)
    terms = [node]
    while tokens and tokens[0] == "^":
        node, tokens = parse_unary(tokens[1:])
        terms.append(node)
    return (terms[0] if len(terms) == 1 else ("xor", terms)), tokens


def parse_unary(tokens):
    if not tokens:
        raise ValueError("function ends early")
    if tokens[0] == "!":
        node, tokens = parse_unary(tokens[1:])
        return ("not", node), tokens
    if tokens[0] == "(":
        node, tokens = parse_or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise ValueError("unbalanced parentheses")
        tokens = tokens[1:]
    elif tokens[0] in ("0", "1"):
        node, tokens = ("const", int(tokens[0])), tokens[1:]
    else:
        node, tokens = ("var", tokens[0]), tokens[1:]
    while tokens and tokens[0] == "'":
        node, tokens = ("not", node), tokens[1:]
    return node, tokens


def verilog(node, rename=None):
    """Verilog expression of a node, with variables renamed through rename"""
    kind = node[0]
    if kind == "var":
        return rename.get(node[1], node[1]) if rename else node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return "~" + verilog(node[1], rename)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog(term, rename) for term in node[1]) + ")"


def evaluate(node, values):
    """Value of a node in three-valued logic, None being unknown"""
    kind = node[0]
    if kind == "var":
        return values.get(node[1])
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(term) for term in node[1]))
