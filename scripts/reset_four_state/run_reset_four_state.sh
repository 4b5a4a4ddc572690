#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
tag="reset four-state"
source scripts/flat_mbist/flat_models.sh

lane_netlist=${LANE_NETLIST:-build/sma_lane/final.v}
top_netlist=${TOP_NETLIST:-build/sma_top/final.v}
out=${OUT_DIR:-build/reset_four_state}
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --unknown-data) plusargs+=(+unknown_data) ;;
    --hold-ring)
      if ! [[ ${2:-} =~ ^[0-9]+$ ]]; then
        echo "$tag: --hold-ring needs a number of ring_clk cycles"
        exit 2
      fi
      plusargs+=(+hold_ring="$2")
      shift
      ;;
    *) echo "usage: $0 [--unknown-data] [--hold-ring CYCLES]"; exit 2 ;;
  esac
  shift
done
start=$(date +%s)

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

# Take the reset lengths from the package
defines=(-DSCAN_CHAINS="$port_count")
for name in RESET_MIN_CLK RESET_MIN_RING RESET_RELEASE_CLK RESET_RELEASE_RING; do
  value=$(sed -n "s/.*localparam int $name = \([0-9]*\);.*/\1/p" rtl/sma_pkg.sv)
  if [ -z "$value" ]; then
    echo "$tag: no $name in rtl/sma_pkg.sv"
    exit 1
  fi
  defines+=(-D"$name"="$value")
done
echo "$tag: ${defines[*]#-D}"

# Build the models, with clock gates that report an unknown output
# Icarus takes a rise to X as a rising edge, so a flop behind a gate with an unknown enable
# would load its D input as if enabled. Every such gate after release therefore fails the run.
export CLOCK_GATE_BODY='  reg reported = 1'"'"'b0;
  always @(GCLK)
    if (GCLK === 1'"'"'bx && reset_four_state_tb.gate_check && !reported) begin
      reported = 1'"'"'b1;
      reset_four_state_tb.unknown_clock_gates = reset_four_state_tb.unknown_clock_gates + 1;
      if (reset_four_state_tb.unknown_clock_gates <= 10)
        $display("reset four-state: clock gate %m output unknown at %0.3f ns", $realtime);
    end'
build_cell_models "$out" "$lane_netlist" "$top_netlist"

# Compile
iverilog -g2012 -o "$out/reset_four_state.vvp" -s reset_four_state_tb "${defines[@]}" \
  scripts/reset_four_state/reset_four_state_tb.sv "$lane_netlist" "$top_netlist" "$out/cells.v" \
  "$out/extra_cells.v" tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv \
  > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; exit 1; }
built=$(date +%s)
echo "$tag: compiled in $((built - start)) s"

# Simulate
vvp -n "$out/reset_four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$out/reset.log" || true
finished=$(date +%s)
echo "$tag: simulated in $((finished - built)) s, $((finished - start)) s in all"

# Sum up, failing on a missing summary too
summary=$(sed -n 's/^reset four-state: summary \(pass\|FAIL\), \([0-9]*\) of \([0-9]*\) checks failed.*/\1 \2 \3/p' \
  "$out/reset.log" | tail -1)
if [ -z "$summary" ]; then
  echo "$tag: the simulation printed no summary"
  echo "0 passed, 1 failed"
  exit 1
fi
read -r verdict failed total <<< "$summary"
echo "$((total - failed)) passed, $failed failed"
[ "$verdict" = pass ] && [ "$failed" -eq 0 ]
