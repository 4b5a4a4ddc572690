# Flat netlist models

# Stop when an input file is missing
require_file() {
  if [ ! -f "$1" ]; then
    echo "$tag: $2 $1 is missing"
    exit 1
  fi
}

# Build cell models from the kit's Liberty
# Every flavour reads the same functions, so the typical views serve.
build_cell_models() {
  local work=$1
  shift
  local lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  local read_commands="" flavour group date file master
  for flavour in LVT RVT SLVT; do
    for group_date in AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120; do
      group=${group_date%:*}
      date=${group_date#*:}
      file=$lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_$date.lib.gz
      require_file "$file" Liberty
      read_commands+="read_liberty -ignore_miss_func $file; "
    done
    file=$lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
    require_file "$file" Liberty
    read_commands+="read_liberty -ignore_miss_func $file; "
  done
  yosys -q -p "${read_commands} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 ||
    { tail -20 "$work/cells.log"; exit 1; }
  echo "$tag: $(grep -c '^module' "$work/cells.v") cell models from Liberty"

  # Write models of what Liberty leaves out
  # read_liberty skips the clock gate's latch, and cells without logic need an empty module.
  # CLOCK_GATE_BODY, when set, is added to every clock gate model.
  local extra=$work/extra_cells.v
  : > "$extra"
  local masters
  masters=$(awk '/^ [A-Za-z][A-Za-z0-9_]* [^ ]/ && $1 !~ /^(input|output|inout|wire|assign|module)$/ {print $1}' \
    "$@" | sort -u)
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
${CLOCK_GATE_BODY:-}
endmodule
EOF
        ;;
      TAPCELL* | FILLER* | DECAP*)
        printf 'module %s();\nendmodule\n' "$master" >> "$extra"
        ;;
      *)
        echo "$tag: no model for $master"
        exit 1
        ;;
    esac
  done
  echo "$tag: $(grep -c '^module' "$extra") extra models"
}
