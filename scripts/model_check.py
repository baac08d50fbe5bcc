"""Model check: the timing models against the block's own timing.

Reads, from the folder given, what make model-check wrote for each corner
(SS and FF):
  block_own_CORNER.tsv      the block with its own constraints
  block_handoff_CORNER.tsv  the block with the hand-off SDC
  model_CORNER.tsv          the max and min models in a wrapper with the
                            hand-off SDC's port constraints and 5% derates
  clocks_CORNER.tsv         the block's clock insertion from each clock pin
and the models' clock tree paths from LIB_FOLDER/bsu_CORNER.lib and
bsu_CORNER_min.lib (LIB_FOLDER build/bsu unless given). Each table gives the worst slack at each data port,
setup and hold, for a rising and a falling port.

It fails where a model is more optimistic than the block by more than
1 ps: more slack at a port edge, no timed path where the block has one, or
a clock tree path range that does not cover the block's insertion. It also
fails where the hand-off SDC times a port edge other than the block's own
constraints do, by more than 0.05 ps.

Usage: model_check.py FOLDER [LIB_FOLDER]
"""

import csv
import os
import re
import sys

CORNERS = ("ss", "ff")
LIMIT = 1.0
HANDOFF_LIMIT = 0.05
COLUMNS = (("setup", "rise", 2), ("setup", "fall", 3), ("hold", "rise", 4), ("hold", "fall", 5))


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit("model check: FAIL, %s is missing" % path)
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if len(rows) < 2:
        raise SystemExit("model check: FAIL, %s holds no rows" % path)
    return {row[0]: row for row in rows[1:]}


def number(text):
    return None if text == "none" else float(text)


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def clock_tree_paths(lib_path, clock):
    """{(side, edge): value} of the clock pin's clock tree paths."""
    if not os.path.exists(lib_path):
        raise SystemExit("model check: FAIL, %s is missing" % lib_path)
    text = open(lib_path).read()
    start = text.find('pin("%s")' % clock)
    if start < 0:
        raise SystemExit("model check: FAIL, no pin %s in %s" % (clock, lib_path))
    end = text.find("pin(", start + 4)
    body = text[start:end if end > 0 else len(text)]
    found = {}
    for side in ("min", "max"):
        match = re.search(r"timing_type : %s_clock_tree_path;(.*?)\n      \}" % side, body, re.S)
        if not match:
            raise SystemExit("model check: FAIL, no %s_clock_tree_path on %s in %s" % (side, clock, lib_path))
        for edge in ("rise", "fall"):
            value = re.search(r'cell_%s\(scalar\) \{\s*values\("([-0-9.]+)"\)' % edge, match.group(1))
            if not value:
                raise SystemExit("model check: FAIL, no cell_%s in %s_clock_tree_path of %s" % (edge, side, clock))
            found[(side, edge)] = float(value.group(1))
    return found


def main():
    folder = sys.argv[1]
    lib_folder = sys.argv[2] if len(sys.argv) > 2 else "build/bsu"
    failures = []
    print("model check: model slack minus block slack, worst per port group (ps; above %.1f fails)" % LIMIT)
    print("%-6s %-14s %9s %9s" % ("corner", "ports", "setup", "hold"))
    for corner in CORNERS:
        own = read_table(os.path.join(folder, "block_own_%s.tsv" % corner))
        handoff = read_table(os.path.join(folder, "block_handoff_%s.tsv" % corner))
        model = read_table(os.path.join(folder, "model_%s.tsv" % corner))
        worst = {}
        handoff_worst = 0.0
        for port, row in own.items():
            if port not in model or port not in handoff:
                failures.append("%s: port %s missing from the model or hand-off timing" % (corner, port))
                continue
            for side, edge, column in COLUMNS:
                theirs = number(row[column])
                ours = number(model[port][column])
                again = number(handoff[port][column])
                if (theirs is None) != (again is None):
                    failures.append("%s: %s %s %s timed by only one of the block's constraints and the hand-off SDC"
                                    % (corner, port, side, edge))
                elif theirs is not None:
                    handoff_worst = max(handoff_worst, abs(again - theirs))
                if theirs is None:
                    continue
                if ours is None:
                    failures.append("%s: %s %s %s: the model times no path" % (corner, port, side, edge))
                    continue
                delta = ours - theirs
                key = (group_of(port), side)
                worst[key] = max(worst.get(key, -1e9), delta)
                if delta > LIMIT:
                    failures.append("%s: %s %s %s: model %.2f ps, block %.2f ps, %.2f ps more optimistic than the block"
                                    % (corner, port, side, edge, ours, theirs, delta))
        for group in sorted({key[0] for key in worst}):
            cells = ["%+9.2f" % worst[(group, side)] if (group, side) in worst else "%9s" % "none"
                     for side in ("setup", "hold")]
            print("%-6s %-14s %s" % (corner.upper(), group, " ".join(cells)))
        print("%-6s hand-off SDC against the block's own constraints: worst difference %.3f ps" % (
            corner.upper(), handoff_worst))
        if handoff_worst > HANDOFF_LIMIT:
            failures.append("%s: the hand-off SDC times a port %.3f ps off the block's own constraints"
                            % (corner, handoff_worst))

        clocks = read_table(os.path.join(folder, "clocks_%s.tsv" % corner))
        for lib in ("bsu_%s.lib" % corner, "bsu_%s_min.lib" % corner):
            lib_path = os.path.join(lib_folder, lib)
            for clock, row in sorted(clocks.items()):
                paths = clock_tree_paths(lib_path, clock)
                block = {("min", "rise"): float(row[1]), ("max", "rise"): float(row[2]),
                         ("min", "fall"): float(row[3]), ("max", "fall"): float(row[4])}
                for edge in ("rise", "fall"):
                    low = paths[("min", edge)] - block[("min", edge)]
                    high = block[("max", edge)] - paths[("max", edge)]
                    print("%-6s %-14s %s %s: clock tree path %.2f to %.2f ps, block %.2f to %.2f ps" % (
                        corner.upper(), clock, lib, edge, paths[("min", edge)], paths[("max", edge)],
                        block[("min", edge)], block[("max", edge)]))
                    if low > LIMIT or high > LIMIT:
                        failures.append("%s: %s in %s, %s: the clock tree path range does not cover the block's insertion"
                                        % (corner, clock, lib, edge))
    for failure in failures[:40]:
        print("FAIL " + failure)
    if failures:
        print("model check: FAIL, %d items, more optimistic than the block or not timed alike" % len(failures))
        sys.exit(1)
    print("model check: PASS")


if __name__ == "__main__":
    main()
