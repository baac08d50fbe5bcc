#!/bin/bash
# Unit tests of the intake, literal histogram and code counts, on Icarus
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/front/sim
mkdir -p "$out"
cd "$root"

rtl="rtl/bsu_intake.sv rtl/bsu_lit_hist.sv rtl/bsu_lit_lane.sv rtl/bsu_code_count.sv rtl/bsu_regfile_64x64.sv rtl/bsu_clock_gate.sv"
models="tests/unit/ICGx1_ASAP7_75t_R.sv tb/macros/fakeregfile_64x64.sv"
failed=0

build() {
  iverilog -g2012 -gsupported-assertions -o "$out/$1.vvp" -s "$1" "tests/unit/front/$1.sv" $models $rtl 2> "$out/$1.build.log"
  if [ $? -ne 0 ]; then
    echo "BUILD FAIL $1"
    cat "$out/$1.build.log"
    failed=1
  fi
}

run() {
  name=$1
  shift
  log="$out/$name${1:+_${1#+test=}}.log"
  timeout 600 vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
  if grep -q "^TEST PASS" "$log" && ! grep -q "TEST FAIL\|MISMATCH" "$log"; then
    echo "pass $name $*"
  else
    echo "FAIL $name $* (see $log)"
    tail -5 "$log"
    failed=1
  fi
  grep "^FIGURE" "$log"
}

build tb_lit_hist
build tb_code_count
build tb_front

run tb_lit_hist
run tb_code_count
for test in codes tagging stall fullrate errors inject reset random; do
  run tb_front +test=$test
done

exit $failed
