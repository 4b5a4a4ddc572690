#!/usr/bin/env bash
# Hand-off load checks

set -uo pipefail
handoff=$1
work=$2
lane_count=$(sed -n 's/.*localparam int LANE_COUNT = \([0-9]*\);.*/\1/p' rtl/sma_pkg.sv)
mkdir -p "$work"
status=0
logs=()

# Bump feed points of the top's IR check, by net
python3 -c '
import tomllib
with open("signoff/sma_top_bumps.toml", "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
print("net\tx_um\ty_um")
for net, points in sources.items():
    for layer, x, y in points:
        if layer == "M9":
            print(f"{net}\t{x}\t{y}")
' > "$work/bumps.tsv" || status=1

# Abstracts and timing views, read with a socket that holds the block
for block in sma_lane sma_top; do
  python3 scripts/handoff/socket.py --netlist "$handoff/netlist/$block.v" --module "$block" \
    --output "$work/${block}_socket.v" || status=1
  for corner in slow typical fast; do
    echo "== views $block $corner"
    log=$work/views_${block}_$corner.log
    env BLOCK=$block CORNER=$corner HANDOFF_DIR="$handoff" SOCKET="$work/${block}_socket.v" BUMPS="$work/bumps.tsv" \
      openroad -no_init -exit -threads 1 scripts/handoff/check_views.tcl > "$log" 2>&1 || status=1
    grep -E '^(PASS|FAIL)|signals' "$log" || { echo "FAIL views $block $corner: no result"; status=1; }
    logs+=("$log")
  done
done

# Netlists with each mode's constraints, read from outside the repository
for block in sma_lane sma_top; do
  for mode in func shift mbist; do
    echo "== constraints $block $mode"
    log=$work/sdc_${block}_$mode.log
    env BLOCK=$block MODE=$mode HANDOFF_DIR="$handoff" WORK_DIR="$work" \
      openroad -no_init -exit -threads 1 scripts/handoff/check_constraints.tcl > "$log" 2>&1 || status=1
    grep -E '^(PASS|FAIL)' "$log" || { echo "FAIL constraints $block $mode: no result"; status=1; }
    logs+=("$log")
  done
done

# Layouts in KLayout
echo "== gds"
log=$work/gds.log
klayout -zz -r scripts/handoff/check_gds.py -rd lane_gds="$handoff/gds/sma_lane.gds" \
  -rd top_gds="$handoff/gds/sma_top.gds" -rd lane_count="$lane_count" > "$log" 2>&1 || status=1
grep -E '^(PASS|FAIL|NOTE)|placed|compared' "$log" || { echo "FAIL gds: no result"; status=1; }
logs+=("$log")

passed=$(cat "${logs[@]}" | grep -c '^PASS')
failed=$(cat "${logs[@]}" | grep -c '^FAIL')
echo "load checks: $passed passed, $failed failed"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
