#!/usr/bin/env python3
# Netlist port removal
"""Turn output ports of the top module into plain wires, for an equivalence check
against a reference that lacks them (scan outputs)."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()

    # Find the top module
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"remove_ports.py: module {top} not found in {source}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    # Drop the ports from the header
    names = [name.strip() for name in header.split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports.py: {top} has no port {', '.join(sorted(missing))}")
    header = ", ".join(name for name in names if name not in ports)

    # Declare them as wires
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports.py: no single output declaration of {port}")

    print(f"remove_ports.py: {top}: removed {', '.join(sorted(ports))}")
    with open(target, "w") as output:
        output.write(text[:start.end()] + header + body + text[end:])


if __name__ == "__main__":
    main()
