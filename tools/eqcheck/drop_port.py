#!/usr/bin/env python3
# Turn an output port of a flat netlist into an inner wire
#
# Usage: drop_port.py PORT < NETLIST > COPY

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*\b%s\b(?=\s*$)" % re.escape(port), "", header)
header = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                      r"\1wire\2%s;" % port, body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no output {port}")
sys.stdout.write(header + body)
