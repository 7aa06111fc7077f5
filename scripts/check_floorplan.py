#!/usr/bin/env python3
# Floorplan and scan target check
"""Hold a placed or routed level and its flow settings to the floorplan and scan targets:
utilization, macro placement, pin edges, the PLL keep-out, routing layers and scan chains.

It reads the level's DEF with odb, so it runs itself again under OpenROAD's Python."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    odb = None

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Targets of the specification, by level
TARGETS = {
    "pair_slice": {
        "utilization_pct": 52.0,
        "edges": {
            "N": ["sym_*", "rx_*"],
            "S": ["adc_*", "dac_*"],
        },
        "chains": {"core_clk": 2},
        "channel_um": (6.0, 12.0),
        "supply_layer": "M5",
        "spare_groups": 24,
        "spare_reach_um": 36.0,
    },
    "far_echo": {
        "utilization_pct": 53.0,
        "edges": {
            "N": ["sym_*"],
        },
        "chains": {"core_clk": 2},
        "channel_um": (6.0, 12.0),
        "supply_layer": "M5",
        "spare_groups": 20,
        "spare_reach_um": 42.0,
    },
    "echo_canceller": {
        "edges": {
            "N": ["sym_*", "rx_*"],
            "S": ["adc_*", "dac_*", "core_clk"],
            "W": ["ring_*", "core_rst_n", "scan_*", "test_mode"],
        },
        "west_of_keep_out": ["adc_*", "dac_*", "core_clk"],
        "bus_order": {
            "layer": "M5",
            "pitch_um": 0.432,
            "slices": ["u_slice_a", "u_slice_b", "u_slice_c", "u_slice_d"],
            "buses": {"sym_data": ("N", 4), "rx_data": ("N", 12), "adc_data": ("S", 10), "dac_data": ("S", 7)},
        },
        "chains": {"core_clk": 1, "ring_clk": 1},
        "keep_out_share": 0.12,
        "aspect": 2.5,
        "channel_max_um": 12.0,
        "supply_layer": "M7",
        "spare_groups": 6,
        "spare_reach_um": 0.0,
    },
}

# Utilization may stand this far from its target at placement
UTILIZATION_TOLERANCE_PCT = 2.0

# Register names of the synchronizer wrappers, which no chain may end on
SYNCHRONIZER_PATTERN = re.compile(r"sync", re.IGNORECASE)

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("     " + text)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def load(definition, lefs):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), definition)
    return database.getChip().getBlock()


def box_of(inst, block):
    box = inst.getBBox()
    return tuple(microns(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_utilization(block, target, report, final):
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), block) * microns(master.getHeight(), block)
        if master.isBlock():
            macro_area += area
        elif master.getType() != "CORE_SPACER":
            cell_area += area
    plan = 100 * cell_area / (core_area - macro_area)
    with_macros = 100 * (cell_area + macro_area) / core_area
    report.note(f"utilization {plan:.1f}% of the core less macros, {with_macros:.1f}% with macros")
    if "utilization_pct" in target:
        goal = target["utilization_pct"]
        if final:
            report.check(abs(plan - goal) <= UTILIZATION_TOLERANCE_PCT,
                         f"utilization {plan:.1f}% within {UTILIZATION_TOLERANCE_PCT} points of {goal}%")
        else:
            # Placement leaves room for the clock tree and hold repair
            report.check(plan <= goal + UTILIZATION_TOLERANCE_PCT,
                         f"utilization {plan:.1f}% at most {goal + UTILIZATION_TOLERANCE_PCT}% before the tree")


def pin_edge_x(inst, block):
    """x of the edge that holds the macro's signal pins, and the way it faces (-1 west, +1 east)."""
    box = box_of(inst, block)
    orient = inst.getOrient()
    if orient in ("R0", "MX"):
        return box[0], -1
    return box[2], 1


def channel_in_front(inst, edge, facing, boxes, block):
    """Clear width before a macro's pin edge, up to the next macro beside it or the core's edge."""
    box = boxes[inst.getName()]
    core = block.getCoreArea()
    limit = microns(core.xMin() if facing < 0 else core.xMax(), block)
    clear = (limit - edge) * facing
    for name, other in boxes.items():
        if name == inst.getName() or min(box[3], other[3]) <= max(box[1], other[1]):
            continue
        near = other[2] if facing < 0 else other[0]
        gap = (near - edge) * facing
        if gap >= 0:
            clear = min(clear, gap)
    return clear


def check_macros(block, target, report):
    core = block.getCoreArea()
    core_box = tuple(microns(value, block) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_of(inst, block) for inst in macros}
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} is fixed")
        report.check(inst.getOrient() in ("R0", "MX", "MY", "R180"),
                     f"macro {name} is not turned by 90 degrees ({inst.getOrient()})")
        report.check(box[0] >= core_box[0] - 1e-6 and box[1] >= core_box[1] - 1e-6 and
                     box[2] <= core_box[2] + 1e-6 and box[3] <= core_box[3] + 1e-6,
                     f"macro {name} lies inside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                report.check(False, f"macros {first} and {second} overlap")

    # Memories face a partner across a channel with their pin edges
    low, high = target.get("channel_um", (0, 0))
    memories = [inst for inst in macros if inst.getMaster().getName().startswith("fake")]
    lone = []
    for inst in memories:
        edge, facing = pin_edge_x(inst, block)
        box = boxes[inst.getName()]
        partners = []
        for other in memories:
            if other is inst:
                continue
            other_edge, other_facing = pin_edge_x(other, block)
            other_box = boxes[other.getName()]
            vertical = min(box[3], other_box[3]) - max(box[1], other_box[1])
            gap = (other_edge - edge) * facing
            if other_facing == -facing and vertical > 0 and gap > 0:
                partners.append(gap)
        gap = min(partners) if partners else None
        clear = channel_in_front(inst, edge, facing, boxes, block)
        if gap is not None and gap > clear + 1e-6:
            gap = None
        if gap is None and len(memories) % 2 == 1 and not lone:
            # With an odd count one memory stands alone, before a clear channel of its own
            lone.append(inst.getName())
            report.check(clear >= low,
                         f"macro {inst.getName()} stands alone before a clear channel of "
                         f"{clear:.2f} um (at least {low} um)")
            continue
        report.check(gap is not None and low <= gap <= high,
                     f"macro {inst.getName()} faces a partner across a channel of "
                     f"{'no' if gap is None else f'{gap:.2f} um'} ({low} to {high} um)")


def die_box(block):
    die = block.getDieArea()
    return tuple(microns(value, block) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))


def pin_box(bterm, block):
    boxes = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            boxes.append(tuple(microns(value, block) for value in
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return boxes


def edge_of(box, die):
    x0, y0, x1, y1 = die
    gaps = {"W": box[0] - x0, "E": x1 - box[2], "S": box[1] - y0, "N": y1 - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.5 else None


def keep_out_box(block, target):
    """South-east square of the share of the die's area."""
    x0, y0, x1, y1 = die_box(block)
    side = ((x1 - x0) * (y1 - y0) * target["keep_out_share"]) ** 0.5
    return (x1 - side, y0, x1, y0 + side)


def check_pins(block, target, report):
    die = die_box(block)
    keep_out = keep_out_box(block, target) if "keep_out_share" in target else None
    signal_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for edge, patterns in target["edges"].items():
        wrong = []
        count = 0
        for bterm in signal_terms:
            if not matches(bterm.getName(), patterns):
                continue
            count += 1
            boxes = pin_box(bterm, block)
            if not boxes or any(edge_of(box, die) != edge for box in boxes):
                wrong.append(bterm.getName())
        report.check(count > 0 and not wrong,
                     f"{count} pins of {' '.join(patterns)} on the {edge} edge"
                     + (f", not so: {' '.join(wrong[:8])}" if wrong else ""))
    if keep_out:
        west = [bterm for bterm in signal_terms if matches(bterm.getName(), target["west_of_keep_out"])]
        outside = [bterm.getName() for bterm in west
                   if any(box[2] > keep_out[0] + 1e-6 for box in pin_box(bterm, block))]
        report.check(not outside, f"{len(west)} south pins lie west of the keep-out"
                     + (f", not so: {' '.join(outside[:8])}" if outside else ""))
    unplaced = [bterm.getName() for bterm in signal_terms if not pin_box(bterm, block)]
    report.check(not unplaced, "every signal pin is placed" + (f", not so: {' '.join(unplaced[:8])}" if unplaced else ""))


def check_bus_order(block, target, report):
    """Each pair's bits in order at the pitch, opposite the slice's own pins when the slice
    lies along that edge, otherwise in the channel between partitions nearest those pins."""
    order = target["bus_order"]
    die = die_box(block)
    middle = (die[1] + die[3]) / 2
    partitions = [box_of(inst, block) for inst in block.getInsts() if inst.getMaster().isBlock()]
    keep_out = keep_out_box(block, target)
    rows = {}
    for edge in ("N", "S"):
        row = sorted(box for box in partitions if (box[1] > middle) == (edge == "N"))
        channels = [(west[2], east[0]) for west, east in zip(row, row[1:])]
        limit = keep_out[0] if edge == "S" else die[2]
        if limit - row[-1][2] >= 2 * target["channel_max_um"]:
            channels.append((row[-1][2], row[-1][2] + target["channel_max_um"]))
        rows[edge] = channels
    for bus, (edge, width) in order["buses"].items():
        for pair, slice_name in enumerate(order["slices"]):
            inst = block.findInst(slice_name)
            if inst is None:
                report.check(False, f"{bus} of pair {pair}: no instance {slice_name}")
                continue
            names = [f"{bus}[{pair * width + bit}]" for bit in range(width)]
            xs, layers, edges = [], set(), set()
            for name in names:
                bterm = block.findBTerm(name)
                boxes = pin_box(bterm, block) if bterm else []
                if len(boxes) != 1:
                    xs.append(None)
                    continue
                box = boxes[0]
                xs.append((box[0] + box[2]) / 2)
                edges.add(edge_of(box, die))
                layers.update(shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes())
            label = f"{bus} of pair {'ABCD'[pair]} ({names[0]} to {names[-1]})"
            if None in xs:
                report.check(False, f"{label}: a bit has no single placed pin")
                continue
            steps = [later - earlier for earlier, later in zip(xs, xs[1:])]
            report.check(edges == {edge} and layers == {order["layer"]}
                         and all(abs(step - order["pitch_um"]) < 1e-3 for step in steps),
                         f"{label} in bit order on {'/'.join(sorted(layers))} at the {edge} edge, "
                         f"{order['pitch_um']} um apart, from {xs[0]:.3f} to {xs[-1]:.3f} um")
            pins = []
            for bit in range(width):
                iterm = inst.findITerm(f"{bus}[{bit}]")
                if iterm is not None:
                    box = iterm.getBBox()
                    pins.append(microns((box.xMin() + box.xMax()) / 2, block))
            if len(pins) != width:
                report.check(False, f"{label}: the slice has no pins of {bus}")
                continue
            source = (min(pins) + max(pins)) / 2
            slice_box = box_of(inst, block)
            centre = (xs[0] + xs[-1]) / 2
            if (slice_box[1] > middle) == (edge == "N"):
                report.check(abs(centre - source) <= order["pitch_um"] * (width + 1),
                             f"{label} stands across the margin from {slice_name}'s pins at {source:.2f} um")
                continue
            nearest = min(rows[edge], key=lambda channel: abs((channel[0] + channel[1]) / 2 - source))
            report.check(nearest[0] <= xs[0] and xs[-1] <= nearest[1],
                         f"{label} stands in the channel {nearest[0]:.2f} to {nearest[1]:.2f} um, "
                         f"the nearest to {slice_name}'s pins at {source:.2f} um")


def check_keep_out(block, target, report):
    x0, y0, x1, y1 = die_box(block)
    report.check(abs((x1 - x0) / (y1 - y0) - target["aspect"]) < 0.02,
                 f"die {x1 - x0:.2f} x {y1 - y0:.2f} um is {target['aspect']}:1")
    keep_out = keep_out_box(block, target)
    report.note("keep-out %.2f %.2f %.2f %.2f" % keep_out)
    inside = [inst.getName() for inst in block.getInsts() if overlap(box_of(inst, block), keep_out)]
    report.check(not inside, "no cell in the keep-out" + (f", not so: {' '.join(inside[:8])}" if inside else ""))

    # Placement blockage and routing obstructions on every layer over it
    placement = any(covers(blockage.getBBox(), keep_out, block) for blockage in block.getBlockages())
    report.check(placement, "a placement blockage covers the keep-out")
    covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if covers(obstruction.getBBox(), keep_out, block)}
    missing = [layer for layer in LAYER_ORDER[:7] if layer not in covered]
    report.check(not missing, "routing obstructions cover the keep-out on M1 to M7"
                 + (f", missing {' '.join(missing)}" if missing else ""))


def covers(box, area, block):
    values = [microns(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    return (values[0] <= area[0] + 1e-6 and values[1] <= area[1] + 1e-6 and
            values[2] >= area[2] - 1e-6 and values[3] >= area[3] - 1e-6)


def check_channels(block, target, report):
    """Gaps between neighbouring blocks, and between blocks and the die edge."""
    blocks = [(inst.getName(), box_of(inst, block)) for inst in block.getInsts()
              if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("fake")]
    widest = 0.0
    for name, box in blocks:
        for other_name, other in blocks:
            if name >= other_name:
                continue
            low_y, high_y = max(box[1], other[1]), min(box[3], other[3])
            low_x, high_x = max(box[0], other[0]), min(box[2], other[2])
            if high_y > low_y:
                gap = max(other[0] - box[2], box[0] - other[2])
                between = (min(box[2], other[2]), low_y, max(box[0], other[0]), high_y)
            elif high_x > low_x:
                gap = max(other[1] - box[3], box[1] - other[3])
                between = (low_x, min(box[3], other[3]), high_x, max(box[1], other[1]))
            else:
                continue
            # Only neighbours: no third block in the channel between them
            if any(overlap(third, between) for third_name, third in blocks if third_name not in (name, other_name)):
                continue
            widest = max(widest, gap)
            report.check(gap <= target["channel_max_um"],
                         f"channel {name} to {other_name} is {gap:.2f} um")
    report.note(f"widest channel between partitions {widest:.2f} um")


def routed_layers_above(definition, limit):
    """Signal nets of the DEF with wires above the layer of index limit."""
    found = set()
    in_nets = False
    net = None
    with open(definition) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", line):
                    if LAYER_ORDER.index(layer) > limit:
                        found.add(net)
    return found


def check_layers(block, definition, level, target, report, limits_dir, flow_dir):
    limits_file = os.path.join(limits_dir, f"{level}.limits.toml")
    if not os.path.isfile(limits_file):
        report.check(False, f"no routing limits in {limits_file}")
        return
    with open(limits_file, "rb") as stream:
        routing = tomllib.load(stream).get("routing", {})
    top = routing.get("top_layer")
    top_supply = routing.get("top_supply_layer")
    report.check(top in LAYER_ORDER and top_supply in LAYER_ORDER, f"routing limits name {top} and {top_supply}")
    if top not in LAYER_ORDER or top_supply not in LAYER_ORDER:
        return
    limit = LAYER_ORDER.index(top)

    # The flow's own layer settings
    with open(os.path.join(flow_dir, level, "setup.tcl")) as stream:
        text = stream.read()
    for setting in ("signal_layers", "clock_layers", "pin_layers"):
        found = re.search(r"^set %s \{(\w+) (\w+)\}" % setting, text, re.MULTILINE)
        highest = max(LAYER_ORDER.index(layer) for layer in found.groups()) if found else None
        report.check(highest is not None and highest <= limit,
                     f"flow setting {setting} stays at or below {top}")

    # Pins and wires of the layout
    high_pins = [bterm.getName() for bterm in block.getBTerms()
                 for pin in bterm.getBPins() for shape in pin.getBoxes()
                 if LAYER_ORDER.index(shape.getTechLayer().getName()) > limit
                 and bterm.getSigType() not in ("POWER", "GROUND")]
    report.check(not high_pins, f"signal pins at or below {top}")
    high_wires = routed_layers_above(definition, limit)
    report.check(not high_wires, f"signal wires at or below {top}" +
                 (f", not so: {' '.join(sorted(high_wires)[:8])}" if high_wires else ""))

    # Supply pins on the level's strap layer
    supply_layer = target["supply_layer"]
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set()
        if bterm:
            for pin in bterm.getBPins():
                layers.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
        report.check(supply_layer in layers and all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_supply)
                                                    for layer in layers),
                     f"supply pins of {name} on {supply_layer} ({' '.join(sorted(layers)) or 'none'})")


def repeater(inst):
    """1 for an inverter, 0 for a buffer, None for any other cell."""
    name = inst.getMaster().getName()
    if name.startswith(("BUF", "HB")):
        return 0
    if name.startswith(("INV", "CKINV")):
        return 1
    return None


def driver_through_buffers(net):
    """The pin or port that drives a net through the buffers and inverter pairs that repair
    may have added, or None where an odd number of inverters lies between."""
    inversions = 0
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName() if inversions % 2 == 0 else None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        kind = repeater(inst)
        source = inst.findITerm("A")
        if kind is None or source is None:
            name = f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
            return name if inversions % 2 == 0 else None
        inversions += kind
        net = source.getNet()
    return None


def loads_through_buffers(net):
    """Input pins and ports that a net reaches through buffers and inverter pairs."""
    found = []
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current is None:
            continue
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and inversions % 2 == 0:
                found.append(bterm.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            kind = repeater(inst)
            if kind is not None:
                output = inst.findITerm("Y")
                pending.append((output.getNet() if output else None, inversions + kind))
            elif inversions % 2 == 0:
                found.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return found


def check_scan(block, target, build, report):
    chain_file = os.path.join(build, "scan_chains.txt")
    if not os.path.isfile(chain_file):
        report.check(False, f"scan chains listed in {chain_file}")
        return
    chains = {}
    with open(chain_file) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name, clock, scan_in, scan_out = line.split()
            chains.setdefault(chain, {"clock": set(), "flops": [], "in": scan_in, "out": scan_out})
            chains[chain]["clock"].add(clock)
            chains[chain]["flops"].append(name)

    # Count, clock and balance
    per_clock = {}
    for chain, record in sorted(chains.items()):
        report.check(len(record["clock"]) == 1, f"chain {chain} holds one clock ({' '.join(sorted(record['clock']))})")
        per_clock.setdefault(min(record["clock"]), []).append(len(record["flops"]))
    for clock, count in target["chains"].items():
        lengths = per_clock.get(clock, [])
        report.check(len(lengths) == count, f"{len(lengths)} chains on {clock}, {count} wanted")
        if lengths:
            report.check(max(lengths) - min(lengths) <= 1, f"chains on {clock} balanced: {lengths}")

    # Stitching in the layout: port, flop to flop, last flop to the port
    listed = set()
    for chain, record in sorted(chains.items()):
        flops = [block.findInst(name) for name in record["flops"]]
        if None in flops:
            report.check(False, f"chain {chain}: every listed flop is in the layout")
            continue
        broken = []
        first_si = flops[0].findITerm("SI").getNet()
        if driver_through_buffers(first_si) != record["in"]:
            broken.append(f"{record['in']} to {record['flops'][0]}")
        for previous, current in zip(flops, flops[1:]):
            source = driver_through_buffers(current.findITerm("SI").getNet())
            if source != f"{previous.getName()}/QN":
                broken.append(f"{previous.getName()} to {current.getName()}")
        if record["out"] not in loads_through_buffers(flops[-1].findITerm("QN").getNet()):
            broken.append(f"{record['flops'][-1]} to {record['out']}")
        report.check(not broken, f"chain {chain} stitched through {len(flops)} flops"
                     + (f", broken at {'; '.join(broken[:4])}" if broken else ""))
        report.check(not SYNCHRONIZER_PATTERN.search(record["flops"][-1]),
                     f"chain {chain} ends on {record['flops'][-1]}, no synchronizer stage")
        listed.update(record["flops"])

    # Every scan flop in a chain, every enable from the scan enable port
    scan_flops = [inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")]
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in listed]
    report.check(not missing, f"{len(scan_flops)} scan flops, each in one chain"
                 + (f", not so: {' '.join(missing[:5])}" if missing else ""))
    loose = [inst.getName() for inst in scan_flops
             if driver_through_buffers(inst.findITerm("SE").getNet()) != "scan_en"]
    report.check(not loose, "every scan enable comes from scan_en"
                 + (f", not so: {' '.join(loose[:5])}" if loose else ""))


def spare_mix(flow_dir):
    """The group's cells and counts, as the spare-cell script lists them."""
    with open(os.path.join(flow_dir, "common", "spares.tcl")) as handle:
        text = handle.read()
    found = re.search(r"set spare_mix \{([^}]*)\}", text)
    tie = re.search(r"set spare_tie (\S+)", text)
    if not found or not tie:
        return None, None
    fields = found.group(1).split()
    return {fields[index]: int(fields[index + 1]) for index in range(0, len(fields), 2)}, tie.group(1)


def check_spares(block, target, flow_dir, report):
    mix, tie_master = spare_mix(flow_dir)
    if mix is None:
        report.check(False, "spare mix found in the spare-cell script")
        return
    groups = {}
    for inst in block.getInsts():
        found = re.match(r"spare_(\d+)_", inst.getName())
        if found:
            groups.setdefault(int(found.group(1)), []).append(inst)
    report.check(len(groups) >= target["spare_groups"],
                 f"{len(groups)} spare groups, at least {target['spare_groups']} planned")

    # Each group whole, tied, open and held in place
    faults = []
    for group, insts in sorted(groups.items()):
        counts = {}
        ties = [inst for inst in insts if inst.getMaster().getName() == tie_master]
        for inst in insts:
            counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
        counts.pop(tie_master, None)
        if counts != mix:
            faults.append(f"group {group} holds {counts}")
        if len(ties) != 1:
            faults.append(f"group {group} has {len(ties)} tie cells")
            continue
        tie_net = ties[0].findITerm("L").getNet()
        for inst in insts:
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                faults.append(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")
            if inst in ties:
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isInputSignal() and (net is None or tie_net is None or net.getName() != tie_net.getName()):
                    faults.append(f"{name} is not on its group's tie")
                if iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                    faults.append(f"{name} drives a load")
    report.check(not faults, f"every spare group holds its mix, tied and open, and is fixed"
                 + (f", not so: {'; '.join(faults[:4])}" if faults else ""))

    # Farthest free row point from a group, on a 1 um sample
    if not groups:
        return
    dbu = block.getDbUnitsPerMicron()
    centres = []
    for insts in groups.values():
        boxes = [inst.getBBox() for inst in insts]
        centres.append(((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                        min(box.yMin() for box in boxes)))
    obstructions = [(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
                    for inst in block.getInsts() if inst.getMaster().isBlock()]
    obstructions += [(blockage.getBBox().xMin(), blockage.getBBox().yMin(),
                      blockage.getBBox().xMax(), blockage.getBBox().yMax()) for blockage in block.getBlockages()]
    farthest = 0.0
    for row in block.getRows():
        box = row.getBBox()
        for x in range(box.xMin(), box.xMax() + 1, dbu):
            if any(x < x1 and x + 1 > x0 and box.yMin() < y1 and box.yMax() > y0
                   for x0, y0, x1, y1 in obstructions):
                continue
            nearest = min(abs(x - cx) + abs(box.yMin() - cy) for cx, cy in centres)
            farthest = max(farthest, nearest)
    farthest /= dbu
    limit = target["spare_reach_um"]
    report.check(limit <= 0 or farthest <= limit,
                 f"farthest free row point {farthest:.1f} um from a spare group"
                 + (f", at most {limit:.1f}" if limit > 0 else ", no bound at this level"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--def", dest="definition", help="layout to check; default the latest in the build folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as partitions' abstracts")
    arguments = parser.parse_args()

    if odb is None:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    definition = arguments.definition
    if definition is None:
        for stage in ("final", "routed", "placed"):
            candidate = os.path.join(arguments.build, f"{stage}.def")
            if os.path.isfile(candidate):
                definition = candidate
                break
    if definition is None or not os.path.isfile(definition):
        sys.exit(f"check_floorplan.py: FAIL, no layout of {arguments.level} in {arguments.build}")

    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{master}.lef") for master in ("fakeregfile_64x64", "fakeram7_256x32")]
    lefs += arguments.lef
    print(f"check_floorplan.py: {arguments.level} from {definition}")
    block = load(definition, lefs)
    target = TARGETS[arguments.level]
    report = Report()

    final = os.path.basename(definition).startswith(("routed", "final"))
    check_utilization(block, target, report, final)
    check_macros(block, target, report)
    check_pins(block, target, report)
    if "bus_order" in target:
        check_bus_order(block, target, report)
    if "keep_out_share" in target:
        check_keep_out(block, target, report)
        check_channels(block, target, report)
    check_layers(block, definition, arguments.level, target, report,
                 os.path.join(root, "signoff"), os.path.join(root, "flow"))
    check_scan(block, target, arguments.build, report)
    check_spares(block, target, os.path.join(root, "flow"), report)

    if report.failures:
        sys.exit(f"check_floorplan.py: {arguments.level} FAILED {report.failures} checks")
    print(f"check_floorplan.py: {arguments.level} passed")


if __name__ == "__main__":
    main()
