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

# Start state of the crossing flops
# We force each flop's output with the value that power-up may leave in it: a
# write of 5 to CONTROL held by the port and already through the core's request
# synchronizer, with no acknowledge. The flops are found by their RTL names.
python3 - "$netlist" > "$out/start_state.svh" <<'EOF_PY' || fail "crossing flops not found in $netlist"
import re
import sys

values = [
    (r"u_cfg_port\.xreq", lambda bit: 1, "cfg"),
    (r"u_cfg_port\.xwrite", lambda bit: 1, "cfg"),
    (r"u_cfg_port\.xaddr\[(\d+)\]", lambda bit: (0x01 >> bit) & 1, "cfg"),
    (r"u_cfg_port\.xwdata\[(\d+)\]", lambda bit: (0x05 >> bit) & 1, "cfg"),
    (r"u_regs\.u_req_sync\.(?:stage1|stage2|q)", lambda bit: 1, "core"),
    (r"u_regs\.xack", lambda bit: 0, "core"),
    (r"u_regs\.ack_pending", lambda bit: 0, "core"),
]

text = open(sys.argv[1]).read()
cells = re.findall(r"^\s+(\S+) \\(\S+) +\((.*?)\);", text, re.M | re.S)
found = {"cfg": [], "core": []}
for cell_type, name, pins in cells:
    if "DFF" not in cell_type:
        continue
    flop = name.split("$")[0]
    for pattern, value, side in values:
        match = re.fullmatch(pattern, flop)
        if not match:
            continue
        bit = int(match.group(1)) if match.groups() else 0
        q = value(bit)
        pin = "QN" if re.search(r"\.QN\(", pins) else "Q"
        level = 1 - q if pin == "QN" else q
        found[side].append((f"dut.\\{name} .{pin}", level))

# xreq, xwrite, 6 address and 32 data bits; two synchronizer stages, xack and ack_pending
if len(found["cfg"]) != 40 or len(found["core"]) != 4:
    sys.exit(f"found {len(found['cfg'])} port flops and {len(found['core'])} core flops")
print("task automatic force_start_state();")
for side in ("cfg", "core"):
    for net, level in found[side]:
        print(f"  force {net} = 1'b{level};")
print("endtask")
for side in ("cfg", "core"):
    print(f"task automatic release_{side}_start_state();")
    for net, level in found[side]:
        print(f"  release {net};")
    print("endtask")
EOF_PY

# Build
# With specify blocks off, Icarus turns the delayed pins of the kit's timing
# checks into plain copies of the pins, which the cell primitives need.
start=$(date +%s)
iverilog -g2012 -gno-specify -I "$out" -o "$out/xcheck.vvp" -s xcheck_tb \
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
