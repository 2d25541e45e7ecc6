"""Deliberate test bug: hold the isolation clamp of chain 3's scan output released.

Rewrites the cluster's final netlist in place so that the AND gate of
u_exchange.u_clamp_scan3 takes a constant 1 on its release input. With the
tiles' rail off, the scan output of chain 3 then carries the unpowered tile's
unknown value, which the off-state simulation must report. The RTL mutant of
the same clamp survives the RTL bench, since the tile RTL ties scan_out low.
"""

import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/bpc_cluster/5_final.v"
INSTANCE = r"\u_exchange.u_clamp_scan3.u_and "

text = open(NETLIST).read()
start = text.find(INSTANCE)
if start < 0 or text.find(INSTANCE, start + 1) >= 0:
    sys.exit(f"fault: {INSTANCE.strip()} found {text.count(INSTANCE)} times in {NETLIST}, expected once")
end = text.index(";", start)
instance, count = re.subn(r"\.B\([^()]*\)", ".B(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"fault: {count} B connections in {INSTANCE.strip()}, expected one")
open(NETLIST, "w").write(text[:start] + instance + text[end:])
print(f"fault: {INSTANCE.strip()} held released in {NETLIST}")
