#!/usr/bin/env python3
# Late and early timing views with the block's OCV

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="write_timing_model output, nominal delays")
parser.add_argument("--derated", required=True, help="port timing with the derates")
parser.add_argument("--nominal", required=True, help="port timing without the derates")
parser.add_argument("--sdc", required=True, help="write_sdc output of the session, for the output loads")
parser.add_argument("--output", required=True, help="late view")
parser.add_argument("--min-output", required=True, help="early view")
args = parser.parse_args()


def read_timing(path):
    timing = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            port, quantity, rise, fall = line.rstrip("\n").split("\t")
            timing[port, quantity] = {"rise": rise, "fall": fall}
    return timing


derated = read_timing(args.derated)
nominal = read_timing(args.nominal)
problems = []

# Read the load on each output
with open(args.sdc) as handle:
    loads = {port: float(load) for load, port in
             re.findall(r"set_load -pin_load (-?[0-9.]+) \[get_ports \{([^}]+)\}\]", handle.read())}


def number(timing, port, quantity, edge):
    value = timing.get((port, quantity), {}).get(edge)
    try:
        value = float(value)
    except (TypeError, ValueError):
        return None
    return value if abs(value) < 1e20 else None


# Shift one arc's values in the late and the early view
# A check arc takes the change of its port's slack, so that the derated slack follows from it. A
# clock-to-output table is moved onto the output's derated late or early arrival at the load of
# the session. write_timing_model's tables lie up to 28 ps above the session's own arrival at
# that load, which would leave the early view optimistic by as much.
def shifts(port, timing_type, edge, index, values):
    if timing_type.startswith("setup_") or timing_type.startswith("hold_"):
        quantity = "slack_max" if timing_type.startswith("setup_") else "slack_min"
        pair = (number(nominal, port, quantity, edge), number(derated, port, quantity, edge))
        if None in pair:
            problems.append(f"{port} {timing_type} {edge}: no slack in both sessions")
            return 0.0, 0.0
        return pair[0] - pair[1], pair[0] - pair[1]
    late = number(derated, port, "arrival_max", edge)
    early = number(derated, port, "arrival_min", edge)
    if None in (late, early) or port not in loads or not index:
        problems.append(f"{port} {timing_type} {edge}: no derated arrival, load or index")
        return 0.0, 0.0
    anchor = interpolate(index, values, loads[port])
    return late - anchor, early - anchor


# Read a table at one load, linearly as a timer does, past its ends too
def interpolate(index, values, load):
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def shifted(line, shift):
    match = re.match(r'^(\s*values\(")([^"]*)("\);\s*)$', line)
    values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(2).split(","))
    return f"{match.group(1)}{values}{match.group(3)}"


with open(args.model) as handle:
    lines = handle.read().splitlines(keepends=True)

# Walk the model, group by group
late_lines = []
early_lines = []
port = None
timing_type = None
table = None
counts = {"check": 0, "delay": 0}
extremes = {}
for line in lines:
    early_line = line
    pin_match = re.match(r'^\s*pin\("?([^")]+)"?\)\s*\{', line)
    type_match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
    table_match = re.match(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line)
    index_match = re.match(r'^\s*index_1\("([^"]*)"\)', line)
    if re.match(r"^library\s*\(", line):
        early_line = re.sub(r"\((\w+)\)", r"(\1_min)", line)
    elif pin_match:
        port = pin_match.group(1)
        timing_type = None
    elif re.match(r"^\s*timing\(\)", line):
        timing_type = None
    elif type_match:
        timing_type = type_match.group(1)
    elif table_match:
        table = table_match.group(1)
        index = []
    elif index_match and table:
        index = [float(value) for value in index_match.group(1).split(",")]
    elif re.match(r'^\s*values\("', line) and table:
        edge = "rise" if table.endswith("rise") or table.startswith("rise") else "fall"
        if timing_type in ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "rising_edge", "falling_edge"):
            values = [float(value) for value in re.search(r'"([^"]*)"', line).group(1).split(",")]
            late, early = shifts(port, timing_type, edge, index, values)
            kind = "check" if table.endswith("constraint") else "delay"
            counts[kind] += 1
            for name, value in ((f"{kind} late", late), (f"{kind} early", early)):
                low, high = extremes.get(name, (value, value))
                extremes[name] = (min(low, value), max(high, value))
            line, early_line = shifted(line, late), shifted(line, early)
        elif timing_type not in ("min_clock_tree_path", "max_clock_tree_path"):
            problems.append(f"{port}: unexpected timing type {timing_type}")
        table = None
    late_lines.append(line)
    early_lines.append(early_line)

for failure in problems[:10]:
    print(f"FAIL {failure}")
if problems:
    sys.exit(f"FAIL {len(problems)} tables left as the model wrote them")
if not counts["check"] or not counts["delay"]:
    sys.exit(f"FAIL the model holds {counts['check']} check and {counts['delay']} delay tables")

with open(args.output, "w") as handle:
    handle.writelines(late_lines)
with open(args.min_output, "w") as handle:
    handle.writelines(early_lines)
print(f"OCV added to {counts['check']} check and {counts['delay']} delay tables")
for name, (low, high) in sorted(extremes.items()):
    print(f"  {name}: {low:+.1f} to {high:+.1f} ps")
print(f"Wrote {args.output} and {args.min_output}")
