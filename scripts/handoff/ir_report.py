#!/usr/bin/env python3
"""Static IR drop at the workload and above it"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Drop at 1.25 times the workload is 1.25 times the drop at the workload, because the sign-off
# solves a resistive grid with fixed load currents and ideal sources, which is linear
LOAD_FACTOR = 1.25
TARGET_PCT = 3.0
SHARES_PCT = {"bpc_tile": 0.3, "bpc_cluster": 2.1}
RAILS = {"bpc_tile": ["VDD_EV", "VSS"], "bpc_cluster": ["VDD_AON", "VDD_EV", "VSS"]}
SUPPLY_V = 0.7
ITEM = re.compile(r"^(?P<pct>[0-9.]+) % \(at most (?P<limit>[0-9.]+)\), (?P<mv>[0-9.]+) mV at (?P<where>.+)$")


def fail(message):
    print(f"ir: FAIL, {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_run(folder, level, layout, config):
    """Drop of each rail and the power of one level's sign-off run on the current layout."""
    report = Path(folder) / "report.json"
    if not report.exists():
        fail(f"{report} is missing: run signoff run {config} --only power,ir --out {folder}")
    run = json.loads(report.read_text())
    if run.get("top") != level:
        fail(f"{report} is a run of {run.get('top')}, not {level}")
    if digest(layout) not in run.get("inputs", {}).values():
        fail(f"{report} was not run on the current {layout}")
    checks = run.get("checks", {})
    if "ir" not in checks or checks["ir"].get("status") not in ("pass", "fail"):
        fail(f"{report} has no drop results")
    drops = {}
    for item in checks["ir"]["items"]:
        name = item["name"]
        match = ITEM.match(item["text"])
        if not name.startswith("drop/") or not match:
            fail(f"{report}: unread drop item {name}: {item['text']}")
        drops[name[len("drop/"):]] = {key: match[key] for key in ("pct", "mv", "where")}
    missing = [rail for rail in RAILS[level] if rail not in drops]
    if missing:
        fail(f"{report} has no drop of {', '.join(missing)}")
    for rail, drop in drops.items():
        supply = float(drop["mv"]) / float(drop["pct"]) / 10 if float(drop["pct"]) else SUPPLY_V
        if abs(supply - SUPPLY_V) > 0.01:
            fail(f"{report}: {rail} drop is taken against {supply:.3f} V, not {SUPPLY_V} V")
    power = run.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{report} has no power figure: run the power check with ir")
    return {"folder": folder, "verdict": run.get("verdict"), "drops": drops, "power": power}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(RAILS))
    parser.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--layout", action="append", required=True, help="LEVEL=DEF that the run must have read")
    parser.add_argument("--grade", help="speed grade, whose sign-off configurations are signoff/LEVEL_GRADE.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folders = dict(entry.split("=", 1) for entry in args.run)
    layouts = dict(entry.split("=", 1) for entry in args.layout)

    # Read the tile's run, and the cluster's where the cluster is reported
    levels = ["bpc_tile"] if args.level == "bpc_tile" else ["bpc_tile", "bpc_cluster"]
    runs = {}
    for level in levels:
        if level not in folders or level not in layouts:
            fail(f"no sign-off run or layout named for {level}")
        config = f"signoff/{level}{'_' + args.grade if args.grade else ''}.toml"
        runs[level] = read_run(folders[level], level, layouts[level], config)
        print(f"ir: {level} from {folders[level]}, {runs[level]['power']:.2f} mW")

    lines = [f"Static IR drop of {args.level} at the workload and at {LOAD_FACTOR} times it",
             "source: " + ", ".join(f"{level} sign-off run {runs[level]['folder']}" for level in levels),
             f"supply {SUPPLY_V} V; target {TARGET_PCT}% at {LOAD_FACTOR} times the workload, shared "
             f"{SHARES_PCT['bpc_tile']}% tile and {SHARES_PCT['bpc_cluster']}% cluster at the workload",
             f"the drop at {LOAD_FACTOR} times the workload is the sign-off's static drop scaled by {LOAD_FACTOR}, "
             "since a resistive grid with fixed load currents is linear",
             "", "== power"]
    if len(levels) > 1:
        lines.insert(-2, "the total adds the worst point of each level, which may lie apart, so it bounds the drop from above")
    for level in levels:
        scope = {"bpc_tile": ", each copy" if len(levels) > 1 else "", "bpc_cluster": ", tiles included"}[level]
        lines.append(f"{level} {runs[level]['power']:.2f} mW at the workload{scope}")

    lines += ["", "== drop", f"{'rail':8} {'level':12} {'share %':>8} {'workload %':>11} {'mV':>7} "
              f"{'x1.25 %':>8} {'share x1.25 %':>14}  worst point"]
    totals = {}
    for rail in RAILS[args.level]:
        for level in levels:
            if rail not in runs[level]["drops"]:
                continue
            drop = runs[level]["drops"][rail]
            pct = float(drop["pct"])
            totals[rail] = totals.get(rail, 0.0) + pct
            lines.append(f"{rail:8} {level:12} {SHARES_PCT[level]:8.2f} {pct:11.3f} {float(drop['mv']):7.2f} "
                         f"{pct * LOAD_FACTOR:8.3f} {SHARES_PCT[level] * LOAD_FACTOR:14.3f}  {drop['where']}")

    # The tile alone is held to its share, the cluster with its tiles to the whole target
    target = TARGET_PCT if args.level == "bpc_cluster" else SHARES_PCT["bpc_tile"] * LOAD_FACTOR
    lines += ["", "== total", f"{'rail':8} {'workload %':>11} {'x1.25 %':>8} {'target %':>9} {'margin %':>9}  result"]
    for rail, pct in totals.items():
        scaled = pct * LOAD_FACTOR
        result = "meets" if scaled <= target else "misses"
        lines.append(f"{rail:8} {pct:11.3f} {scaled:8.3f} {target:9.3f} {target - scaled:9.3f}  {result}")
    lines += ["", "== end"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"ir: wrote {args.out}")


if __name__ == "__main__":
    main()
