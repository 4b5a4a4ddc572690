#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:-lane}
lane_dir=${LANE_DIR:-build/sma_lane}
top_dir=${TOP_DIR:-build/sma_top}
case $level in
  lane) build=$lane_dir ;;
  top) build=$top_dir ;;
  *) echo "usage: $0 lane|top"; exit 2 ;;
esac
work=${WORK_DIR:-$build/scan_shift}
mkdir -p "$work"
start=$(date +%s)
lane_chains_per_lane=$(sed -n 's/.*localparam int LANE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/sma_pkg.sv)
lane_count=$(sed -n 's/.*localparam int LANE_COUNT = \([0-9]*\);.*/\1/p' rtl/sma_pkg.sv)

# Write a netlist from a stitched database, unless one is given
write_netlist() {
  local database=$1 netlist=$2 name=$3
  if [ ! -f "$database" ]; then
    echo "scan shift: $database is missing, run the scan stage first"
    exit 1
  fi
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$work/write_$name.tcl"
  openroad -no_init -exit -threads 1 "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1 ||
    { tail -20 "$work/write_$name.log"; exit 1; }
  echo "scan shift: wrote $netlist"
}

lane_netlist=${LANE_NETLIST:-}
if [ -z "$lane_netlist" ]; then
  lane_netlist=$work/sma_lane_scan.v
  write_netlist "$lane_dir/scan.odb" "$lane_netlist" lane
fi
netlists=("$lane_netlist")
if [ "$level" = top ]; then
  top_netlist=${TOP_NETLIST:-}
  if [ -z "$top_netlist" ]; then
    top_netlist=$work/sma_top_scan.v
    write_netlist "$top_dir/scan.odb" "$top_netlist" top
  fi
  netlists+=("$top_netlist")
fi

# List the chains as port bit, length and inversion
# Chain c of lane l is top chain l * LANE_SCAN_CHAINS + c.
chain_list() {
  awk -v offset="$1" '!/^#/ && $1 ~ /^[0-9]+$/ && $3 > 0 {print $1 + offset, $3, ($4 == "yes")}' "$2"
}
chains=$work/chains.txt
for report in "$lane_dir/reports/scan_chains.txt" "$build/reports/scan_chains.txt"; do
  if [ ! -f "$report" ]; then
    echo "scan shift: $report is missing"
    exit 1
  fi
done
if [ "$level" = lane ]; then
  chain_list 0 "$lane_dir/reports/scan_chains.txt" > "$chains"
  port_count=$lane_chains_per_lane
else
  : > "$chains"
  for ((lane = 0; lane < lane_count; lane++)); do
    chain_list $((lane * lane_chains_per_lane)) "$lane_dir/reports/scan_chains.txt" >> "$chains"
  done
  chain_list 0 "$top_dir/reports/scan_chains.txt" >> "$chains"
  port_count=$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;/\1/p' "$top_netlist")
  port_count=$((port_count + 1))
fi
echo "scan shift: $(wc -l < "$chains") chains on $port_count scan ports"

# Count the scan flops in the netlists against the flops in the chains
count_flops() {
  grep -cE '^ *SDFH[A-Za-z0-9_]+ ' "$1" || true
}
flops=$(count_flops "$lane_netlist")
if [ "$level" = top ]; then
  flops=$((flops * lane_count + $(count_flops "$top_netlist")))
fi
chained=$(awk '{sum += $2} END {print sum + 0}' "$chains")
count_passed=0
count_failed=0
if [ "$flops" -eq "$chained" ] && [ "$flops" -gt 0 ]; then
  echo "scan shift: $flops scan flops in the netlist, $chained in chains, pass"
  count_passed=1
else
  echo "scan shift: $flops scan flops in the netlist, $chained in chains, FAIL"
  count_failed=1
fi

# Build cell models from the kit's Liberty
# Every flavour reads the same functions, so the typical views serve.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
read_commands=""
for group in AO INVBUF OA SIMPLE; do
  for flavour in LVT RVT SLVT; do
    read_commands+="read_liberty -ignore_miss_func $(ls $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib.gz); "
  done
done
for flavour in LVT RVT SLVT; do
  read_commands+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib; "
done
yosys -q -p "${read_commands} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 ||
  { tail -20 "$work/cells.log"; exit 1; }
echo "scan shift: $(grep -c '^module' "$work/cells.v") cell models from Liberty"

# Write models of what Liberty leaves out
# read_liberty skips the clock gate's latch, and cells without logic need an empty module.
extra=$work/extra_cells.v
: > "$extra"
masters=$(awk '/^ [A-Za-z][A-Za-z0-9_]* [^ ]/ && $1 !~ /^(input|output|inout|wire|assign|module)$/ {print $1}' \
  "${netlists[@]}" | sort -u)
for master in $masters; do
  if grep -q "^module $master(" "$work/cells.v" || [[ $master =~ ^(fakeregfile_|sma_lane$) ]]; then
    continue
  fi
  case $master in
    ICG*)
      cat >> "$extra" <<EOF
module $master(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
      ;;
    TAPCELL* | FILLER* | DECAP*)
      printf 'module %s();\nendmodule\n' "$master" >> "$extra"
      ;;
    *)
      echo "scan shift: no model for $master"
      exit 1
      ;;
  esac
done
echo "scan shift: $(grep -c '^module' "$extra") extra models"

# Compile
defines=(-DSCAN_CHAINS="$port_count")
if [ "$level" = top ]; then
  defines+=(-DTOP_LEVEL)
fi
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" \
  scripts/scan_shift/scan_shift_tb.sv "${netlists[@]}" "$work/cells.v" "$extra" tb/models/fakeregfile_*.sv \
  > "$work/compile.log" 2>&1 || { tail -30 "$work/compile.log"; exit 1; }
built=$(date +%s)
echo "scan shift: compiled in $((built - start)) s"

# Shift
vvp -n "$work/scan_shift.vvp" +chains="$chains" 2>&1 | tee "$work/shift.log"
finished=$(date +%s)
echo "scan shift: simulated in $((finished - built)) s, $((finished - start)) s in all"

# Sum up, failing on a missing summary too
summary=$(sed -n 's/^chains: \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$work/shift.log" | tail -1)
if [ -z "$summary" ]; then
  echo "scan shift: the simulation printed no summary"
  echo "$count_passed passed, $((count_failed + 1)) failed"
  exit 1
fi
read -r chain_passed chain_failed <<< "$summary"
passed=$((chain_passed + count_passed))
failed=$((chain_failed + count_failed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$chain_passed" -gt 0 ]
