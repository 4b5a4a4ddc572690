#!/usr/bin/env python3
# Constraints of the top's socket

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="write_sdc output of the top timed from its layout")
parser.add_argument("--references", required=True, help="clock arrival at each reference pin")
parser.add_argument("--output", required=True)
args = parser.parse_args()

arrivals = {}
with open(args.references) as handle:
    next(handle)
    for line in handle:
        pin, late, early = line.rstrip("\n").split("\t")
        arrivals[pin] = {"-max": float(late), "-min": float(early)}

# Join continued lines
with open(args.sdc) as handle:
    commands = re.sub(r"\\\n\s*", " ", handle.read()).splitlines()

# Count each delay from the clock's edge at the block pin
# The view has no reference register inside, so its clock arrival, which the timing view folds
# into its arcs, is added to an input delay and taken from an output delay.
reference = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]\s*")
kept = []
moved = 0
derates = 0
for command in commands:
    words = command.split()
    if not words or command.startswith("#"):
        kept.append(command)
        continue
    if words[0] == "set_timing_derate":
        derates += 1
        continue
    match = reference.search(command)
    if match:
        if words[0] not in ("set_input_delay", "set_output_delay"):
            sys.exit(f"FAIL reference pin outside a port delay: {command}")
        side = [word for word in words if word in ("-max", "-min")]
        if len(side) != 1:
            sys.exit(f"FAIL a delay with a reference pin needs -max or -min alone: {command}")
        arrival = arrivals[match.group(1)][side[0]]
        value = float(words[1]) + (arrival if words[0] == "set_input_delay" else -arrival)
        command = reference.sub("", f"{words[0]} {value:.3f} " + " ".join(words[2:]))
        moved += 1
    if re.search(r"get_(pins|cells|nets|lib_cells)\b", command):
        sys.exit(f"FAIL the socket has no such object: {command}")
    kept.append(command)

with open(args.output, "w") as handle:
    handle.write("\n".join(kept) + "\n")
print(f"socket constraints: {moved} port delays moved to the clock's edge, {derates} derates left out "
      f"(the view's arcs carry them), {args.output}")
