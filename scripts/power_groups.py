#!/usr/bin/env python3
"""Sum the instance power lists of scripts/power_groups.tcl into groups.

Each input is a tab-separated list written by power_groups.tcl for one
layout.  The output is one reStructuredText table a level, with idle and
full-load power (mW) of each group for every layout given, in the order
given, and the idle-to-full ratio of the level's sum.  The group of an
instance is, in this order:

* clock gates: an ICG cell that drives a clock;
* clock buffers: any other cell that drives a clock;
* its unit: the first part of its name (``u_timer.count_q[3]`` belongs to
  ``u_timer``), with generate indices folded (``g_rtx[*]``);
* repair and port buffers: a buffer or inverter with no unit in its name,
  which the layout flow added;
* unnamed logic: other cells whose names synthesis made up (``_1234_``);
* top-level registers and logic: the rest.

More tables follow: the top's clock cells by part of the tree (trunk, root
gates, free branch and gates, gated), as power_groups.tcl places them, and
each level's leakage by threshold class.

Usage: power_groups.py LABEL=FILE [LABEL=FILE ...]
"""

import csv
import re
import sys
from collections import defaultdict

UNIT_NAMES = {
    "u_timer": "timer walker",
    "u_credit_merge": "credit merge",
    "g_rtx[*]": "retransmit queues",
    "u_rtx_output": "retransmit output",
    "u_ring_regs": "ring registers",
    "u_ring_node": "ring node",
    "u_issue": "issue unit",
    "u_core_reset": "reset synchronizers",
    "u_ring_reset": "reset synchronizers",
    "u_reset_sync": "reset synchronizers",
    "u_clear": "clear unit",
    "u_result": "result unit",
    "gen_lane[*]": "lanes",
    "gen_bank[*]": "bitmap banks",
    "u_update": "update unit",
    "u_retransmit": "retransmit unit",
    "u_min_tree": "minimum tree",
}

BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def group_of(level, name, cell, clock):
    if clock:
        return "clock gates" if cell.startswith("ICG") else "clock buffers"
    if level == "rmc_slice":
        name = name.split("/", 1)[1]
    match = re.match(r"^([A-Za-z]\w*(?:\[\d+\])?)\.", name)
    if match:
        unit = re.sub(r"\[\d+\]", "[*]", match.group(1))
        return UNIT_NAMES.get(unit, unit)
    if BUFFER.match(cell):
        return "repair and port buffers"
    if name.startswith("_"):
        return "unnamed logic"
    return "top-level registers and logic"


def read_list(path):
    sums = defaultdict(lambda: [0.0, 0.0])
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        expected = ["level", "instance", "cell", "clock", "part", "idle_W", "full_W", "leakage_W"]
        if rows.fieldnames != expected:
            sys.exit(f"power_groups.py: {path} has columns {rows.fieldnames}, not {expected}")
        count = 0
        for row in rows:
            try:
                idle = float(row["idle_W"])
                full = float(row["full_W"])
                leakage = float(row["leakage_W"])
                clock = int(row["clock"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups.py: {path} line {rows.line_num} cannot be read")
            if row["level"] not in ("calella_rmc", "rmc_slice"):
                sys.exit(f"power_groups.py: {path} line {rows.line_num} names level {row['level']}")
            group = group_of(row["level"], row["instance"], row["cell"], clock)
            sums[(row["level"], group)][0] += idle * 1e3
            sums[(row["level"], group)][1] += full * 1e3
            if row["level"] == "calella_rmc" and row["part"] != "-":
                sums[("tree", row["part"])][0] += idle * 1e3
                sums[("tree", row["part"])][1] += full * 1e3
            vt = THRESHOLD.search(row["cell"])
            if not vt:
                sys.exit(f"power_groups.py: {path} line {rows.line_num} has no threshold class")
            key = ("leakage " + row["level"], THRESHOLD_NAMES[vt.group(1)])
            sums[key][0] += leakage * 1e3
            sums[key][1] += leakage * 1e3
            count += 1
    if count == 0:
        sys.exit(f"power_groups.py: {path} holds no instances")
    for level in ("calella_rmc", "rmc_slice"):
        if not any(key[0] == level for key in sums):
            sys.exit(f"power_groups.py: {path} holds no instance of {level}")
    return sums


def table(level, layouts, ratio_row=True):
    groups = sorted({key[1] for _, sums in layouts for key in sums if key[0] == level},
                    key=lambda group: -max(sums.get((level, group), [0, 0])[0]
                                           for _, sums in layouts))
    header = ["Group"]
    for label, _ in layouts:
        header += [f"{label} idle", f"{label} full"]
    rows = []
    for group in groups:
        row = [group]
        for _, sums in layouts:
            idle, full = sums.get((level, group), [0.0, 0.0])
            row += [f"{idle:.3f}", f"{full:.3f}"]
        rows.append(row)
    total = ["sum"]
    ratio = ["idle / full"]
    for _, sums in layouts:
        idle = sum(value[0] for key, value in sums.items() if key[0] == level)
        full = sum(value[1] for key, value in sums.items() if key[0] == level)
        total += [f"{idle:.3f}", f"{full:.3f}"]
        ratio += [f"{100 * idle / full:.2f} %" if full > 0 else "n/a", ""]
    rows += [total, ratio] if ratio_row else [total]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        if row[0] == "sum":
            lines.append(rule.replace("=", "-"))
        lines.append("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        sys.exit(__doc__.strip().splitlines()[-1])
    layouts = []
    for argument in arguments:
        label, path = argument.split("=", 1)
        layouts.append((label, read_list(path)))
    for level in ("calella_rmc", "rmc_slice"):
        print(f"{level} (mW)\n")
        print(table(level, layouts))
        print()
    print("calella_rmc clock cells by part of the tree (mW)\n")
    print(table("tree", layouts, ratio_row=False))
    print()
    for level in ("calella_rmc", "rmc_slice"):
        print(f"{level} leakage by threshold class (mW)\n")
        print(table("leakage " + level, layouts, ratio_row=False))
        print()


if __name__ == "__main__":
    main(sys.argv[1:])
