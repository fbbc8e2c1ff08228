#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

# Cells that LEF lists with no logic at all: they get empty modules.
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}


class Group:
    __slots__ = ("kind", "args", "start", "end", "children")

    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.children = []


# LIBERTY
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse_groups(text, keep_depth=3):
    """Builds the group tree. Headers are read only down to keep_depth, which is the pin level."""
    root = Group("root", "", 0)
    stack = [root]
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            depth = len(stack)
            kind = args = ""
            if depth <= keep_depth:
                head_start = max(text.rfind(";", 0, match.start()), text.rfind("{", 0, match.start()),
                                 text.rfind("}", 0, match.start())) + 1
                head = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", text[head_start:match.start()], re.S)
                if head:
                    kind, args = head.group(1), head.group(2).strip()
            group = Group(kind, args, match.end())
            stack[-1].children.append(group)
            stack.append(group)
        else:
            group = stack.pop()
            group.end = match.start()
            if len(stack) == 0:
                raise ValueError("unbalanced braces")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def attributes(text, group):
    """Simple attributes of a group, without those of the groups inside it."""
    pieces = []
    at = group.start
    for child in group.children:
        head_start = max(text.rfind(";", at, child.start), text.rfind("}", at, child.start))
        pieces.append(text[at:head_start + 1] if head_start >= at else "")
        at = child.end + 1
    pieces.append(text[at:group.end])
    values = {}
    for match in re.finditer(r'(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', " ".join(pieces)):
        values[match.group(1)] = match.group(2).strip().strip('"').strip()
    return values


# BOOLEAN FUNCTIONS
# Functions are written as the sum of all their prime implicants. In four states that form
# gives a known output whenever the known inputs decide it, where the Liberty text (for
# example ENA * SE + !ENA * SE) would give X for an unknown ENA.
TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")
MAX_EXACT_INPUTS = 12


def parse_function(function):
    """Liberty function syntax to a tree of ("or"|"xor"|"and", parts), ("not", part),
    ("const", value) and ("var", name). Juxtaposition is AND."""
    tokens = []
    at = 0
    while function[at:].strip():
        match = TOKEN.match(function, at)
        if not match:
            raise ValueError(f"cannot read function '{function}' at '{function[at:]}'")
        tokens.append(match.group("name") or match.group("const") or match.group("op"))
        at = match.end()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def chain(kind, operators, operand):
        parts = [operand()]
        while peek() in operators:
            take()
            parts.append(operand())
        return parts[0] if len(parts) == 1 else (kind, parts)

    def expression():
        return chain("or", ("+", "|"), xor_term)

    def xor_term():
        return chain("xor", ("^",), and_term)

    def and_term():
        parts = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(factor())
        return parts[0] if len(parts) == 1 else ("and", parts)

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in '{function}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}' in '{function}'")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{function}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] != "const":
        for part in tree[1]:
            variables(part, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(part, values) for part in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def prime_implicants(on, dont_care, count):
    """Prime implicants of on + dont_care that cover some minterm of on, as (value, free mask)."""
    terms = {(minterm, 0) for minterm in on | dont_care}
    primes = set()
    while terms:
        merged = set()
        combined = set()
        for value, mask in terms:
            for bit in range(count):
                flag = 1 << bit
                if mask & flag or value & flag:
                    continue
                if (value | flag, mask) in terms:
                    merged.add((value, mask | flag))
                    combined.update({(value, mask), (value | flag, mask)})
        primes |= terms - combined
        terms = merged
    return sorted(p for p in primes if any((m & ~p[1]) == p[0] for m in on))


def sum_of_primes(names, on, dont_care=frozenset()):
    if not on:
        return "1'b0"
    products = []
    for value, mask in prime_implicants(set(on), set(dont_care), len(names)):
        literals = [name if value >> index & 1 else f"~{name}"
                    for index, name in enumerate(names) if not mask >> index & 1]
        products.append(" & ".join(literals) if literals else "1'b1")
    if products == ["1'b1"]:
        return "1'b1"
    return " | ".join(f"({product})" if " & " in product and len(products) > 1 else product
                      for product in products)


def minterms(tree, names):
    on = set()
    for minterm in range(1 << len(names)):
        values = {name: minterm >> index & 1 for index, name in enumerate(names)}
        if evaluate(tree, values):
            on.add(minterm)
    return on


def written(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return "~" + written(tree[1])
    joint = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joint.join(written(part) for part in tree[1]) + ")"


def to_verilog(function):
    tree = parse_function(function)
    names = variables(tree)
    if len(names) < 2 or len(names) > MAX_EXACT_INPUTS:
        return written(tree)
    return sum_of_primes(names, minterms(tree, names))


# CELL MODELS
def cell_model(text, cell):
    name = cell.args.strip('"')
    pins = {}
    storage = []
    for child in cell.children:
        if child.kind == "pin":
            for pin_name in [p.strip().strip('"') for p in child.args.split(",")]:
                pins[pin_name] = attributes(text, child)
        elif child.kind in ("ff", "latch", "statetable"):
            storage.append(child)
        elif child.kind in ("bus", "bundle", "ff_bank", "latch_bank"):
            raise ValueError(f"{name}: {child.kind} groups are not modelled")

    ports = [(pin, values["direction"]) for pin, values in pins.items()
             if values.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} {pin}" for pin, direction in ports))
    lines.append(");")

    for group in storage:
        lines.extend(storage_model(text, group, name, pins))

    for pin, values in pins.items():
        if values.get("direction") != "output":
            continue
        function = values.get("function") or values.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return name, "\n".join(lines)


def storage_model(text, group, cell_name, pins):
    values = attributes(text, group)
    names = [n.strip().strip('"') for n in group.args.split(",")]
    lines = []
    if group.kind == "ff":
        # An edge that starts or ends unknown, or an unknown clear or preset, leaves the state
        # unknown wherever it would change. An edge from unknown to one is taken as a real edge.
        state, inverse = names
        next_state = to_verilog(values["next_state"])
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  wire {state}_clock = {to_verilog(values['clocked_on'])};",
                  f"  wire {state}_next = {next_state};"]
        events = [f"posedge {state}_clock"]
        controls = []
        for control in ("clear", "preset"):
            if control in values:
                lines.append(f"  wire {state}_{control} = {to_verilog(values[control])};")
                events.append(f"posedge {state}_{control}")
                controls.append(control)
        lines.append(f"  always @({' or '.join(events)}) begin")
        branch = "if"
        if len(controls) == 2:
            both = {"L": "1'b0", "H": "1'b1", "N": state}.get(values.get("clear_preset_var1"), "1'bx")
            lines.append(f"    if ({state}_clear === 1'b1 && {state}_preset === 1'b1) {state} <= {both};")
            branch = "else if"
        for control in controls:
            lines.append(f"    {branch} ({state}_{control} === 1'b1) {state} <= 1'b{int(control == 'preset')};")
            branch = "else if"
        if controls:
            unknown = " || ".join(f"{state}_{control} !== 1'b0" for control in controls)
            lines.append(f"    else if ({unknown}) {state} <= 1'bx;")
        lines.append(f"    {branch} ({state}_clock === 1'b1) {state} <= {state}_next;")
        lines.append(f"    else if ({state} !== {state}_next) {state} <= 1'bx;")
        lines.append("  end")
    elif group.kind == "latch":
        state, inverse = names
        if "clear" in values or "preset" in values:
            raise ValueError(f"{cell_name}: latch with clear or preset is not modelled")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  wire {state}_enable = {to_verilog(values['enable'])};",
                  "  always_latch begin",
                  f"    if ({state}_enable === 1'b1) {state} <= {to_verilog(values['data_in'])};",
                  f"    else if ({state}_enable !== 1'b0) {state} <= 1'bx;",
                  "  end"]
    else:
        lines += statetable_model(values, names, cell_name, pins)
    return lines


def statetable_model(values, names, cell_name, pins):
    """A level-sensitive state table as a latch. An unknown hold condition gives X, so that the
    model is never more optimistic than the table. The latch does not read its own state,
    because a cell whose level block reads what it writes can wake twice in one time step."""
    inputs = names[0].split()
    states = names[1].split()
    if len(states) != 1:
        raise ValueError(f"{cell_name}: state tables with {len(states)} states are not modelled")
    state = states[0]
    if state not in pins or pins[state].get("direction") != "internal":
        raise ValueError(f"{cell_name}: state {state} is not an internal pin")
    hold, high, low = set(), set(), set()
    for row in values["table"].split(","):
        fields = row.split(":")
        if len(fields) != 3:
            raise ValueError(f"{cell_name}: cannot read state table row '{row}'")
        levels, current, following = fields[0].split(), fields[1].split(), fields[2].split()
        if len(levels) != len(inputs) or len(following) != 1 or current != ["-"]:
            raise ValueError(f"{cell_name}: state table row '{row}' is not modelled")
        if any(level not in ("L", "H", "-") for level in levels):
            raise ValueError(f"{cell_name}: edge-sensitive state table row '{row}' is not modelled")
        rows = {"N": hold, "H": high, "L": low}.get(following[0])
        if rows is None:
            raise ValueError(f"{cell_name}: next state '{following[0]}' is not modelled")
        for minterm in range(1 << len(inputs)):
            if all(level == "-" or (minterm >> index & 1) == (level == "H")
                   for index, level in enumerate(levels)):
                rows.add(minterm)
    if (hold & high) or (hold & low) or (high & low) or len(hold | high | low) != 1 << len(inputs):
        raise ValueError(f"{cell_name}: state table rows overlap or leave inputs out")
    # Held inputs are free in the next state, so the next state of a clock gate is ENA | SE.
    return [
        f"  reg {state};",
        f"  wire {state}_hold = {sum_of_primes(inputs, hold)};",
        f"  wire {state}_next = {sum_of_primes(inputs, high, dont_care=hold)};",
        "  always_latch begin",
        f"    if ({state}_hold === 1'b0) {state} <= {state}_next;",
        f"    else if ({state}_hold !== 1'b1) {state} <= 1'bx;",
        "  end",
    ]


# LEF
def physical_cells(paths):
    cells = []
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 3 and words[0] == "CLASS" and words[1] == "CORE" \
                    and words[2] in PHYSICAL_CLASSES:
                cells.append(macro)
                macro = None
            elif macro and words[:1] == ["PIN"]:
                macro = None
    return cells


def main():
    parser = argparse.ArgumentParser(description="Write behavioural Verilog models of the cells in Liberty files.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF whose physical-only cells get empty modules")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    models = {}
    for path in args.liberty:
        text = read_text(path)
        root = parse_groups(text)
        for library in root.children:
            for cell in library.children:
                if cell.kind != "cell":
                    continue
                name = cell.args.strip('"')
                if name in models:
                    continue
                try:
                    models[name] = cell_model(text, cell)[1]
                except (ValueError, KeyError) as error:
                    print(f"{path}: {error}", file=sys.stderr)
                    return 1
    if not models:
        print("no cells found in the Liberty files", file=sys.stderr)
        return 1

    empty = 0
    for name in physical_cells(args.lef):
        if name not in models:
            models[name] = f"module {name} ();\nendmodule"
            empty += 1

    with open(args.output, "w") as handle:
        for name in sorted(models):
            handle.write(models[name] + "\n\n")
    print(f"{len(models) - empty} cell models and {empty} empty physical cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
