"""Fit the block's timing models to the block's own timing at one corner.

write_timing_model leaves out what the constraints put on top of the
library delays: it takes the derates out while it writes (the check arcs
then lack the 5% that the block's own timing adds to its data and clock
paths), it times the ports with an ideal slew where the constraints drive
them with a BUFx4, and it turns the resets' bound of one core period, which
ignores clock latency, into a check against the clock's edge that counts
the latency, on the rising reset only. It also writes one clock-to-output
arc from the latest arrival, while the block's earliest arrival at an
output lies further below it than the 5% derates reach (early paths carry
faster slews), so one arc can't serve setup and hold. The raw model is
therefore timed in a wrapper with the hand-off SDC's port constraints, the
5% derates of the delay arcs included, as the chip times it, and each
port's worst slack, setup and hold, rise and fall, is set equal to the
block's own, in two models: one for max (setup) analysis and one for min
(hold) analysis, which the chip reads as a pair.

- input and reset check arcs, in both models: the setup (recovery) or hold
  constraint of the port's edge moves by the difference; a constraint that
  the raw model lacks is added from the other edge's;
- output arcs: the clock-to-output delay table of the port's edge moves by
  the setup difference in the max model and by the hold difference in the
  min model;
- clock pins: min_clock_tree_path and max_clock_tree_path become the
  block's early and late insertion from the clock pin.

Each fit repeats until no port differs by more than 0.05 ps or four rounds
have run. Both models also get the supply pins as pg_pin with a voltage
map, each signal pin its related supplies, each input a max_transition
(the slew that the BUFx4 of the constraints gives at the port, or the
library's 320 ps, whichever is lower) and each output a max_capacitance
(the constraints' 5 fF load).

Usage: model_fit.py CORNER RAW_LIB MAX_LIB MIN_LIB
It reads build/bsu/model/{block,slews,clocks}_CORNER.tsv from the hand-off
session, runs flow/model_wrapper.tcl in sta for each round, and writes
build/bsu/model/fit_CORNER.tsv with each port's difference before and after.
"""

import csv
import os
import re
import subprocess
import sys

MODEL_DIR = "build/bsu/model"
TOLERANCE = 0.05
ROUNDS = 4
LOAD_FF = 5.0
LIBRARY_SLEW_LIMIT = 320.0
CHECK_TYPES = {"max": ("setup_rising", "recovery_rising"), "min": ("hold_rising", "removal_rising")}


class Group:
    """A Liberty group as written by OpenSTA: a header line, items, a closing line."""

    def __init__(self, header):
        self.header = header
        self.items = []

    def name(self):
        match = re.match(r'\s*\w+\("?([^")]*)"?\)', self.header)
        return match.group(1) if match else ""

    def kind(self):
        return re.match(r"\s*(\w+)", self.header).group(1)

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind() == kind)]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % key, item)
                if match:
                    return match.group(1).strip()
        return None

    def lines(self):
        out = [self.header]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.closing)
        return out

    def copy(self):
        twin = Group(self.header)
        twin.closing = self.closing
        twin.items = [item.copy() if isinstance(item, Group) else item for item in self.items]
        return twin


def parse(text):
    root = Group("")
    root.closing = None
    stack = [root]
    for line in text.split("\n"):
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            stack.pop().closing = line
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty file")
    return root


def write(root, path):
    lines = []
    for item in root.items:
        lines.extend(item.lines() if isinstance(item, Group) else [item])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def pins(cell):
    """Every bit pin of the cell, inside buses too, by name."""
    found = {}
    for group in cell.groups():
        if group.kind() == "pin":
            found[group.name()] = group
        elif group.kind() == "bus":
            for pin in group.groups("pin"):
                found[pin.name()] = pin
    return found


def shift_values(group, delta):
    """Add delta to every number of the values line of a table group."""
    for index, item in enumerate(group.items):
        match = re.match(r'(\s*values\(")([^"]*)("\);)', item) if isinstance(item, str) else None
        if match:
            numbers = [float(value) + delta for value in match.group(2).split(",")]
            group.items[index] = match.group(1) + ",".join("%.5f" % value for value in numbers) + match.group(3)
            return
    raise ValueError("no values in %s" % group.header.strip())


def table_value(group):
    for item in group.items:
        match = re.match(r'\s*values\("([^"]*)"\);', item) if isinstance(item, str) else None
        if match:
            return [float(value) for value in match.group(1).split(",")]
    raise ValueError("no values in %s" % group.header.strip())


def set_scalar(group, value):
    for index, item in enumerate(group.items):
        if isinstance(item, str) and re.match(r'\s*values\("', item):
            indent = re.match(r"(\s*)", item).group(1)
            group.items[index] = '%svalues("%.5f");' % (indent, value)
            return
    raise ValueError("no values in %s" % group.header.strip())


def read_table(path):
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    return {row[0]: row for row in rows[1:]}


def number(text):
    return None if text == "none" else float(text)


def timing_groups(pin, types):
    return [group for group in pin.groups("timing") if group.attribute("timing_type") in types]


def insert_after(pin, key, lines):
    for index, item in enumerate(pin.items):
        if isinstance(item, str) and re.match(r"\s*%s\s*:" % key, item):
            pin.items[index + 1:index + 1] = lines
            return
    raise ValueError("no %s in %s" % (key, pin.header.strip()))


def add_supplies_and_limits(library, cell, slews):
    """pg_pin for the supplies, related supplies, input and output limits."""
    voltage = None
    for index, item in enumerate(library.items):
        match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", item) if isinstance(item, str) else None
        if match:
            voltage = match.group(1)
            library.items[index + 1:index + 1] = ["  voltage_map (VDD, %s);" % voltage, "  voltage_map (VSS, 0);"]
            break
    if voltage is None:
        raise ValueError("no nom_voltage in the model")
    for index, item in enumerate(cell.items):
        if isinstance(item, Group) and item.kind() == "pin" and item.name() in ("VDD", "VSS"):
            supply = item.name()
            group = Group('    pg_pin("%s") {' % supply)
            group.closing = "    }"
            group.items = ["      voltage_name : %s;" % supply,
                           "      pg_type : %s;" % ("primary_power" if supply == "VDD" else "primary_ground")]
            cell.items[index] = group
    for name, pin in pins(cell).items():
        direction = pin.attribute("direction")
        indent = re.match(r"(\s*)", pin.header).group(1) + "  "
        extra = [indent + "related_power_pin : VDD;", indent + "related_ground_pin : VSS;"]
        if direction == "input":
            if name not in slews:
                raise ValueError("no slew for input %s" % name)
            limit = min(float(slews[name][1]), LIBRARY_SLEW_LIMIT)
            extra.append(indent + "max_transition : %.3f;" % limit)
        elif direction == "output":
            extra.append(indent + "max_capacitance : %.3f;" % LOAD_FF)
        insert_after(pin, "direction", extra)
    supplies = [group.name() for group in cell.groups("pg_pin")]
    if sorted(supplies) != ["VDD", "VSS"]:
        raise ValueError("supply pins found: %s" % supplies)


def fit_clock_paths(cell, clocks):
    pin_of = pins(cell)
    for clock, row in clocks.items():
        values = {"min": {"rise": float(row[1]), "fall": float(row[3])},
                  "max": {"rise": float(row[2]), "fall": float(row[4])}}
        for side in ("min", "max"):
            groups = timing_groups(pin_of[clock], ("%s_clock_tree_path" % side,))
            if not groups:
                raise ValueError("no %s_clock_tree_path on %s" % (side, clock))
            for group in groups:
                for table in group.groups():
                    edge = "rise" if table.kind() == "cell_rise" else "fall"
                    set_scalar(table, values[side][edge])


def wrapper_slacks(corner, lib_path, out_path, min_path=None):
    env = dict(os.environ, VIEW_CORNER=corner, MODEL_LIB=lib_path, PORTS_OUT=out_path)
    env.pop("MODEL_MIN_LIB", None)
    if min_path:
        env["MODEL_MIN_LIB"] = min_path
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "flow/model_wrapper.tcl"],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out_path):
        sys.stderr.write(result.stdout + result.stderr)
        raise RuntimeError("wrapper timing failed")
    return read_table(out_path)


COLUMNS = (("max", "rise", 2), ("max", "fall", 3), ("min", "rise", 4), ("min", "fall", 5))


def differences(block, model):
    """{(port, side, edge): model slack - block slack}; None where only the model lacks a path."""
    found = {}
    for port, row in block.items():
        for side, edge, column in COLUMNS:
            theirs = number(row[column])
            ours = number(model[port][column]) if port in model else None
            if theirs is None:
                continue
            found[(port, side, edge)] = None if ours is None else ours - theirs
    return found


def correct(cell, block, model, diffs, outputs_side="max", inputs=True):
    """Move each arc by its port's difference; return how many moved.

    Check arcs move only with inputs, and clock-to-output arcs only for
    outputs_side: by the setup difference for max, by the hold one for min.
    """
    pin_of = pins(cell)
    moved = 0
    for (port, side, edge), delta in sorted(diffs.items()):
        pin = pin_of[port]
        direction = pin.attribute("direction")
        if direction == "input":
            if not inputs:
                continue
            groups = timing_groups(pin, CHECK_TYPES[side])
            if len(groups) != 1:
                raise ValueError("%s: %d %s check arcs" % (port, len(groups), side))
            tables = {table.kind(): table for table in groups[0].groups()}
            key = "%s_constraint" % edge
            if key not in tables:
                other = tables.get("%s_constraint" % ("fall" if edge == "rise" else "rise"))
                if other is None or delta is not None:
                    raise ValueError("%s: no %s arc to copy" % (port, key))
                twin = other.copy()
                twin.header = twin.header.replace(other.kind(), key)
                groups[0].items.insert(groups[0].items.index(other) + 1, twin)
                tables[key] = twin
                other_edge = "fall" if edge == "rise" else "rise"
                column = {("max", "rise"): 2, ("max", "fall"): 3, ("min", "rise"): 4, ("min", "fall"): 5}
                delta = float(model[port][column[(side, other_edge)]]) - float(block[port][column[(side, edge)]])
            if abs(delta) > TOLERANCE:
                shift_values(tables[key], delta)
                moved += 1
        elif direction == "output":
            if side != outputs_side:
                continue
            if delta is None:
                raise ValueError("%s: no clock-to-output arc" % port)
            groups = timing_groups(pin, ("rising_edge", "falling_edge"))
            if len(groups) != 1:
                raise ValueError("%s: %d clock-to-output arcs" % (port, len(groups)))
            if abs(delta) > TOLERANCE:
                # A later output lowers setup slack and raises hold slack
                table = [group for group in groups[0].groups() if group.kind() == "cell_%s" % edge][0]
                shift_values(table, delta if side == "max" else -delta)
                moved += 1
    return moved


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def fit(name, corner, root, cell, block, work, ports_out, min_path=None, outputs_side="max", inputs=True):
    """Rounds of timing and correction; the last differences."""
    write(root, work)
    paths = (min_path, work) if outputs_side == "min" else (work, min_path)
    last = differences(block, wrapper_slacks(corner, paths[0], ports_out, paths[1]))
    for round_number in range(1, ROUNDS + 1):
        if all(delta is not None and abs(delta) <= TOLERANCE for key, delta in last.items()
               if fitted(block, key, outputs_side, inputs)):
            break
        moved = correct(cell, block, read_table(ports_out), last, outputs_side, inputs)
        write(root, work)
        last = differences(block, wrapper_slacks(corner, paths[0], ports_out, paths[1]))
        print("model fit %s: %s model, round %d, %d arcs moved" % (corner, name, round_number, moved))
    return last


def main():
    corner, raw_path, max_path, min_path = sys.argv[1:5]
    root = parse(open(raw_path).read())
    library = root.groups("library")[0]
    cell = library.groups("cell")[0]
    block = read_table(os.path.join(MODEL_DIR, "block_%s.tsv" % corner))
    slews = read_table(os.path.join(MODEL_DIR, "slews_%s.tsv" % corner))
    clocks = read_table(os.path.join(MODEL_DIR, "clocks_%s.tsv" % corner))

    add_supplies_and_limits(library, cell, slews)
    fit_clock_paths(cell, clocks)
    work_max = os.path.join(MODEL_DIR, "fit_%s_max.lib" % corner)
    work_min = os.path.join(MODEL_DIR, "fit_%s_min.lib" % corner)
    ports_out = os.path.join(MODEL_DIR, "fit_%s_ports.tsv" % corner)
    write(root, work_max)
    first = differences(block, wrapper_slacks(corner, work_max, ports_out))

    # Max model: check arcs and clock-to-output arcs for setup
    fit("max", corner, root, cell, block, work_max, ports_out)
    # Min model: the same check arcs, clock-to-output arcs for hold
    min_root = parse("\n".join(sum((item.lines() if isinstance(item, Group) else [item] for item in root.items), [])))
    min_library = min_root.groups("library")[0]
    min_library.header = min_library.header.replace("(bsu_%s)" % corner, "(bsu_%s_min)" % corner)
    if min_library.header == library.header:
        raise ValueError("library name not found in %s" % library.header)
    min_cell = min_library.groups("cell")[0]
    fit("min", corner, min_root, min_cell, block, work_min, ports_out, work_max, "min", False)
    last = differences(block, wrapper_slacks(corner, work_max, ports_out, work_min))

    with open(os.path.join(MODEL_DIR, "fit_%s.tsv" % corner), "w") as handle:
        handle.write("port\tside\tedge\traw\tfitted\n")
        for key in sorted(first):
            handle.write("%s\t%s\t%s\t%s\t%s\n" % (key + tuple(
                "none" if value is None else "%.3f" % value for value in (first[key], last[key]))))
    missing = [key for key, delta in last.items() if delta is None]
    if missing:
        raise SystemExit("model fit %s: the models time no path at %s" % (corner, missing[:5]))
    worst = {}
    for (port, side, edge), delta in last.items():
        key = (group_of(port), side)
        worst[key] = max(worst.get(key, -1e9), delta)
    for (group, side), delta in sorted(worst.items()):
        print("model fit %s: %-14s %-5s model minus block, worst %+.2f ps" % (
            corner, group, "setup" if side == "max" else "hold", delta))
    off = [key for key, delta in last.items() if abs(delta) > TOLERANCE]
    if off:
        raise SystemExit("model fit %s: %d port edges still differ by more than %.2f ps, %s" % (
            corner, len(off), TOLERANCE, off[:5]))

    for work, out_path, role in ((work_max, max_path, "max (setup)"), (work_min, min_path, "min (hold)")):
        text = open(work).read()
        with open(out_path, "w") as handle:
            handle.write("/* Generated by flow/views.tcl (write_timing_model) from build/bsu/6_final.odb, "
                         "corner %s, mode func, and fitted by flow/model_fit.py to the block's own timing "
                         "at the constraints' drive, load and budgets: the model for %s analysis */\n"
                         % (corner.upper(), role))
            handle.write(re.sub(r"^/\*.*?\*/\n", "", text, count=1, flags=re.S))
        print("model fit %s: %s written, for %s analysis" % (corner, out_path, role))


def fitted(block, key, outputs_side, inputs):
    """Whether a fit sets this difference to zero."""
    port, side, edge = key
    if block[port][1] == "output":
        return side == outputs_side
    return inputs


if __name__ == "__main__":
    main()
