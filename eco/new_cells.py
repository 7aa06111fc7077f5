#!/usr/bin/env python3
# New cells of the late change
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"

# Update conditions that the change gates. Each is found in the database from a register
# that feeds it alone and holds the condition low while it is low; the change's script reads
# from the gate's function whether that gate gives the condition or its complement.
UPDATE_GATES = [
    ("coarse", "u_coefficient_update.coarse_level_valid$_DFF_P_", "u_coefficient_update.coarse_level_clip$_DFF_P_"),
    ("fine", "u_coefficient_update.fine_enable_word$_DFF_P_", "u_coefficient_update.error_clip_3$_DFF_P_"),
    ("truncation", "u_coefficient_update.truncation_enable_word$_DFF_P_",
     "u_coefficient_update.error_clip_3$_DFF_P_"),
]


def parse_netlist(path):
    text = open(path).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = set()
    for declaration in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
        high, low, name = declaration.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
    cells = {}
    pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);"
    for match in re.finditer(pattern, text, re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if header is None or not cells:
        sys.exit(f"new_cells: no module read from {path}")
    return ports, cells


def is_register(master):
    return "DFF" in master or master.startswith("SDF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    _, base_cells = parse_netlist(args.base)
    ports, cells = parse_netlist(args.patched)
    base_registers = {name for name, (master, _) in base_cells.items() if is_register(master)}

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    new_registers = sorted(name for name, (master, _) in cells.items()
                           if is_register(master) and name not in base_registers)
    if not new_registers:
        sys.exit("new_cells: the patched netlist has no new register")

    # Leave buffers out, since the new nets are short
    def unbuffered(net):
        while net in drivers and cells[drivers[net][0]][0].startswith("BUF"):
            net = cells[drivers[net][0]][1]["A"]
        return net

    # Walk back from each new register to ports and base registers
    new_cells = []
    boundary = {}
    seen = set()
    pending = collections.deque(new_registers)
    while pending:
        name = pending.popleft()
        if name in seen:
            continue
        seen.add(name)
        new_cells.append(name)
        master, pins = cells[name]
        for pin, net in list(pins.items()):
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            net = unbuffered(net)
            pins[pin] = net
            if net in ports:
                boundary[net] = f"port:{net}"
            elif re.fullmatch(r"1'b[01]", net):
                sys.exit(f"new_cells: constant on {name}/{pin}")
            elif net in drivers:
                driver, driver_pin = drivers[net]
                if driver in base_registers:
                    boundary[net] = f"reg:{driver}/{driver_pin}"
                else:
                    pending.append(driver)
            else:
                sys.exit(f"new_cells: net {net} at {name}/{pin} has no driver")

    def net_reference(net):
        return boundary.get(net, f"new:{net}")

    with open(args.output, "w") as out:
        out.write("# cell NAME MASTER [ANCHOR]; pin NAME PIN NET; gate GROUP REGISTER CLIP_REGISTER\n")
        for name in new_cells:
            master, pins = cells[name]
            if is_register(master):
                anchor = name.replace("_clip", "_valid")
                if anchor not in base_registers:
                    sys.exit(f"new_cells: no register {anchor} beside {name}")
                out.write(f"cell {name} {SCAN_FLOP} {anchor}\n")
            else:
                out.write(f"cell {name} {master}\n")
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    continue
                out.write(f"pin {name} {pin} {net_reference(net)}\n")
        for group, register, clip in UPDATE_GATES:
            if clip not in new_registers:
                sys.exit(f"new_cells: {clip} is not a new register")
            out.write(f"gate {group} {register} {clip}\n")

    flops = sum(1 for name in new_cells if is_register(cells[name][0]))
    gates = len(new_cells) - flops
    print(f"new_cells: {flops} registers and {gates} gates copied, {len(UPDATE_GATES)} update conditions gated")


if __name__ == "__main__":
    main()
