#!/usr/bin/env python3
"""Split a level's power by class of cell and by unit."""

import argparse
import collections
import csv
import re
import sys

CLASSES = ["flops", "clock gates", "clock tree", "hold buffers", "repair buffers",
           "port buffers", "synthesis buffers and inverters", "other logic", "memories and blocks"]


def cell_class(name, cell):
    if re.match(r"(fake|pair_slice|far_echo)", cell):
        return "memories and blocks"
    if re.match(r"(TAP|FILL|DECAP)", cell):
        return None
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf|clkload|macro_clock_buffer)", name):
        return "clock tree"
    if re.match(r"(BUF|INV|HB)", cell):
        if name.startswith("hold"):
            return "hold buffers"
        if re.match(r"(input|output)\d", name):
            return "port buffers"
        if re.match(r"(rebuffer|split|load_slew|max_cap|max_length|wire|fanout|remap)\d", name):
            return "repair buffers"
        return "synthesis buffers and inverters"
    return "other logic"


def unit_of(name):
    # Register and synthesis cell names keep their hierarchy; cells of the flow do not
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "(flow cells)"
    depth = 3 if re.match(r"g_\w+\[\d+\]$", parts[0]) else 2 if parts[0].startswith("u_") and len(parts) > 2 and parts[1].startswith("u_") else 1
    unit = ".".join(parts[:depth]) if len(parts) > depth else parts[0]
    return re.sub(r"\[\d+\]", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--units", type=int, default=12, help="units to list")
    args = parser.parse_args()

    power = collections.Counter()
    count = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    rows = 0
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            kind = cell_class(row["instance"], row["cell"])
            if kind is None:
                continue
            total = float(row["total_w"]) * 1e3
            power[kind] += total
            count[kind] += 1
            if kind != "memories and blocks":
                units[unit_of(row["instance"])][kind] += total
    if rows == 0:
        sys.exit(f"power_classes: no instance in {args.instances}")

    logic = sum(value for kind, value in power.items() if kind != "memories and blocks")
    print(f"power_classes: {rows} instances read from {args.instances}")
    print(f"logic power {logic:.2f} mW (memories and blocks {power['memories and blocks']:.2f} mW)")
    print(f"{'class':34s} {'cells':>7s} {'mW':>7s} {'share':>6s}")
    for kind in CLASSES:
        if count[kind]:
            print(f"{kind:34s} {count[kind]:7d} {power[kind]:7.2f} {100 * power[kind] / logic:5.1f}%")
    print()
    print(f"{'unit':40s} {'mW':>7s}  largest classes")
    ranked = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    for unit, kinds in ranked[:args.units]:
        top = ", ".join(f"{kind} {value:.2f}" for kind, value in kinds.most_common(3))
        print(f"{unit:40s} {sum(kinds.values()):7.2f}  {top}")


if __name__ == "__main__":
    main()
