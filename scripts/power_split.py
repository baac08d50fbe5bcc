"""Power of the block by group, from a sign-off run's power report.

Reads REPORT_DIR/report.json (the command's power figures) and
REPORT_DIR/power/instances.tsv (power of each instance), and prints the
split that the integration notes give: the logic by group, the macros'
own Liberty power by macro type, the specification's SRAM power, and the
block's total both ways.

Usage: power_split.py REPORT_DIR
"""

import csv
import json
import os
import sys

# The specification's SRAM power per macro, in mW (its limits file, [power])
SPEC_MACRO_MW = {"fakeram7_2048x39": 4.0, "fakeram_256x64": 2.5, "fakeregfile_64x64": 2.0}


def main():
    folder = sys.argv[1]
    figures = json.load(open(os.path.join(folder, "report.json")))["figures"]
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw")
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit("power split: figures missing from report.json: %s" % missing)
    macros = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in SPEC_MACRO_MW:
                entry = macros.setdefault(row["cell"], [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += float(row["total_w"]) * 1e3
                entry[2] += float(row["leakage_w"]) * 1e3
    if not macros:
        sys.exit("power split: no macro instance in instances.tsv")
    logic = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
    liberty = sum(entry[1] for entry in macros.values())
    spec = sum(entry[0] * SPEC_MACRO_MW[cell] for cell, entry in macros.items())
    print("power split of %s (mW)" % folder)
    for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        print("  %-28s %8.2f" % (name.replace("_power_mw", ""), figures[name]))
    print("  %-28s %8.2f" % ("logic", logic))
    for cell, (count, total, leakage) in sorted(macros.items()):
        print("  %-28s %8.2f  (%d macros, %.3f each, leakage %.3f in all; specification %.1f each)" % (
            cell + " Liberty", total, count, total / count, leakage, SPEC_MACRO_MW[cell]))
    print("  %-28s %8.2f" % ("macros, Liberty", liberty))
    print("  %-28s %8.2f" % ("macros, specification", spec))
    print("  %-28s %8.2f  (command's figure %.2f)" % ("macros, both", liberty + spec, figures["macro_power_mw"]))
    print("  %-28s %8.2f" % ("leakage, all", figures["leakage_power_mw"]))
    print("  %-28s %8.2f" % ("block, command's total", figures["power_mw"]))
    print("  %-28s %8.2f" % ("block, logic and spec SRAMs", logic + spec))


if __name__ == "__main__":
    main()
