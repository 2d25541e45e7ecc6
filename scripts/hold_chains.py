#!/usr/bin/env python3
# Hold buffer chains of a netlist

import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUTS = {'Y', 'Q', 'QN', 'CON', 'SN'}
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign'}


def register_group(name):
    # Strip the bit index and the synthesis suffix, so that a bus register counts once
    return re.sub(r'(\[\d+\])?(\$\S*)?$', '', name)


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: hold_chains.py NETLIST')
    text = open(sys.argv[1]).read()

    # Map each net to its loads and each hold buffer to its output
    loads = collections.defaultdict(list)
    holds = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        name = name.lstrip('\\')
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if re.fullmatch(r'hold\d+', name) and 'Y' in pins:
            holds[name] = pins['Y']
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append(name)
    if not holds:
        sys.exit('hold_chains: no hold buffer found in ' + sys.argv[1])

    # Follow each buffer through later buffers to the registers it delays
    groups = collections.Counter()
    for output in holds.values():
        seen = set()
        pending = [output]
        ends = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                if load in holds:
                    pending.append(holds[load])
                else:
                    ends.add(register_group(load))
        for group in ends:
            groups[group] += 1

    print(f'hold_chains: {len(holds)} hold buffers in {sys.argv[1]}')
    for group, count in groups.most_common(5):
        print(f'hold_chains: {count:6d} on chains into {group}')


if __name__ == '__main__':
    main()
