#!/bin/sh
# Unit tests of the decision engine at 6 and 8 estimator lanes
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/decision"
mkdir -p "$build"

sources="$root/rtl/bsu_pkg.sv
$root/rtl/bsu_est_lane.sv
$root/rtl/bsu_estimator.sv
$root/rtl/bsu_merge_ctrl.sv
$root/rtl/bsu_seg_store.sv
$root/rtl/bsu_sram_256x64.sv
$root/rtl/bsu_clock_gate.sv
$root/tb/macros/fakeram_256x64.sv
$root/tests/unit/ICGx1_ASAP7_75t_R.sv
$root/tests/unit/decision/tb_decision.sv"

failures=0

passed() {
  grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|%Error" "$1"
}

for lanes in 6 8; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_decision -GLANES=$lanes \
    --Mdir "$build/obj_$lanes" -o tb_decision $sources > "$build/build_$lanes.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL build at $lanes lanes, see $build/build_$lanes.log"
    failures=$((failures + 1))
    continue
  fi

  for seed in 1 2 3; do
    log="$build/run_${lanes}_seed$seed.log"
    "$build/obj_$lanes/tb_decision" +seed=$seed > "$log" 2>&1
    if [ $? -eq 0 ] && passed "$log"; then
      echo "pass  $lanes lanes seed $seed: $(grep FIGURE "$log")"
    else
      echo "FAIL  $lanes lanes seed $seed, see $log"
      failures=$((failures + 1))
    fi
  done

  # Faults that the bench and the store assertion must catch
  for fault in margin drain; do
    log="$build/run_${lanes}_fault_$fault.log"
    "$build/obj_$lanes/tb_decision" +seed=1 +fault=$fault > "$log" 2>&1
    if [ $? -eq 0 ] && passed "$log"; then
      echo "FAIL  $lanes lanes fault $fault was not caught, see $log"
      failures=$((failures + 1))
    else
      echo "pass  $lanes lanes fault $fault caught: $(grep -m 1 -i "error" "$log")"
    fi
  done
done

# Copies of merge control with a broken schedule, which the assertions must
# catch: no pause at 6 lanes overruns the gearbox, and a write one slot early
# finds the write-back queue empty
for change in pause write; do
  mutated="$build/mutated_$change"
  mkdir -p "$mutated"
  case $change in
    pause) lanes=6; expression='s/assign pause_after = est_pair ? slot_phase == 2.d0 : slot_phase == 2.d2;/assign pause_after = 1'"'"'b0;/' ;;
    write) lanes=8; expression='s/WRITE_DELAY = 7.d5;/WRITE_DELAY = 7'"'"'d4;/' ;;
  esac
  sed "$expression" "$root/rtl/bsu_merge_ctrl.sv" > "$mutated/bsu_merge_ctrl.sv"
  if cmp -s "$root/rtl/bsu_merge_ctrl.sv" "$mutated/bsu_merge_ctrl.sv"; then
    echo "FAIL  mutation $change did not apply"
    failures=$((failures + 1))
    continue
  fi
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_decision -GLANES=$lanes --Mdir "$mutated/obj" -o tb_decision \
    $(echo "$sources" | sed "s#$root/rtl/bsu_merge_ctrl.sv#$mutated/bsu_merge_ctrl.sv#") \
    > "$mutated/build.log" 2>&1
  log="$mutated/run.log"
  "$mutated/obj/tb_decision" +seed=1 > "$log" 2>&1
  if [ $? -eq 0 ] && passed "$log"; then
    echo "FAIL  mutation $change was not caught, see $log"
    failures=$((failures + 1))
  else
    echo "pass  mutation $change caught: $(grep -m 1 "%Error\|ERROR" "$log")"
  fi
done

if [ $failures -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all decision unit tests passed"
