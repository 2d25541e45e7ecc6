"""Surviving mutants of the cluster bench, built by hand

Usage: write_mutant.py NAME COPY
"""

import sys

# The change that the sign-off mutant check describes, as a text edit that must match once
MUTANTS = {
    # Bit 13 of the reset value of u_sequencer.pass_limit_q inverted
    "pass_limit_reset": ("rtl/bpc_sequencer.sv", "pass_limit_q <= '0;", "pass_limit_q <= 16'h2000;"),
    # u_sequencer.start inverted in the step request
    "start_inverted": ("rtl/bpc_sequencer.sv", "assign step_wish = (start |", "assign step_wish = (~start |"),
}

name, copy = sys.argv[1], sys.argv[2]
if name not in MUTANTS:
    sys.exit(f"mutant: unknown mutant {name}; known: {', '.join(MUTANTS)}")
source, unchanged, changed = MUTANTS[name]
text = open(source).read()
if text.count(unchanged) != 1:
    sys.exit(f"mutant: '{unchanged}' found {text.count(unchanged)} times in {source}, expected once")
with open(copy, "w") as out:
    out.write(text.replace(unchanged, changed))
print(f"mutant: {name} written to {copy}")
