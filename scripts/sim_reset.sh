#!/bin/bash
# Usage: scripts/sim_reset.sh [rtl] [netlist] [fault]    (all three when none is named)
cd "$(dirname "$0")/.."
source scripts/sim_common.sh

work=build/verify/reset
mkdir -p $work
bench=tests/oit_reset_tb.sv
rtl_files=($(json_files design.json))
slice_files=($(json_files designs/oit_slice.json))
items=("$@")
[ ${#items[@]} -eq 0 ] && items=(rtl netlist fault)

# run_rtl NAME DIRECTORY: the reset bench on the RTL found under DIRECTORY
run_rtl() {
  local name=$1
  local files=()
  for file in "${rtl_files[@]}"; do
    files+=("$2/$file")
  done
  mkdir -p $work/$name
  clock_forces /dev/null dut. > $work/$name/reset_clocks.svh
  simulate $work/$name.log -s oit_reset_tb -I $work/$name "${files[@]}" $SRAM_MODEL \
    "$KIT_VERILOG"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $bench
}

for item in "${items[@]}"; do
  case $item in
    rtl)
      if run_rtl rtl .; then
        verdict 0 reset_rtl "$(grep -m 1 "^reset checked" $work/rtl.log)"
      else
        verdict 1 reset_rtl "$(first_error $work/rtl.log), see $work/rtl.log"
      fi
      ;;

    netlist)
      # NETLIST overrides the latest netlist in the top's results.
      netlist=${NETLIST:-$(newest $TOP_RESULTS/6_final.v $TOP_RESULTS/5_route.v $TOP_RESULTS/4_cts.v \
        $TOP_RESULTS/3_place.v $TOP_RESULTS/1_2_yosys.v)}
      if [ ! -f "$netlist" ]; then
        verdict 1 reset_netlist "no top netlist in $TOP_RESULTS"
        continue
      fi
      if ! prepare_netlist "$netlist" $work/oit_top.v oit_top; then
        verdict 1 reset_netlist "Yosys could not read $netlist: $(yosys_error $work/oit_top.v)"
        continue
      fi

      # The top netlist holds the slices as black boxes, so they are simulated from their RTL at
      # the SLOTS value whose port widths match the netlist.
      mkdir -p $work/netlist
      clock_forces $work/oit_top.v dut. > $work/netlist/reset_clocks.svh
      result=1
      for slots in 5 4 3; do
        if simulate $work/netlist.log -s oit_reset_tb -I $work/netlist -DOIT_SLOTS=$slots "${slice_files[@]}" $SRAM_MODEL \
            "${KIT_MODELS[@]}" $work/oit_top.v $bench; then
          result=0
          break
        fi
        grep -q "^port widths" $work/netlist.log || break
      done
      if [ $result -eq 0 ]; then
        verdict 0 reset_netlist "$netlist with slice RTL at SLOTS = $slots: $(grep -m 1 "^reset checked" $work/netlist.log)"
      else
        verdict 1 reset_netlist "$netlist: $(first_error $work/netlist.log), see $work/netlist.log"
      fi
      ;;

    fault)
      # A copy of the RTL whose queues lose the reset of their output valid must fail.
      rm -rf $work/fault_rtl
      mkdir -p $work/fault_rtl
      cp -r rtl $work/fault_rtl/
      if ! patch -s -p0 -d $work/fault_rtl < tests/cases/reset_fifo_valid.patch > $work/fault_patch.log 2>&1; then
        verdict 1 reset_fault "tests/cases/reset_fifo_valid.patch no longer applies to rtl/, see $work/fault_patch.log"
        continue
      fi
      if run_rtl fault $work/fault_rtl; then
        verdict 1 reset_fault "the RTL without the queue valid reset passed"
      elif grep -q "^ERROR cull_valid unknown" $work/fault.log; then
        verdict 0 reset_fault "the RTL without the queue valid reset fails: $(first_error $work/fault.log)"
      else
        verdict 1 reset_fault "failed for another reason: $(first_error $work/fault.log), see $work/fault.log"
      fi
      ;;

    *)
      verdict 1 "$item" "unknown item, the items are rtl, netlist and fault"
      ;;
  esac
done

finish
