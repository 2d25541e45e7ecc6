#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")


def read_directions(lef_files):
    """Pin directions of every LEF macro"""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions of their input pins"""
    functions = {}
    for path in liberty_files:
        cell = pin = None
        for line in open(path):
            found = re.match(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                expression = found.group(1).strip().replace("!", "~").replace("*", "&").replace("+", "|")
                if expression in ("0", "1"):
                    expression = "(0)" if expression == "0" else "(-1)"
                functions.setdefault(cell, {})[pin] = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return functions


def net_name(text):
    """Name of one bit: an escaped name loses its backslash, a bit select its space"""
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"^\\(\S+)\s*(\[\d+(?::\d+)?\])?$", text)
        if not match:
            sys.exit(f"change: cannot read the net {text}")
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def split_bits(expression, widths):
    """Bit nets of a connection, most significant first"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            sys.exit(f"change: cannot read the concatenation {expression[:60]}")
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-F]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = net_name(expression)
    ranged = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def is_output(master, pin):
    pins = DIRECTIONS[master]
    return pins.get(pin, pins.get(pin.split("[")[0])) == "OUTPUT"


class Netlist:
    """One flat module of a synthesized netlist"""

    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "endmodule", "assign"):
                if words and words[0] == "assign":
                    sys.exit(f"change: assignments are not handled ({statement[:60]})")
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                declaration = re.match(r"^(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if high:
                        self.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"change: cannot read the statement {statement[:80]}")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            if master not in DIRECTIONS:
                sys.exit(f"change: no LEF view of {master} ({name})")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                bits = split_bits(expression, self.widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"change: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master in MACROS

    def source(self, net):
        """What starts a net: a register or macro pin, a port or a constant; None for logic"""
        if net.startswith("const"):
            return ("const", net[5:])
        if net in self.driver:
            cell, pin = self.driver[net]
            if self.sequential(cell):
                return ("pin", cell, pin)
            return None
        base = net.split("[")[0]
        if self.ports.get(base) == "input" or self.ports.get(net) == "input":
            return ("port", net)
        sys.exit(f"change: {net} has no driver")

    def signature(self, net, memo):
        """Structure of the logic behind a net, down to registers, macros, ports and constants"""
        if net in memo:
            return memo[net]
        start = self.source(net)
        if start is not None:
            memo[net] = "/".join(start)
            return memo[net]
        memo[net] = "loop"
        cell, pin = self.driver[net]
        master, pins = self.cells[cell]
        inputs = sorted((p, self.signature(n, memo)) for p, n in pins.items() if not is_output(master, p))
        memo[net] = f"{master}.{pin}({','.join(f'{p}={s}' for p, s in inputs)})"
        return memo[net]

    def value(self, net, boundary, memo):
        """Value of a net for 64 patterns, the boundary drawn at random"""
        if net in memo:
            return memo[net]
        start = self.source(net)
        if start is not None:
            if start[0] == "const":
                memo[net] = MASK if start[1] == "1" else 0
            else:
                key = "/".join(start)
                if key not in boundary:
                    boundary[key] = random.getrandbits(64)
                memo[net] = boundary[key]
            return memo[net]
        cell, pin = self.driver[net]
        master, pins = self.cells[cell]
        if master not in FUNCTIONS or pin not in FUNCTIONS[master]:
            sys.exit(f"change: no function of {master}/{pin}")
        memo[net] = "loop"
        inputs = {p: self.value(n, boundary, memo) for p, n in pins.items() if not is_output(master, p)}
        if "loop" in inputs.values():
            sys.exit(f"change: combinational loop through {cell}")
        memo[net] = eval(FUNCTIONS[master][pin], {}, {"v": inputs}) & MASK
        return memo[net]

    def support(self, net, found, seen):
        """Registers, macro pins, ports and constants that a net depends on"""
        if net in seen:
            return
        seen.add(net)
        start = self.source(net)
        if start is not None:
            found.add(start)
            return
        cell, _ = self.driver[net]
        master, pins = self.cells[cell]
        for pin, inner in pins.items():
            if not is_output(master, pin):
                self.support(inner, found, seen)

    def cone(self, net, cells, reused):
        """Logic cells behind a net, down to registers, macros, ports, constants and reused nets"""
        if self.source(net) is not None or net in reused or net in self.driver and self.driver[net][0] in cells:
            return
        cell, _ = self.driver[net]
        cells.add(cell)
        master, pins = self.cells[cell]
        for pin, inner in pins.items():
            if not is_output(master, pin):
                self.cone(inner, cells, reused)


MACROS = set()
DIRECTIONS = {}
FUNCTIONS = {}
MASK = (1 << 64) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesis of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the base layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, default=64, help="rounds of 64 random patterns")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_256x256", "bpc_tile"])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl lists of the patch")
    args = parser.parse_args()

    DIRECTIONS.update(read_directions(args.lef))
    FUNCTIONS.update(read_functions(args.liberty))
    random.seed(1)
    MACROS.update(args.macros)

    # Read both netlists
    print(f"change: reading {args.base} and {args.new}")
    base = Netlist(args.base)
    new = Netlist(args.new)
    base_registers = {name for name in base.cells if base.sequential(name)}
    new_registers = {name for name in new.cells if new.sequential(name)}
    removed = sorted(base_registers - new_registers)
    added = sorted(new_registers - base_registers)
    if removed:
        sys.exit(f"change: registers removed by the new RTL, not handled: {' '.join(removed)}")

    # Compare the logic in front of every register and macro input, by structure first and
    # then by random patterns where the structure differs. An input whose function differs for
    # some pattern has changed; the others are left to the equivalence check.
    base_memo, new_memo = {}, {}
    differing = []
    for name in sorted(new_registers & base_registers):
        base_master, base_pins = base.cells[name]
        master, pins = new.cells[name]
        if master != base_master:
            sys.exit(f"change: {name} is {base_master} in the base and {master} in the new netlist")
        for pin in sorted(pins):
            if is_output(master, pin):
                continue
            if pin not in base_pins:
                sys.exit(f"change: {name}/{pin} is new")
            if new.signature(pins[pin], new_memo) != base.signature(base_pins[pin], base_memo):
                differing.append((name, pin))
    print(f"change: {len(differing)} register and macro inputs differ in structure")
    changed = set()
    for _ in range(args.rounds):
        boundary, base_values, new_values = {}, {}, {}
        for name, pin in differing:
            if (name, pin) in changed:
                continue
            if new.value(new.cells[name][1][pin], boundary, new_values) != base.value(base.cells[name][1][pin], boundary, base_values):
                changed.add((name, pin))
    print(f"change: {len(changed)} of them differ in function over {64 * args.rounds} random patterns")

    # An input that reads a new register has changed too, however rarely the patterns reach it
    for name, pin in differing:
        support = set()
        new.support(new.cells[name][1][pin], support, set())
        if any(start[0] == "pin" and start[1] in added for start in support) and (name, pin) not in changed:
            print(f"change: {name}/{pin} reads a new register")
            changed.add((name, pin))
    changed = sorted(changed)
    for name, pin in changed:
        print(f"change: logic in front of {name}/{pin} changed")
    for name in added:
        print(f"change: new register {name} ({new.cells[name][0]})")

    # Gather the cones of the changed inputs and of every input of the new registers
    # The clock pins of new registers join a leaf of the built tree instead, that of a register
    # of the same module on the same clock net
    roots = list(changed)
    twins = {}
    for name in added:
        master, pins = new.cells[name]
        roots.extend((name, pin) for pin in sorted(pins) if not is_output(master, pin) and pin != "CLK")
        module = name.split(".")[0]
        peers = sorted(cell for cell, _ in new.loads[pins["CLK"]] if cell != name and cell not in added and new.sequential(cell))
        if not peers:
            sys.exit(f"change: no register shares the clock of {name}")
        same = [cell for cell in peers if cell.split(".")[0] == module]
        twins[name] = (same or peers)[0]
        print(f"change: {name} takes the clock leaf of {twins[name]}")
    # Reuse a net of the layout wherever one computes the same function as a net of the new
    # cones for every random pattern; the equivalence check proves the result
    layout = Netlist(args.layout)
    cells = set()
    for name, pin in roots:
        new.cone(new.cells[name][1][pin], cells, {})
    wanted = [net for cell in cells for pin, net in new.cells[cell][1].items() if is_output(new.cells[cell][0], pin)]
    offered = [net for net in layout.driver if layout.source(net) is None]
    new_traces = {net: [] for net in wanted}
    layout_traces = {net: [] for net in offered}
    for _ in range(args.rounds):
        boundary, new_values, layout_values = {}, {}, {}
        for net in wanted:
            new_traces[net].append(new.value(net, boundary, new_values))
        for net in offered:
            layout_traces[net].append(layout.value(net, boundary, layout_values))
    by_trace = {}
    for net in sorted(offered):
        by_trace.setdefault(tuple(layout_traces[net]), net)
    candidates = {}
    for net in wanted:
        support = set()
        new.support(net, support, set())
        if any(start[0] == "pin" and start[1] in added for start in support):
            continue
        match = by_trace.get(tuple(new_traces[net]))
        if match:
            candidates[net] = match
    cells = set()
    for name, pin in roots:
        new.cone(new.cells[name][1][pin], cells, candidates)
    print(f"change: {len(candidates)} nets of the layout reused")
    print(f"change: {len(cells)} logic cells in the changed cones")

    # Name the new cells and nets, and refer to what stays by its register, macro or port
    cell_names = {cell: f"{args.prefix}{index}" for index, cell in enumerate(sorted(cells))}
    net_names = {}

    def reference(net):
        if net in candidates:
            return f"{{pin {{{layout.driver[candidates[net]][0]}}} {layout.driver[candidates[net]][1]}}}"
        start = new.source(net)
        if start is None:
            if net not in net_names:
                net_names[net] = f"{args.prefix}net{len(net_names)}"
            return f"{{net {net_names[net]}}}"
        if start[0] == "pin":
            return f"{{pin {{{start[1]}}} {start[2]}}}"
        if start[0] == "port":
            return f"{{port {{{start[1]}}}}}"
        return f"{{const {start[1]}}}"

    lines = ["# Generated by flow/bpc_cluster/change_cones.py from the two synthesized netlists; do not edit"]
    lines.append("set ::change_cells {")
    for cell in sorted(cells, key=lambda c: cell_names[c]):
        lines.append(f"  {{{cell_names[cell]} {new.cells[cell][0]} {{{cell}}}}}")
    lines.append("}")
    lines.append("set ::change_pins {")
    for cell in sorted(cells, key=lambda c: cell_names[c]):
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                if net not in net_names:
                    net_names[net] = f"{args.prefix}net{len(net_names)}"
                lines.append(f"  {{{cell_names[cell]} {pin} {{net {net_names[net]}}}}}")
            else:
                lines.append(f"  {{{cell_names[cell]} {pin} {reference(net)}}}")
    lines.append("}")
    lines.append("set ::change_registers {")
    for name in added:
        lines.append(f"  {{{{{name}}} {new.cells[name][0]}}}")
    lines.append("}")
    lines.append("set ::change_clock_twins {")
    for name in added:
        lines.append(f"  {{{{{name}}} {{{twins[name]}}}}}")
    lines.append("}")
    lines.append("set ::change_inputs {")
    for name, pin in roots:
        lines.append(f"  {{{{{name}}} {pin} {reference(new.cells[name][1][pin])}}}")
    lines.append("}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"change: {len(changed)} changed register inputs, {len(added)} new registers, written to {args.out}")


if __name__ == "__main__":
    main()
