#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("files", nargs="+", help="files under the hand-off folder")
args = parser.parse_args()

corners = {"slow": "SS, 0.63 V, 100 C", "typical": "TT, 0.70 V, 25 C", "fast": "FF, 0.77 V, 0 C"}
levels = {"sma_lane": "lane", "sma_top": "top"}


def describe(path):
    folder, name = path.split("/", 1)
    stem, _ = os.path.splitext(name)
    level, _, case = stem.partition("_")[2].partition("_")
    level = "sma_" + level
    who = levels.get(level, "")
    if folder == "gds":
        return f"GDS of the {who}, {'with the lane layout in each of its eight lanes' if who == 'top' else 'top cell sma_lane'}"
    if folder == "lef" and who == "lane":
        return "abstract of the lane, which the top's layout is built on"
    if folder == "lef":
        return "abstract of the top for the chip, every routing layer obstructed, the M9 straps as supply pins"
    if folder == "lib" and who == "lane":
        return f"timing view of the lane at {corners[case]}, functional mode, nominal delays"
    if folder == "lib":
        corner, _, early = case.partition("_")
        return (f"{'early' if early else 'late'} timing view of the top at {corners[corner]}, functional mode, "
                f"the top's OCV in its arcs")
    if folder == "netlist":
        return f"final netlist of the {who}, scan chains stitched"
    if folder == "spef":
        return f"parasitics of the {who} for the {corners[case].split(',')[0]} corner, the kit's one set of extraction rules"
    if folder == "sdc":
        return f"constraints of the {who} in the {case} mode, self-contained"
    if path == "reports/views.txt":
        return "load checks: LEF and Liberty in OpenROAD, netlists and SDC in OpenROAD, GDS in KLayout"
    if path == "reports/port_slack_slow.txt":
        return "port slack of the top's SS view against the top's own timing at SS"
    sys.exit(f"FAIL no description for {path}")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip()


# Name the commit, and every file of the checkout that differs from it
commit = git("rev-parse", "HEAD")
changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]

# Stop on a missing or an unexpected file
present = sorted(os.path.relpath(os.path.join(folder, name), args.handoff)
                 for folder, _, names in os.walk(args.handoff) for name in names)
expected = sorted(args.files)
missing = [path for path in expected if path not in present]
extra = [path for path in present if path not in expected and path != "MANIFEST"]
if missing or extra:
    sys.exit(f"FAIL hand-off folder: missing {' '.join(missing) or 'none'}, unexpected {' '.join(extra) or 'none'}")

lines = ["Caisson-SMA hand-off", "",
         f"commit {commit}",
         f"checkout: {'clean' if not changed else 'differs from the commit in ' + ', '.join(changed)}",
         f"levels built in {os.path.abspath(args.build)}", "",
         "sha256 file: content"]
for path in expected:
    digest = hashlib.sha256()
    with open(os.path.join(args.handoff, path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()} {path}: {describe(path)}")
with open(os.path.join(args.handoff, "MANIFEST"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"manifest of {len(expected)} files at commit {commit[:7]}, {len(changed)} files of the checkout changed")
