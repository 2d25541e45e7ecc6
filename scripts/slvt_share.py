#!/usr/bin/env python3
"""SLVT share of the final netlists"""

import argparse
import re
import sys
from collections import Counter

# Tap, filler and decap cells carry no logic, so they are counted apart and left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def count_flavours(path, module, block):
    text = open(path).read()
    flavours = Counter()
    physical = 0
    for name, flavour in CELL.findall(text):
        if PHYSICAL.match(name):
            physical += 1
        else:
            flavours[flavour] += 1
    blocks = sum(1 for master, _ in INSTANCE.findall(text) if master == block) if block else 0
    print(f"slvt: {module}: {sum(flavours.values())} logic cells "
          f"({', '.join(f'{count} {flavour}' for flavour, count in sorted(flavours.items()))}), "
          f"{physical} tap and filler cells" + (f", {blocks} {block} instances" if block else ""))
    return flavours, blocks


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SL"] / total if total else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--cluster", required=True, help="cluster netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    # Count each level, then the whole cluster with every tile copy
    tile, _ = count_flavours(args.tile, "bpc_tile", None)
    top, copies = count_flavours(args.cluster, "bpc_cluster", "bpc_tile")
    whole = Counter(top)
    for flavour, count in tile.items():
        whole[flavour] += copies * count

    failed = []
    print(f"slvt: {'level':<28} {'cells':>8} {'SLVT':>7} {'share':>7}")
    for name, flavours in (("bpc_tile", tile), ("bpc_cluster own logic", top),
                           (f"bpc_cluster with {copies} tiles", whole)):
        value = share(flavours)
        if value is None:
            print(f"slvt: {name}: no standard cells found")
            failed.append(name)
            continue
        print(f"slvt: {name:<28} {sum(flavours.values()):>8} {flavours['SL']:>7} {value:>6.2f}%")
        if value > args.limit:
            failed.append(name)

    if copies == 0:
        print("slvt: the cluster netlist holds no bpc_tile instance")
        failed.append("tile copies")

    if failed:
        print(f"slvt: FAIL, above {args.limit:.0f}% or unreadable: {', '.join(failed)}")
        return 1
    print(f"slvt: PASS, every level at or below {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
