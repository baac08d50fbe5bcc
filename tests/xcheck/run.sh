#!/bin/bash
# Four-state reset check of the synthesized netlist, on Icarus
#
# To see it fail, strip the core reset from every cell of the release unit
# and check the copy. The output queue count then never leaves X, and
# ec_valid follows it:
#   sed -E '/^  [A-Za-z0-9_]+ \\u_release\./,/^  \);/ s/\(core_rst\)/(1'"'"'b0)/' \
#     build/bsu/1_synth.v > build/checks/xcheck/release_no_reset.v
#   tests/xcheck/run.sh build/checks/xcheck/release_no_reset.v
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/bsu/1_synth.v}
cells=${CELL_MODELS:-build/checks/cells/asap7_cells.v}
out=build/checks/xcheck
mkdir -p "$out"

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$cells" ] || fail "no cell models at $cells"

# Build
# With specify blocks off, Icarus turns the delayed pins of the kit's timing
# checks into plain copies of the pins, which the cell primitives need.
start=$(date +%s)
iverilog -g2012 -gno-specify -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.sv tb/macros/*.sv "$cells" "$netlist" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "netlist did not compile (see $out/build.log)"; }

# Run
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep '^xcheck:' "$out/xcheck.log"
echo "xcheck: $netlist, $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exited with $status (see $out/xcheck.log)"
grep -q '^XCHECK FAIL' "$out/xcheck.log" && fail "see $out/xcheck.log"
grep -q '^XCHECK PASS' "$out/xcheck.log" || fail "no verdict in $out/xcheck.log"
echo "XCHECK PASS"
