#!/usr/bin/env python3
"""Text file size limit"""

import argparse
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".")
parser.add_argument("--limit", type=int, default=1 << 20)
args = parser.parse_args()

# List the tracked files
root = Path(args.root)
listing = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], capture_output=True, check=True)
names = [name for name in listing.stdout.decode().split("\0") if name]
if not names:
    sys.exit("text sizes: FAIL, git lists no tracked file")

# Judge every text file, taking a NUL byte in its first 8 kB as binary
oversize = []
texts = 0
for name in names:
    path = root / name
    if not path.is_file():
        continue
    with open(path, "rb") as handle:
        if b"\0" in handle.read(8192):
            continue
    texts += 1
    size = path.stat().st_size
    if size > args.limit:
        oversize.append((size, name))

for size, name in sorted(oversize, reverse=True):
    print(f"text sizes: {name} holds {size} bytes, over {args.limit}")
if oversize:
    print(f"text sizes: FAIL, {len(oversize)} of {texts} text files over the limit")
    sys.exit(1)
print(f"text sizes: PASS, {texts} text files of {args.limit} bytes or less")
