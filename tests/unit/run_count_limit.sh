#!/usr/bin/env bash
# Lane count-limit test

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Take another lane RTL folder or build folder when given
lane_rtl=${LANE_RTL_DIR:-rtl/lane}
build=${BUILD_DIR:-build/unit/count_limit}
mkdir -p "$build"

# Build
echo "count limit: building into $build"
start=$(date +%s)
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module count_limit_tb -Mdir "$build/obj" -o count_limit_tb \
  rtl/sma_pkg.sv rtl/common/*.sv "$lane_rtl"/*.sv tb/models/*.sv \
  tests/unit/ICGx2_ASAP7_75t_R.sv tests/unit/AO22x2_ASAP7_75t_R.sv \
  tests/unit/INVx2_ASAP7_75t_R.sv tests/unit/count_limit_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
built=$(date +%s)
echo "count limit: built in $((built - start)) s"

# Run, keeping the log
echo "count limit: running"
status=0
"$build/obj/count_limit_tb" +verilator+quiet "$@" 2>&1 | tee "$build/run.log" || status=$?
finished=$(date +%s)
echo "count limit: ran in $((finished - built)) s, $((finished - start)) s in all"

# Fail on a missing summary as well as on the run status
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ -z "$summary" ]; then
  echo "count limit: no summary line, the run did not finish"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") exit "$status" ;;
  *) exit $((status == 0 ? 1 : status)) ;;
esac
