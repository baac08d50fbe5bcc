"""Fit the block's timing models to the block's own timing at one corner.

The raw model of write_timing_model is timed in a wrapper at the slew
points that the hand-off session timed the block at: every input at the
closure drive, and the data inputs, the clock pins or both driven by a ramp
at the closure slew, midway to the slew limit or at the limit. Its check
arcs become tables over the data pin's and the clock pin's slew, its
clock-to-output arcs tables over the clock pin's slew and the load, and its
clock tree paths tables over the clock pin's slew, each slew axis at the
closure slew, the middle and the limit. Each table entry is then moved by
the worst difference of the points that it serves until that difference is
within 0.05 ps, in a model for max (setup) and one for min (hold) analysis.

Usage: model_fit.py CORNER RAW_LIB MAX_LIB MIN_LIB
"""

import csv
import os
import re
import subprocess
import sys

MODEL_DIR = "build/bsu/model"
TOLERANCE = 0.05
ROUNDS = 6
LOAD_FF = 5.0
LIBRARY_SLEW_LIMIT = 320.0
CHECK_TYPES = {"max": ("setup_rising", "recovery_rising"), "min": ("hold_rising", "removal_rising")}
# Each slew point's drive of the data inputs and of the clock pins, as in
# flow/port_timing.tcl
POINTS = {
    "closure": ("driver", "driver"), "data": ("limit", "driver"), "clock": ("driver", "limit"),
    "wide": ("limit", "limit"), "ramp": ("closure", "closure"), "ramp_data": ("limit", "closure"),
    "ramp_clock": ("closure", "limit"), "middle": ("middle", "middle"), "middle_data": ("middle", "closure"),
    "middle_clock": ("closure", "middle"), "wide_data": ("limit", "middle"), "wide_clock": ("middle", "limit"),
    "quarter": ("quarter", "quarter"), "three_quarter": ("three_quarter", "three_quarter"),
}
# The slews of a table's axis, and the table index of each drive. The
# driving cell and a ramp at the closure slew share the first entry, which
# is fitted to the more pessimistic of the two, because the timer answers
# differently for the two drives at the same slew. Points with a drive off
# the axis are only checked.
AXIS = ("closure", "middle", "limit")
LEVEL_INDEX = dict({level: index for index, level in enumerate(AXIS)}, driver=0)
FIT_POINTS = [point for point, levels in POINTS.items() if all(level in LEVEL_INDEX for level in levels)]
# The block's insertion for each drive of the clock pins
CLOCK_FILES = {"driver": "closure", "closure": "ramp", "middle": "middle", "limit": "clock"}
COLUMNS = (("max", "rise", 2), ("max", "fall", 3), ("min", "rise", 4), ("min", "fall", 5))
TEMPLATES = {
    "input_slew_check": ("constrained_pin_transition", "related_pin_transition"),
    "clock_slew_load": ("input_net_transition", "total_output_net_capacitance"),
    "clock_slew": ("input_net_transition",),
}


class Group:
    """A Liberty group as written by OpenSTA: a header line, items, a closing line."""

    def __init__(self, header, closing=None):
        self.header = header
        self.closing = closing
        self.items = []

    def name(self):
        match = re.match(r'\s*\w+\("?([^")]*)"?\)', self.header)
        return match.group(1) if match else ""

    def kind(self):
        return re.match(r"\s*(\w+)", self.header).group(1)

    def indent(self):
        return re.match(r"(\s*)", self.header).group(1)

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
        twin = Group(self.header, self.closing)
        twin.items = [item.copy() if isinstance(item, Group) else item for item in self.items]
        return twin


def parse(text):
    root = Group("")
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


def text_of(root):
    return "\n".join(sum((item.lines() if isinstance(item, Group) else [item] for item in root.items), []))


def write(root, path):
    with open(path, "w") as handle:
        handle.write(text_of(root))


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


def values_of(table):
    """The rows of a table's values, a one-dimensional table as one row."""
    for item in table.items:
        match = re.match(r"\s*values\((.*)\);", item) if isinstance(item, str) else None
        if match:
            return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]
    raise ValueError("no values in %s" % table.header.strip())


def index_of(table, number):
    for item in table.items:
        match = re.match(r'\s*index_%d\("([^"]*)"\);' % number, item) if isinstance(item, str) else None
        if match:
            return [float(value) for value in match.group(1).split(",")]
    raise ValueError("no index_%d in %s" % (number, table.header.strip()))


def values_line(indent, rows):
    return "%svalues(%s);" % (indent, ", ".join('"%s"' % ", ".join("%.5f" % value for value in row) for row in rows))


def slew_table(kind, template, indexes, rows, indent):
    table = Group("%s%s(%s) {" % (indent, kind, template), indent + "}")
    table.items = ['%s  index_%d("%s");' % (indent, number + 1, ", ".join("%.3f" % value for value in index))
                   for number, index in enumerate(indexes)]
    table.items.append(values_line(indent + "  ", rows))
    return table


def set_values(table, rows):
    for position, item in enumerate(table.items):
        if isinstance(item, str) and re.match(r"\s*values\(", item):
            table.items[position] = values_line(table.indent() + "  ", rows)
            return
    raise ValueError("no values in %s" % table.header.strip())


def replace(group, old, new):
    group.items[group.items.index(old)] = new


def read_table(path):
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    return {row[0]: row for row in rows[1:]}


def point_path(base, point):
    return base + (".tsv" if point == "closure" else "_%s.tsv" % point)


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


def add_supplies_and_limits(library, cell, limits):
    """pg_pin for the supplies, related supplies, input and output limits, the slew templates."""
    voltage = None
    for index, item in enumerate(library.items):
        match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", item) if isinstance(item, str) else None
        if match:
            voltage = match.group(1)
            templates = []
            for name, variables in TEMPLATES.items():
                templates.append("  lu_table_template(%s) {" % name)
                for number_, variable in enumerate(variables):
                    templates.append("    variable_%d : %s;" % (number_ + 1, variable))
                for number_ in range(len(variables)):
                    templates.append('    index_%d("1.0, 2.0");' % (number_ + 1))
                templates.append("  }")
            library.items[index + 1:index + 1] = ["  voltage_map (VDD, %s);" % voltage, "  voltage_map (VSS, 0);"] + templates
            break
    if voltage is None:
        raise ValueError("no nom_voltage in the model")
    for index, item in enumerate(cell.items):
        if isinstance(item, Group) and item.kind() == "pin" and item.name() in ("VDD", "VSS"):
            supply = item.name()
            group = Group('    pg_pin("%s") {' % supply, "    }")
            group.items = ["      voltage_name : %s;" % supply,
                           "      pg_type : %s;" % ("primary_power" if supply == "VDD" else "primary_ground")]
            cell.items[index] = group
    for name, pin in pins(cell).items():
        direction = pin.attribute("direction")
        indent = pin.indent() + "  "
        extra = [indent + "related_power_pin : VDD;", indent + "related_ground_pin : VSS;"]
        if direction == "input":
            if name not in limits:
                raise ValueError("no slew limit for input %s" % name)
            # The library's own limit at the first cell inside binds first
            # only where the block's slew limit lies above it.
            limit = min(float(limits[name][2]), LIBRARY_SLEW_LIMIT)
            extra.append(indent + "max_transition : %.3f;" % limit)
        elif direction == "output":
            extra.append(indent + "max_capacitance : %.3f;" % LOAD_FF)
        insert_after(pin, "direction", extra)
    supplies = [group.name() for group in cell.groups("pg_pin")]
    if sorted(supplies) != ["VDD", "VSS"]:
        raise ValueError("supply pins found: %s" % supplies)


def axis(closure, limit, widest):
    """Slew axis of a table: the closure slew of its edge, and the middle
    and the limit where the limit lies above the widest closure slew of the
    pin's two edges. The middle lies halfway from the widest to the limit."""
    slews = {"closure": closure, "middle": (widest + limit) / 2, "limit": limit}
    return [closure] if limit <= widest else [slews[level] for level in AXIS]


def tabulate(cell, slews, limits):
    """Check arcs, clock-to-output arcs and clock tree paths as slew tables.

    Every entry starts at the raw model's value and is fitted later. A rise
    constraint looks up the pin's rising slew and a fall constraint its
    falling one, so each axis starts at the closure slew of its edge.
    """
    pin_of = pins(cell)

    def pin_axis(port, edge):
        return axis(float(slews[port][2 if edge == "rise" else 3]), float(limits[port][2]), float(slews[port][1]))

    for port, pin in pin_of.items():
        direction = pin.attribute("direction")
        for group in pin.groups("timing"):
            kind = group.attribute("timing_type")
            clock = group.attribute("related_pin")
            if direction == "input" and kind in CHECK_TYPES["max"] + CHECK_TYPES["min"]:
                for table in group.groups():
                    edge = table.kind().split("_")[0]
                    indexes = [pin_axis(port, edge), pin_axis(clock, "rise")]
                    value = values_of(table)[0][0]
                    rows = [[value] * len(indexes[1]) for _ in indexes[0]]
                    replace(group, table, slew_table(table.kind(), "input_slew_check", indexes, rows, table.indent()))
            elif direction == "output" and kind in ("rising_edge", "falling_edge"):
                clock_edge = "rise" if kind == "rising_edge" else "fall"
                for table in group.groups():
                    if table.kind() not in ("cell_rise", "cell_fall"):
                        continue
                    indexes = [pin_axis(clock, clock_edge), index_of(table, 1)]
                    rows = values_of(table) * len(indexes[0])
                    replace(group, table, slew_table(table.kind(), "clock_slew_load", indexes, rows, table.indent()))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in group.groups():
                    indexes = [pin_axis(port, table.kind().split("_")[1])]
                    rows = [values_of(table)[0] * len(indexes[0])]
                    replace(group, table, slew_table(table.kind(), "clock_slew", indexes, rows, table.indent()))


def fit_clock_paths(cell, clocks):
    """min_clock_tree_path and max_clock_tree_path: the block's early and
    late insertion from the clock pin at each slew of the axis, the
    earliest and the latest of the drives that share an entry."""
    pin_of = pins(cell)
    columns = {("min", "rise"): 1, ("max", "rise"): 2, ("min", "fall"): 3, ("max", "fall"): 4}
    for clock in clocks["closure"]:
        for side in ("min", "max"):
            groups = timing_groups(pin_of[clock], ("%s_clock_tree_path" % side,))
            if not groups:
                raise ValueError("no %s_clock_tree_path on %s" % (side, clock))
            pick = min if side == "min" else max
            for group in groups:
                for table in group.groups():
                    column = columns[(side, table.kind().split("_")[1])]
                    row = [pick(float(clocks[point][clock][column]) for level, point in CLOCK_FILES.items()
                                if LEVEL_INDEX.get(level) == index) for index in range(len(AXIS))]
                    set_values(table, [row[:len(values_of(table)[0])]])


def wrapper_slacks(corner, lib_path, out_base, min_path=None):
    """The wrapper's port slacks at every point: {point: table}."""
    env = dict(os.environ, VIEW_CORNER=corner, MODEL_LIB=lib_path, PORTS_OUT=out_base + ".tsv",
               LIMITS=os.path.join(MODEL_DIR, "limits_%s.tsv" % corner))
    env.pop("MODEL_MIN_LIB", None)
    if min_path:
        env["MODEL_MIN_LIB"] = min_path
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "flow/model_wrapper.tcl"],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0 or not all(os.path.exists(point_path(out_base, point)) for point in POINTS):
        sys.stderr.write(result.stdout + result.stderr)
        raise RuntimeError("wrapper timing failed")
    return {point: read_table(point_path(out_base, point)) for point in POINTS}


def differences(block, model):
    """{(point, port, side, edge): model slack - block slack}; None where only the model lacks a path."""
    found = {}
    for point in POINTS:
        for port, row in block[point].items():
            for side, edge, column in COLUMNS:
                theirs = number(row[column])
                ours = number(model[point][port][column]) if port in model[point] else None
                if theirs is None:
                    continue
                found[(point, port, side, edge)] = None if ours is None else ours - theirs
    return found


def move(table, entry, delta):
    """Add delta to one entry; False where the table has no such entry, as
    on a pin whose limit is its closure slew."""
    rows = values_of(table)
    if entry[0] >= len(rows) or entry[1] >= len(rows[0]):
        return False
    rows[entry[0]][entry[1]] += delta
    set_values(table, rows)
    return True


def is_output(block, port):
    return block["closure"][port][1] == "output"


def entry_of(block, point, port):
    """The table entry that a point's difference at a port moves: the data
    pin's and the clock pin's index for a check arc, the clock pin's for a
    clock-to-output arc."""
    data, clock = (LEVEL_INDEX[level] for level in POINTS[point])
    return (clock,) if is_output(block, port) else (data, clock)


def combine(block, diffs, outputs_side, inputs):
    """{(port, side, edge, entry): the worst difference of the fit points
    that share the entry}, over the differences that this fit sets."""
    worst = {}
    for (point, port, side, edge), delta in diffs.items():
        if point not in FIT_POINTS or delta is None:
            continue
        if (side != outputs_side) if is_output(block, port) else not inputs:
            continue
        key = (port, side, edge, entry_of(block, point, port))
        worst[key] = max(worst.get(key, -1e9), delta)
    return worst


def fill_missing(cell, block, model, diffs):
    """Differences for the edges that the raw model lacks a check on.

    The raw model turns a reset's bound of one core period, which ignores
    clock latency, into a check against the clock's edge on the rising
    reset only. The block times both edges, so the other edge's table is
    copied and its difference taken from the model's slack on that edge.
    rst_cfg_n reaches synchronizers in both clocks and has an arc for
    each, and each gets the copy.
    """
    pin_of = pins(cell)
    column = {("max", "rise"): 2, ("max", "fall"): 3, ("min", "rise"): 4, ("min", "fall"): 5}
    filled = dict(diffs)
    for (point, port, side, edge), delta in diffs.items():
        if delta is not None or is_output(block, port):
            continue
        groups = timing_groups(pin_of[port], CHECK_TYPES[side])
        if not groups:
            raise ValueError("%s: no %s check arc" % (port, side))
        key = "%s_constraint" % edge
        other_edge = "fall" if edge == "rise" else "rise"
        for group in groups:
            tables = {table.kind(): table for table in group.groups()}
            other = tables.get("%s_constraint" % other_edge)
            if other is None:
                raise ValueError("%s: no %s arc to copy" % (port, key))
            if key not in tables:
                twin = other.copy()
                twin.header = twin.header.replace(other.kind(), key)
                group.items.insert(group.items.index(other) + 1, twin)
        filled[(point, port, side, edge)] = \
            float(model[point][port][column[(side, other_edge)]]) - float(block[point][port][column[(side, edge)]])
    return filled


def correct(cell, block, worst):
    """Move each table entry by its worst difference; return how many moved.

    A check arc's constraint moves with the slack difference. A later output
    lowers setup slack and raises hold slack, so a clock-to-output row moves
    by the setup difference in the max model and against the hold one in
    the min model. The sessions give one least slack for each port edge,
    so a port with check arcs against both clocks moves them together.
    """
    pin_of = pins(cell)
    moved = 0
    for (port, side, edge, entry), delta in sorted(worst.items()):
        if abs(delta) <= TOLERANCE:
            continue
        pin = pin_of[port]
        if not is_output(block, port):
            for group in timing_groups(pin, CHECK_TYPES[side]):
                table = [table for table in group.groups() if table.kind() == "%s_constraint" % edge][0]
                moved += move(table, entry, delta)
            continue
        groups = timing_groups(pin, ("rising_edge", "falling_edge"))
        if len(groups) != 1:
            raise ValueError("%s: %d clock-to-output arcs" % (port, len(groups)))
        table = [group for group in groups[0].groups() if group.kind() == "cell_%s" % edge][0]
        rows = values_of(table)
        if entry[0] < len(rows):
            rows[entry[0]] = [value + (delta if side == "max" else -delta) for value in rows[entry[0]]]
            set_values(table, rows)
            moved += 1
    return moved


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def fit(name, corner, root, cell, block, work, out_base, min_path=None, outputs_side="max", inputs=True):
    """Rounds of timing and correction; the last differences."""
    write(root, work)
    paths = (min_path, work) if outputs_side == "min" else (work, min_path)
    model = wrapper_slacks(corner, paths[0], out_base, paths[1])
    last = fill_missing(cell, block, model, differences(block, model))
    for round_number in range(1, ROUNDS + 1):
        worst = combine(block, last, outputs_side, inputs)
        if all(abs(delta) <= TOLERANCE for delta in worst.values()):
            break
        moved = correct(cell, block, worst)
        write(root, work)
        model = wrapper_slacks(corner, paths[0], out_base, paths[1])
        last = fill_missing(cell, block, model, differences(block, model))
        print("model fit %s: %s model, round %d, %d table entries moved" % (corner, name, round_number, moved))
    return last


def main():
    corner, raw_path, max_path, min_path = sys.argv[1:5]
    root = parse(open(raw_path).read())
    library = root.groups("library")[0]
    cell = library.groups("cell")[0]
    block = {point: read_table(point_path(os.path.join(MODEL_DIR, "block_%s" % corner), point)) for point in POINTS}
    slews = read_table(os.path.join(MODEL_DIR, "slews_%s.tsv" % corner))
    limits = read_table(os.path.join(MODEL_DIR, "limits_%s.tsv" % corner))
    clocks = {point: read_table(point_path(os.path.join(MODEL_DIR, "clocks_%s" % corner), point))
              for point in CLOCK_FILES.values()}

    add_supplies_and_limits(library, cell, limits)
    tabulate(cell, slews, limits)
    fit_clock_paths(cell, clocks)
    work_max = os.path.join(MODEL_DIR, "fit_%s_max.lib" % corner)
    work_min = os.path.join(MODEL_DIR, "fit_%s_min.lib" % corner)
    out_base = os.path.join(MODEL_DIR, "fit_%s_ports" % corner)
    write(root, work_max)
    first = differences(block, wrapper_slacks(corner, work_max, out_base))

    # Max model: check arcs and clock-to-output arcs for setup. The raw
    # model was timed with ideal slews at its pins and with the derates
    # taken out, so its check arcs lack both the drive and the 5% that the
    # block's own timing adds to its data and clock paths, which the fit
    # puts back.
    fit("max", corner, root, cell, block, work_max, out_base)
    # Min model: the same check arcs, clock-to-output arcs for hold. The
    # block's earliest arrival at an output lies further below its latest
    # than the 5% derates reach, because early paths carry faster slews, so
    # one clock-to-output arc can't serve setup and hold.
    min_root = parse(text_of(root))
    min_library = min_root.groups("library")[0]
    min_library.header = min_library.header.replace("(bsu_%s)" % corner, "(bsu_%s_min)" % corner)
    if min_library.header == library.header:
        raise ValueError("library name not found in %s" % library.header)
    min_cell = min_library.groups("cell")[0]
    fit("min", corner, min_root, min_cell, block, work_min, out_base, work_max, "min", False)
    last = differences(block, wrapper_slacks(corner, work_max, out_base, work_min))

    with open(os.path.join(MODEL_DIR, "fit_%s.tsv" % corner), "w") as handle:
        handle.write("point\tport\tside\tedge\traw\tfitted\n")
        for key in sorted(first):
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\n" % (key + tuple(
                "none" if value is None else "%.3f" % value for value in (first[key], last[key]))))
    missing = [key for key, delta in last.items() if delta is None]
    if missing:
        raise SystemExit("model fit %s: the models time no path at %s" % (corner, missing[:5]))
    worst = {}
    closure = {}
    for (point, port, side, edge), delta in last.items():
        key = (group_of(port), side)
        worst[key] = max(worst.get(key, -1e9), delta)
        if point == "closure":
            closure[key] = min(closure.get(key, 1e9), delta)
    for (group, side), delta in sorted(worst.items()):
        print("model fit %s: %-14s %-5s model minus block, worst %+.2f ps over the slew points, least %+.2f ps "
              "at the closure point" % (corner, group, "setup" if side == "max" else "hold", delta, closure[(group, side)]))
    combined = combine(block, last, "max", True)
    combined.update(combine(block, last, "min", False))
    off = [key for key, delta in combined.items() if abs(delta) > TOLERANCE]
    if off:
        raise SystemExit("model fit %s: %d table entries still differ by more than %.2f ps, %s" % (
            corner, len(off), TOLERANCE, off[:5]))

    for work, out_path, role in ((work_max, max_path, "max (setup)"), (work_min, min_path, "min (hold)")):
        text = open(work).read()
        with open(out_path, "w") as handle:
            handle.write("/* Generated by flow/views.tcl (write_timing_model) from build/bsu/6_final.odb, "
                         "corner %s, mode func, and fitted by flow/model_fit.py to the block's own timing "
                         "at the constraints' drive, load and budgets and at the inputs' slew limits: "
                         "the model for %s analysis */\n" % (corner.upper(), role))
            handle.write(re.sub(r"^/\*.*?\*/\n", "", text, count=1, flags=re.S))
        print("model fit %s: %s written, for %s analysis" % (corner, out_path, role))


if __name__ == "__main__":
    main()
