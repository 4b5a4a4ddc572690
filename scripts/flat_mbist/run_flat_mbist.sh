#!/usr/bin/env bash
# Flat MBIST simulation

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
tag="flat mbist"
source scripts/flat_mbist/flat_models.sh

lane_netlist=${LANE_NETLIST:-build/sma_lane/final.v}
top_netlist=${TOP_NETLIST:-build/sma_top/final.v}
out=${OUT_DIR:-build/flat_mbist}
jobs=${JOBS:-4}
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(clean 0:tag 3:data1 6:data3)
fi
start=$(date +%s)

# Check the runs before anything is built
# A run is clean, or LANE:MACRO with MACRO one of tag and data0 to data3. LANE:MACRO=NAME
# plants the fault in the instance NAME and still expects it at LANE:MACRO.
names=()
plusargs=()
for run in "${runs[@]}"; do
  if [ "$run" = clean ]; then
    names+=(clean)
    plusargs+=("")
    continue
  fi
  if ! [[ $run =~ ^([0-7]):(tag|data[0-3])(=(.+))?$ ]]; then
    echo "usage: $0 [clean | LANE:tag | LANE:dataN | LANE:MACRO=INSTANCE] ..."
    exit 2
  fi
  lane=${BASH_REMATCH[1]}
  macro=${BASH_REMATCH[2]}
  instance=${BASH_REMATCH[4]}
  if [ "$macro" = tag ]; then
    index=0
    default_instance="gen_lane[$lane].u_lane.u_tag_store.gen_macro.u_macro"
  else
    store=${macro#data}
    index=$((store + 1))
    default_instance="gen_lane[$lane].u_lane.gen_data_store[$store].u_data_store.gen_macro.u_macro"
  fi
  names+=("lane${lane}_$macro")
  plusargs+=("+sram_fault=${instance:-$default_instance} +fault_lane=$lane +fault_macro=$index")
done

# Check the inputs
require_file "$lane_netlist" "lane netlist"
require_file "$top_netlist" "top netlist"
for model in tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv; do
  require_file "$model" "SRAM model"
done
mkdir -p "$out"
echo "$tag: lane $lane_netlist, top $top_netlist, output $out"
port_count=$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;/\1/p' "$top_netlist")
if [ -z "$port_count" ]; then
  echo "$tag: no scan_out port in $top_netlist"
  exit 1
fi
port_count=$((port_count + 1))

build_cell_models "$out" "$lane_netlist" "$top_netlist"

# Compile
iverilog -g2012 -o "$out/flat_mbist.vvp" -s flat_mbist_tb -DSCAN_CHAINS="$port_count" \
  scripts/flat_mbist/flat_mbist_tb.sv "$lane_netlist" "$top_netlist" "$out/cells.v" \
  "$out/extra_cells.v" tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv \
  > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; exit 1; }
built=$(date +%s)
echo "$tag: compiled in $((built - start)) s"

# Simulate the runs side by side, each on one core
simulate() {
  local name=$1 arguments=$2 began
  began=$(date +%s)
  # shellcheck disable=SC2086
  vvp -n "$out/flat_mbist.vvp" $arguments > "$out/$name.log" 2>&1 || true
  echo "$tag: $name finished in $(($(date +%s) - began)) s: $(grep -m1 'summary' "$out/$name.log" || echo 'no summary')"
}
for ((run = 0; run < ${#names[@]}; run++)); do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  echo "$tag: started ${names[run]} ${plusargs[run]}"
  simulate "${names[run]}" "${plusargs[run]}" &
done
wait
finished=$(date +%s)

# Sum up, failing on a missing summary or a fault that was not placed exactly once
passed=0
failed=0
for ((run = 0; run < ${#names[@]}; run++)); do
  log=$out/${names[run]}.log
  verdict=$(sed -n 's/^mbist: summary \(pass\|FAIL\).*/\1/p' "$log" | tail -1)
  cycles=$(sed -n 's/^mbist: summary [a-zA-Z]*, \([0-9]*\) cycles.*/\1/p' "$log" | tail -1)
  placed=$(grep -c 'stuck at 0 in' "$log" || true)
  wanted=1
  if [ "${names[run]}" = clean ]; then
    wanted=0
  fi
  note=""
  if [ -z "$verdict" ]; then
    verdict=FAIL
    note=", the simulation printed no summary"
  elif [ "$placed" -ne "$wanted" ]; then
    verdict=FAIL
    note=", fault placed in $placed macros"
  fi
  grep 'FAIL' "$log" | head -5 || true
  echo "$tag: ${names[run]}: $verdict, ${cycles:-no} cycles$note"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$tag: simulated in $((finished - built)) s, $((finished - start)) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
