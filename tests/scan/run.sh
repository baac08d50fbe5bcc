#!/bin/bash
# Scan shift simulation of the stitched, placed netlist, on Icarus
#
# A netlist (.v) may be given in place of the database. To see the check
# fail, reconnect the SI pin of chain 3 position 100 to the net on the SI pin
# of position 99, so that one flop drops out of the chain, and check that copy.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

odb=${1:-build/bsu/3_place.odb}
chain_file=${2:-build/bsu/scan_chains.txt}
cells=${CELL_MODELS:-build/checks/cells/asap7_cells.v}
out=build/checks/scan
mkdir -p "$out"
netlist=$out/bsu_scan.v

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

[ -s "$odb" ] || fail "no database at $odb"
[ -s "$chain_file" ] || fail "no chain list at $chain_file"
[ -s "$cells" ] || fail "no cell models at $cells"
start=$(date +%s)

# Netlist
if [[ $odb == *.v ]]; then
  netlist=$odb
else
  SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -exit tests/scan/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
    || { tail -5 "$out/write_netlist.log"; fail "could not write the netlist of $odb"; }
fi

# Chain list against the netlist
# Positions must run from 0 without a gap, and the list must hold every
# scan flop of the netlist exactly once.
awk -v netlist="$netlist" '
  BEGIN {
    while ((getline line < netlist) > 0) {
      if (line ~ /^ *SDFH/) {
        split(line, field, " ")
        name = field[2]
        sub(/^\\/, "", name)
        flop[name] = 1
        flops++
      }
    }
  }
  /^#/ { next }
  {
    chain = $1
    name = $3
    gsub(/\\/, "", name)
    if ($2 != length_of[chain] + 0) {
      printf "scan: chain %s position %s out of order\n", chain, $2
      bad++
    }
    length_of[chain]++
    if (!(name in flop)) {
      printf "scan: chain %s position %s, %s is no scan flop of the netlist\n", chain, $2, name
      bad++
    } else if (seen[name]++) {
      printf "scan: %s is listed twice\n", name
      bad++
    }
    listed++
  }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in length_of)) {
        printf "scan: chain %d is missing\n", chain
        bad++
      }
      printf "+chain%d=%d\n", chain, length_of[chain] + 0
    }
    if (listed != flops) {
      printf "scan: %d scan flops in the netlist, %d in the chain list\n", flops, listed
      bad++
    }
    exit bad > 0
  }' "$chain_file" > "$out/chains.args" || { grep -v '^+' "$out/chains.args" | head -20; fail "chain list does not match the netlist"; }

# Build
iverilog -g2012 -gno-specify -o "$out/scan.vvp" -s scan_tb \
  tests/scan/scan_tb.sv tb/macros/*.sv "$cells" "$netlist" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "netlist did not compile (see $out/build.log)"; }

# Run
timeout 600 vvp -n "$out/scan.vvp" $(cat "$out/chains.args") > "$out/scan.log" 2>&1
status=$?
grep '^scan:' "$out/scan.log"
echo "scan: $odb, $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exited with $status (see $out/scan.log)"
grep -q '^SCAN FAIL' "$out/scan.log" && fail "see $out/scan.log"
grep -q '^SCAN PASS' "$out/scan.log" || fail "no verdict in $out/scan.log"
echo "SCAN PASS"
