"""Compare two builds of a layout: DEF byte for byte, GDS record by record without its dates.

Usage: same_layout.py DEF_A DEF_B [GDS_A GDS_B]
"""

import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB and BGNSTR carry the time of writing


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"same-layout: FAIL, {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise SystemExit(f"same-layout: FAIL, {path} has a record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield kind, b"" if kind in DATED else body
        offset += length


def same_gds(first, second):
    count = 0
    for count, (a, b) in enumerate(zip(records(first), records(second)), 1):
        if a != b:
            print(f"same-layout: {first} and {second} differ at record {count}")
            return False
    if sum(1 for _ in records(first)) != sum(1 for _ in records(second)):
        print(f"same-layout: {first} and {second} have different record counts")
        return False
    print(f"same-layout: {first} and {second} equal in {count} records, dates aside")
    return True


def same_bytes(first, second):
    with open(first, "rb") as a, open(second, "rb") as b:
        equal = a.read() == b.read()
    print(f"same-layout: {first} and {second} {'equal byte for byte' if equal else 'differ'}")
    return equal


args = sys.argv[1:]
if len(args) not in (2, 4):
    raise SystemExit(__doc__)
results = [same_bytes(args[0], args[1])]
if len(args) == 4:
    results.append(same_gds(args[2], args[3]))
print("same-layout: PASS" if all(results) else "same-layout: FAIL")
sys.exit(0 if all(results) else 1)
