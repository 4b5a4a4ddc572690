#!/usr/bin/env python3
# Port slack of the top's timing view against its own timing

import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="port slack of the top timed from its layout")
parser.add_argument("--view", required=True, help="port slack of the socket timed from the view")
parser.add_argument("--sdc", required=True, help="write_sdc output of the top timed from its layout")
parser.add_argument("--limits", required=True, help="the top's limits, for the core clock's period")
parser.add_argument("--label", default="")
args = parser.parse_args()

# Sign-off records a slack to 2% of the period, so the view may differ from the layout by as much
with open(args.limits, "rb") as handle:
    limits = tomllib.load(handle)
period_ps = next(clock["period_ns"] for clock in limits["timing"]["clock"] if clock["name"] == "clk") * 1000
tolerance_ps = 0.02 * period_ps


def read(path):
    with open(path) as handle:
        header = next(handle).rstrip("\n").split("\t")
        return {fields[0]: dict(zip(header, fields)) for fields in (line.rstrip("\n").split("\t") for line in handle)}


# Find the inputs bounded without clock latency
# A timing view folds the clock's insertion delay into every arc, so a bound that ignores clock
# latency cannot be carried by it. Such ports (the asynchronous resets) are listed, not compared.
with open(args.sdc) as handle:
    commands = re.sub(r"\\\n\s*", " ", handle.read()).splitlines()
latency_free = set()
for command in commands:
    if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
        start = re.search(r"-from (.*?)(?: -to | -through |$)", command)
        if start:
            latency_free.update(re.findall(r"get_ports \{([^}]+)\}", start.group(1)))

layout = read(args.layout)
view = read(args.view)
print(f"port slack {args.label}: {len(layout)} ports from the layout, {len(view)} from the view, "
      f"tolerance {tolerance_ps:.2f} ps (2% of {period_ps:.0f} ps)")
if latency_free:
    print(f"not compared, bounded without clock latency: {' '.join(sorted(latency_free))}")

failures = []
judged = {"setup": 0, "hold": 0}
worst = {}
for port in sorted(set(layout) | set(view)):
    if port in latency_free:
        continue
    if port not in layout or port not in view:
        failures.append(f"{port}: timed in one session only")
        continue
    for check in ("setup", "hold"):
        own = layout[port][f"{check}_ps"]
        modelled = view[port][f"{check}_ps"]
        if own == "none" and modelled == "none":
            continue
        if own == "none" or modelled == "none":
            failures.append(f"{port} {check}: layout {own}, view {modelled}")
            continue
        judged[check] += 1
        difference = float(modelled) - float(own)
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port, float(own), float(modelled))
        if abs(difference) > tolerance_ps:
            failures.append(f"{port} {check}: layout {float(own):.1f} ps, view {float(modelled):.1f} ps, "
                            f"difference {difference:+.1f} ps")

for check in ("setup", "hold"):
    line = f"{check}: {judged[check]} ports compared"
    if check in worst:
        difference, port, own, modelled = worst[check]
        line += f", largest difference {difference:+.1f} ps at {port} (layout {own:.1f}, view {modelled:.1f})"
    print(line)
for failure in failures[:20]:
    print(f"FAIL {failure}")
if len(failures) > 20:
    print(f"FAIL ... {len(failures) - 20} more")
if not judged["setup"]:
    failures.append("no port compared")
    print("FAIL no setup slack compared")
print(f"{'FAIL' if failures else 'PASS'} {args.label}: {len(failures)} port slacks beyond {tolerance_ps:.2f} ps")
sys.exit(1 if failures else 0)
