#!/bin/bash
# Usage: scripts/sim_scan.sh [slice] [fault] [top] [clamp_fault]    (slice and fault when none is named)
cd "$(dirname "$0")/.."
source scripts/sim_common.sh

work=${SCAN_WORK:-build/verify/scan}
mkdir -p $work
bench=tests/oit_scan_tb.sv
items=("$@")
[ ${#items[@]} -eq 0 ] && items=(slice fault)
wait_seconds=${WAIT_SECONDS:-0}

# find_netlist RESULTS: the latest netlist of a level, or else its latest database, polled for
# up to WAIT_SECONDS. NETLIST and CHAINS override the netlist and chain file of a level.
find_netlist() {
  local results=$1
  local waited=0
  while true; do
    newest $results/6_final.v $results/5_route.v $results/4_cts.v $results/3_place.v \
      $results/6_final.odb $results/5_3_fillcell.odb $results/5_2_route.odb $results/5_1_grt.odb \
      $results/4_1_cts.odb $results/3_place.odb $results/3_5_place_dp.odb $results/3_4_place_resized.odb \
      $results/3_3_place_gp.odb $results/3_2_place_iop.odb $results/3_1_place_gp_skip_io.odb && return 0
    [ $waited -ge $wait_seconds ] && return 1
    sleep 30
    waited=$((waited + 30))
  done
}

# verilog_of SOURCE NAME: the netlist itself, or one written from a database into the work
# folder. The database is only read.
verilog_of() {
  if [[ $1 != *.odb ]]; then
    echo "$1"
    return 0
  fi
  openroad -exit -no_init -threads 1 <(printf 'read_db %s\nwrite_verilog %s\n' "$1" "$work/$2_odb.v") \
    > "$work/$2_odb.log" 2>&1 || return 1
  echo "$work/$2_odb.v"
}

# chain_list INCLUDE PREPARED_NETLIST [CHAIN_FILE PREFIX PORT_BASE]...: the include of the
# bench from chain files in the flow's format (chain, place, instance name as in the database)
chain_list() {
  local include=$1
  local netlist=$2
  shift 2
  local parts=()
  while [ $# -gt 0 ]; do
    awk -v prefix="$2" -v base="$3" '
      NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0 > "/dev/stderr"; exit 1 }
      $1 != chain { chain = $1; expected = 0 }
      $2 != expected { print "place " $2 " of chain " $1 " out of order at line " NR > "/dev/stderr"; exit 1 }
      { expected++; name = $3; gsub(/\\/, "", name); print $1 + base, prefix, name }
    ' "$1" > $work/chains.part.${#parts[@]} || return 1
    parts+=($work/chains.part.${#parts[@]})
    shift 3
  done
  cat "${parts[@]}" | awk '
    { port[NR] = $1; path[NR] = $2 "\\" $3 " "; name[NR] = $3
      if (!($1 in length_of)) { order[++chains] = $1; start[$1] = NR - 1 }
      length_of[$1]++ }
    END {
      longest = 0
      for (i = 1; i <= chains; i++) if (length_of[order[i]] > longest) longest = length_of[order[i]]
      print "localparam int CHAINS = " chains ";"
      print "localparam int LONGEST = " longest ";"
      print "localparam int FLOPS = " NR ";"
      print "int chain_port [CHAINS];"
      print "int chain_length [CHAINS];"
      print "int chain_start [CHAINS];"
      print "logic [FLOPS-1:0] chain_flops;"
      print "string chain_names [FLOPS];"
      for (i = 1; i <= NR; i++) printf "assign chain_flops[%d] = %s.QN;\n", i - 1, path[i]
      print "initial begin"
      for (i = 1; i <= chains; i++)
        printf "  chain_port[%d] = %d;\n  chain_length[%d] = %d;\n  chain_start[%d] = %d;\n", i - 1, order[i], i - 1, length_of[order[i]], i - 1, start[order[i]]
      for (i = 1; i <= NR; i++) printf "  chain_names[%d] = \"%s\";\n", i - 1, name[i]
      print "end"
    }' > "$include"
  rm -f "${parts[@]}"
  clock_forces "$netlist" dut. >> "$include"
}

# scan_flops NETLIST: the number of scan flops
scan_flops() {
  sequential_cells "$1" | grep -c "^SDF"
}

# run_scan NAME INCLUDE_DIR FILE...: the bench, with the include written in INCLUDE_DIR
run_scan() {
  local name=$1
  local directory=$2
  shift 2
  simulate $work/$name.log -s oit_scan_tb -I "$directory" "$@" $bench
}

for item in "${items[@]}"; do
  case $item in
    slice|fault)
      source_file=${NETLIST:-$(find_netlist $SLICE_RESULTS)}
      if [ -z "$source_file" ]; then
        verdict 1 scan_$item "no slice netlist or placed database in $SLICE_RESULTS"
        continue
      fi
      if ! netlist=$(verilog_of "$source_file" oit_slice); then
        verdict 1 scan_$item "OpenROAD could not write a netlist from $source_file, see $work/oit_slice_odb.log"
        continue
      fi
      chains=${CHAINS:-$SLICE_RESULTS/scan_chains.txt}
      if [ ! -f "$chains" ]; then
        verdict 1 scan_$item "no chain file $chains"
        continue
      fi
      if ! prepare_netlist "$netlist" $work/oit_slice.v oit_slice; then
        verdict 1 scan_$item "Yosys could not read $netlist: $(yosys_error $work/oit_slice.v)"
        continue
      fi
      mkdir -p $work/$item
      if ! chain_list $work/$item/scan_chains.svh $work/oit_slice.v "$chains" dut. 0 2> $work/$item.chains.log; then
        verdict 1 scan_$item "$chains: $(head -n 1 $work/$item.chains.log)"
        continue
      fi
      listed=$(grep -c . "$chains")
      found=$(scan_flops $work/oit_slice.v)
    ;;
  esac

  case $item in
    slice)
      verdict $([ "$listed" -eq "$found" ] && echo 0 || echo 1) scan_slice_membership \
        "$listed flops in $chains, $found scan flops in $source_file"
      if run_scan slice $work/slice rtl/oit_pkg.sv "${KIT_MODELS[@]}" $SRAM_MODEL $work/oit_slice.v; then
        verdict 0 scan_slice "$source_file with $chains: $(grep -m 1 "^scan checked" $work/slice.log)"
      else
        verdict 1 scan_slice "$source_file: $(first_error $work/slice.log), see $work/slice.log"
      fi
      ;;

    fault)
      # Two neighbours of chain 0 swapped in a copy of the chain file
      awk '$1 == 0 && $2 == 10 { held = $3; next } $1 == 0 && $2 == 11 { print $1, 10, $3; print $1, 11, held; next } { print }' \
        "$chains" > $work/fault_order_chains.txt
      chain_list $work/fault/scan_chains.svh $work/oit_slice.v $work/fault_order_chains.txt dut. 0 2>> $work/fault.chains.log
      if run_scan fault_order $work/fault rtl/oit_pkg.sv "${KIT_MODELS[@]}" $SRAM_MODEL $work/oit_slice.v; then
        verdict 1 scan_fault_order "a chain file with places 10 and 11 of chain 0 swapped passed"
      elif grep -q "^ERROR chain 0 place 1[01] " $work/fault_order.log; then
        verdict 0 scan_fault_order "places 10 and 11 of chain 0 swapped: $(first_error $work/fault_order.log)"
      else
        verdict 1 scan_fault_order "failed for another reason: $(first_error $work/fault_order.log)"
      fi

      # The scan input of place 100 of chain 0 tied low in a copy of the netlist
      victim=$(awk '$1 == 0 && $2 == 100 { name = $3; gsub(/\\/, "", name); print "\\" name }' "$chains")
      VICTIM=$victim awk '
        $NF == "(" { inside = ($2 == ENVIRON["VICTIM"]) }
        inside && $1 ~ /^\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'\''b0)"); done = 1 }
        { print }
        END { if (!done) exit 1 }' $work/oit_slice.v > $work/oit_slice_fault.v
      if [ $? -ne 0 ]; then
        verdict 1 scan_fault_netlist "no scan input of $victim in $work/oit_slice.v"
        continue
      fi
      chain_list $work/fault/scan_chains.svh $work/oit_slice_fault.v "$chains" dut. 0 2>> $work/fault.chains.log
      if run_scan fault_netlist $work/fault rtl/oit_pkg.sv "${KIT_MODELS[@]}" $SRAM_MODEL $work/oit_slice_fault.v; then
        verdict 1 scan_fault_netlist "a netlist with the scan input of $victim tied low passed"
      elif grep -q "^ERROR scan_out\[0\]" $work/fault_netlist.log; then
        verdict 0 scan_fault_netlist "scan input of $victim tied low: $(first_error $work/fault_netlist.log)"
      else
        verdict 1 scan_fault_netlist "failed for another reason: $(first_error $work/fault_netlist.log)"
      fi
      ;;

    top|clamp_fault)
      name=scan_$item
      source_file=${NETLIST:-$(find_netlist $TOP_RESULTS)}
      chains=${CHAINS:-$TOP_RESULTS/scan_chains.txt}
      if [ -z "$source_file" ] || [ ! -f "$source_file" ] || [ ! -f "$chains" ]; then
        verdict 1 $name "no scan-inserted top netlist and chain file: ${source_file:-none in $TOP_RESULTS}, $chains"
        continue
      fi
      if [ $item = clamp_fault ] && [ -z "${SLICE_NETLIST:-}" ]; then
        verdict 1 $name "needs SLICE_NETLIST, since only the slice netlist's chains show a clamp left open"
        continue
      fi
      if ! netlist=$(verilog_of "$source_file" oit_top); then
        verdict 1 $name "OpenROAD could not write a netlist from $source_file, see $work/oit_top_odb.log"
        continue
      fi
      if ! prepare_netlist "$netlist" $work/oit_top.v oit_top; then
        verdict 1 $name "Yosys could not read $netlist: $(yosys_error $work/oit_top.v)"
        continue
      fi
      top_netlist=$work/oit_top.v

      # The clamp enables load the clamp request alone, as mutant 4 does, in a copy of the
      # netlist. An inverter on the request register's QN takes the place of their D nets.
      if [ $item = clamp_fault ]; then
        top_netlist=$work/oit_top_clamp_fault.v
        awk '
          $1 == "module" && !declared { print; print "  wire clamp_request_copy;"; declared = 1; next }
          $NF == "(" {
            enable = ($2 ~ /^\\u_power_ctrl\/(slice_)?clamp_enable(\[[0-9]+\])?\$/)
            request = ($2 ~ /^\\u_power_ctrl\/srt_clamp_q\$/)
          }
          enable && $1 ~ /^\.D\(/ { sub(/\.D\([^)]*\)/, ".D(clamp_request_copy)"); rewired++ }
          request && $1 ~ /^\.QN\(/ { inverted = $0; sub(/^ *\.QN\(/, "", inverted); sub(/\),?$/, "", inverted) }
          $1 == "endmodule" && inverted != "" {
            print "  INVx1_ASAP7_75t_R clamp_fault_inverter (.A(" inverted "), .Y(clamp_request_copy));"
          }
          { print }
          END { print rewired + 0 > "/dev/stderr"; if (rewired != 9 || inverted == "") exit 1 }
        ' $work/oit_top.v > $top_netlist 2> $work/clamp_fault.edit.log
        if [ $? -ne 0 ]; then
          verdict 1 $name "$(cat $work/clamp_fault.edit.log) of 9 clamp enable registers rewired in $work/oit_top.v"
          continue
        fi
      fi

      # The top's chain file numbers its chains 32 to 35, as their scan ports. The slice
      # RTL has no chains, so the slice chains are checked here only when SLICE_NETLIST (and
      # SLICE_CHAINS, by default the slice's chain file) is given. That run gets
      # SIM_TIMEOUT_TOP seconds.
      lists=("$chains" dut. 0)
      slices=($(json_files designs/oit_slice.json) $SRAM_MODEL)
      if [ -n "${SLICE_NETLIST:-}" ]; then
        slice_chains=${SLICE_CHAINS:-$SLICE_RESULTS/scan_chains.txt}
        if [ ! -f "$SLICE_NETLIST" ] || [ ! -f "$slice_chains" ]; then
          verdict 1 $name "no slice netlist and chain file: $SLICE_NETLIST, $slice_chains"
          continue
        fi
        if ! slice_netlist=$(verilog_of "$SLICE_NETLIST" oit_slice_in_top); then
          verdict 1 $name "OpenROAD could not write a netlist from $SLICE_NETLIST, see $work/oit_slice_in_top_odb.log"
          continue
        fi
        prepare_netlist "$slice_netlist" $work/oit_slice_in_top.v oit_slice || {
          verdict 1 $name "Yosys could not read $slice_netlist: $(yosys_error $work/oit_slice_in_top.v)"
          continue
        }
        slices=(rtl/oit_pkg.sv $work/oit_slice_in_top.v $SRAM_MODEL)
        SIM_TIMEOUT=${SIM_TIMEOUT_TOP:-2400}
        for slice in 0 1 2 3 4 5 6 7; do
          lists+=("$slice_chains" dut.u_slice_$slice. $((4 * slice)))
        done
      fi
      mkdir -p $work/$item
      if ! chain_list $work/$item/scan_chains.svh $top_netlist "${lists[@]}" 2> $work/$item.chains.log; then
        verdict 1 $name "$(head -n 1 $work/$item.chains.log)"
        continue
      fi
      if [ -n "${SLICE_NETLIST:-}" ]; then
        for slice in 0 1 2 3 4 5 6 7; do
          clock_forces $work/oit_slice_in_top.v dut.u_slice_$slice. >> $work/$item/scan_chains.svh
        done
      fi
      # Slice RTL is tried at each SLOTS value until its port widths match the top netlist.
      result=1
      for slots in 5 4 3; do
        if run_scan $item $work/$item -DOIT_TOP_LEVEL -DOIT_SLOTS=$slots "${KIT_MODELS[@]}" "${slices[@]}" $top_netlist; then
          result=0
          break
        fi
        grep -q "^port widths" $work/$item.log && [ -z "${SLICE_NETLIST:-}" ] || break
      done
      if [ $result -eq 0 ]; then
        verdict 0 $name "$source_file with $chains${SLICE_NETLIST:+ and the chains of $SLICE_NETLIST}: $(grep -m 1 "^scan checked" $work/$item.log)"
      else
        verdict 1 $name "$source_file: $(first_error $work/$item.log), see $work/$item.log"
      fi

      # CLAMPS IN RESET
      # The slice RTL drives scan_out at 0, so without the slice netlist the shift in reset
      # proves nothing about the clamps. That is reported and counted neither way.
      reset_line=$(grep -m 1 "^reset shift checked" $work/$item.log)
      if [ -z "${SLICE_NETLIST:-}" ]; then
        echo "NOT RUN ${name}_in_reset: the clamps in reset are seen only with SLICE_NETLIST, since the slice RTL drives scan_out at 0${reset_line:+ ($reset_line)}"
      elif [ -z "$reset_line" ]; then
        verdict 1 ${name}_in_reset "no result line of the shift in reset in $work/$item.log"
      elif grep -q "^ERROR clamped scan_out" $work/$item.log; then
        verdict 1 ${name}_in_reset "$(grep -m 1 "^ERROR clamped scan_out" $work/$item.log), $reset_line"
      elif [ $result -eq 0 ] && [[ $reset_line == *" 32 slice chains listed, 4 top chains"* ]]; then
        verdict 0 ${name}_in_reset "$reset_line"
      else
        verdict 1 ${name}_in_reset "$reset_line, see $work/$item.log"
      fi
      ;;

    *)
      verdict 1 "$item" "unknown item, the items are slice, fault, top and clamp_fault"
      ;;
  esac
done

finish
