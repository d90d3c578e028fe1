# Shared by the simulation scripts, which source it from the project root.
set -u
export TMPDIR=/tmp
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog/stdcell
KIT_LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
KIT_MODELS=(
  "$KIT_VERILOG"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$KIT_VERILOG"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$KIT_VERILOG"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$KIT_VERILOG"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$KIT_VERILOG"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$KIT_VERILOG"/empty.v
)
SRAM_MODEL=tb/models/fakeram7_64x256.sv
SLICE_RESULTS=build/r11/build/oit_slice/results/asap7/oit_slice/base
TOP_RESULTS=build/oit_top/results/asap7/oit_top/base
SIM_TIMEOUT=${SIM_TIMEOUT:-120}

passed=0
failed=0

# verdict STATUS NAME TEXT: one line per item, STATUS 0 passes
verdict() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2: $3"
  else
    failed=$((failed + 1))
    echo "FAIL $2: $3"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ] && [ $passed -gt 0 ]
}

json_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# newest FILE...: the first of the given files that exists, checked in order
newest() {
  for file in "$@"; do
    if [ -f "$file" ]; then
      echo "$file"
      return 0
    fi
  done
  return 1
}

# NETLIST PREPARATION
# prepare_netlist SOURCE OUTPUT TOP: flattens the netlist with Yosys, which reads the cells as
# black boxes from the kit's Liberty, and renames every cell to its RVT twin. The kit ships
# behavioural models for RVT only, and the three flavours have the same function.
prepare_netlist() {
  local source=$1
  local output=$2
  local top=$3
  local libraries=""
  for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in RVT LVT SLVT; do
      for library in "$KIT_LIBERTY"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*; do
        libraries="$libraries read_liberty -lib $library;"
      done
    done
  done
  libraries="$libraries read_liberty -lib $KIT_LIBERTY/fakeram7_64x256.lib;"
  mkdir -p "$(dirname "$output")"
  yosys -q -l "$output.yosys.log" -p "$libraries read_verilog $source; hierarchy -top $top; setattr -mod -unset keep_hierarchy; flatten; write_verilog -noattr $output.flat" \
    > /dev/null 2>&1 || return 1
  sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' "$output.flat" > "$output"
  rm -f "$output.flat"
}

# sequential_cells NETLIST: "CELL INSTANCE" for every flop and latch of a prepared netlist
sequential_cells() {
  awk '$1 ~ /^(DFF|SDF|DHL|DLL|ICG)[A-Za-z0-9]*_ASAP7_75t_R$/ && $NF == "(" { print $1, $2 }' "$1"
}

# clock_forces NETLIST PREFIX: an initial block that forces every net at the clock pin of a
# flop or slice, other than the port, to the bench clock. A zero-delay simulation of a buffered
# clock tree would race the paths between flops.
clock_forces() {
  echo "initial begin"
  awk -v prefix="$2" '
    $NF == "(" { cell = $1 }
    (cell ~ /^(DFF|SDF|DHL|DLL|ICG)/ && $1 ~ /^\.CLK\(/) || (cell == "oit_slice" && $1 ~ /^\.clk\(/) {
      net = $0; sub(/^ *\.(CLK|clk)\(/, "", net); sub(/\),?$/, "", net); gsub(/^ +| +$/, "", net)
      if (substr(net, 1, 1) == "\\") net = net " "
      if (net != "clk" && !(net in seen)) { seen[net] = 1; print "  force " prefix net " = clk;" }
    }' "$1"
  echo "end"
}

# simulate LOG ARGUMENT...: compiles with Icarus and runs under a time-out. Returns 0 when the
# run says BENCH PASS and neither ERROR nor BENCH FAIL.
simulate() {
  local log=$1
  shift
  local binary=${log%.log}.vvp
  if ! iverilog -g2012 -o "$binary" "$@" > "${log%.log}.compile.log" 2>&1; then
    echo "compile failed, see ${log%.log}.compile.log" > "$log"
    return 1
  fi
  if grep -q "expects [0-9]* bit(s), given" "${log%.log}.compile.log"; then
    echo "port widths differ between the netlist and the RTL, see ${log%.log}.compile.log" > "$log"
    return 1
  fi
  timeout "$SIM_TIMEOUT" vvp -n "$binary" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "timed out after $SIM_TIMEOUT s" >> "$log"
    return 1
  fi
  [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q -E "^(ERROR|BENCH FAIL)" "$log"
}

# yosys_error OUTPUT: the error that stopped prepare_netlist
yosys_error() {
  grep -m 1 "ERROR" "$1.yosys.log" | sed 's/^[^ ]*: //' || echo "no error line in $1.yosys.log"
}

# first_error LOG: the first line that explains a failure
first_error() {
  grep -m 1 -E "^(ERROR|BENCH FAIL)|timed out|compile failed|port widths" "$1" || tail -n 1 "$1"
}
