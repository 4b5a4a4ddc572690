#!/usr/bin/env bash
# Port slack of a top timing view against the top's own timing at SS

set -euo pipefail
view=$1
view_min=$2
label=$3
handoff=$HANDOFF_DIR
work=$WORK_DIR

python3 scripts/handoff/socket.py --netlist "$handoff/netlist/sma_top.v" --module sma_top --output "$work/sma_top_socket.v"

# Time the socket that holds the top by the views, under the constraints of the top's own timing
echo "== port slack of $view and $view_min"
env SOURCE=view CORNER=slow HANDOFF_DIR="$handoff" WORK_DIR="$work" VIEW="$view" VIEW_MIN="$view_min" \
  SOCKET="$work/sma_top_socket.v" VIEW_SDC="$work/socket_slow.sdc" OUTPUT="$work/$label.tsv" \
  openroad -no_init -exit -threads "${THREADS:-1}" scripts/handoff/port_slack.tcl > "$work/$label.log" 2>&1 || {
  tail -20 "$work/$label.log"
  exit 1
}
grep -E '^worst slack' "$work/$label.log" | sed 's/^/view: /'
grep -E '^worst slack' "$work/layout_slow.log" | sed 's/^/layout: /'

python3 scripts/handoff/compare_port_slack.py --layout "$work/layout_slow.tsv" --view "$work/$label.tsv" \
  --sdc "$work/layout_slow.sdc" --limits signoff/sma_top.limits.toml --label "$label"
