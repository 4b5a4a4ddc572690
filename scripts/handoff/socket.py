#!/usr/bin/env python3
# Socket for a hardened block

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Find the block's port declarations in its netlist
with open(args.netlist) as handle:
    text = handle.read()
match = re.search(r"^module\s+" + re.escape(args.module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not match:
    sys.exit(f"FAIL no module {args.module} in {args.netlist}")
order = [name.strip() for name in match.group(1).split(",")]
declarations = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(2), re.M):
    for name in names.split(","):
        declarations[name.strip()] = (direction, (width or "").strip())
missing = [name for name in order if name not in declarations]
if missing:
    sys.exit(f"FAIL no declaration for {len(missing)} ports of {args.module}, first {missing[0]}")

# Wire every port straight through to a port of the same name
lines = [f"module {args.module}_socket ("]
lines.append(",\n".join(f"  {name}" for name in order))
lines.append(");")
for name in order:
    direction, width = declarations[name]
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append(f"  {args.module} u_block (")
lines.append(",\n".join(f"    .{name}({name})" for name in order))
lines.append("  );")
lines.append("endmodule")
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"socket for {args.module}: {len(order)} ports, {args.output}")
