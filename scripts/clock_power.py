#!/usr/bin/env python3
"""Clock and flop power by kind, branch and unit"""

import argparse
import collections
import json
import re
import sys

UNITS = {
    "u_queue": "queue entries",
    "u_candidate": "candidate",
    "u_arbiter": "arbiter",
    "u_ingress": "header pipeline",
    "u_size_pred": "header pipeline",
    "u_hdr_cache": "header pipeline",
    "u_issue": "payload and issue",
    "u_readbus": "read-return bus",
}

KINDS = [
    ("clkbuf_balance_", "leaf balance buffers"),
    ("clkbuf_split_", "leaf split buffers"),
    ("delaybuf_", "tree builder's delay buffers"),
    ("clkload", "tree builder's dummy loads"),
    ("clkbuf_", "tree builder's buffers"),
]


def fail(text):
    print(f"clock_power: FAIL, {text}")
    sys.exit(1)


def unit_of(name):
    head = name.split(".")[0]
    return UNITS.get(head, "top and resets")


def register_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def kind_of(row):
    if row["role"] == "gate":
        return "clock gates"
    for prefix, kind in KINDS:
        if row["instance"].startswith(prefix):
            return kind
    return "other clock cells"


def read_tree(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "master", "role", "clock"]:
            fail(f"{path} is not a clock tree table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            row = dict(zip(header, fields))
            for key in ("instance", "gate", "parent"):
                row[key] = row[key].replace("\\", "")
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} is not a power instance table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0]] = [float(value) * 1e3 for value in fields[2:]]
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as script:
        for line in script:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def pin_activity(activity, pin):
    if pin not in activity:
        fail(f"no activity for {pin}")
    return activity[pin]


def table(title, header, lines):
    print(f"\n{title}\n")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    for line in lines:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="table from scripts/clock_tree.tcl")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--report", help="sign-off's report.json, for its clock and sequential power")
    parser.add_argument("--hold-rate", type=float, default=0.1,
                        help="a register whose bits change in fewer clocked cycles than this holds its value")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    print("clock_power: reading the tree, the power table and the activity")
    rows = read_tree(args.tree)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    by_name = {row["instance"]: row for row in rows}
    for row in rows:
        if row["role"] != "macro" and row["instance"] not in power:
            fail(f"{row['instance']} of the clock tree is missing from the power table")

    # Attribute each flop and clock cell to its unit
    children = collections.defaultdict(list)
    for row in rows:
        children[row["parent"]].append(row["instance"])

    def flops_below(name, memo={}):
        if name in memo:
            return memo[name]
        row = by_name[name]
        if row["role"] == "flop":
            found = collections.Counter([unit_of(name)])
        else:
            found = collections.Counter()
            for child in children[name]:
                found += flops_below(child)
        memo[name] = found
        return found

    sys.setrecursionlimit(100000)
    for row in rows:
        below = flops_below(row["instance"])
        if row["role"] == "flop":
            row["unit"] = unit_of(row["instance"])
        elif not below:
            row["unit"] = "macros only" if row["role"] != "macro" else "macro"
        else:
            unit, count = below.most_common(1)[0]
            row["unit"] = unit if count == sum(below.values()) else "shared"
        row["branch"] = "free" if row["gate"] == "free" else "gated"

    # Clock rates at the roots
    roots = {}
    for clock in sorted({row["clock"] for row in rows}):
        roots[clock] = pin_activity(activity, clock)[0] / 2

    figures = {"clock_cells_mw": 0.0, "flops_mw": 0.0}
    cells = [row for row in rows if row["role"] in ("buffer", "gate")]
    flops = [row for row in rows if row["role"] == "flop"]

    # Split by kind
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in cells:
        kind = kinds[kind_of(row)]
        kind[0] += 1
        kind[1] += power[row["instance"]][3]
        kind[2] += power[row["instance"]][0]
    clock_total = sum(kind[1] for kind in kinds.values())
    figures["clock_cells_mw"] = clock_total
    lines = [[name, count, f"{total:.3f}", f"{internal:.3f}"]
             for name, (count, total, internal) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    lines.append(["all clock cells", len(cells), f"{clock_total:.3f}", ""])
    table("Clock cells by kind (mW at the power corner)", ["kind", "cells", "total", "internal"], lines)
    figures["kinds"] = {name: {"cells": value[0], "mw": value[1]} for name, value in kinds.items()}

    if args.report:
        with open(args.report) as report:
            signed = json.load(report)["figures"]
        for key in ("clock_power_mw", "sequential_power_mw"):
            if key not in signed:
                fail(f"{args.report} has no {key}")
        print(f"\nsign-off: clock_power_mw {signed['clock_power_mw']:.3f}, "
              f"sequential_power_mw {signed['sequential_power_mw']:.3f}")
        if abs(signed["clock_power_mw"] - clock_total) > 0.02 * signed["clock_power_mw"]:
            fail(f"the clock cells' {clock_total:.3f} mW is not sign-off's clock power")

    # Split by branch
    lines = []
    figures["branches"] = {}
    for clock in sorted(roots):
        for branch in ("free", "gated"):
            mine = [row for row in cells if row["clock"] == clock and row["branch"] == branch]
            registers = [row for row in flops if row["clock"] == clock and row["branch"] == branch]
            cell_mw = sum(power[row["instance"]][3] for row in mine)
            flop_mw = sum(power[row["instance"]][3] for row in registers)
            flop_internal = sum(power[row["instance"]][0] for row in registers)
            clocked = sum(pin_activity(activity, row["instance"] + ".CLK")[0] / 2 / roots[clock]
                          for row in registers)
            share = clocked / len(registers) if registers else 0.0
            lines.append([clock, branch, len(mine), f"{cell_mw:.3f}", len(registers), f"{flop_mw:.3f}",
                          f"{flop_internal:.3f}", f"{100 * share:.1f}"])
            figures["branches"][f"{clock}/{branch}"] = {
                "clock_cells": len(mine), "clock_mw": cell_mw, "flops": len(registers),
                "flops_mw": flop_mw, "clocked_pct": 100 * share}
    figures["flops_mw"] = sum(power[row["instance"]][3] for row in flops)
    table("Clock and flop power by branch (mW)",
          ["clock", "branch", "clock cells", "cells mW", "flops", "flops mW", "flops internal",
           "clocked %"], lines)

    # Split by unit
    lines = []
    figures["units"] = {}
    for unit in sorted({row["unit"] for row in cells + flops}):
        mine = [row for row in cells if row["unit"] == unit]
        registers = [row for row in flops if row["unit"] == unit]
        free = [row for row in registers if row["branch"] == "free"]
        free_cells = [row for row in mine if row["branch"] == "free"]
        cell_mw = sum(power[row["instance"]][3] for row in mine)
        free_mw = sum(power[row["instance"]][3] for row in free_cells)
        flop_mw = sum(power[row["instance"]][3] for row in registers)
        lines.append([unit, len(mine), f"{cell_mw:.3f}", len(free_cells), f"{free_mw:.3f}", len(registers),
                      len(free), f"{flop_mw:.3f}"])
        figures["units"][unit] = {"clock_cells": len(mine), "clock_mw": cell_mw, "free_clock_cells": len(free_cells),
                                  "free_clock_mw": free_mw, "flops": len(registers), "free_flops": len(free),
                                  "flops_mw": flop_mw}
    table("Clock and flop power by unit (mW); shared cells clock several units",
          ["unit", "clock cells", "cells mW", "on free branches", "free cells mW", "flops", "on free branches",
           "flops mW"], lines)

    # Each clock gate
    lines = []
    figures["gates"] = {}
    subtree = collections.defaultdict(float)
    for row in cells:
        if row["branch"] == "gated":
            subtree[row["gate"]] += power[row["instance"]][3]
    for row in sorted((row for row in cells if row["role"] == "gate"), key=lambda row: -subtree[row["instance"]]):
        name = row["instance"]
        registers = [flop for flop in flops if flop["gate"] == name]
        enable = pin_activity(activity, name + ".ENA")[1]
        clocked = pin_activity(activity, name + ".GCLK")[0] / 2 / roots[row["clock"]]
        groups = collections.Counter(register_of(flop["instance"]) for flop in registers)
        main = groups.most_common(1)[0][0] if groups else "none"
        flop_mw = sum(power[flop["instance"]][3] for flop in registers)
        lines.append([name, row["clock"], row["unit"], len(registers), main + ("" if len(groups) < 2 else f" +{len(groups) - 1}"),
                      f"{100 * enable:.1f}", f"{100 * clocked:.1f}", f"{subtree[name]:.3f}", f"{flop_mw:.3f}"])
        figures["gates"][name] = {"flops": len(registers), "register": main, "enable_pct": 100 * enable,
                                  "clocked_pct": 100 * clocked, "branch_mw": subtree[name], "flops_mw": flop_mw}
    table("Clock gates: enable high, cycles clocked, power of the branch below and of its flops (mW)",
          ["gate", "clock", "unit", "flops", "register", "enable %", "clocked %", "branch mW", "flops mW"], lines)

    # Free leaf buffers: buffers of a free branch whose sinks are only free
    # flops, which a gate in front of those flops would take off the free
    # branch. A buffer's power is shared out among registers by sink count.
    sinks = {}

    def free_sinks(name):
        if name in sinks:
            return sinks[name]
        row = by_name[name]
        if row["role"] == "flop":
            found = collections.Counter([register_of(name)])
        elif row["role"] in ("gate", "macro"):
            found = collections.Counter(["(gate or macro)"])
        else:
            found = collections.Counter()
            for child in children[name]:
                found += free_sinks(child)
        sinks[name] = found
        return found

    leaf_mw = collections.defaultdict(float)
    leaf_cells = collections.Counter()
    for row in cells:
        if row["role"] != "buffer" or row["branch"] != "free":
            continue
        below = free_sinks(row["instance"])
        if not below or "(gate or macro)" in below:
            continue
        count = sum(below.values())
        leaf_cells[row["clock"]] += 1
        for register, number in below.items():
            leaf_mw[(row["clock"], register)] += power[row["instance"]][3] * number / count
    lines = [[register, clock, f"{value:.3f}"]
             for (clock, register), value in sorted(leaf_mw.items(), key=lambda item: -item[1])]
    table("Free leaf buffers (sinks only free flops), by the register they clock (mW, shared by sink count)",
          ["register", "clock", "leaf mW"], lines)
    for clock in sorted(roots):
        total = sum(value for (owner, _), value in leaf_mw.items() if owner == clock)
        print(f"{clock}: {leaf_cells[clock]} free leaf buffers, {total:.3f} mW")
    figures["free_leaf"] = {f"{clock}/{register}": value for (clock, register), value in leaf_mw.items()}

    # Free registers that hold their value
    groups = collections.defaultdict(list)
    for row in flops:
        if row["branch"] == "free":
            groups[(row["clock"], register_of(row["instance"]))].append(row)
    lines = []
    figures["holding"] = {}
    held_mw = 0.0
    for (clock, register), members in groups.items():
        changes = []
        for row in members:
            pin = row["instance"] + (".QN" if row["master"].startswith("SDF") else ".Q")
            if pin not in activity:
                pin = row["instance"] + ".QN"
            changes.append(pin_activity(activity, pin)[0] / 2 / roots[clock])
        rate = sum(changes) / len(changes)
        if rate >= args.hold_rate:
            continue
        flop_mw = sum(power[row["instance"]][3] for row in members)
        held_mw += flop_mw
        lines.append([register, clock, len(members), f"{100 * rate:.2f}", f"{flop_mw:.4f}"])
        figures["holding"][register] = {"flops": len(members), "change_pct": 100 * rate, "flops_mw": flop_mw}
    lines.sort(key=lambda line: -float(line[4]))
    table(f"Registers on free branches whose bits change in under {100 * args.hold_rate:.0f}% of cycles",
          ["register", "clock", "flops", "change %", "flops mW"], lines)
    print(f"\n{sum(line[2] for line in lines)} such flops, {held_mw:.3f} mW")
    figures["holding_mw"] = held_mw

    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1, sort_keys=True)
    print("\nclock_power: done")


if __name__ == "__main__":
    main()
