"""Mutants of the cluster RTL for the proofs after a reset, built by hand

Usage: write_mutant.py NAME COPY
"""

import sys

# Each mutant as a text edit of one file that must match once
MUTANTS = {
    # Bit 13 of the reset value of u_sequencer.pass_limit_q inverted
    "pass_limit_reset": ("rtl/bpc_sequencer.sv", "pass_limit_q <= '0;", "pass_limit_q <= 16'h2000;"),
    # u_sequencer.start inverted in the step request
    "start_inverted": ("rtl/bpc_sequencer.sv", "assign step_wish = (start |", "assign step_wish = (~start |"),
    # The start's clear of u_sequencer.link_held_q wins over a held step
    "link_held_clear_first": (
        "rtl/bpc_sequencer.sv",
        "end else if (step_held) begin\n      link_held_q <= 1'b1;\n"
        "    end else if (start) begin\n      link_held_q <= 1'b0;\n",
        "end else if (start) begin\n      link_held_q <= 1'b0;\n"
        "    end else if (step_held) begin\n      link_held_q <= 1'b1;\n",
    ),
    # The start no longer clears u_sequencer.link_held_q, which the bench catches
    "link_held_no_clear": (
        "rtl/bpc_sequencer.sv",
        "    end else if (start) begin\n      link_held_q <= 1'b0;\n",
        "",
    ),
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
