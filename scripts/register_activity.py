#!/usr/bin/env python3
# Register activity per clock
import argparse
import json
import os
import re
import sys
import time

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", re.S | re.M)
ALWAYS_FF = re.compile(r"\balways_ff\s*@\s*\(\s*(?:posedge|negedge)\s+(\w+)")
TARGET = re.compile(r"(?:^|[;:)]|\bbegin\b|\belse\b)\s*([A-Za-z_]\w*)\s*(?:\[[^;=]*?\]\s*)*<=", re.M)
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)")
ELEMENT = re.compile(r"^(.*)\[(\d+)\]$")
GENERATE = re.compile(r"\[\d+\]")
PROGRESS_CYCLES = 2000
DESCRIPTION = ("Count, from a VCD of the testbench, the cycles in which each register group is clocked and "
               "those in which it changes value. Register bits come from <netlists>/<level>/synth.v where it "
               "exists, else from the always_ff blocks of the RTL.")

COLUMNS = ("group", "copies", "bits", "clock", "cycles", "active_fraction", "change_fraction", "bit_change_rate",
           "clocked_bit_cycles", "wasted_bit_cycles", "idle_bit_cycles", "stray_changes", "source")
ENABLE_COLUMNS = ("group", "enable", "bits", "active_fraction", "enable_fraction", "removed_fraction",
                  "changes_without_enable", "wasted_bit_cycles", "wasted_with_enable")


class ActivityError(Exception):
    pass


def say(message):
    print(f"register_activity: {message}", flush=True)


# RTL modules

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.registers = {}
        self.instances = {}


def block_end(text, start):
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return start + match.end()
    return len(text)


def read_rtl(paths):
    modules = {}
    bodies = {}
    for path in paths:
        with open(path) as stream:
            raw = stream.read()
        text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), raw)
        for match in MODULE.finditer(text):
            modules[match.group(1)] = Module(match.group(1), path)
            bodies[match.group(1)] = (text, match.start(2), match.end(2))

    for name, (text, start, end) in bodies.items():
        module = modules[name]
        body = text[:end]

        # Collect nonblocking targets
        for block in ALWAYS_FF.finditer(body, start):
            stop = block_end(body, block.end())
            for target in TARGET.finditer(body, block.end(), stop):
                if target.group(1) not in module.registers:
                    line = text.count("\n", 0, target.start(1)) + 1
                    module.registers[target.group(1)] = (block.group(1), f"{module.path}:{line}")

        # Find instances
        for other in modules:
            pattern = re.compile(r"\b" + other + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
            for instance in pattern.finditer(body, start):
                module.instances[instance.group(1)] = other
    return modules


# VCD header

class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = {}
        self.variables = {}
        self.module = None
        self.owner = None

    def path(self, root):
        names = []
        scope = self
        while scope is not root and scope is not None:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))


def read_header(stream):
    root = Scope("", None)
    scope = root
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            child = scope.children.get(words[2])
            if child is None:
                child = Scope(words[2], scope)
                scope.children[words[2]] = child
            scope = child
        elif words[0] == "$upscope":
            scope = scope.parent
        elif words[0] == "$var":
            width = int(words[2])
            left, right = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                left, right = int(bounds[0]), int(bounds[-1])
            scope.variables[words[4]] = (words[3], width, left, right)
        elif words[0] == "$enddefinitions":
            return root
    raise ActivityError("trace ends inside its header")


def find_scope(root, dotted):
    wanted = dotted.split(".")
    found = []
    stack = [root]
    while stack:
        scope = stack.pop()
        if scope.path(root).split(".")[-len(wanted):] == wanted:
            found.append(scope)
        stack.extend(scope.children.values())
    if len(found) != 1:
        raise ActivityError(f"{len(found)} scopes named {dotted} in the trace")
    return found[0]


def find_bit(scope, dotted):
    parts = dotted.split(".")
    for part in parts[:-1]:
        scope = scope.children.get(part) if scope is not None else None
    if scope is None:
        return None
    token = parts[-1]
    if token in scope.variables and scope.variables[token][1] == 1:
        return scope, token, 0
    match = ELEMENT.match(token)
    if match is None or match.group(1) not in scope.variables:
        return (scope, token, None) if token in scope.variables else None
    _, width, left, right = scope.variables[match.group(1)]
    index = int(match.group(2))
    bit = index - right if left >= right else right - index
    return (scope, match.group(1), bit) if 0 <= bit < width else None


# Netlist flops

def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    flops = []
    gates = {}
    for match in CELL.finditer(text):
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), dict(PIN.findall(match.group(3)))
        if "ICG" in cell:
            gates[pins.get("GCLK")] = name
        elif "DFF" in cell:
            flops.append((name.split("$")[0], pins.get("CLK")))
    if not flops:
        raise ActivityError(f"no flops in {path}")
    return flops, gates


# Register map

class Register:
    def __init__(self, key, group, scope, clock, source):
        self.key = key
        self.group = group
        self.scope = scope
        self.clock = clock
        self.source = source
        self.bits = 0
        self.active = 0
        self.changed = 0
        self.toggles = 0
        self.stray = 0
        self.enable = None


class Enable:
    def __init__(self, text, terms):
        self.text = text
        self.terms = terms
        self.high = 0
        self.violations = 0
        self.kept_unchanged = 0


class Design:
    def __init__(self, modules, dut, clock_ports, netlists):
        self.modules = modules
        self.dut = dut
        self.netlists = netlists
        self.registers = {}
        self.variable_registers = {}
        self.clocks = {}
        self.references = {}
        self.unmapped = []
        for port in clock_ports:
            if port not in dut.variables:
                raise ActivityError(f"clock {port} is not in the DUT scope")
            identifier = dut.variables[port][0]
            self.references[identifier] = port
            self.clocks[identifier] = (port, port, identifier)

    def group_name(self, scope, tail):
        # Name partition copies by their common prefix
        names = []
        while scope is not self.dut:
            name = GENERATE.sub("[*]", scope.name)
            if scope.module in self.netlists:
                siblings = [other.name for other in scope.parent.children.values() if other.module == scope.module]
                if len(siblings) > 1:
                    name = os.path.commonprefix(siblings) + "*"
            names.append(name)
            scope = scope.parent
        return ".".join(list(reversed(names)) + ([tail] if tail else []))

    def assign(self, scope, module):
        scope.module = module.name
        for name, child in scope.children.items():
            kind = module.instances.get(name)
            if kind in self.modules:
                self.assign(child, self.modules[kind])
            elif GENERATE.search(name):
                child.owner = module
                for inner, grandchild in child.children.items():
                    if module.instances.get(inner) in self.modules:
                        self.assign(grandchild, self.modules[module.instances[inner]])

    def walk(self, scope, module):
        if module.name in self.netlists:
            self.map_netlist(scope, module)
        else:
            self.map_rtl(scope, module)
            if module.name == "clock_gate":
                self.add_gate(scope, scope.variables["gated_clk"][0], scope.variables["clk"][0])
        children = []
        for child in scope.children.values():
            children.extend(child.children.values() if child.owner is not None else [child])
        for child in children:
            if child.module is None:
                continue
            # Skip modules flattened into a netlist
            if module.name in self.netlists and child.module not in self.netlists:
                continue
            self.walk(child, self.modules[child.module])

    def add_gate(self, scope, gated, source):
        if gated not in self.clocks:
            self.clocks[gated] = (self.group_name(scope, ""), scope.path(self.dut), source)

    def add_bits(self, scope, variable, bits, name, clock, source):
        identifier, width, _, _ = scope.variables[variable]
        key = scope.path(self.dut) + "." + name if scope is not self.dut else name
        register = self.registers.get(key)
        if register is None:
            register = Register(key, self.group_name(scope, name), scope, clock, source)
            self.registers[key] = register
        mask = 0
        for bit in bits if bits is not None else range(width):
            mask |= 1 << bit
        register.bits += bin(mask).count("1")
        self.variable_registers.setdefault(identifier, []).append((register, mask))

    def map_rtl(self, scope, module):
        for name, (clock, source) in module.registers.items():
            if clock not in scope.variables:
                raise ActivityError(f"no clock {clock} in {scope.path(self.dut)}")
            variables = [variable for variable in scope.variables
                         if variable == name or (variable.startswith(name + "[") and ELEMENT.match(variable))]
            if not variables:
                self.unmapped.append(f"{scope.path(self.dut)}.{name} ({source})")
            for variable in variables:
                self.add_bits(scope, variable, None, name, scope.variables[clock][0], source)

    def map_netlist(self, scope, module):
        flops, gates = self.netlists[module.name]
        for name, net in flops:
            found = find_bit(scope, name)
            if found is None or found[2] is None:
                self.unmapped.append(f"{scope.path(self.dut)}: {name}")
                continue
            owner, variable, bit = found
            register = variable
            while ELEMENT.match(register):
                register = ELEMENT.match(register).group(1)
            owner_module = self.modules.get(owner.module) or owner.owner or (owner.parent.owner if owner.parent else None)
            source = owner_module.registers.get(register, (None, ""))[1] if owner_module else ""
            self.add_bits(owner, variable, [bit], register, self.netlist_clock(scope, net, gates), source)

    def netlist_clock(self, scope, net, gates):
        if net in scope.variables:
            return scope.variables[net][0]
        if net not in gates:
            raise ActivityError(f"clock net {net} of {scope.path(self.dut)} has no driver in the netlist")
        cell = scope
        for part in gates[net].split("."):
            cell = cell.children.get(part) if cell is not None else None
        if cell is None or "GCLK" not in cell.variables:
            raise ActivityError(f"clock gate {gates[net]} is not in the trace")
        self.add_gate(cell.parent, cell.variables["GCLK"][0], cell.variables["CLK"][0])
        return cell.variables["GCLK"][0]

    def add_enable(self, group, text):
        copies = [register for register in self.registers.values() if register.group == group]
        if not copies:
            raise ActivityError(f"no register group {group} for the enable {text}")
        for register in copies:
            terms = []
            for product in text.split("|"):
                literals = []
                for literal in product.split("&"):
                    literal = literal.strip()
                    inverted = literal[:1] in ("!", "~")
                    name = literal.lstrip("!~").strip()
                    scope = register.scope
                    while name.startswith("^"):
                        scope, name = scope.parent, name[1:]
                    found = find_bit(scope, name)
                    if found is None or found[2] is None:
                        raise ActivityError(f"enable {literal} of {register.key} is not a 1-bit signal in the trace")
                    owner, variable, bit = found
                    literals.append((owner.variables[variable][0], bit, inverted))
                terms.append(literals)
            register.enable = Enable(text, terms)


# Trace body

def count_activity(stream, design, first_cycle, last_cycle):
    references = design.references
    primary = next(iter(references))
    gated = {identifier: source for identifier, (_, _, source) in design.clocks.items() if identifier not in references}
    for identifier, source in gated.items():
        if source not in references:
            raise ActivityError(f"clock {design.clocks[identifier][1]} is not driven by a top clock")

    def root(clock):
        return clock if clock in references else gated[clock]

    domain = {}
    for identifier, entries in design.variable_registers.items():
        roots = {root(register.clock) for register, _ in entries}
        if len(roots) > 1:
            raise ActivityError(f"trace signal of {entries[0][0].key} is shared across clocks")
        domain[identifier] = roots.pop()

    enable_signals = {identifier for register in design.registers.values() if register.enable
                      for literals in register.enable.terms for identifier, _, _ in literals}
    tracked = set(domain) | set(references) | set(gated) | enable_signals
    gates_of = {reference: [gate for gate, source in gated.items() if source == reference] for reference in references}
    registers_of = {reference: [register for register in design.registers.values() if root(register.clock) == reference]
                    for reference in references}
    current = {}
    before = {}
    sampled = {}
    dirty = {reference: set() for reference in references}
    rise = {}
    counted = {reference: 0 for reference in references}
    window = [None, None]
    primary_cycle = -1
    time_now = None
    rose = []
    started = time.time()

    # Enables are taken as they stood before the edge, which is what the gate's latch holds.
    def high(literals):
        for identifier, bit, inverted in literals:
            value = before.get(identifier, "0")
            level = (int(value, 2) >> bit) & 1 if value.isdigit() else 0
            if level == inverted:
                return False
        return True

    def sample(reference):
        nonlocal primary_cycle
        if reference == primary:
            primary_cycle += 1
            if primary_cycle and primary_cycle % PROGRESS_CYCLES == 0:
                say(f"cycle {primary_cycle} at {time_now} ps, {time.time() - started:.0f} s")
        inside = first_cycle <= primary_cycle <= last_cycle
        if inside and reference == primary:
            window[0] = time_now if window[0] is None else window[0]
            window[1] = time_now

        # Compare with the last edge
        changed = set()
        for identifier in dirty[reference]:
            value = int(current[identifier], 2) if current[identifier].isdigit() else 0
            previous = sampled.get(identifier)
            sampled[identifier] = value
            if previous is None or previous == value or not inside:
                continue
            difference = previous ^ value
            for register, mask in design.variable_registers[identifier]:
                count = (difference & mask).bit_count()
                if count:
                    register.toggles += count
                    changed.add(register)
        dirty[reference].clear()
        if not inside:
            return

        # Count clocked cycles
        counted[reference] += 1
        active = {gate for gate in gates_of[reference] if rise.get(gate) == time_now}
        for register in registers_of[reference]:
            if register.clock != reference and register.clock not in active:
                register.stray += register in changed
                continue
            register.active += 1
            register.changed += register in changed
            if register.enable:
                if any(high(literals) for literals in register.enable.terms):
                    register.enable.high += 1
                    register.enable.kept_unchanged += register not in changed
                else:
                    register.enable.violations += register in changed

    for line in stream:
        head = line[:1]
        if head == "#":
            for reference in rose:
                sample(reference)
            rose = []
            for identifier in enable_signals:
                before[identifier] = current.get(identifier, "0")
            time_now = int(line[1:])
            if primary_cycle > last_cycle:
                break
            continue
        if head == "b":
            value, identifier = line[1:].split()
        elif head and head in "01xzXZ":
            value, identifier = head, line[1:].strip()
        else:
            continue
        if identifier not in tracked:
            continue
        if (identifier in references or identifier in gated) and value == "1" and current.get(identifier) == "0":
            rise[identifier] = time_now
            if identifier in references:
                rose.append(identifier)
        current[identifier] = value
        if identifier in domain:
            dirty[domain[identifier]].add(identifier)
    else:
        for reference in rose:
            sample(reference)

    if counted[primary] == 0:
        raise ActivityError(f"no {references[primary]} cycle in the window, the trace has {primary_cycle + 1}")
    return {references[reference]: counted[reference] for reference in references}, window


# Report

def group_rows(registers, by_copy, design, counted):
    groups = {}
    for register in registers:
        groups.setdefault(register.key if by_copy else register.group, []).append(register)
    rows = []
    for name, members in groups.items():
        first = members[0]
        group_clock, copy_clock, source = design.clocks[first.clock]
        cycles = counted[design.references[source]]
        active = sum(r.active for r in members)
        clocked = sum(r.bits * r.active for r in members)
        toggles = sum(r.toggles for r in members)
        row = {
            "group": name,
            "copies": len(members),
            "bits": sum(r.bits for r in members),
            "clock": copy_clock if by_copy else group_clock,
            "cycles": cycles,
            "active_fraction": active / (cycles * len(members)),
            "change_fraction": sum(r.changed for r in members) / active if active else 0.0,
            "bit_change_rate": toggles / clocked if clocked else 0.0,
            "clocked_bit_cycles": clocked,
            "wasted_bit_cycles": sum(r.bits * (r.active - r.changed) for r in members),
            "idle_bit_cycles": clocked - toggles,
            "stray_changes": sum(r.stray for r in members),
            "source": first.source,
        }
        if first.enable:
            high = sum(r.enable.high for r in members)
            row.update({
                "enable": first.enable.text,
                "enable_fraction": high / (cycles * len(members)),
                "removed_fraction": (active - high) / active if active else 0.0,
                "changes_without_enable": sum(r.enable.violations for r in members),
                "wasted_with_enable": sum(r.bits * r.enable.kept_unchanged for r in members),
            })
        rows.append(row)
    rows.sort(key=lambda row: (-row["wasted_bit_cycles"], row["group"]))
    return rows


def write_tsv(path, rows, columns):
    with open(path, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            fields = [f"{row[column]:.4f}" if isinstance(row[column], float) else str(row[column]) for column in columns]
            stream.write("\t".join(fields) + "\n")


def summary(rows, counted, window, trace, top_count):
    clocked = sum(row["clocked_bit_cycles"] for row in rows)
    wasted = sum(row["wasted_bit_cycles"] for row in rows)
    idle = sum(row["idle_bit_cycles"] for row in rows)
    clocks = ", ".join(f"{count} cycles of {name}" for name, count in counted.items())
    lines = [
        f"Trace {trace}, {clocks}, from {window[0]} ps to {window[1]} ps.",
        f"{sum(row['bits'] for row in rows)} register bits in {len(rows)} groups are clocked {clocked} bit-cycles.",
        f"In {wasted} of them ({100 * wasted / clocked:.1f}%) no bit of the group changes, and in {idle} "
        f"({100 * idle / clocked:.1f}%) the bit itself does not change.",
        "",
        f"{'group':56} {'bits':>5}  {'clock':44} {'active':>6} {'change':>6} {'bit':>6} {'wasted':>10}",
    ]
    for row in rows[:top_count]:
        lines.append(f"{row['group']:56} {row['bits']:5d}  {row['clock']:44} {row['active_fraction']:6.3f} "
                     f"{row['change_fraction']:6.3f} {row['bit_change_rate']:6.3f} {row['wasted_bit_cycles']:10d}")
    enabled = [row for row in rows if "enable" in row]
    if enabled:
        lines += ["", f"{'group':56} {'enable':40} {'high':>6} {'removed':>7} {'missed':>6} {'left':>10}"]
        for row in enabled:
            lines.append(f"{row['group']:56} {row['enable']:40} {row['enable_fraction']:6.3f} "
                         f"{row['removed_fraction']:7.3f} {row['changes_without_enable']:6d} "
                         f"{row['wasted_with_enable']:10d}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("trace", help="VCD of the testbench run")
    parser.add_argument("--design", default="design.json", help="design description with the RTL files and clocks")
    parser.add_argument("--scope", default="dut", help="scope of the DUT in the trace, as a dotted suffix")
    parser.add_argument("--netlists", default="build", help="folder with <level>/synth.v")
    parser.add_argument("--first-cycle", type=int, default=0, help="first cycle of the main clock counted")
    parser.add_argument("--last-cycle", type=int, default=1 << 40, help="last cycle of the main clock counted")
    parser.add_argument("--enable", action="append", default=[], metavar="GROUP=EXPRESSION",
                        help="candidate gate enable of a group: 1-bit signals or bits (name[n]) relative to the "
                             "register's scope, ^ for the parent, ! to invert, & and | to combine")
    parser.add_argument("--top", type=int, default=25, help="groups in the summary table")
    parser.add_argument("--output", required=True, help="output prefix for .tsv, _copies.tsv, _enables.tsv and .txt")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as stream:
            description = json.load(stream)
        modules = read_rtl(description["files"])
        top = description["top"]
        if top not in modules:
            raise ActivityError(f"top {top} is not in the RTL")
        say(f"{len(modules)} RTL modules, {sum(len(module.registers) for module in modules.values())} registers")

        netlists = {}
        for name in modules:
            path = os.path.join(arguments.netlists, name, "synth.v")
            if os.path.isfile(path):
                netlists[name] = read_netlist(path)
                say(f"{name}: {len(netlists[name][0])} flops from {path}")
            elif name == top or name in description.get("macros", []):
                say(f"{name}: no netlist, registers from the RTL")

        say(f"reading {arguments.trace}")
        with open(arguments.trace, errors="replace") as stream:
            root = read_header(stream)
            dut = find_scope(root, arguments.scope)
            design = Design(modules, dut, [clock["port"] for clock in description["clocks"]], netlists)
            design.assign(dut, modules[top])
            design.walk(dut, modules[top])
            if design.unmapped:
                for name in design.unmapped[:20]:
                    say(f"not in the trace: {name}")
                raise ActivityError(f"{len(design.unmapped)} registers or flops are not in the trace")
            for option in arguments.enable:
                group, _, expression = option.partition("=")
                design.add_enable(group.strip(), expression.strip())
            say(f"{sum(r.bits for r in design.registers.values())} register bits in "
                f"{len(design.registers)} registers, {len(design.clocks)} clocks")
            counted, window = count_activity(stream, design, arguments.first_cycle, arguments.last_cycle)
    except (ActivityError, OSError, KeyError, ValueError) as error:
        sys.exit(f"register_activity: {error}")

    registers = design.registers.values()
    rows = group_rows(registers, False, design, counted)
    copies = group_rows(registers, True, design, counted)
    write_tsv(arguments.output + ".tsv", rows, COLUMNS)
    write_tsv(arguments.output + "_copies.tsv", copies, COLUMNS)
    write_tsv(arguments.output + "_enables.tsv", [row for row in rows if "enable" in row], ENABLE_COLUMNS)
    text = summary(rows, counted, window, arguments.trace, arguments.top)
    with open(arguments.output + ".txt", "w") as stream:
        stream.write(text)
    print(text, end="")
    strays = sum(row["stray_changes"] for row in rows)
    if strays:
        say(f"{strays} changes fall in cycles without an edge of their clock")
    say(f"wrote {arguments.output}.tsv, _copies.tsv, _enables.tsv and .txt")


if __name__ == "__main__":
    main()
