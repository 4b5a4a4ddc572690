#!/usr/bin/env bash
# Flat static timing across both levels

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
tag="flat timing"

lane_netlist=${LANE_NETLIST:-build/sma_lane/final.v}
top_netlist=${TOP_NETLIST:-build/sma_top/final.v}
lane_spef=${LANE_SPEF:-build/sma_lane/final.spef}
top_spef=${TOP_SPEF:-build/sma_top/final.spef}
out=${OUT_DIR:-build/flat_timing}
sdc_dir=${SDC_DIR:-constraints/sma_top}
read -r -a modes <<< "${MODES:-func mbist shift}"
read -r -a corners <<< "${CORNERS:-slow typical fast}"
jobs=${JOBS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
use_spef=1
propagated=1
case ${1:-} in
  "") ;;
  --no-spef) use_spef=0; propagated=0 ;;
  --ideal-clocks) propagated=0 ;;
  *) echo "usage: $0 [--no-spef | --ideal-clocks]"; exit 2 ;;
esac
start=$(date +%s)

# Check the inputs
missing=0
inputs=("$lane_netlist" "$top_netlist")
if [ "$use_spef" -eq 1 ]; then
  inputs+=("$lane_spef" "$top_spef")
fi
for mode in "${modes[@]}"; do
  inputs+=("$sdc_dir/$mode.sdc")
done
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$tag: $file is missing"
    missing=1
  fi
done
if [ "$missing" -eq 1 ]; then
  exit 1
fi
lane_count=$(sed -n 's/.*localparam int LANE_COUNT = \([0-9]*\);.*/\1/p' rtl/sma_pkg.sv)
mkdir -p "$out"
echo "$tag: lane $lane_netlist, top $top_netlist, output $out"
if [ "$use_spef" -eq 1 ]; then
  echo "$tag: parasitics $top_spef, and $lane_spef for each of $lane_count lanes"
else
  echo "$tag: no SPEF, so wires have no parasitics, for development only"
fi
if [ "$propagated" -eq 0 ]; then
  echo "$tag: clocks ideal, for netlists without a clock tree"
fi

# Find the SRAM views that the lane's sign-off names, else the kit's
sram_liberty() {
  python3 - "$1" <<'EOF'
import os, sys, tomllib
corner = sys.argv[1]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
with open("signoff/sma_lane.toml", "rb") as handle:
    config = tomllib.load(handle)
files = []
for macro in config.get("macro", []):
    lib = macro.get("lib")
    if isinstance(lib, dict):
        lib = lib.get(corner)
    files.append(lib or os.path.join(kit, macro["name"] + ".lib"))
print(" ".join(files))
EOF
}
for corner in "${corners[@]}"; do
  for file in $(sram_liberty "$corner"); do
    if [ ! -f "$file" ]; then
      echo "$tag: SRAM Liberty $file is missing"
      exit 1
    fi
  done
done

# Time each mode at each corner in a session of its own
# With several corners in one session, clock latencies mix, so each corner keeps its own.
session() {
  local mode=$1 corner=$2 began
  local report_dir=$out/$mode/$corner
  mkdir -p "$report_dir"
  began=$(date +%s)
  env MODE="$mode" CORNER="$corner" SDC="$sdc_dir/$mode.sdc" REPORT_DIR="$report_dir" \
    LANE_NETLIST="$lane_netlist" TOP_NETLIST="$top_netlist" LANE_SPEF="$lane_spef" \
    TOP_SPEF="$top_spef" USE_SPEF="$use_spef" PROPAGATED="$propagated" SRAM_LIBERTY="$(sram_liberty "$corner")" \
    sta -no_init -no_splash -exit -threads 1 scripts/flat_timing/flat_timing.tcl \
    > "$report_dir/sta.log" 2>&1 || true
  echo "$tag: $mode $corner finished in $(($(date +%s) - began)) s"
}
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    echo "$tag: started $mode $corner"
    session "$mode" "$corner" &
  done
done
wait
finished=$(date +%s)

# Judge each session, failing on any section that is missing
summary=$out/summary.txt
printf '%-6s %-8s %10s %10s %10s %10s  %s\n' mode corner "setup/ps" "tns/ps" "hold/ps" "tns/ps" result \
  > "$summary"
passed=0
failed=0
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    log=$out/$mode/$corner/sta.log
    problems=()
    linked=$(sed -n "s/^$tag: $mode $corner: linked [0-9]* leaf instances, \([0-9]*\) unlinked, \([0-9]*\) lanes$/\1 \2/p" "$log")
    if [ -z "$linked" ]; then
      problems+=("no link section")
    else
      read -r unlinked lanes <<< "$linked"
      [ "$unlinked" -eq 0 ] || problems+=("$unlinked unlinked instances")
      [ "$lanes" -eq "$lane_count" ] || problems+=("$lanes lanes, not $lane_count")
    fi
    if [ "$use_spef" -eq 1 ]; then
      unannotated=$(sed -n "s/^$tag: $mode $corner: parasitics, \([0-9]*\) unannotated drivers$/\1/p" "$log")
      spef_warnings=$(grep -c -i 'warning.*spef\|spef.*warning' "$log" || true)
      if [ -z "$unannotated" ]; then
        problems+=("no parasitics section")
      elif [ "$unannotated" -gt 0 ]; then
        problems+=("$unannotated unannotated drivers")
      fi
      [ "$spef_warnings" -eq 0 ] || problems+=("$spef_warnings SPEF warnings")
    fi
    for check in setup hold; do
      line=$(sed -n "s/^$tag: $mode $corner: $check worst \(-\?[0-9.]*\) ps, tns \(-\?[0-9.]*\) ps, .*/\1 \2/p" "$log")
      if [ -z "$line" ]; then
        problems+=("no $check section")
        printf -v "${check}_worst" '%s' "-"
        printf -v "${check}_tns" '%s' "-"
        continue
      fi
      read -r worst tns <<< "$line"
      printf -v "${check}_worst" '%s' "$worst"
      printf -v "${check}_tns" '%s' "$tns"
      if awk -v slack="$worst" 'BEGIN {exit !(slack < 0)}'; then
        problems+=("negative $check slack")
      fi
    done
    grep -q "^$tag: $mode $corner: done$" "$log" || problems+=("session did not finish")
    if [ ${#problems[@]} -eq 0 ]; then
      result=pass
      passed=$((passed + 1))
    else
      result="FAIL: $(IFS=,; echo "${problems[*]}" | sed 's/,/, /g')"
      failed=$((failed + 1))
      grep -i '^error\|did not read\|unlinked \|unannotated drivers in' "$log" | head -5 || true
    fi
    printf '%-6s %-8s %10s %10s %10s %10s  %s\n' "$mode" "$corner" "$setup_worst" "$setup_tns" \
      "$hold_worst" "$hold_tns" "$result" >> "$summary"
  done
done
cat "$summary"
echo "$tag: timed in $((finished - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
