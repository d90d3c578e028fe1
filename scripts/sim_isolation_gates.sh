#!/bin/bash
# Usage: scripts/sim_isolation_gates.sh [netlist] [fault]    (both when none is named)
# Environment: TOP_NETLIST, SLICE_NETLIST (the levels' final netlists), WORK, FAULT_NETLIST
cd "$(dirname "$0")/.."
export SIM_TIMEOUT=${SIM_TIMEOUT:-600}
source scripts/sim_common.sh

work=${WORK:-build/release/isolation_gates}
top_netlist=${TOP_NETLIST:-$TOP_RESULTS/6_final.v}
slice_netlist=${SLICE_NETLIST:-$SLICE_RESULTS/6_final.v}
fault_netlist=${FAULT_NETLIST:-$work/oit_top_unclamped.v}
bench=tests/oit_isolation_gates_tb.sv
items=("$@")
[ ${#items[@]} -eq 0 ] && items=(netlist earliest fault)
mkdir -p $work

# SLICE OUTPUTS
# The output ports of the slice, from its own netlist
slice_outputs() {
  awk '$1 == "output" { name = $NF; sub(/;$/, "", name); print name }' "$1" | tr '\n' ' '
}

# escaped NAME: a netlist name ready for a hierarchical path
escaped() {
  awk -v name="$1" 'BEGIN { print (substr(name, 1, 1) == "\\" ? name " " : name) }'
}

# clock_nets NETLIST PREFIX: forces every net at a flop, SRAM or slice clock pin, other than the
# port, to the bench clock. A zero-delay simulation of a buffered clock tree would race the
# paths between flops.
clock_nets() {
  awk -v prefix="$2" '
    $NF == "(" { cell = $1 }
    (cell ~ /^(DFF|SDF|DHL|DLL|ICG)/ && $1 ~ /^\.CLK\(/) || ((cell == "oit_slice" || cell == "fakeram7_64x256") && $1 ~ /^\.clk\(/) {
      net = $0; sub(/^ *\.(CLK|clk)\(/, "", net); sub(/\),?$/, "", net); gsub(/^ +| +$/, "", net)
      if (substr(net, 1, 1) == "\\") net = net " "
      if (net != "clk" && !(net in seen)) { seen[net] = 1; print "  force " prefix net " = clk;" }
    }' "$1"
}

# watch_list TOP SLICE INCLUDE: the top's flops as one vector with their names, the clock forces
# of both levels, the tasks that force and release the nets driven by the slice outputs, and
# the task that loses the state of every slice
watch_list() {
  local top=$1 slice=$2 cells instances outputs
  cells=$(sequential_cells "$top")
  instances=$(awk '$1 == "oit_slice" && $NF == "(" { print $2 }' "$top")
  outputs=$(slice_outputs "$slice")
  {
    echo "localparam int FLOPS = $(echo "$cells" | grep -c .);"
    echo "logic [FLOPS-1:0] flops;"
    echo "string flop_names [FLOPS];"
    echo "$cells" | awk '{
      name = $2
      path = substr(name, 1, 1) == "\\" ? name " " : name
      printf "assign flops[%d] = dut.%s.%s;\n", NR - 1, path, ($1 ~ /^(DFFHQ|DFFLQ)x4/ ? "Q" : "QN")
    }'
    echo "initial begin"
    echo "$cells" | awk '{
      name = $2
      if (substr(name, 1, 1) == "\\") name = substr(name, 2)
      printf "  flop_names[%d] = \"%s\";\n", NR - 1, name
    }'
    echo "end"

    echo "initial begin"
    clock_nets "$top" dut.
    for instance in $instances; do
      clock_nets "$slice" "dut.$(escaped $instance)."
    done
    echo "end"

    for action in force release; do
      echo "task automatic ${action}_slice_outputs();"
      awk -v outputs="$outputs" -v action=$action '
        BEGIN { split(outputs, list, " "); for (i in list) wanted[list[i]] = 1 }
        $1 == "oit_slice" && $NF == "(" { inside = 1; next }
        inside && $1 == ");" { inside = 0 }
        inside && match($0, /^ *\.[A-Za-z_0-9]+\(/) {
          port = substr($0, RSTART, RLENGTH); sub(/^ *\./, "", port); sub(/\($/, "", port)
          if (!(port in wanted)) next
          expression = substr($0, RSTART + RLENGTH); sub(/\),?$/, "", expression); gsub(/[{}]/, "", expression)
          count = split(expression, bits, ",")
          for (i = 1; i <= count; i++) {
            bit = bits[i]; gsub(/^ +| +$/, "", bit)
            if (bit == "" || bit ~ /^[0-9]/) continue
            if (substr(bit, 1, 1) == "\\" && index(bit, " ") == 0) bit = bit " "
            print "  " action " dut." bit (action == "force" ? " = \x27x;" : ";")
          }
        }' "$top"
      echo "endtask"
    done

    echo "task automatic lose_slice_state();"
    for instance in $instances; do
      prefix="dut.$(escaped $instance)."
      sequential_cells "$slice" | awk -v prefix="$prefix" '{
        path = substr($2, 1, 1) == "\\" ? $2 " " : $2
        printf "  %s%s.notifier = %s%s.notifier !== 1\x27b1;\n", prefix, path, prefix, path
      }'
      awk -v prefix="$prefix" '$1 == "fakeram7_64x256" && $NF == "(" {
        path = substr($2, 1, 1) == "\\" ? $2 " " : $2
        printf "  for (int word = 0; word < 64; word++) %s%s.memory[word] = \x27x;\n", prefix, path
        printf "  %s%s.rd_out = \x27x;\n", prefix, path
      }' "$slice"
    done
    echo "endtask"
  } > "$3"
}

# run_isolation NAME TOP [ERRORS]: the bench on a prepared top netlist with the prepared slice
# netlist, ending at ERRORS errors, trying each SLOTS value of the package until the port
# widths match
run_isolation() {
  local name=$1
  mkdir -p $work/$name
  watch_list "$2" $work/oit_slice.v $work/$name/isolation_watch.svh
  for slots in 5 4 3; do
    if simulate $work/$name.log -s oit_isolation_gates_tb -Poit_isolation_gates_tb.STOP_ERRORS=${3:-20} \
        -Poit_isolation_gates_tb.CLAMP_DELAY=${4:-4} -I $work/$name \
        -DOIT_SLOTS=$slots rtl/oit_pkg.sv $SRAM_MODEL "${KIT_MODELS[@]}" $work/oit_slice.v "$2" $bench; then
      used_slots=$slots
      return 0
    fi
    grep -q "^port widths" $work/$name.log || return 1
  done
  return 1
}

# UNCLAMPED COPY
# unclamp: a copy of the top netlist in which the first AND gate fed by a slice output becomes
# a buffer of that output, so the slice drives the top unclamped. The netlist is read one
# statement at a time, so that both the flow's and Yosys's layouts of a port list are parsed.
unclamp() {
  awk -v outputs="$(slice_outputs "$slice_netlist")" '
    BEGIN { RS = ";"; split(outputs, list, " "); for (i in list) wanted[list[i]] = 1 }
    function pin(name, statement,   start, rest) {
      start = index(statement, "." name "(")
      if (start == 0) return ""
      rest = substr(statement, start + length(name) + 2)
      return substr(rest, 1, index(rest, ")") - 1)
    }
    function trim(text) { gsub(/^[ \t\n]+|[ \t\n]+$/, "", text); return text }
    FNR == 1 { pass++ }
    pass == 1 {
      if ($1 == "oit_slice")
        for (port in wanted) {
          expression = pin(port, $0); gsub(/[{}]/, "", expression)
          count = split(expression, bits, ",")
          for (i = 1; i <= count; i++) if (trim(bits[i]) != "") driven[trim(bits[i])] = 1
        }
      next
    }
    {
      statement = $0
      if (!done && $1 ~ /^AND2x[0-9]+_ASAP7_75t_/) {
        a = trim(pin("A", statement)); b = trim(pin("B", statement))
        slice_net = (a in driven) ? a : ((b in driven) ? b : "")
        if (slice_net != "") {
          statement = "\n  BUFx2_ASAP7_75t_R " $2 " (.A(" slice_net " ),\n    .Y(" trim(pin("Y", statement)) " ))"
          print "unclamped " $2 " (slice net " slice_net ")" > "/dev/stderr"
          done = 1
        }
      }
      if (held) printf "%s;", previous
      previous = statement; held = 1
    }
    END { if (held) printf "%s", previous; if (!done) exit 1 }
  ' "$top_netlist" "$top_netlist"
}

# NETLISTS
status=0
for file in "$top_netlist" "$slice_netlist"; do
  [ -f "$file" ] || { verdict 1 isolation_gates "$file is missing"; status=1; }
done
if [ $status -eq 0 ]; then
  prepare_netlist "$slice_netlist" $work/oit_slice.v oit_slice || { verdict 1 isolation_gates "$slice_netlist: $(yosys_error $work/oit_slice.v)"; status=1; }
  prepare_netlist "$top_netlist" $work/oit_top.v oit_top || { verdict 1 isolation_gates "$top_netlist: $(yosys_error $work/oit_top.v)"; status=1; }
fi
if [ $status -ne 0 ]; then
  finish
  exit 1
fi

for item in "${items[@]}"; do
  case $item in
    netlist)
      if run_isolation netlist $work/oit_top.v; then
        verdict 0 isolation_gates_netlist "$top_netlist with $slice_netlist at SLOTS = $used_slots: $(grep -m 1 "^isolation checked" $work/netlist.log)"
      else
        verdict 1 isolation_gates_netlist "$top_netlist with $slice_netlist: $(first_error $work/netlist.log), see $work/netlist.log"
      fi
      ;;

    earliest)
      if run_isolation earliest $work/oit_top.v 20 1; then
        verdict 0 isolation_gates_earliest "clamp cleared at the earliest edge allowed: $(grep -m 1 "^isolation checked" $work/earliest.log)"
      else
        verdict 1 isolation_gates_earliest "clamp cleared at the earliest edge allowed: $(first_error $work/earliest.log), see $work/earliest.log"
      fi
      ;;

    fault)
      if ! unclamp > "$fault_netlist" 2> $work/fault_gate.txt; then
        verdict 1 isolation_gates_fault "no AND gate fed by a slice output in $top_netlist"
        continue
      fi
      gate=$(sed 's/^unclamped //' $work/fault_gate.txt)
      if ! prepare_netlist "$fault_netlist" $work/oit_top_fault.v oit_top; then
        verdict 1 isolation_gates_fault "$fault_netlist: $(yosys_error $work/oit_top_fault.v)"
      elif run_isolation fault $work/oit_top_fault.v 1; then
        verdict 1 isolation_gates_fault "the netlist with $gate passed"
      elif grep -q -E "^ERROR (flop|top output port) .* unknown" $work/fault.log; then
        verdict 0 isolation_gates_fault "with $gate the check fails: $(first_error $work/fault.log)"
      else
        verdict 1 isolation_gates_fault "with $gate: $(first_error $work/fault.log), see $work/fault.log"
      fi
      ;;

    *)
      verdict 1 "$item" "unknown item, the items are netlist, earliest and fault"
      ;;
  esac
done

finish
