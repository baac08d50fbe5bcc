#!/usr/bin/env bash
# Unit tests of the sequence buffer, release and configuration units
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/back
mkdir -p "$out"

rtl_release=(
  "$root/rtl/bsu_seq_buffer.sv" "$root/rtl/bsu_release.sv" "$root/rtl/bsu_clock_gate.sv"
  "$root/rtl/bsu_reset_sync.sv" "$root/rtl/bsu_sram_2048x39.sv" "$root/tb/macros/fakeram7_2048x39.sv"
)
rtl_config=(
  "$root/rtl/bsu_cfg_port.sv" "$root/rtl/bsu_regs.sv" "$root/rtl/bsu_clock_gate.sv"
  "$root/rtl/bsu_sync.sv" "$root/rtl/bsu_reset_sync.sv"
)
icg=$root/tests/unit/ICGx1_ASAP7_75t_R.sv
seeds=${SEEDS:-"1 2 3"}
failed=0

build() {
  local top=$1
  shift
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$out/obj_$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "FAIL  $top does not build with Verilator, see $out/$top.build.log"
    exit 1
  fi
  if ! iverilog -g2012 -gsupported-assertions -s "$top" -o "$out/$top.vvp" "$@" > "$out/$top.iverilog.log" 2>&1; then
    echo "FAIL  $top does not build with Icarus, see $out/$top.iverilog.log"
    exit 1
  fi
}

run() {
  local log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -q "^TEST PASS" "$log" && ! grep -q "ERROR\|TEST FAIL\|Assertion failed" "$log"; then
    echo "pass  $(basename "$log" .log)"
  else
    echo "FAIL  $(basename "$log" .log)"
    grep -m 5 "ERROR\|FAIL\|Assertion" "$log" || tail -n 5 "$log"
    failed=1
  fi
}

build tb_release "$root/tests/unit/back/tb_release.sv" "$icg" "${rtl_release[@]}"
build tb_config "$root/tests/unit/back/tb_config.sv" "$icg" "${rtl_config[@]}"

for seed in $seeds; do
  run "$out/tb_release.verilator.seed$seed.log" "$out/obj_tb_release/tb_release" "+seed=$seed"
  run "$out/tb_config.verilator.seed$seed.log" "$out/obj_tb_config/tb_config" "+seed=$seed"
done

# Four-state runs, where an unknown control output is an error
run "$out/tb_release.icarus.log" vvp -n "$out/tb_release.vvp" "+seed=11"
run "$out/tb_config.icarus.log" vvp -n "$out/tb_config.vvp" "+seed=11"

exit $failed
