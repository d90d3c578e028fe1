#!/bin/bash
# Usage: scripts/sim_isolation.sh [netlist] [fault]    (both when none is named)
cd "$(dirname "$0")/.."
source scripts/sim_common.sh

work=build/verify/isolation
mkdir -p $work
bench=tests/oit_isolation_tb.sv
slice_files=($(json_files designs/oit_slice.json))
items=("$@")
[ ${#items[@]} -eq 0 ] && items=(netlist fault)
# FAULT_GATE names the clamp that the fault item bypasses, by default bit 0 of slice 0.
export FAULT_GATE=${FAULT_GATE:-'g_clamp\[0\]\.u_clamp[./]g_bit\[0\]\.u_iso[./]u_and'}

slice_outputs=$(awk '$1 == "output" { name = $NF; sub(/,$/, "", name); print name }' rtl/oit_slice.sv | tr '\n' ' ')

# watch_list NETLIST INCLUDE: the flops of the top as one vector with their names, the clock
# forces, and the tasks that force and release the nets driven by the slice outputs
watch_list() {
  local cells
  cells=$(sequential_cells "$1")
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
    clock_forces "$1" dut.
    for action in force release; do
      echo "task automatic ${action}_slice_outputs();"
      awk -v outputs="$slice_outputs" -v action=$action '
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
        }' "$1"
      echo "endtask"
    done
  } > "$2"
}

# run_isolation NAME NETLIST: the bench on a prepared netlist, trying each SLOTS value of the
# slice RTL until the port widths match
run_isolation() {
  local name=$1
  mkdir -p $work/$name
  watch_list "$2" $work/$name/isolation_watch.svh
  for slots in 5 4 3; do
    if simulate $work/$name.log -s oit_isolation_tb -I $work/$name -DOIT_SLOTS=$slots "${slice_files[@]}" $SRAM_MODEL \
        "${KIT_MODELS[@]}" "$2" $bench; then
      used_slots=$slots
      return 0
    fi
    grep -q "^port widths" $work/$name.log || return 1
  done
  return 1
}

# NETLIST overrides the latest netlist in the top's results.
netlist=${NETLIST:-$(newest $TOP_RESULTS/6_final.v $TOP_RESULTS/5_route.v $TOP_RESULTS/4_cts.v \
  $TOP_RESULTS/3_place.v $TOP_RESULTS/1_2_yosys.v)}
prepared=0
if [ -f "$netlist" ] && prepare_netlist "$netlist" $work/oit_top.v oit_top; then
  prepared=1
fi

for item in "${items[@]}"; do
  if [ $prepared -eq 0 ]; then
    verdict 1 "isolation_$item" "no top netlist could be read (${netlist:-none in $TOP_RESULTS})"
    continue
  fi
  case $item in
    netlist)
      if run_isolation netlist $work/oit_top.v; then
        verdict 0 isolation_netlist "$netlist with slice RTL at SLOTS = $used_slots: $(grep -m 1 "^isolation checked" $work/netlist.log)"
      else
        verdict 1 isolation_netlist "$netlist: $(first_error $work/netlist.log), see $work/netlist.log"
      fi
      ;;

    fault)
      # The clamp becomes a buffer, so the slice output reaches the top's logic unclamped.
      awk '
        !done && $1 ~ /^AND2x/ && $NF == "(" && $2 ~ ENVIRON["FAULT_GATE"] { inside = 1; done = 1; gate = $2; sub(/AND2x[0-9]+/, "BUFx2") }
        inside && $1 ~ /^\.B\(/ { next }
        inside && $1 == ");" { inside = 0 }
        { print }
        END { if (!done) exit 1; print "// bypassed " gate > "/dev/stderr" }
      ' $work/oit_top.v > $work/oit_top_fault.v 2> $work/fault_gate.txt
      if [ $? -ne 0 ]; then
        verdict 1 isolation_fault "no clamp gate matches '$FAULT_GATE' in $work/oit_top.v"
        continue
      fi
      gate=$(sed 's|^// bypassed ||' $work/fault_gate.txt)
      if run_isolation fault $work/oit_top_fault.v; then
        verdict 1 isolation_fault "the netlist with clamp $gate bypassed passed"
      elif grep -q -E "^ERROR (flop|top output port) .* unknown" $work/fault.log; then
        verdict 0 isolation_fault "with clamp $gate bypassed the check fails: $(first_error $work/fault.log)"
      else
        verdict 1 isolation_fault "with clamp $gate bypassed: $(first_error $work/fault.log), see $work/fault.log"
      fi
      ;;

    *)
      verdict 1 "$item" "unknown item, the items are netlist and fault"
      ;;
  esac
done

finish
