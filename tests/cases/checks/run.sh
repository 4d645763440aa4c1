#!/usr/bin/env bash
# Runs every project check on its stand-in inputs: each must pass on the good one and fail on the bad one
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/checks
flat=$cases/flat
out=${CHECK_OUT:-build/checks}/cases
mkdir -p "$out"
export GTPU_ROOT=$PWD
passed=0
failed=0

# expect NAME STATUS COMMAND...: STATUS 0 for a pass, 1 for a fail
expect() {
  local name=$1 wanted=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  [[ $status -ne 0 ]] && status=1
  if [[ $status -eq $wanted ]]; then
    echo "ok   $name: $(grep -E '^(PASS|FAIL)' "$out/$name.log" | tail -1)"
    passed=$((passed + 1))
  else
    echo "BAD  $name: exit $status, expected $wanted (log $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# xprop on RTL and on a netlist synthesized from it
common="rtl/common/gtpu_clock_gate.sv rtl/common/gtpu_reset_sync.sv rtl/common/gtpu_sync.sv rtl/common/gtpu_sram_256x64.sv"
expect xprop_clean 0 checks/xprop.sh -o $out/xprop_clean $common tb/models/fakeram_256x64.v \
  $cases/xprop_core.sv $cases/xprop_clean.sv
expect xprop_unreset 1 checks/xprop.sh -o $out/xprop_unreset $common tb/models/fakeram_256x64.v \
  $cases/xprop_core.sv $cases/xprop_unreset.sv
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
for variant in clean unreset; do
  mkdir -p $out/xprop_gates_$variant
  yosys -q -l $out/xprop_gates_$variant/synth.log -p "
    read_liberty -lib $libraries/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_liberty -lib $libraries/fakeram_256x64.lib
    read_verilog -sv $common $cases/xprop_core.sv $cases/xprop_$variant.sv
    synth -top gtpu_top -flatten
    dfflibmap -liberty $libraries/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
    abc -liberty $libraries/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz -liberty $libraries/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    opt_clean
    hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
    write_verilog -noattr $out/xprop_gates_$variant/gtpu_top.v" || echo "BAD  yosys could not map xprop_$variant"
done
expect xprop_gates_clean 0 checks/xprop.sh -g -o $out/xprop_gates_clean $out/xprop_gates_clean/gtpu_top.v tb/models/fakeram_256x64.v
expect xprop_gates_unreset 1 checks/xprop.sh -g -o $out/xprop_gates_unreset $out/xprop_gates_unreset/gtpu_top.v tb/models/fakeram_256x64.v

# clock gating and SLVT share
expect gating_lane 0 python3 checks/gating.py --workdir $out $flat/gtpu_lane.v
expect gating_top 1 python3 checks/gating.py --workdir $out $flat/gtpu_top.v
expect slvt_lane 0 python3 checks/slvt.py --workdir $out $flat/gtpu_lane.v
expect slvt_heavy 1 python3 checks/slvt.py --workdir $out $cases/slvt_heavy.v

# utilization and channels
for gap in 12 14; do
  CASE_GAP=$gap CASE_ODB=$out/partitions_$gap.odb openroad -no_init -no_splash -threads 1 -exit $cases/partitions.tcl \
    > $out/partitions_$gap.build.log 2>&1 || echo "BAD  could not place the partitions with a $gap um gap"
done
partitions="CHECK_PARTITIONS=fakeram_256x64 fakeregfile_128x64"
expect channels_12 0 env "$partitions" CHECK_LANE_MASTER=fakeram_256x64 CHECK_CHANNEL_MAX=12 \
  CHECK_ODB=$out/partitions_12.odb checks/utilization.sh
expect channels_14 1 env "$partitions" CHECK_LANE_MASTER=fakeram_256x64 CHECK_CHANNEL_MAX=12 \
  CHECK_ODB=$out/partitions_14.odb checks/utilization.sh
expect utilization_sparse 1 env CHECK_TARGET=54 CHECK_TOLERANCE=2 CHECK_ODB=$out/partitions_12.odb checks/utilization.sh

# flat timing
netlists="$flat/gtpu_top.v $flat/gtpu_parser.v $flat/gtpu_lane.v"
expect flat_balanced 0 checks/flat_timing.sh -o $out/flat_balanced -n "$netlists" \
  -p "$flat/gtpu_top.spef $flat/gtpu_parser.spef $flat/gtpu_lane.spef" -c $flat/gtpu_top_
expect flat_slow_leaf 1 checks/flat_timing.sh -o $out/flat_slow_leaf -n "$netlists" \
  -p "$flat/gtpu_top.spef $flat/gtpu_parser.spef $flat/gtpu_lane_slow_leaf.spef" -c $flat/gtpu_top_
# 400 fF and 2 kOhm on the parser's clock net: the parser's clock pin arrives late
expect flat_slow_pin 1 checks/flat_timing.sh -o $out/flat_slow_pin -m func -n "$netlists" \
  -p "$flat/gtpu_top_slow_pin.spef $flat/gtpu_parser.spef $flat/gtpu_lane.spef" -c $flat/gtpu_top_
# 12 kOhm and 600 fF on scan_en at the top: func and shift never time it, capture sees it late
slow_scan="$flat/gtpu_top_slow_scan.spef $flat/gtpu_parser.spef $flat/gtpu_lane.spef"
expect flat_slow_scan_held 0 checks/flat_timing.sh -o $out/flat_slow_scan_held -m "func shift" -n "$netlists" \
  -p "$slow_scan" -c $flat/gtpu_top_
expect flat_slow_scan 1 checks/flat_timing.sh -o $out/flat_slow_scan -m capture -n "$netlists" \
  -p "$slow_scan" -c $flat/gtpu_top_
# capture timed with the shift constraints, which give scan_en no budget
expect flat_capture_unbudgeted 1 checks/flat_timing.sh -o $out/flat_capture_unbudgeted -m capture -n "$netlists" \
  -p "$flat/gtpu_top.spef $flat/gtpu_parser.spef $flat/gtpu_lane.spef" -c $flat/gtpu_top_ -k $flat/gtpu_top_shift.sdc

# idle power from three runs of the stand-in netlists
source checks/kit_models.sh
mkdir -p $out/power
models=$(kit_models $out/power/cells gates)
# shellcheck disable=SC2086
iverilog -g2012 -s power_tb -o $out/power/power.vvp $flat/power_tb.sv $netlists $models > $out/power/build.log 2>&1 ||
  echo "BAD  could not build the power bench"
for activity in workload idle open; do
  vvp -n $out/power/power.vvp +activity=$activity +file=$out/power/$activity.vcd > $out/power/$activity.log 2>&1
done
vvp -n $out/power/power.vvp +activity=workload +depth=1 +file=$out/power/shallow.vcd > $out/power/shallow.log 2>&1
spefs="$flat/gtpu_top.spef $flat/gtpu_parser.spef $flat/gtpu_lane.spef"
expect power_idle 0 checks/idle_power.sh -o $out/power_idle -n "$netlists" -p "$spefs" -c $flat/gtpu_top_func.sdc \
  -w $out/power/workload.vcd -i $out/power/idle.vcd -s power_tb/dut
expect power_open 1 checks/idle_power.sh -o $out/power_open -n "$netlists" -p "$spefs" -c $flat/gtpu_top_func.sdc \
  -w $out/power/workload.vcd -i $out/power/open.vcd -s power_tb/dut
expect power_shallow 1 checks/idle_power.sh -o $out/power_shallow -n "$netlists" -p "$spefs" -c $flat/gtpu_top_func.sdc \
  -w $out/power/shallow.vcd -i $out/power/idle.vcd -s power_tb/dut

# scan shift
expect scan_stitched 0 checks/scan_shift.sh -o $out/scan_stitched $cases/scan_core.sv $cases/scan_stitched.sv
expect scan_broken 1 checks/scan_shift.sh -o $out/scan_broken $cases/scan_core.sv $cases/scan_broken.sv
expect scan_lane_stitched 0 checks/scan_shift.sh -o $out/scan_lane_stitched -l scan_lane_stitched -c 2 $cases/scan_lane.sv
expect scan_lane_broken 1 checks/scan_shift.sh -o $out/scan_lane_broken -l scan_lane_broken -c 2 $cases/scan_lane.sv

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
