#!/usr/bin/env python3
"""Power intent against the hand-off netlist"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

problems = []


def fail(message):
    print(f"upf: FAIL, {message}")
    problems.append(message)


def stop(message):
    print(f"upf: FAIL, {message}")
    sys.exit(1)


def tcl_words(text):
    """Words of one Tcl command, with braced lists kept whole."""
    words, word, depth = [], "", 0
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                stop(f"unbalanced braces in: {text}")
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        stop(f"unbalanced braces in: {text}")
    if word:
        words.append(word)
    return words


def upf_commands(path):
    """Each command of the UPF file as its name and a dict of options, positional words under ''."""
    text = Path(path).read_text().replace("\\\n", " ")
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        options, key = {"": []}, None
        for word in words[1:]:
            if word.startswith("-") and not re.match(r"^-?\d", word):
                key = word[1:]
                options.setdefault(key, [])
            elif key is not None:
                options[key].append(word)
                key = None
            else:
                options[""].append(word)
        commands.append((number, words[0], options))
    return commands


def netlist(path, top):
    """Ports, nets and instances (cell, connections) of the top module of a Verilog netlist."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        stop(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = direction
    widths = {name: (int(high), int(low)) for direction, high, low, name in
              re.findall(r"^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", body, re.M)}
    nets = set(ports) | set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", body, re.M))
    nets = {name.lstrip("\\") for name in nets}
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body, re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", pins, re.S):
            connections[pin] = [bit.strip().lstrip("\\") for bit in value.strip("{}").split(",") if bit.strip()]
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        stop(f"no instance in module {top} of {path}")
    return ports, widths, nets, instances


def flat(path):
    """Netlist name of a UPF path: the netlist keeps the hierarchy in its names, joined by dots."""
    return path.replace("/", ".")


def hierarchy(instances):
    """Every hierarchical instance that the flat names imply, with the leaf cells below it."""
    below = {}
    for name in instances:
        parts = name.split(".")
        for depth in range(1, len(parts) + 1):
            below.setdefault(".".join(parts[:depth]), []).append(name)
    return below


def matches(pattern, below):
    """Hierarchical instances that a UPF instance name or pattern names; * stays in one level."""
    expression = re.compile("^" + re.escape(flat(pattern)).replace(r"\*", "[^.]*") + "$")
    return sorted(name for name in below if expression.match(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with supply ports and pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a block that the top instantiates")
    args = parser.parse_args()
    for path in [args.upf, args.netlist] + [entry.split("=", 1)[1] for entry in args.block]:
        if not Path(path).exists():
            stop(f"{path} is missing")

    ports, _, nets, instances = netlist(args.netlist, args.top)
    below = hierarchy(instances)
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        block_ports, block_widths, _, _ = netlist(path, name)
        blocks[name] = (block_ports, block_widths)
    print(f"upf: {args.upf} against {args.netlist}: {len(instances)} instances, {len(nets)} nets")

    domains, supply_ports, supply_nets, supply_sets = {}, set(), set(), {}
    counts = {"domains": 0, "supply ports": 0, "supply nets": 0, "supply sets": 0, "isolation": 0}
    strategies = {}
    known = {"upf_version", "create_power_domain", "create_supply_port", "create_supply_net", "connect_supply_net",
             "set_domain_supply_net", "create_supply_set", "add_port_state", "create_pst", "add_pst_state",
             "set_isolation", "use_interface_cell", "set_level_shifter"}

    def instance(path, what):
        if not matches(path, below):
            fail(f"{what} {path} is not in the netlist")
            return False
        return True

    def net(name, what):
        if flat(name) not in nets:
            fail(f"{what} {name} is not a net or port of the netlist")
            return False
        return True

    for number, command, options in upf_commands(args.upf):
        where = f"line {number}"
        if command not in known:
            stop(f"{where}: unread UPF command {command}")
        if command == "create_power_domain":
            name = options[""][0]
            elements = " ".join(options.get("elements", [])).split()
            domains[name] = elements
            counts["domains"] += 1
            if not elements:
                print(f"upf: domain {name} is the top, {args.top}")
            found = [element for element in elements if instance(element, f"element of {name}")]
            if elements:
                print(f"upf: domain {name}, {len(found)} of {len(elements)} elements found")
        elif command == "create_supply_port":
            name = options[""][0]
            supply_ports.add(name)
            counts["supply ports"] += 1
            if name not in ports:
                fail(f"supply port {name} is not a port of {args.top}")
            else:
                print(f"upf: supply port {name} found")
        elif command == "create_supply_net":
            name = options[""][0]
            supply_nets.add(name)
            counts["supply nets"] += 1
            if net(name, "supply net"):
                print(f"upf: supply net {name} found")
        elif command == "connect_supply_net":
            net(options[""][0], f"{where}: supply net")
            for port in " ".join(options.get("ports", [])).split():
                if port not in ports:
                    fail(f"{where}: port {port} is not a port of {args.top}")
        elif command == "create_supply_set":
            name = options[""][0]
            counts["supply sets"] += 1
            functions = " ".join(options.get("function", [])).split()
            supply_sets[name] = dict(zip(functions[::2], functions[1::2]))
            for function, supply in supply_sets[name].items():
                if net(supply, f"supply set {name} {function}"):
                    print(f"upf: supply set {name} {function} {supply} found")
        elif command == "set_domain_supply_net":
            name = options[""][0]
            if name not in domains:
                fail(f"{where}: domain {name} is not created")
            for key in ("primary_power_net", "primary_ground_net"):
                for supply in options.get(key, []):
                    if not net(supply, f"{name} {key}"):
                        continue
                    # Every element of the domain has a supply pin on the net
                    for element in domains.get(name, []):
                        for path in matches(element, below):
                            if path in instances and supply not in sum(instances[path][1].values(), []):
                                fail(f"{path}, an element of {name}, has no pin on its {key.replace('_', ' ')} {supply}")
        elif command == "add_port_state":
            if options[""][0] not in supply_ports:
                fail(f"{where}: port state of {options[''][0]}, which is no supply port")
        elif command == "set_isolation":
            name = options[""][0]
            counts["isolation"] += 1
            domain = options.get("domain", [""])[0]
            elements = " ".join(options.get("elements", [])).split() or domains.get(domain, [])
            signal = options.get("isolation_signal", [""])[0]
            strategies[name] = {"domain": domain, "elements": elements,
                                "applies_to": options.get("applies_to", ["both"])[0], "cells": [], "patterns": []}
            if domain not in domains:
                fail(f"isolation {name}: domain {domain} is not created")
            for element in elements:
                instance(element, f"isolation {name} element")
            if not signal:
                fail(f"isolation {name} has no isolation signal")
            elif net(signal, f"isolation {name} signal"):
                print(f"upf: isolation {name} signal {signal} found")
            for key in ("isolation_supply_set", "isolation_power_net", "isolation_ground_net"):
                for supply in options.get(key, []):
                    if supply not in supply_sets:
                        net(supply, f"isolation {name} {key}")
        elif command == "use_interface_cell":
            strategy = options.get("strategy", [""])[0]
            if strategy not in strategies:
                fail(f"{where}: strategy {strategy} is not set")
                continue
            cells = " ".join(options.get("lib_cells", [])).split()
            used = {cell for cell, _ in instances.values()}
            for cell in cells:
                if cell not in used:
                    fail(f"isolation cell {cell} of {strategy} is used by no instance")
            patterns = options[""]
            strategies[strategy]["cells"] += cells
            for pattern in patterns:
                found = matches(pattern, below)
                strategies[strategy]["patterns"].append(pattern)
                if not found:
                    fail(f"isolation instance {pattern} of {strategy} is not in the netlist")
                    continue
                leaves = sorted({leaf for path in found for leaf in below[path]})
                wrong = [leaf for leaf in leaves if instances[leaf][0] not in cells]
                print(f"upf: isolation instance {pattern} of {strategy}: {len(found)} found, {len(leaves)} cells")
                for leaf in wrong:
                    fail(f"isolation instance {leaf} is {instances[leaf][0]}, not one of {', '.join(cells)}")
        elif command == "set_level_shifter":
            domain = options.get("domain", [""])[0]
            if domain not in domains:
                fail(f"level shifter {options[''][0]}: domain {domain} is not created")

    # Every output of an isolated element reaches only isolation instances that the UPF names
    for name, strategy in strategies.items():
        if strategy["applies_to"] not in ("outputs", "both"):
            continue
        isolated = {leaf for pattern in strategy["patterns"] for path in matches(pattern, below) for leaf in below[path]}
        loads = {}
        for leaf, (cell, connections) in instances.items():
            for pin, bits in connections.items():
                for bit in bits:
                    loads.setdefault(bit, []).append((leaf, cell, pin))
        checked = 0
        for element in strategy["elements"]:
            for path in matches(element, below):
                if path not in instances:
                    continue
                cell, connections = instances[path]
                if cell not in blocks:
                    fail(f"isolation {name}: no netlist of {cell} to tell the outputs of {path}")
                    continue
                block_ports, block_widths = blocks[cell]
                for pin, direction in block_ports.items():
                    if direction != "output" or pin not in connections:
                        continue
                    high, low = block_widths.get(pin, (0, 0))
                    bits = list(range(max(high, low), min(high, low) - 1, -1))
                    for bit, signal in zip(bits, connections[pin]):
                        label = f"{path}/{pin}[{bit}]" if pin in block_widths else f"{path}/{pin}"
                        checked += 1
                        if signal in ports:
                            fail(f"{label} drives port {signal} of {args.top} without isolation")
                        others = [load for load in loads.get(signal, []) if load[0] != path]
                        if not others:
                            fail(f"{label} reaches no isolation instance")
                        for leaf, load_cell, load_pin in others:
                            if leaf in isolated:
                                continue
                            supply = instances[leaf][1].get("VDD", ["?"])[0]
                            fail(f"{label} reaches {load_cell} {leaf}/{load_pin} on {supply} ahead of any "
                                 f"isolation instance of {name}")
        print(f"upf: isolation {name}, {checked} element outputs traced")
        if not checked:
            fail(f"isolation {name}: no element output traced")

    print("upf: named " + ", ".join(f"{count} {what}" for what, count in counts.items()))
    if problems:
        print(f"upf: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("upf: PASS")


if __name__ == "__main__":
    main()
