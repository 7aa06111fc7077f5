#!/usr/bin/env python3
# Spare plan of the late change
"""Show which spare groups of the base slice would take the late change's cells, had it been
made in metal alone. Each cell that the late change added is given the nearest free spare of
its class (flop, buffer, logic gate); the table lists the groups used and the distance
from each cell's place in the revised layout to its spare.

It reads the base and the revised slice's DEF with odb, so it runs itself again under
OpenROAD's Python."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def load(definition):
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    for flavor in ("R", "L", "SL"):
        odb.read_lef(database, os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    odb.read_lef(database, os.path.join(PLATFORM, "lef", "fakeregfile_64x64.lef"))
    odb.read_def(database.getTech(), definition)
    return database.getChip().getBlock()


def kind(master):
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith("BUF"):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic gate"


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base slice, with its spares")
    parser.add_argument("--revised", required=True, help="DEF of the late-change slice")
    arguments = parser.parse_args()

    if odb is None:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)]
                  + sys.argv[1:])

    for path in (arguments.base, arguments.revised):
        if not os.path.isfile(path):
            sys.exit(f"spare_plan: FAIL, no layout {path}")
    print(f"spare_plan: reading {arguments.base}", flush=True)
    base = load(arguments.base)
    print(f"spare_plan: reading {arguments.revised}", flush=True)
    revised = load(arguments.revised)
    dbu = base.getDbUnitsPerMicron()

    # Spares of the base, by class, and the late change's added cells
    spares = {}
    for inst in base.getInsts():
        found = re.match(r"spare_(\d+)_", inst.getName())
        master = inst.getMaster().getName()
        if found and kind(master) != "tie":
            spares.setdefault(kind(master), []).append((int(found.group(1)), inst.getName(), centre(inst, dbu)))
    base_names = {inst.getName() for inst in base.getInsts()}
    added = [inst for inst in revised.getInsts()
             if inst.getName() not in base_names and not inst.getMaster().getName().startswith(("FILLER", "TAPCELL"))]
    if not spares or not added:
        sys.exit(f"spare_plan: FAIL, {sum(len(value) for value in spares.values())} spares and {len(added)} added cells")

    # Nearest free spare of each added cell's class, in name order
    taken = set()
    rows = []
    by_class = {}
    for inst in sorted(added, key=lambda inst: inst.getName()):
        cell_class = kind(inst.getMaster().getName())
        by_class[cell_class] = by_class.get(cell_class, 0) + 1
        x, y = centre(inst, dbu)
        free = [spare for spare in spares.get(cell_class, []) if spare[1] not in taken]
        if not free:
            sys.exit(f"spare_plan: FAIL, no free {cell_class} spare for {inst.getName()}")
        group, name, (spare_x, spare_y) = min(free, key=lambda spare: abs(spare[2][0] - x) + abs(spare[2][1] - y))
        taken.add(name)
        rows.append((inst.getName(), cell_class, group, abs(spare_x - x) + abs(spare_y - y)))

    print(f"spare_plan: {len(added)} added cells: "
          + ", ".join(f"{count} {name}s" for name, count in sorted(by_class.items())))
    groups = {}
    for name, cell_class, group, distance in rows:
        entry = groups.setdefault(group, {"cells": 0, "farthest": 0.0})
        entry["cells"] += 1
        entry["farthest"] = max(entry["farthest"], distance)
    print(f"{'group':>5} {'cells':>5} {'farthest (um)':>14}")
    for group, entry in sorted(groups.items()):
        print(f"{group:>5} {entry['cells']:>5} {entry['farthest']:>14.1f}")
    distances = sorted(distance for *_, distance in rows)
    print(f"spare_plan: {len(groups)} groups serve the change; distance to the spare median "
          f"{distances[len(distances) // 2]:.1f} um, farthest {distances[-1]:.1f} um")


if __name__ == "__main__":
    main()
